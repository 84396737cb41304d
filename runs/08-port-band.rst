Port band on the top
====================

The top's whole sign-off ended SIGNOFF OPEN on two items, both caused by the
floorplan: the lanes' south pins lay on the die edge under the top's ports,
so the 2,696 south-edge nets had no wire and no cell of the top::

    OPEN  parasitics   0 of 3 items passed
            fail SS: 2696 of 25553 loaded nets have no or partial parasitics: tx_data0[0], ...
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 2692 ports meet logic with no buffer or pad between: tx_data0[0], ...

We moved the lanes north and put a band of port buffers under them (plan,
"Top outline"). Every ``tx_dataK`` bit and ``tx_fclkK`` gets an LVT
``BUFx4f`` of the top, fixed straight below its lane pin, and every port
stands on the die edge below the pin, on the pin's layer. ``tx_wclkK``
reaches its lane over 3.5 um of wire with no buffer. Only the top's
scripts changed (``flow/ppg_top``); the lane and the RTL did not.

First attempt, ``BUFx4`` in rows 0 to 7
---------------------------------------

At global route the SS window was -47.6 to +44.5 ps against the limit of
+49.3 ps after uncertainty, 10.5 ps later than before the band. The worst
bit falls through the band buffer while ``tx_fclk`` rises through its own,
and ``BUFx4`` falls 5.7 ps slower than it rises at the 5 fF port load, with
5% more on the data and 5% less on the clock::

    u_lane0/tx_data[263] (ppg_lane)         213.0  225.1 v
    port_band_tx_data0_263/Y (BUFx4)         49.0  274.3 v
    clock network delay (propagated)               230.7      (tx_fclk0)
    slack (MET)                                      5.0

LVT ``BUFx4f`` differs by 1.4 ps between rise and fall and is 30% faster. With
it the window at global route was -47.1 to +38.4 ps.

The global placer also put 406 cells of the pattern store into the band at
first. A soft placement blockage over the band keeps them out. A hard one
failed the placement check on the taps and buffers under it.

Second attempt, IR drop on the band's bottom row
------------------------------------------------

The layout routed with no violation, and parasitics, electrical and slack
passed (run ``ppg_top.band1``). The whole sign-off then failed on IR drop::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 10.515 % (at most 2), 73.6 mV at port_band_tx_data3_665 (508.734, 0)

Row 0's ground rail lies on the die edge, where the grid put no via from M2
to the M5 straps. That rail was fed only at the west end, 509 um away. The
band's buffers now stand in rows 1 to 8, row 0 holds only taps, and the
lanes sit at y = 3.51 um. The drop fell to 0.70% on VDD and 0.65% on VSS,
both at an SRAM (run ``ppg_top.ir2``).

Before and after
----------------

Top layout before the band (commit 975cb14) and with it (commit e650165,
whole sign-off run of that layout). The window is the flow's report, the
rest sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 509.328 x 125.28
     - 509.328 x 129.6
   * - nets without parasitics, ports without a buffer
     - 2,696, 2,692
     - 0, 0
   * - window at SS (ps, limit -65 to +49.3)
     - -49.7 to +34.0
     - -48.0 to +38.3
   * - window at FF (ps)
     - -21.6 to +22.7
     - -21.6 to +24.8
   * - setup, hold slack (worst of modes and corners)
     - +17.4 ps, +8.4 ps
     - +13.2 ps, +5.3 ps
   * - detailed-route violations, DRC
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.98%
     - 0.70%

All four lanes read within 0.2 ps of each other. The window's latest bit
moved 4.3 ps later at SS. Data and ``tx_fclk`` pass through the same cell
and wires, so the 5% derates on the band buffer's delay account for most
of the shift. The worst setup is now the window itself (``tx_data2[263]``
at SS), and the worst hold is the scan path from ``scan_in[1]`` to
``u_store.stage_data[47]`` at FF.

That whole run failed only ``levels`` and ``record``. The lane's GDS had
been streamed again after the lane's own run, so no lane run had judged
that file, and the recorded figures were still those of the layout before
the band. The closing run (record "Closing run") builds both levels from a
clean checkout and records the figures anew.
