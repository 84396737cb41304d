Release 1.1
===========

One clean checkout of commit 4633ea2 with an empty build folder, on 15 cores.
Both grades were built side by side (8 threads each), then signed off one
after the other.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make ppg_lane ppg_top`` and ``make GRADE=1g25 ppg_lane ppg_top``
     - both grades to GDS and views, each level's final DEF equal to its
       earlier build (release 1.0.1, first grade run)
     - 7 min
   * - ``make signoff``
     - SIGNOFF PASS ``ppg_lane`` (28 checks) and ``ppg_top`` (30 checks),
       ``record`` passing against release 1.0.1's figures; every own check
       passed
     - 31 min
   * - ``make GRADE=1g25 signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS ``ppg_lane_1g25`` (27 checks) and ``ppg_top_1g25`` (29
       checks); every own check passed; the grade's first rows in
       ``runs/signoff.csv``
     - 33 min
   * - ``make GRADE=1g25 handoff``
     - the grade's views; clean-session check of the delivered SDC
       48 of 48, all 24 worst slacks within 0.50 ps of sign-off's, 20 of
       them within 0.001 ps
     - 8 min
   * - ``make GRADE=1g25 check-bad-inputs``, ``check-handoff-sdc-bad``
     - every check failed on its bad input (9 and 3)
     - 2 min

The grade's figures equal those of its first run (record "The 1.25 GHz
grade"), own checks included. With the lane bench in its configuration the
grade's lane catches 30 of 30 and 20 of 20 mutants.

Worst paths of the 1.25 GHz grade at the end, from sign-off:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
   * - lane, SS
     - +31.1 ps, ``u_output.data_q[413]`` to ``tx_data[413]`` (window); register
       paths +51.0 ps, ``u_fir.current_q[30]`` to ``u_fir.partial_q[308]``
     - +26.4 ps, ``u_fir.product_q[1]`` to ``u_fir.product_q[46]``/SI
   * - lane, FF
     - +35.9 ps, ``tx_data[11]`` (window)
     - +9.2 ps, ``u_fir.partial_q[477]`` to ``u_fir.partial_q[517]``/SI
   * - top, SS
     - +10.8 ps, ``u_lane0/scan_out[1]`` to ``scan_out[5]``; register paths
       +13.8 ps, ``u_regs.run_request`` to ``u_run.armed``
     - +19.0 ps, ``u_lane0/tx_data[664]`` to ``tx_data0[664]`` (window)
   * - top, FF
     - +26.6 ps, ``tx_data2[42]`` (window)
     - +8.4 ps, ``scan_in[2]`` to ``u_jump.square[635]``/SI

Sign-off's release bars (``--release``) then passed on the same build for
the 1.25 GHz grade: SIGNOFF PASS ``ppg_lane_1g25`` (28 checks) and
``ppg_top_1g25`` (30 checks). They were not run again for the 1.1667 GHz
grade, whose layouts are those that passed them in release 1.0.
