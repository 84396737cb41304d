Bintulu-PPG integration notes
=============================

Bintulu-PPG is a hard block of 509.328 x 125.28 um that sits north of the
four DAC macros, lane K directly above DAC K. The lanes are 125.712 um wide
on a pitch of 127.872 um. The block needs one core clock, one word clock from
each DAC, six resets, the management fabric's AXI4-Lite port and one supply. Its ports and
registers are specified in *Bintulu-PPG interface*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - From or to
     - Frequency
     - What the chip must provide
   * - ``clk_core``
     - chip PLL, north edge
     - 1.1667 GHz
     - the reference shared with the DACs
   * - ``tx_wclk0`` to ``tx_wclk3``
     - DAC K, south edge under lane K
     - 1.1667 GHz
     - The same reference as ``clk_core`` at any phase. The phase must stay
       well within one period of its value at the start of a run, because a
       lane flags a slip once its buffer distance moves by more than one word.
   * - ``clk_axi_out``
     - to the management fabric, north edge
     - 583.3 MHz
     - The fabric's AXI port must be clocked by it, because the AXI budgets
       are timed against it (see "North-edge timing").

In scan shift the test controller drives the 100 MHz scan clock into
``clk_core`` and all four ``tx_wclk`` ports, with ``scan_mode`` high so that
``clk_axi`` is ``clk_core``.

Resets
------

All six resets are active low and may be asserted and released at any time
and in any order. Each must stay low for at least 16 cycles of every clock it
is synchronized into, with all clocks running. In functional mode that is:

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronized into
     - Minimum low time
   * - ``rst_core_n``
     - ``clk_core``, ``clk_axi``, both clocks of every lane
     - 27.4 ns (16 ``clk_axi`` cycles)
   * - ``rst_axi_n``
     - ``clk_axi``
     - 27.4 ns
   * - ``rst_wclk0_n`` to ``rst_wclk3_n``
     - ``clk_core`` and ``tx_wclkK`` of lane K
     - 13.7 ns (16 cycles of 857 ps)

With the scan clock the minimum is 160 ns. At power-up all six must be
asserted, and the DAC word clocks must run before the resets are released.
What each reset alone clears is in the interface note ("Clocks and resets").
The fabric's AXI master must be reset together with ``rst_axi_n``, because an
access that ``rst_axi_n`` interrupts gets no response.

The lanes take ``rst_core_n`` through the top's synchronizer and one more
flop, so a lane's output turns to the idle code within six ``tx_wclk`` cycles
of ``rst_core_n`` falling. During ``rst_wclkK_n``, and until lane K's
``tx_wclk`` side has left it, ``tx_fclkK`` is held low, so DAC K sees no
clock edge. ``rst_core_n`` alone keeps ``tx_fclkK`` running
while the lane sends the idle code.

Scan
----

``scan_mode`` and ``scan_en`` are static test inputs, held low in functional
mode. There are 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Length
   * - 0 to 3
     - top
     - 1,002 each
   * - 4 + 4K
     - lane K, ``clk_core``
     - 978
   * - 5 + 4K to 7 + 4K
     - lane K, ``tx_wclk``
     - 1,632 each

The lengths are those of the scan stitching in the first layouts. A shift of
the longest chain takes about 16.3 us at 100 MHz. The asynchronous flops of
the reset synchronizers are not on any chain.

DAC interface
-------------

Each lane drives ``tx_dataK[671:0]`` and ``tx_fclkK`` on the south edge.
Symbol ``s`` (0 first in time) is ``tx_dataK[7s+6:7s]``. The pins run in
symbol order from west to east, each symbol's seven bits together MSB first,
with ``tx_fclkK`` and ``tx_wclkK`` at the centre of the lane.

Every data bit of a lane reaches the block edge within 75 ps of that lane's
``tx_fclk`` rising edge, at SS and at FF, as each lane's window report shows.
In the lane routed at 62% the bits arrive between -49.2 and +33.7 ps of
``tx_fclk`` at SS and between -21.3 and +22.4 ps at FF. The DAC captures on
the falling edge with 100 ps setup and 80 ps hold. With a 50% duty cycle the
falling edge comes 428.5 ps after the rising edge, which leaves for the
chip's wiring between block edge and DAC:

* Setup, 428.5 - 75 - 100 = 253.5 ps.
* Hold, (857 - 75) - 428.5 - 80 = 273.5 ps.

The chip must route each lane's 673 wires so that the skew between any data
bit and ``tx_fclk`` at the DAC stays within these margins. Every 1% of
duty-cycle error in ``tx_wclk`` moves the falling edge by 8.6 ps and takes
that much from one side.

North-edge timing
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``axi_*``
     - ``clk_axi_out``
     - 940 ps each (55% of 1,714 ps)
   * - ``trigger_in``, ``marker_out``
     - ``clk_core``
     - 385 ps each (45% of 857 ps)

``clk_axi_out`` is driven from the leaf net of the ``clk_axi`` register
nearest its port, through a buffer of its own. Its phase at the port is that
of the clock at the AXI registers, about 300 ps after ``clk_core`` at its
port at SS in the first routed top, and the 940 ps budgets are counted from
it.

Power
-----

The block has one supply (``VDD``, ``VSS``) with no power domains. The chip
feeds the top's supply straps above M7. The static drop inside the block is
at most 3% per rail (1% in each lane, 2% in the top), so the chip's own drop
up to those straps comes on top of it. The estimated draw is about 185 mW at
TT (0.26 A at 0.7 V), counting every SRAM as read every cycle.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
   * - GDS
     - lane, top (lanes merged)
     -
   * - LEF abstract
     - lane, top
     -
   * - Liberty timing view
     - lane, top
     - SS and FF, one corner a file
   * - Verilog netlist
     - lane, top
     -
   * - SPEF
     - lane, top
     - one set, since the kit has one RC set
   * - SDC
     - lane, top
     - ``func`` and ``shift``
   * - Window report
     - each lane
     - SS and FF
   * - South-edge pin order
     - top
     -
