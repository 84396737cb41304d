Release 1.2
===========

One clean checkout of commit bc18c2b with an empty build folder, on 15 cores
with 8 threads a layout run. A CI run of the same commit, from a clean clone
with an empty HOME, shared the cores during the first half hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff ECO_SIGNOFF_FLAGS='--release --record'``
     - the released levels to GDS, their final DEF and netlists equal to
       release 1.1's byte for byte; SIGNOFF PASS ``ppg_lane`` (28 checks) and
       ``ppg_top`` (30 checks) with ``record`` passing; every own check
       passed. The ECO levels built to GDS and views, and every own check
       passed on them. Sign-off refused the ECO runs, since it takes
       ``--record`` and ``--release`` only in separate runs (SIGNOFF ERROR).
     - 44 min
   * - ``signoff run signoff/ppg_lane_eco1.toml --record``, then the same for
       ``ppg_top_eco1``, in the same checkout
     - SIGNOFF PASS ``ppg_lane_eco1`` (28 checks) and ``ppg_top_eco1`` (30
       checks), ``frozen`` and the goals passing; the ECO levels' first rows
       in ``runs/signoff.csv``
     - 31 min
   * - ``make ECO=eco1 handoff``
     - the ECO levels' views in ``build/eco1/handoff``, window reports and pin
       order in ``handoff/eco1/``; clean-session check of the delivered SDC
       48 of 48, all 24 worst slacks within 0.33 ps of sign-off's
     - 11 min
   * - ``signoff run ... --release`` on ``ppg_lane_eco1``, then
       ``ppg_top_eco1``, each with its own ``--out``
     - SIGNOFF PASS ``ppg_lane_eco1`` (29 checks) and ``ppg_top_eco1`` (31
       checks), ``record`` passing against the rows just written
     - 28 min
   * - ``make ECO=eco1 eco-paths``, ``eco-picture``
     - the paths through the new logic and the picture of run record "ECO1"
     - 1 min
   * - ``make ECO=eco1 check-bad-inputs``, ``check-handoff-sdc-bad``
     - every check failed on its bad input, on the ECO levels' files (9 and 3)
     - 4 min

Own checks on the ECO levels (``make ECO=eco1 checks``, final netlists):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 25 of 25: every chain of the top and of the four lanes, with the top's
       12 new flops in its chain 0 and each lane's 3 in its chain 2
   * - Four-state reset
     - 24 of 24
   * - Flat timing
     - 4 of 4; SS setup +9.8 ps at ``u_store.stage_data[71]``, FF hold
       +8.8 ps at ``u_jump.square[377]``/SI
   * - Window
     - 10 of 10; SS -48.1 to +38.4 ps, FF -21.7 to +24.8 ps on all four lanes
   * - Clocks
     - 18 of 18; ``clk_axi`` skew 78.2 ps, ``clk_core`` with ``clk_axi``
       88.0 ps (limit 100 ps)
   * - Cells
     - 3 of 3; lane utilization 62.2%, SLVT 8.0% lane and 12.1% top

The released levels' figures equal those of release 1.1, own checks
included. Sign-off's figures of the ECO levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ppg_lane_eco1``
     - ``ppg_top_eco1``
   * - Setup, hold
     - +30.8 ps, +9.2 ps
     - +13.2 ps, +5.4 ps
   * - Cells added, removed, resized, moved
     - 17, 0, 0, 0
     - 210, 28, 1, 0
   * - Nets rerouted
     - 51
     - 909
   * - Static IR drop
     - 0.54%
     - 0.98%
   * - Bench
     - 12 runs and the lane bench's 6, symbols per ``tx_wclk`` 96
     - 12 runs, symbols per ``tx_wclk`` 96
