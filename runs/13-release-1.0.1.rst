Release 1.0.1
=============

``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``, ``make
check-bad-inputs`` and ``make check-handoff-sdc-bad``, from a clean checkout
of commit 67f8e9c with an empty build folder, on 15 cores with 8 threads a
layout run. A CI run from another checkout shared the cores for its first
20 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS ``ppg_lane`` (27 checks), SIGNOFF PASS ``ppg_top`` (29
       checks), every own check passed
     - 44 min
   * - ``make handoff``
     - views of both levels; clean-session check of the delivered SDC 48 of
       48
     - 9 min
   * - ``make check-bad-inputs``, ``make check-handoff-sdc-bad``
     - every check failed on its bad input (9 and 3)
     - 2 min

Both levels rebuilt into the same final DEF and netlists as release 1.0, and
every sign-off figure equals that run's, so ``runs/signoff.csv`` came out
unchanged: lane setup +30.8 ps and hold +9.2 ps, top setup +13.2 ps and hold
+5.3 ps. The lane's mutants are now 30 of 30 and 20 of 20 with the lane
bench. The own checks read the final netlists for the first time in a whole
run: scan 25 of 25, reset 24 of 24, flat timing 4 of 4, window 10 of 10,
clocks 18 of 18, cells 3 of 3. The window reports and the pin order in
``handoff/`` were written again by this run, with the reports' new header.

Sign-off's release bars (``--release``) were not run again. The layouts are
those that passed them in release 1.0, and the lane bench, the one new test,
is not counted at a release.
