ECO1: bit error insertion
=========================

ECO1 adds the per-lane error command of release 1.2 to the released
1.1667 GHz layouts. The method is in the plan ("ECO1: bit error insertion").
Each ECO level starts from its released level: the lane from its final
database, the top from its final DEF read with the ECO lane's abstract. The
released levels rebuild unchanged. Their final DEF and netlists of this
build equal those of release 1.1 byte for byte.

The figures below are from the flow run at commit e2ca9cc with the
sign-off runs that followed it on that build. The release 1.2 run repeats
them (run record "Release 1.2").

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
  that run was stopped. A new flop now keeps the place of its data and takes
  the leaf of the nearest leaf buffer. The same check then read 56.2 ps.
* First places came from the lanes' origins, which put the acknowledge
  synchronizers in the top's port band. They now come from the pins' own
  positions.

Patch size
----------

From sign-off's ``frozen`` check against the released lane database and the
released top DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells added by the patch (gates, flops, port buffers)
     - 15 (10, 3, 2)
     - 108 (96, 12, 0)
   * - Cells added by the repairs
     - 0
     - 74
   * - Cells added in all
     - 15
     - 182
   * - Cells removed (gates left with no load)
     - 0
     - 28
   * - Cells resized (threshold only)
     - 0
     - 3
   * - Cells moved
     - 0
     - 0
   * - Nets whose pins the patch changed
     - 30
     - 273
   * - Nets rerouted
     - 53
     - 847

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
     - +21.5
     - ``u_store.stage_data[96]`` (clk_core) to ``u_axi.axi_rdata[0]``
       (clk_axi), through the new read cone
   * - SS
     - setup
     - +47.9
     - ``u_laneK/u_config.active_source_q[0]`` to
       ``u_laneK/u_mapper.level_q[0]``, through the error XOR
   * - SS
     - setup, bounded crossing
     - +363.8
     - ``u_regs.error_request[0]`` to the lane's request synchronizer
   * - FF
     - hold
     - +22.0
     - ``u_laneK/u_buffer.read_data_q[136]`` to the scan input of
       ``u_laneK/u_error.u_error_sync.stage1_reg``
   * - FF
     - hold
     - +25.3
     - ``u_regs.offset3[26]`` to ``u_regs.error_request[0]``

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
     - +13.2, +5.5
   * - Lane cells (sign-off's placement)
     - 30,554
     - 30,569
   * - Flops in the top's chain 0, and in lane chains 1, 2, 3
     - 1,002; 1,632, 1,632, 1,632
     - 1,014; 1,632, 1,635, 1,632
   * - ``clk_axi`` skew, insertion (SS)
     - 10.8 ps, 335 ps
     - 56.2 ps, 380 ps
   * - Window, all four lanes
     - SS -48.1 to +38.4 ps, FF -21.7 to +24.8 ps
     - SS -48.1 to +38.4 ps, FF -21.7 to +24.8 ps

The picture shows the lane with the ECO's 15 cells in red, 1 um wider on each
side than the cells. ``make ECO=eco1 eco-picture`` generates it.

.. image:: images/15-eco1-lane.png
   :alt: the ECO lane with its 15 new cells in red

What stays weak
---------------

* The top's ``clk_axi`` skew rose from 10.8 to 56.2 ps, within its 100 ps
  limit. The acknowledge synchronizers sit between the lanes and the register
  file, far from the register file's leaves.
* The specification allows word i or i + 1. The RTL always gives i, so only
  the netlists can show the other branch, and the bench accepts either.
* A request synchronizer that lags less than the buffer pointer's did when
  the start distance was measured could put the error in word i - 1. No
  constraint excludes it, and no run has shown it.
