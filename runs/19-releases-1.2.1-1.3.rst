Releases 1.2.1 and 1.3
======================

One clean checkout of commit f62033d with an empty build folder, on 15 cores
with 8 threads a layout run, made both releases: release 1.2.1 with the
1.1667 GHz grade's steps and release 1.3 with the 1.25 GHz grade's. A CI run
of the same commit, from a clean clone with an empty HOME, shared the cores
during the first 23 minutes and passed 17 of 17 steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff ECO_SIGNOFF_FLAGS=--record``
     - the released levels to GDS, their final DEF and netlists equal to
       release 1.1's byte for byte; SIGNOFF PASS ``ppg_lane`` (28 checks) and
       ``ppg_top`` (30 checks), ``record`` passing; every own check passed
       (scan 25, reset 24, flat 4, window 10, clocks 18, cells 3). The ECO
       levels to GDS and views; SIGNOFF PASS ``ppg_lane_eco1`` (28 checks)
       and ``ppg_top_eco1`` (30 checks) with their rows in
       ``runs/signoff.csv`` renewed; every own check passed (the same, and
       error word 8)
     - 76 min
   * - ``signoff run ... --release`` on ``ppg_lane_eco1``, then
       ``ppg_top_eco1``, each with its own ``--out``
     - SIGNOFF PASS ``ppg_lane_eco1`` (29 checks) and ``ppg_top_eco1`` (31
       checks), ``record`` passing against the rows just written
     - 31 min
   * - ``make ECO=eco1 handoff``
     - the ECO levels' views in ``build/eco1/handoff``, window reports and
       pin order in ``handoff/eco1/`` (only their dates changed); clean-session
       check of the delivered SDC 48 of 48, the 24 worst slacks within
       0.14 ps of sign-off's
     - 8 min
   * - ``make ECO=eco1 eco-paths``, ``check-bad-inputs``,
       ``check-handoff-sdc-bad``
     - the paths through the new logic; every own check failed on its bad
       input (9 of 9, error word 1, saturation 1) and the hand-off SDC check
       on its three
     - 3 min
   * - ``make GRADE=1g25 signoff ECO_SIGNOFF_FLAGS=--record``
     - the grade's released levels to GDS, their final DEF and netlists equal
       to release 1.1's byte for byte; SIGNOFF PASS ``ppg_lane_1g25`` (28
       checks) and ``ppg_top_1g25`` (30 checks), ``record`` passing; every
       own check passed. The grade's ECO levels to GDS and views (built in
       the same checkout while the other grade's release bars ran); SIGNOFF
       PASS ``ppg_lane_1g25_eco1`` (28 checks) and ``ppg_top_1g25_eco1`` (30
       checks) with their first rows in ``runs/signoff.csv``; every own check
       passed (scan 25, reset 24, flat 4, window 10, clocks 18, cells 3,
       error word 8)
     - 57 min
   * - ``signoff run ... --release`` on ``ppg_lane_1g25_eco1``, then
       ``ppg_top_1g25_eco1``
     - SIGNOFF PASS ``ppg_lane_1g25_eco1`` (29 checks) and
       ``ppg_top_1g25_eco1`` (31 checks), ``record`` passing against the rows
       just written
     - 27 min
   * - ``make GRADE=1g25 ECO=eco1 handoff``, then ``eco-paths``,
       ``eco-picture``, ``check-bad-inputs`` and ``check-handoff-sdc-bad``,
       in the same checkout while the grade's release bars ran
     - the grade's ECO views in ``build/1g25/eco1/handoff``, window reports
       and pin order in ``handoff/1g25/eco1/``; clean-session check of the
       delivered SDC 48 of 48, the 24 worst slacks within 0.05 ps of
       sign-off's; the paths through the new logic and the picture of run
       record "ECO1 on the 1.25 GHz grade"; every own check failed on its
       bad input (9 of 9, error word 1, saturation 1), and the hand-off SDC
       check on its three
     - 22 min

The released levels' final files, for comparison by later releases
(``sha256sum``, the same in release 1.1's checkout 4633ea2 rebuilt here):

.. code-block:: text

   0cd0fd27504b6ba79c48ebd11f0482b6ad482b8f88de7ee590b09978e16584c7  build/ppg_lane/final.def
   adf0879ce53b1bb48fde2555bf679cbe04f0a6bd1c4974c43d781e5e2ec9faa0  build/ppg_lane/final.v
   dfa32d66cc959646ecfce4b7d9a9d3c4d485500ec5072bcda0e3ead08b770ed8  build/ppg_top/final.def
   5a46093581ea538ada06b4f6506a695a22d4da81858afaabe5abded8a4507b92  build/ppg_top/final.v
   f4c6fc8015b0152b05374dcadfbfb44a38ff1afb065553664e9505da788877bf  build/1g25/ppg_lane/final.def
   7fc396f30e76f56da4dc30296cdccaa7e2544c3bcde79ab5b156f13eba480370  build/1g25/ppg_lane/final.v
   dbd12fb173b3897d499fc5b017a9d9b2d0f4ebe57715caf3b0f62f9786c4722a  build/1g25/ppg_top/final.def
   376a4c4ad86f58de42d36a0e19968ce184429fae7b26ddb41bd94d1231c70fb4  build/1g25/ppg_top/final.v

Sign-off's figures of the ECO levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ppg_lane_eco1``
     - ``ppg_top_eco1``
     - ``ppg_lane_1g25_eco1``
     - ``ppg_top_1g25_eco1``
   * - Setup, hold
     - +30.8 ps, +9.1 ps
     - +13.2 ps, +5.4 ps
     - +31.1 ps, +9.2 ps
     - +11.0 ps, +9.0 ps
   * - Cells added, removed, resized, moved
     - 18, 0, 0, 0
     - 179, 28, 0, 0
     - 16, 0, 5, 0
     - 202, 29, 0, 0
   * - Nets rerouted
     - 58
     - 970
     - 48
     - 1,081
   * - Static IR drop
     - 0.54%
     - 0.98%
     - 0.49%
     - 1.05%
   * - Bench
     - 12 runs and the lane bench's 7, symbols per ``tx_wclk`` 96
     - 12 runs, symbols per ``tx_wclk`` 96
     - the same at 800 ps
     - the same at 800 ps

The ECO levels' final DEF equal those of the working builds, so the clock,
window, path and error word figures of the run records "ECO1 after release
1.2" and "ECO1 on the 1.25 GHz grade" hold for the releases. The own
checks' windows on the ECO levels were SS -48.1 to +38.4 ps and FF -21.7 to
+24.8 ps at 1.1667 GHz, and SS -48.3 to +40.8 ps and FF -22.7 to +25.4 ps at
1.25 GHz, on all four lanes.

The run ordered its steps by grade. To save time, the 1.25 GHz grade's
levels were built with ``make GRADE=1g25 ECO=eco1 all`` in the same checkout
while the other grade's release bars ran, so ``make GRADE=1g25 signoff``
found them built. The grade's hand-off and bad inputs ran beside its release
bars, and the same steps queued after them were stopped once the bars had
passed. Only one whole sign-off ran at a time.

What was not run: the released levels' release bars (their layouts are those
of releases 1.0.1 and 1.1, which passed them), and the bad inputs of the
released levels' own checks, which release 1.0.1 and 1.1 showed failing on
the same layouts.
