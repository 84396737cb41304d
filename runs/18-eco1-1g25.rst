ECO1 on the 1.25 GHz grade
==========================

Release 1.3 gives the 1.25 GHz grade the bit error insertion of ECO1, so that
both grades carry the same register map. ``make GRADE=1g25 ECO=eco1`` builds
the levels ``ppg_lane_1g25_eco1`` and ``ppg_top_1g25_eco1`` in
``build/1g25/eco1`` from the grade's released lane database and top DEF in
``build/1g25``, with the patches of ``eco/eco1/`` and the ECO scripts of
release 1.2.1. Nothing in the scripts is per grade: the grade's periods and
budgets come from ``constraints/grades/1g25.tcl``, which the grade's ECO SDC
read before the ECO's own lines. The released levels of the grade rebuild
into the same final DEF and netlists as release 1.1.

The figures below are from the working build at commit 34a0553 and later.
The release run at f62033d rebuilt the same final DEF at both levels and
repeated every figure here (run record "Releases 1.2.1 and 1.3").

Patch
-----

The grade's top was synthesized for 800 ps, so its netlist differs from the
1.1667 GHz top's, and the patch finds its own cones. The register file's
refusal and read cones and the AXI slave's response flags change as in the
other grade.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``frozen`` check)
     - Lane
     - Top
   * - Cells added by the patch (gates, flops, port buffers)
     - 15 (10, 3, 2)
     - 119 (107, 12, 0)
   * - Cells added by the repairs
     - 1
     - 83
   * - Cells removed (gates left with no load)
     - 0
     - 29
   * - Cells resized (threshold only)
     - 5
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets whose pins the patch changed, and the repairs
     - 31, 18
     - 329, 160
   * - Nets rerouted
     - 48
     - 1,081

Six of the top's eight new synchronizer flops started more than 20 um from a
``clk_axi`` leaf and moved next to one. The farthest new register lies
18.9 um from its leaf buffer. The 29 removed gates are listed under
``except`` in ``signoff/ppg_top_1g25_eco1.toml``, and the goals there follow
from this patch's size.

The picture shows the lane with its 16 new cells in red, 1 um wider on each
side than the cells. ``make GRADE=1g25 ECO=eco1 eco-picture`` generates it.

.. image:: images/18-eco1-1g25-lane.png
   :alt: the 1.25 GHz ECO lane with its 16 new cells in red

Timing
------

Sign-off's ``slack`` on the working build, 800 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
   * - ``ppg_lane_1g25`` (release 1.1)
     - +31.1 ps
     - +9.2 ps
   * - ``ppg_lane_1g25_eco1``
     - +31.1 ps
     - +9.2 ps
   * - ``ppg_top_1g25`` (release 1.1)
     - +10.8 ps
     - +8.4 ps
   * - ``ppg_top_1g25_eco1``
     - +11.0 ps
     - +9.0 ps

Worst paths through the new logic, timed flat across the levels
(``make GRADE=1g25 ECO=eco1 eco-paths``, ``func``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Slack (ps)
     - Path
   * - SS
     - setup
     - +13.8
     - ``u_store.stage_data[71]`` (clk_core) to ``u_axi.axi_rdata[7]``
       (clk_axi), through the new read cone
   * - SS
     - setup
     - +24.0
     - ``u_laneK/u_prbs.state_q[12]`` to ``u_laneK/u_mapper.level_q[0]``,
       through the error XOR
   * - FF
     - hold
     - +15.9
     - ``u_regs.error_request[0]`` to the scan input of
       ``u_regs.error_request[1]``

Clocks
------

``make GRADE=1g25 check-clocks`` and ``make GRADE=1g25 ECO=eco1
check-clocks``, without derates, in ps (skew, insertion):

.. list-table::
   :header-rows: 1

   * - Tree, corner
     - Release 1.1
     - ECO1
   * - Lane ``tx_wclk``, SS
     - 8.8, 153.8
     - 8.7, 153.8
   * - Lane ``tx_wclk``, FF
     - 10.8, 92.8
     - 10.8, 92.8
   * - Top ``clk_axi``, SS
     - 7.0, 312.6
     - 8.2, 314.1
   * - Top ``clk_axi``, FF
     - 5.4, 159.3
     - 6.6, 160.5
   * - Top ``clk_core``, SS
     - 24.7, 325.0
     - 25.6, 326.0
   * - Top ``clk_core``, FF
     - 21.1, 196.2
     - 21.8, 196.9
   * - ``clk_core`` with ``clk_axi``, SS and FF
     - 24.7, 42.2
     - 25.6, 42.9

The latest ``clk_axi`` sink is now ``u_regs.u_error_ack_sync.stage1_reg[2]``
at both corners, 1.5 ps (SS) and 1.2 ps (FF) later than the released latest sink.

The error's word
----------------

``make GRADE=1g25 ECO=eco1 check-error-word``, request after pointer at the
first synchronizer flops, with derates, in ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS
     - FF
     - Words possible
   * - 0
     - +338.6 to +601.9
     - +141.5 to +268.7
     - i, i + 1
   * - 1
     - +100.5 to +335.6
     - +24.3 to +135.5
     - i - 1 (FF), i, i + 1
   * - 2
     - +46.3 to +272.8
     - -6.1 to +103.9
     - i - 1 (FF), i, i + 1
   * - 3
     - +107.6 to +341.5
     - +22.9 to +135.1
     - i - 1 (FF), i, i + 1

The range is the same as in the 1.1667 GHz grade, words i - 1 to i + 1, so
the specification's rule holds for both grades unchanged. The request lags
the pointer by at most 602 ps at SS, 158 ps short of one period less both
windows, so word i + 2 cannot occur.

Own checks
----------

On the working build, every own check passed on the grade's ECO levels:
scan shift 25 of 25 (the top's 12 new flops in its chain 0 and each lane's 3
in its chains), four-state reset 24 of 24, flat timing 4 of 4, window 10 of
10, clocks 18 of 18, cells 3 of 3 and error word 8 of 8.

What stays open
---------------

* As in the other grade, word i - 1 rests on this layout's arrivals at FF,
  which the own check times at SS and FF only.
