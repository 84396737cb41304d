Closing run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
50e7e41, with ``build/`` empty: both levels from RTL to GDS, the whole
sign-off of the lane and then of the top, and the own checks. It took
38 minutes on 8 layout threads. Both levels gave SIGNOFF PASS and every own
check passed. ``runs/signoff.csv`` holds the figures that this run
recorded.

The first attempt at commit 04a17a1 passed sign-off on both levels the same
way, but the own flat timing check failed::

    func slow (4 lanes, SPEF (0 drivers bare), propagated clocks):  setup   -24.32 ps
      at u_lane2/u_prbs.state_q[13]$_DFF_P_/D  ...  FAIL (negative setup slack)

The path ran from ``u_lane2/u_buffer.storage_q[2][193]``, written on
``clk_core``, to a flop on ``tx_wclk2``. It is the elastic buffer's crossing,
whose phase is unknown and which the lane's constraints bound by one period
without clock latency. The flat session read only the top's constraints, so
it timed the crossing as a synchronous path across 225 ps of tree
difference. The flat check now applies the lane's rule to every lane, and
the second attempt is the closing run. Nothing that the layouts depend on
changed between the two, and their window and clock figures agree to the
0.1 ps.

Sign-off
--------

Excerpts of the two reports::

    SIGNOFF PASS ppg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    ppg_top  PASS  parasitics   3 of 3 items passed
             PASS  electrical   13 of 13 items passed
             PASS  slack        42 of 42 items passed
             PASS  drc          3 of 3 items passed
             PASS  lvs          7 of 7 items passed
             PASS  ir           2 of 2 items passed
                     drop/VDD 0.98443 % (at most 2), 6.89 mV at u_lane1
             PASS  levels       1 of 1 items passed
             PASS  mutants      2 of 2 items passed
                     all 100 % (at least 85), 30 of 30 caught

``record`` is not applicable on a run that records.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ppg_lane``
     - ``ppg_top``
   * - setup slack (worst of modes and corners)
     - +30.8 ps
     - +13.2 ps
   * - hold slack
     - +9.2 ps
     - +5.3 ps
   * - cells (logic, synthesis)
     - 26,651, 26,659
     - 13,234, 13,242
   * - utilization
     - 62.1%
     - 66.1% of the free rows
   * - static IR drop (limit)
     - 0.54% (1%)
     - 0.98% (2%)
   * - power at TT (SRAMs at 5 mW each, an estimate)
     - 15.6 mW
     - 169.5 mW, 161.8 mW of it in the lanes and SRAMs
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.8%, 99.1%

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Worst path
     - Slack
     - What limits it
   * - lane, SS setup
     - ``u_output.data_q[582]`` to ``tx_data[582]``
     - +30.8 ps
     - the output window, where a bit's launch is compared with
       ``tx_fclk``; the worst register path is in the FIR
       (``u_fir.current_q[187]`` to ``u_fir.partial_q[1848]``, +40.5 ps)
   * - lane, FF hold
     - ``pat_data[156]`` to ``u_input.data_q[156]``
     - +9.2 ps
     - the input budget of zero minimum delay, against the lane's input
       register
   * - top, SS setup
     - ``u_lane2/tx_data[263]`` to ``tx_data2[263]``
     - +13.2 ps
     - the output window at the port, through the band's buffer; the worst
       register path is ``u_regs.store_request`` to ``u_store.address[1]``
       (+21.2 ps), from the register file into the pattern store's
       address
   * - top, FF hold
     - ``scan_in[1]`` to ``u_store.stage_data[47]`` (scan input)
     - +5.3 ps
     - a scan input port, with zero minimum input delay, into the first
       flop of a top chain

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 20 chains, final netlists
     - 25 passed, 0 failed
   * - four-state reset, each reset alone and together
     - 24 passed, 0 failed
   * - flat timing, top with the four lanes
     - 4 passed: func SS setup +8.1 ps at ``u_store.address[1]``, hold
       +22.7 ps; FF setup +32.4 ps, hold +8.8 ps
   * - window, 672 bits of each lane, SS and FF
     - 10 passed: top SS -48.1 to +38.4 ps, FF -21.7 to +24.8 ps
       (limit -65 to +49.3 ps)
   * - clock skew and insertion
     - 18 passed: ``clk_core`` 29.4 ps and 343.8 ps at SS; ``clk_axi``
       10.8 ps and 334.5 ps; ``tx_wclk`` 6.8 ps and 153.0 ps
   * - utilization and SLVT share
     - 3 passed: 62.1%; SLVT 8.0% lane, 12.2% top

Afterwards, on the same build
-----------------------------

* ``make check-bad-inputs``: each of the 9 bad inputs fails its check.
* ``make handoff`` and ``make readme-picture``: the views, the window
  reports and pin order in ``handoff/`` and the README pictures.
* ``signoff run signoff/NAME.toml --release``, with its own ``--out``, on
  each level: ``SIGNOFF PASS ppg_lane: 28 passed`` and
  ``SIGNOFF PASS ppg_top: 30 passed``, with ``record`` now compared against
  the figures recorded above.
