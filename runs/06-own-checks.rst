Own checks on the final layouts
===============================

``make checks`` ran on the final netlists, SPEF and databases of both levels
(layout of commit 975cb14). Each check had been seen to fail on its bad input
first (``make check-bad-inputs``: a lane netlist with one scan input tied
low, a cut ``axi_bvalid`` driver, 400 fF on ``cfg_ack``, 150 fF on one
``tx_data`` bit, four buffers ahead of one flop's clock, and half the RVT
cells swapped to SLVT).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 20 chains through the lanes
     - 25 passed, 0 failed
   * - four-state reset, each reset alone and all together
     - 24 passed, 0 failed
   * - flat timing, func and shift, SS and FF
     - 4 passed at the top: func SS setup +7.1 ps, hold +23.2 ps; FF setup
       +34.5 ps, hold +9.9 ps
   * - window, 672 bits of each lane, SS and FF
     - 10 passed: SS -34.6 to +18.3 ps, FF -13.7 to +14.8 ps
   * - clock skew and insertion
     - 16 passed after the fix below
   * - lane utilization, SLVT share
     - 3 passed: 62.1%, SLVT 8.0% lane and 14.8% top

The clock check first failed with 286 ps of ``clk_core`` skew at SS::

    clk_core (slow, SPEF, 4 lanes): 7311 flops, insertion 317.2 ps (limit 595),
      skew 285.6 ps (limit 100), earliest u_clocks.divider$_DFF_P_/CLK  FAIL

The earliest sink was the ``clk_axi`` divider's own register, which the
tree takes at the ``clk_core`` root so that ``clk_axi`` can match the rest of
``clk_core``. It launches a clock, not data, and the script now leaves the
divider's registers out of the ``clk_core`` sinks. After: 23.1 ps of skew
and 317 ps of insertion at SS, 14.2 ps and 184 ps at FF.

The window check times without the 5% derate; the flow's window report,
with it, reads SS -49.7 to +34.0 ps and FF -21.6 to +22.7 ps at the top.
Both are inside -65 to +49 ps.
