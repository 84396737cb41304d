First routed layouts of the lane and the top
============================================

Both levels were taken from the placed databases through the clock tree,
timing repair at SS and FF, global and detailed routing, fill and the GDS
merge (stages 9_cts to 14_eco). Sign-off's slack and electrical checks ran
on each final DEF (``--only slack,electrical``).

Cause and fix
-------------

* The forwarded-clock delay after the clock gate took four runs to size.
  Four RVT buffers put every bit about 55 ps early at SS (hold -55 ps), one
  missed setup by 1.2 ps and two missed hold by 1.0 ps after routing. Two
  LVT buffers centre the window at both corners. Building the output row's
  sub-tree in the same call as the main trees left the row 130 ps late, so
  the row is now built first with a 20 ps skew bound.
* At the top the first tree put the ``clk_axi`` divider at a ``clk_core``
  leaf, so ``clk_axi`` arrived about 350 ps late (WNS -307 ps, hold
  -295 ps). The divider now takes ``clk_core`` at the root and the rest of
  ``clk_core`` is delayed to match. ``clk_axi_out`` leaves from a ``clk_axi``
  leaf through its own buffer, which removed a 130 ps hold miss on the AXI
  inputs.
* The first top route stopped on 1,668 SRAM pins without access, because the
  SRAM row was off the M4 track grid; the row now stands on a 2.16 um grid.
* Electrical repair at global route buffered 5,566 nets that broke no limit
  and took WNS from -61 to -421 ps; it now runs only on real violations.
* ``scan_mode`` and ``scan_en`` reached the lanes unbuffered, with up to
  550 ps of slew; repair now builds a buffer tree on them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Sign-off setup slack, worst of modes and corners
     - +31.1 ps
     - +19.7 ps
   * - Sign-off hold slack
     - +9.5 ps
     - +9.3 ps
   * - Sign-off electrical
     - pass
     - 12 of 13 items; ``port_buffers`` fails on 2,692 tx ports
   * - Global-route overflow
     - 0 (10 edges into the router's reserve)
     - 0
   * - Router DRC, antenna
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 4,774 um2, 57%
     - 46,278 um2, 67%
   * - SLVT share
     - 6.8%
     - 9.1%

The window report at the top gives, for each of the four lanes, the earliest
and latest of the 672 bits against ``tx_fclk``::

    clock      bits  earliest    latest     setup      hold
    tx_fclk0    672     -44.1      31.6      17.7      20.9
    tx_fclk3    672     -44.1      31.6      17.7      20.9

What failed or went unchecked
-----------------------------

* The lane routes at 57% utilization, not 62%: buffers added about 1% of
  area against the 10% that sized the outline.
* ``port_buffers`` at the top: the tx ports meet the lanes' pins at the die
  edge. Each of them is driven by a buffer inside the lane, which the lane's
  own check sees, but the top's check reads the lane as a macro.
* DRC and LVS decks, power, IR drop and flat timing were not run here.
