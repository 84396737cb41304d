Trial placement of both levels
==============================

Both levels were taken through floorplan, scan swap, taps, power grid,
banded global placement, scan stitching and repair, at SS with 5% OCV, the
constraints' uncertainty and scan flops in place. The first run was at four
taps; the second at three, on the lane outline derived from it.

.. list-table::
   :header-rows: 1

   * - Level
     - Taps
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - lane
     - 4
     - repair
     - -9.19
     - -4,456
     - 34,444
     - 60%
   * - top
     - 4
     - repair
     - -9.39
     - -18,302
     - 28,978
     - 67%
   * - lane
     - 3
     - repair
     - -10.23
     - -4,464
     - 30,217
     - 54%

Every failing endpoint after repair was a ``tx_data`` bit against
``tx_fclk``. Before the clock tree the output flops and the forwarded-clock
gate are on an ideal clock, so the window is judged on the delay cells
after the gate alone. All other groups met: lane ``tx_wclk`` +39.6 ps and
``clk_core`` +291.9 ps, top ``clk_core`` +48.9 ps and ``clk_axi`` +173 ps.

The top lost up to 386 ps after global placement and scan stitching, on the
long broadcast and configuration wires; repair recovered it. Both levels
were within the 43 ps (5% of the period) asked of the trial.

The lane outline was then fixed from the three-tap placement: 4,729 um2
of cells with taps, plus 10% for clock, hold and repair buffers, at 62%
gives a core of 8,390 um2; the core is 129.8 x 64.8 um in a die of
130.9 x 65.9 um (``flow/ppg_lane/outline.tcl``).

Not checked in this run: hold (clocks ideal), routing, and the window at FF.
