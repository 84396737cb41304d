ECO1: bit error insertion
=========================

ECO1 adds the per-lane error command of release 1.2 to the released
1.1667 GHz layouts. The method is in the plan ("ECO1: bit error insertion").
Each ECO level starts from its released level: the lane from its final
database, the top from its final DEF read with the ECO lane's abstract. The
released levels rebuild unchanged. Their final DEF and netlists of this
build equal those of release 1.1 byte for byte.

The figures below are from the release 1.2 run, a clean checkout of commit
bc18c2b (run record "Release 1.2"). The steps that led there ran on the
working build and are named where they changed the method.

Finding the patch
-----------------

Synthesis of the patched RTL restructures far more than the change: a
structural comparison of the released and patched lane netlists, gate types
without sizes, flagged 4,535 register inputs and outputs where six changed. The patch is therefore found by function.
Random simulation with the same bits on every register output and input
port found the lane's six changed points (three new flops, ``level_q[1:0]``
and ``cfg_error_ack``) at once. At the top, 16 rounds of 4,096 patterns found three of the four changed
inputs of the AXI slave (``axi_rdata[0]``, ``axi_rdata[7]``,
``read_slverr``) but not ``write_slverr``, which differs only for a write to
an ERROR address that is not refused.
Every cone that reads new logic is now decided by a SAT miter of the two
cones (z3). At the top that took 477 miters and found the 20 changed points.
The equivalence checker was tried too (tools/README.rst) and is not used.

The first lane patch copied the new cone of ``level_q[1:0]`` and removed the
two released gates of the old one. Its new XOR, AND and XOR stood far from
the flops, and the path from the buffer's ``adjust_q`` to ``level_q[0]``
closed at +0.03 ps only after 13 buffers and 5 resizes. The patch now keeps
a released cone wherever the new function is that cone XOR a net (or the AND
of two nets) of the new one. At the lane that leaves both released cones in
place with one XOR after each, and the path closes at +40.2 ps with no
repair.

Repairs and placement
---------------------

* The first top patch copied a refusal cone that read every lane's seed, and
  ``error_request`` missed setup by 92 ps. The register file now gives the
  request bit its own write strobe in the RTL patch, which the refusal of
  the ERROR register alone decides. The patch fell from 161 to 113 cells.
* Electrical repair on the whole top buffered 110 released long wires over
  the lanes and added 218 buffers, and a released path from ``clk_axi`` to
  ``u_store.stage_data`` read -32.9 ps before the threshold swaps and +0.4 ps
  after. Repairs now act only on the nets that the
  patch changed, and released cells may only change their threshold within
  the same footprint.
* A new synchronizer flop took the clock leaf of its nearest flop. That leaf
  came from a buffer far away, and the own clock check failed:
  ``clk_core with clk_axi (slow): skew 120.5 ps (limit 100), latest
  u_regs.u_error_ack_sync.stage1_reg[0]``. Moving the new flops onto the
  nearest leaf buffer stacked nine of them at one buffer, and detailed
  routing did not converge (700 to 800 violations, mostly M6 shorts), so
  that run was stopped. Taking the leaf of the nearest leaf buffer while the
  flop kept its place passed the own check at 56.2 ps, but sign-off's clock
  slew check failed: ``slew/func/TT: 166.83 ps (at most 60),
  u_regs.u_error_ack_sync.stage1_reg[0]$_DFF_P_/CLK``. A new register more
  than 20 um from its tree's leaves now gets a leaf buffer of its own, driven
  by the branch of the nearest leaf. The top gained seven.
* First places came from the lanes' origins, which put the acknowledge
  synchronizers in the top's port band. They now come from the pins' own
  positions.
* New registers first took their names from the netlist with plain bus
  brackets, where the released cells have them escaped. Sign-off's SPEF then
  missed the nets of ``u_regs.error_request[3]`` and others (``parasitics``:
  51 nets with no or partial parasitics) and its power run stopped. The names
  are now escaped as the released ones are.
* A scan path between released flops, ``u_axi.write_data[24]`` to
  ``u_axi.write_data[18]``, missed hold at FF by 0.2 fs once the leaf buffers
  had loaded their branches. Hold repair now aims 2 ps past zero on any net.

Patch size
----------

From sign-off's ``frozen`` check against the released lane database and the
released top DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells added by the patch (gates, flops, port or clock buffers)
     - 15 (10, 3, 2)
     - 114 (95, 12, 7)
   * - Cells added by the repairs
     - 2
     - 96
   * - Cells added in all
     - 17
     - 210
   * - Cells removed (gates left with no load)
     - 0
     - 28
   * - Cells resized (threshold only)
     - 0
     - 1
   * - Cells moved
     - 0
     - 0
   * - Nets whose pins the patch changed
     - 31
     - 283
   * - Nets rerouted
     - 51
     - 909

Paths through the new logic
---------------------------

Timed flat across the levels (``make ECO=eco1 eco-paths``), worst path
through any ECO cell, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Slack (ps)
     - Path
   * - SS
     - setup
     - +44.9
     - ``u_store.stage_data[96]`` (clk_core) to ``u_axi.axi_rdata[0]``
       (clk_axi), through the new read cone
   * - SS
     - setup
     - +47.7
     - ``u_laneK/u_config.active_source_q[0]`` to
       ``u_laneK/u_mapper.level_q[0]``, through the error XOR
   * - SS
     - hold
     - +62.2
     - ``u_regs.u_error_ack_sync.stage1_reg[2]`` to the scan input of
       ``u_regs.coef[53]``
   * - FF
     - setup
     - +383.2
     - ``u_jump.seed3[1]`` to ``u_axi.write_slverr``
   * - FF
     - hold
     - +20.8
     - ``u_regs.u_error_ack_sync.stage1_reg[2]`` to the scan input of
       ``u_regs.coef[53]``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO1
   * - Lane setup, hold (sign-off, ps)
     - +30.8, +9.2
     - +30.8, +9.2
   * - Top setup, hold (sign-off, ps)
     - +13.2, +5.3
     - +13.2, +5.4
   * - Static IR drop (sign-off)
     - lane 0.54%, top 0.98%
     - lane 0.54%, top 0.98%
   * - Lane cells (own cell count)
     - 30,554
     - 30,571
   * - Flops in the top's chain 0, and in lane chains 1, 2, 3
     - 1,002; 1,632, 1,632, 1,632
     - 1,014; 1,632, 1,635, 1,632
   * - ``clk_axi`` skew, insertion (SS)
     - 10.8 ps, 335 ps
     - 78.2 ps, 402 ps
   * - ``clk_core`` with ``clk_axi``, skew (SS)
     - under 100 ps
     - 88.0 ps
   * - Window, all four lanes
     - SS -48.1 to +38.4 ps, FF -21.7 to +24.8 ps
     - SS -48.1 to +38.4 ps, FF -21.7 to +24.8 ps

The picture shows the lane with the ECO's 17 cells in red, 1 um wider on each
side than the cells. ``make ECO=eco1 eco-picture`` generates it.

.. image:: images/15-eco1-lane.png
   :alt: the ECO lane with its 17 new cells in red

What stays weak
---------------

* The top's ``clk_axi`` skew rose from 10.8 to 78.2 ps, and ``clk_core`` with
  ``clk_axi`` reads 88.0 ps, within their 100 ps limit. The acknowledge
  synchronizers sit between the lanes and the register file, and their seven
  leaf buffers hang one level lower in the tree than the released leaves.
* The specification allows word i or i + 1. The RTL always gives i, so only
  the netlists can show the other branch, and the bench accepts either.
* A request synchronizer that lags less than the buffer pointer's did when
  the start distance was measured could put the error in word i - 1. No
  constraint excludes it, and no run has shown it.
* The rule for i in the specification was read from simulations of the
  patched lane RTL, and the bench's reach of 12 ``tx_wclk`` edges from the
  accepting edge was measured in RTL too. Neither was derived apart from the
  RTL.
* With saturated FIR codes both placements of an error could give the same
  words. The specification asks error tests to keep the FIR out of
  saturation, and the bench counts placements that give the same words
  once. We did not check the coefficients of every error test against it.
