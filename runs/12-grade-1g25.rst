The 1.25 GHz grade
==================

The grade runs the same RTL (2548bc2, three FIR taps), floorplan and outlines
at 800 ps. It builds with ``make GRADE=1g25`` into ``build/1g25`` from the
same scripts, with the figures of ``constraints/grades/1g25.tcl``. We read
the paths at 800 ps before changing anything, and nothing needed changing.

Trial at 800 ps
---------------

The first trial ran in a scratch copy of the project at commit 802d61a with
the periods, uncertainties and the specification's port budgets of the grade
written into the SDC files by hand, and the scan budgets left at 215 ps
(top) and 365 ps (lane). Synthesis at 800 ps gave the lane 26,716 cells with
11.6% SLVT (26,659 and 6.3% at 857 ps), and the top 13,276 with 1.5%.

At global placement the lane's worst register path was the FIR adder tree,
7.8 ps short before the clock tree (``u_fir.partial_q[408]``), and the
window bits read 17.8 ps short with ideal clocks, as they also do at 857 ps
before the tree. Both levels then ran to GDS. The flow's own timing after
the ECO stage:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - Hold
     - Worst path
   * - lane
     - +13.3
     - +9.4
     - window
   * - top
     - -15.0
     - +10.3
     - ``u_lane0/scan_out[1]`` to ``scan_out[5]``, in ``func``

Every register path of the top met (``clk_core`` +23.9 ps at
``u_store.stage_data[107]``, ``clk_axi`` +45.5 ps), and so did the window
(+8.4 ps). The one miss was the lane's scan output through the top in
``func``::

    390.74  405.27 v u_lane0/scan_out[1] (ppg_lane)
    ...     526.69 v rebuffer658/Y (BUFx12f_ASAP7_75t_SL)
     48.88  575.56 v output9401/Y (BUFx4_ASAP7_75t_R)
   -215.00  561.00   output external delay
            -14.95   slack (VIOLATED)

The scan budgets of the 1.1667 GHz grade are 25% of the period outside the
block (215 ps) and that plus 150 ps of top wire inside the lane (365 ps). At
800 ps the same rule gives 200 and 350 ps, which the grade's file now holds.
The lane then delivers its scan output 15 ps earlier against its own budget,
and the top gets 15 ps more outside, so the path needs no change in the
layout.

First grade run
---------------

The grade's own build (commit 664ea6f and later, ``make GRADE=1g25
ppg_lane ppg_top``) and ``make GRADE=1g25 signoff``, at 8 threads, without
``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold (FF)
     - Checks
     - Verdict
   * - ``ppg_lane_1g25``
     - +31.1 ps, ``tx_data[413]`` (window)
     - +9.2 ps, ``u_fir.partial_q[477]`` to ``u_fir.partial_q[517]``/SI
     - 27 passed
     - FAIL, ``record`` only: no row yet
   * - ``ppg_top_1g25``
     - +10.8 ps, ``u_lane0/scan_out[1]`` to ``scan_out[5]``
     - +8.4 ps, ``scan_in[2]`` to ``u_jump.square[635]``/SI
     - 28 passed
     - FAIL, ``record``, and ``levels`` because the lane's run failed

The lane's worst register path is the FIR at +51.0 ps
(``u_fir.current_q[30]`` to ``u_fir.partial_q[308]``), better than the
+40.5 ps at 857 ps, because synthesis at 800 ps chose more SLVT. The top's
is ``u_regs.run_request`` to ``u_run.armed`` at +13.8 ps. The path into the
pattern store's address, the top's limit at 857 ps, no longer binds. At FF
the worst setup is the window (lane +35.9 ps at ``tx_data[11]``, top
+26.6 ps at ``tx_data2[42]``) and the worst hold is the lane's
``u_fir.partial_q[477]`` (+9.2 ps) and the top's ``scan_in[2]`` (+8.4 ps).

Every own check passed (``make GRADE=1g25 checks``): scan 25 of 25 on the
final netlists, reset 24 of 24, flat timing 4 of 4 (``func`` SS setup
+4.2 ps at ``u_run.armed``, FF hold +8.4 ps), window 10 of 10, clocks 18 of
18 and cells 3 of 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.25 GHz grade
   * - Window, SS, all four lanes
     - -65 to +51 ps
     - -48.3 to +40.8 ps
   * - Window, FF
     - -65 to +51 ps
     - -22.7 to +25.4 ps
   * - ``clk_core`` skew, insertion (SS)
     - 100 ps, 595 ps
     - 24.7 ps, 325 ps
   * - ``tx_wclk`` skew, insertion (SS)
     - 80 ps, 595 ps
     - 8.7 ps, 155 ps
   * - ``clk_axi`` skew, insertion (SS)
     - 100 ps, 714 ps
     - 7.0 ps, 313 ps
   * - Lane utilization
     - 62%
     - 62.1%
   * - SLVT
     - 28%
     - lane 9.3%, top 13.5%
   * - IR drop (SRAMs at 5.36 mW)
     - lane 1%, top 2%
     - lane 0.49%, top 1.05%
   * - Power, top with lanes (TT, workload)
     - none
     - 181.1 mW

The lane's run here had no lane bench (it was added to the grade's
configuration after this run started), so its mutants are those of the
top-level bench alone: 29 of 30 and 18 of 20, the three known survivors,
against the top's 30 of 30 and 20 of 20. Both ``record`` failures need the grade's first
run with ``--record``, which the release run does.
