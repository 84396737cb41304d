Bintulu-PPG integration notes
=============================

Bintulu-PPG is a hard block of 509.328 x 129.6 um that sits north of the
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
       within one period of its value when the lane's buffer started, at the
       lane's last reset (``rst_core_n`` or its ``rst_wclkK_n``). A run's
       first word does not restart the buffer, and a lane whose phase moves
       further loses words and flags a slip.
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
of ``rst_core_n`` falling. ``tx_fclkK`` stops within three ``tx_wclk``
cycles of ``rst_wclkK_n`` falling and stays low until lane K's ``tx_wclk``
side has left the reset, so DAC K sees no clock edge while the lane is in
reset. ``rst_core_n`` alone keeps ``tx_fclkK`` running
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
     - 1,007 each
   * - 4 + 4K
     - lane K, ``clk_core``
     - 984
   * - 5 + 4K
     - lane K, ``tx_wclk``
     - 1,634
   * - 6 + 4K, 7 + 4K
     - lane K, ``tx_wclk``
     - 1,635 each

The lengths are those of release 1.4 in both grades, with the spare flops
(releases 1.0 to 1.3: 1,002, 978 and 3 x 1,632). The ECO1 levels add their
new registers to these chains. A shift of the longest chain takes about
16.4 us at 100 MHz. The asynchronous flops of
the reset synchronizers are not on any chain.

DAC interface
-------------

Each lane drives ``tx_dataK[671:0]`` and ``tx_fclkK`` on the south edge and
takes ``tx_wclkK`` there. Lane K's 96 DAC codes of 7 bits leave on
``tx_dataK``, and symbol ``s`` (0 to 95, symbol 0 first in time) is
``tx_dataK[7s+6:7s]``. Bit ``b`` of the code of symbol ``s`` is therefore
``tx_dataK[7s+b]``, with bit 6 the MSB.

Every data bit of a lane reaches the block edge within 75 ps of that lane's
``tx_fclk`` rising edge, at SS and at FF. The DAC captures on the falling
edge with 100 ps setup and 80 ps hold. With a 50% duty cycle the falling
edge comes 428.5 ps after the rising edge, which leaves for the chip's
wiring between block edge and DAC:

* Setup, 428.5 - 75 - 100 = 253.5 ps.
* Hold, (857 - 75) - 428.5 - 80 = 273.5 ps.

The chip must route each lane's 673 wires so that the skew between any data
bit and ``tx_fclk`` at the DAC stays within these margins. Every 1% of
duty-cycle error in ``tx_wclk`` moves the falling edge by 8.6 ps and takes
that much from one side.

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

The lanes stand on the south edge in the order of the DAC macros below
them, lane 0 at the west end and lane 3 at the east end, and no lane's
ports reach into its neighbour's span. Within a lane the ports are
symbol-major: symbol 0 at the west end, each symbol's seven code bits
together with bit 6 first, and ``tx_fclkK`` and ``tx_wclkK`` at the centre,
between symbols 47 and 48. The pins alternate between M3 and M5.

Every ``tx_dataK`` bit and ``tx_fclkK`` leaves through a buffer of the top
in a band under the lane, and ``tx_wclkK`` reaches the lane by a wire. Each
port stands on the die edge straight below its lane pin, on the pin's layer.

``handoff/south_pins.csv`` lists all 2,696 ports, west to east within each
lane, and ``make south-pins`` writes it again from the top's final DEF. It
picks each lane's ports by name and refuses a DEF in which a port is
missing, lanes interleave or the order above is broken.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``lane``
     - K, the DAC that the port serves
   * - ``order``
     - position within the lane, from 0 at the west end
   * - ``port``
     - port name
   * - ``symbol``, ``code_bit``
     - s and b of ``tx_dataK[7s+b]``, empty for the two clocks
   * - ``x_um``
     - centre of the pin in the top's coordinates
   * - ``layer``, ``width_um``
     - pin layer and width along the edge

Window reports
~~~~~~~~~~~~~~

``handoff/window_laneK.txt`` gives, for lane K at SS and at FF, the earliest
and the latest of its 672 bits against the rising edge of ``tx_fclkK`` at
the block edge, the names of those bits, their margins to -75 and +75 ps,
and the hold and setup slack after uncertainty. ``make window-reports``
writes them from the top's final database, with each lane by its timing
view of the corner, the top's SPEF, 5% early and late derates and each
corner in a session of its own, which is how sign-off times these ports.

In the reports of the first top with the port band (commit 4ef3f36) the bits
of every lane arrive at their ports as follows:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest bit
     - Latest bit
     - Hold slack
     - Setup slack
   * - SS
     - -48.2 ps
     - +38.3 ps
     - 16.8 ps
     - 11.0 ps
   * - FF
     - -21.7 ps
     - +24.8 ps
     - 43.3 ps
     - 24.5 ps

On the same layout, ``signoff run signoff/ppg_top.toml --only slack`` gave
13.2 ps setup and 19.1 ps hold at SS, and 25.4 ps setup and 44.3 ps hold at
FF, on the same bits. The reports read 1 to 2.4 ps less, because the
router's timer gives no reconvergence credit for the ``tx_wclkK`` port's
driver and wire, which data and ``tx_fclkK`` share, where sign-off credits
about 2.2 ps at SS. Timed flat, with the lanes' netlists, the bits show
about 15 ps more margin on each side at SS and 8 ps at FF (26.8 ps setup
and 32.0 ps hold at SS), because the lane's clock tree that
feeds both the output row and the ``tx_fclk`` gate is then credited as
well. A lane's timing view gives the data and ``tx_fclk`` as separate arcs,
so the reports and sign-off leave that credit out.

The committed reports are those of the closing run (commit 50e7e41), and
read within 0.1 ps of the table above: SS -48.1 to +38.4 ps and FF -21.7 to
+24.8 ps on the worst lane.

Lane alignment
--------------

Each lane's elastic buffer starts at whatever phase its ``tx_wclk`` has
against ``clk_core``, so a lane whose edge lies near a ``clk_core`` edge can
start one word off its neighbours. The block cannot see this. The start
distance in ``LANE_STATUS`` is measured against the lane's own sampled
pointer, and the block has no view of the lanes' sub-word phases. The chip
therefore measures those phases at the DAC outputs, which it needs for the
sub-word skew in any case, and aligns the lanes as follows:

#. On every lane, clear the one-word adjustment (``LANE_CFG`` bit 8) and
   ``ROTATE``, request an update, and start a run whose first word the chip
   can find at the DAC outputs.
#. Measure at each DAC when the lane's first word leaves. Its time modulo
   857 ps is the lane's sub-word phase.
#. Place the four phases on one 857 ps circle and put the word cut in the
   largest gap between neighbouring phases. Counted in 857 ps windows that
   begin at the cut, the first words then fall in at most two windows, and
   the lanes in the earlier one are past the cut, a word ahead of the rest.
#. Set ``LANE_CFG`` bit 8 on each lane past the cut, set every lane's
   ``ROTATE`` for its remaining offset (one symbol is 8.93 ps), and request
   the update by writing the complement of the lane's ``UPDATE`` bit. Wait
   until ``LANE_STATUS`` shows no update pending.
#. Stop the run and start the next. Both settings take effect at its word
   marked first. The adjustment delays the lane by one word without
   restarting its buffer, so the measured phases still hold.

With four lanes the largest gap is at least a quarter period (214 ps), so
after the cut the lanes span at most 643 ps, 72 symbols, within the
rotator's 95. The procedure is repeated after every reset that reaches a
lane (``rst_core_n`` or its ``rst_wclkK_n``), because the reset restarts the
lane's buffer, which can then start on the other side of the edge. A slip
does not restart the buffer, so after a slip the lane is reset with
``rst_wclkK_n`` and then aligned again.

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
up to those straps comes on top of it. The estimated draw is 169.5 mW at TT
(0.24 A at 0.7 V) in the closing run's workload, counting every SRAM as
read every cycle at 5 mW. That
figure and the static drop rest on the SRAM's typical-only view and are
estimates.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final databases
and collects them in ``build/handoff/ppg_lane`` and ``build/handoff/ppg_top``.
It writes the window reports and the pin order into ``handoff/`` again on
the way. Each timing view is written in a session with one corner's
libraries loaded, from constraints without the port drivers.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner or mode
     - Target
   * - GDS
     - ``LEVEL.gds``; the top's holds the lanes
     -
     - ``make views-LEVEL``
   * - LEF abstract
     - ``LEVEL.lef``
     -
     - ``make views-LEVEL``
   * - Liberty timing view
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), ``func``
     - ``make views-LEVEL``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - ``make handoff``
   * - Verilog netlist
     - ``LEVEL.v``
     -
     - ``make LEVEL``
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typical`` and ``fast``
     - ``func``, ``shift``; SS, TT, FF
     - ``make handoff-sdc``
   * - Window reports
     - ``window_lane0.txt`` to ``window_lane3.txt``
     - SS and FF, ``func``
     - ``make window-reports``
   * - South-edge pin order
     - ``south_pins.csv`` (the top's); the lane's own in ``ppg_lane``
     -
     - ``make south-pins``

Notes on the views:

* The kit's extraction rules hold one RC model, so the three SPEF files of a
  level carry the same parasitics. The top's SPEF covers its own nets, and
  each lane instance takes the lane's SPEF.
* The SRAM (``fakeram_256x64``) has a typical Liberty view only, timed with
  10% derate each way. The top's SS and FF views and every figure of a path
  through the pattern store are therefore estimates, as are the power and
  IR-drop figures. No ``tx`` port path touches the SRAM.
* The delivered SDC are written from the routed levels with every port
  budget resolved, as described below. The project's own SDC in
  ``constraints/`` are not delivered.
* The lane's Liberty views are written from the router's own extraction,
  while the delivered SPEF and sign-off use the kit's rules with the via
  resistances. The lane's arcs can therefore differ from sign-off's lane
  figures by up to 0.65 ps (release 1.0). The views stay as they are because
  the released top was synthesized, placed and signed off against them, so
  views from another extraction would change the released top's inputs and
  its rebuild. The ECO levels keep the same method for the same reason: the
  ECO top is timed against the ECO lane's views written the same way. The
  delivered SPEF and SDC of each level pass the clean-session check of
  "Hand-off constraints" against sign-off's own figures.

Speed grade 1.25 GHz
~~~~~~~~~~~~~~~~~~~~

The block also comes in a 1.25 GHz grade, which runs every lane at 120 GBd
(800 ps on ``clk_core``, every ``tx_wclkK`` and ``tx_fclkK``, 1,600 ps on
``clk_axi``). It has the same RTL, ports, pins, outlines and floorplan, and
is closed again in a build of its own. ``make GRADE=1g25 handoff`` delivers
the same views in ``build/1g25/handoff`` and writes its window reports and
pin order into ``handoff/1g25/``. Its SDC carry the grade's periods and the
budgets of the constraints note ("Speed grades"): AXI4-Lite 880 ps,
``trigger_in`` and ``marker_out`` 360 ps, and the same +/-75 ps window,
which leaves -65 to +51 ps after uncertainty.

ECO1 levels
~~~~~~~~~~~

Bit error insertion (*Bintulu-PPG interface*, "Bit error insertion") is made
as a functional ECO on the released layouts of each grade. The ECO tops
``ppg_top_eco1`` (1.1667 GHz) and ``ppg_top_1g25_eco1`` (1.25 GHz) keep the
released outline, ports and south-edge pin order, so either one takes the
released top's place on the chip without a change to the chip's wiring.
``make ECO=eco1 handoff`` delivers the views in ``build/eco1/handoff`` and
writes the window reports and pin order into ``handoff/eco1/``, and
``make GRADE=1g25 ECO=eco1 handoff`` does so for the 1.25 GHz grade in
``build/1g25/eco1/handoff`` and ``handoff/1g25/eco1/``. The SDC, SPEF and
timing views are made as for the released levels.

Both grades carry the same ``ERROR`` register and the same error command, so
one test program serves both. A program that looks for its error in the
pattern must allow words i - 1, i and i + 1 for a request made in mid-run,
as the interface specification states, or make its request before the run's
start, which puts the error in ``w_0`` exactly.

ECO2 levels
~~~~~~~~~~~

ECO2 (*Bintulu-PPG interface*, "Marker") lets ``marker_out`` mark only a
run's first word. It adds no port, changes no pin and no lane, and keeps the
ECO1 top's outline, cells, places, sizes and every wire but those of the
nets whose pins it changes, so ``ppg_top_eco2`` (1.1667 GHz) and
``ppg_top_1g25_eco2`` (1.25 GHz) take the ECO1 tops' place on the chip
without a change to the chip's wiring. Their lanes are the ECO1 lanes,
unchanged.

*The register and bit.* Marker once is bit 1 of lane 0's ``ERROR`` register
(``0x118``), read-write and reset 0. ``rst_core_n`` clears it, and ``rst_axi_n`` alone
keeps it (*Bintulu-PPG interface*, "Outcomes where requests meet"). It is a setting of the whole block, not of
lane 0. Bit 1 of lanes 1 to 3's ``ERROR`` registers stays reserved and reads
0. Both bits of lane 0's ``ERROR`` are written together: software writes
bit 0 as it last read or wrote it, since writing its complement requests an
error in lane 0. A write that leaves bit 0 unchanged is never refused, so the
bit can be set before or during a run.

*What the chip sees at marker_out.* With marker once 0, ``marker_out`` is
high for one ``clk_core`` cycle for every pass of ``LOOP_START``, as in the
released and ECO1 tops; with a loop of one word it stays high for the whole
run. With marker once 1 it is high for one ``clk_core`` cycle for the run's
first word only, one pulse a run. A write takes effect for passes whose
mark rises three or more ``clk_core`` edges after the write's ``axi_bvalid``
edge (*Bintulu-PPG interface*, "Marker"). The port's timing, its budget of
the constraints note and its flop beside the pin are those of the ECO1 top.

*The spares used.* Each grade took nine spare cells of the base, bound to
free spares within 60 um of their pins, and changed 37 nets; no cell was
added, removed, moved or resized. Distances are from the spare to the pins
it connects, as the binding reports them (``reports/spares.txt`` of the
ECO2 top's build).

.. list-table::
   :header-rows: 1

   * - Function
     - 1.1667 GHz (``ppg_top_eco2``)
     - 1.25 GHz (``ppg_top_1g25_eco2``)
   * - The marker once register (``clk_axi``, in its scan chain)
     - ``spare_g5_flop1`` (SDFHx1), 19.0 um
     - ``spare_g7_flop0`` (SDFHx1), 11.6 um
   * - Its load and reset (D)
     - ``spare_g5_aoi``, ``spare_g7_aoi`` (AOI22), ``spare_g5_xor``
       (XOR2); 11.5 to 15.2 um
     - ``spare_g5_aoi``, ``spare_g7_aoi`` (AOI22), ``spare_g7_xor``
       (XOR2); 4.2 to 27.9 um
   * - Read term into ``axi_rdata[1]``
     - ``spare_g6_nor0`` (NOR2), ``spare_g6_aoi`` (AOI22) at
       ``u_regs._1214_``; 23.2 and 23.9 um
     - ``spare_g6_nor0`` (NOR2), ``spare_g6_aoi`` (AOI22) at
       ``u_regs._1229_``; 29.1 and 28.3 um
   * - Gate in front of ``sram_marker``
     - ``spare_g5_inv0``, ``spare_g8_inv0`` (INV), ``spare_g8_aoi``
       (AOI22) at ``u_store._0416_``; 3.3 to 25.1 um
     - ``spare_g7_inv0``, ``spare_g8_inv0`` (INV), ``spare_g8_aoi``
       (AOI22) at ``u_store._0416_``; 3.1 to 18.9 um

A later ECO finds these spares in use: each has its inputs off its tie
cells, and the ECO scripts skip it.

*Hand-off.* ``make ECO=eco2 handoff`` and ``make GRADE=1g25 ECO=eco2
handoff`` write the ECO2 top's views, SDC and SPEF into
``build/eco2/handoff`` and ``build/1g25/eco2/handoff`` and check them in
clean sessions as for the other levels; the lane's files there are the ECO1
lane's, copied from ECO1's hand-off, which checked them. The window reports,
the pin order and the worst paths through the new logic (setup at SS, hold
at FF, to the new register, the ``axi_rdata[1]`` register and
``sram_marker``, and to the ports ``axi_rdata[1]`` and ``marker_out``) are
kept in ``handoff/eco2/`` and ``handoff/1g25/eco2/``. In the release 1.5 run
the clean-session check passed 30 of 30 at each ECO2 top, and every path
through the new logic had positive slack (run record "Release 1.5: ECO2
signed off at both grades").

ECO3 levels
~~~~~~~~~~~

ECO3 mends three faults of the RTL as a functional ECO at both grades. The
lanes ``ppg_lane_eco3`` and ``ppg_lane_1g25_eco3`` are made from the ECO1
lanes, and the tops ``ppg_top_eco3`` and ``ppg_top_1g25_eco3`` from the
ECO2 tops with the ECO3 lanes. No port, pin, pin order or outline changes,
so the ECO3 levels take the places of the ECO1 lanes and ECO2 tops without
a change to the chip's wiring. ``make ECO=eco3 handoff`` and ``make
GRADE=1g25 ECO=eco3 handoff`` deliver both levels' views in
``build/eco3/handoff`` and ``build/1g25/eco3/handoff`` and keep the window
reports and pin order in ``handoff/eco3/`` and ``handoff/1g25/eco3/``. In
the release 1.6 run each passed its check of the delivered files, 60 of 60,
and the window reports and pin order came out as the ECO1 levels' (run
record "Release 1.6: ECO3 at both grades").

What software and system models see:

* An ``UPDATE`` copies ``POLY`` and the lane's seed only when they pass the
  seed checks of a PRBS lane's update, whatever the lane's source. Otherwise
  the lane keeps its earlier copies (*Bintulu-PPG interface*, "Refused
  writes").
* An update's shadow load, and its ``cfg_ack``, wait one ``tx_wclk`` cycle
  when they fall on the edge at which the lane reads a word marked first, so
  a run never mixes old and new first-word settings (*Bintulu-PPG
  interface*, "Outcomes where requests meet").
* The ECO3 RTL gives the chip's cycle in simulation on every ``clk_core`` to
  ``clk_axi`` transfer: a ``STORE_CMD`` write is answered 8 ``clk_core``
  edges after its address and data are accepted. The RTL of the earlier
  levels answers it after 6 edges in simulation, while their chips answer
  after 8. Firmware and system simulations should use the ECO3 RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Kept by
   * - A lane runs PRBS from copies that its update would refuse
     - every top but the ECO3 tops (``ppg_top``, ECO1, ECO2, both grades)
   * - An update split a run between old and new first-word settings
     - every lane but the ECO3 lanes (``ppg_lane``, ECO1, both grades)
   * - RTL simulation takes ``clk_core`` to ``clk_axi`` transfers one
       ``clk_axi`` cycle early (simulation only)
     - the RTL of every level but ECO3

Spare cells
~~~~~~~~~~~

From release 1.4 both levels of both grades carry groups of spare cells in
their base layers, so that a later fix can be made in metal alone. Each
group is one cluster of two rows, about 5 x 0.54 um, with the cells below,
all RVT. Every gate input and each flop's D is held by a tie cell of its own
that stands beside the gate, and every output is open. A group thus holds
13 cells and 24 tie cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - Type
     - Input ties
   * - 2 scan flops
     - ``SDFHx1``
     - D low
   * - 2 NAND2, 2 NOR2, 2 inverters
     - ``NAND2xp5``, ``NOR2xp33``, ``INVx1``
     - low
   * - 1 AOI22, 1 OAI22, 1 XOR2
     - ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``
     - high
   * - 1 buffer, 1 hold buffer
     - ``BUFx2``, ``HB1xp67``
     - high

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Flop clocks
   * - ``ppg_lane``
     - 7
     - four in a row at y = 18 um, three near the north edge at y = 56 um,
       clear of the output rows and the north port buffers
     - ``tx_wclk`` in the southern row, ``clk_core`` in the northern
   * - ``ppg_top``
     - 10
     - four in the strip between the lanes and the SRAMs, one north of the
       SRAMs, three in the register file (x = 264 to 372 um) and two beside
       the pattern store's marker and read registers (x = 380 to 440 um)
     - ``clk_axi`` in the register file's groups, ``clk_core`` elsewhere

The lane's count is what its utilization allows, since the lane may fill at
most 62.40% of its core, read to two decimals. Seven groups are placed.

Every spare is named ``spare_g<N>_<cell>``, and its tie cells
``spare_g<N>_<cell>_tie<pin>`` (for example ``spare_g3_aoi_tieB1``), so a
script finds a group by its prefix. The spare flops are scan flops on the
clock trees and in the scan chains like every other register. After the
trees are built each one joins the leaf of its own tree whose buffer lies
nearest, never a gated branch, and every spare flop of every level lies
within 20 um of its leaf buffer. The chain lengths above include them. None of them drives ``clk_axi_out``.

An ECO finds a free spare by name, disconnects the tie cell from the input
it needs and connects the input to its new net, and connects the output.
The tie cell is left in place without a load. Spare cells and tie cells are
placed and fixed (``FIXED`` in the DEF) and kept ``dont_touch``, as are the
tie nets, so the ECO must lift that mark on the cells and nets that it
changes. The scan flops take a new D and their ``QN``. Their scan input and
output stay in the chain, so a spare flop used as a register keeps the chain
whole. The project's ECO scripts skip every free spare: ``flow/eco_patch.py``
stops where a cell named ``spare_*`` has an input off its tie cell or an
output that drives logic.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's SDC count each port budget from the mean clock arrival at the
registers of its clock. They get that arrival from procedures in the sign-off
command's own Tcl file, which they source, so they cannot be read outside this
project. The delivered SDC carries the budgets as plain constraints instead.

``make handoff-sdc`` writes one SDC for each level, mode and corner
(``LEVEL.MODE.CORNER.sdc``, with ``slow``, ``typical`` and ``fast``) from an
OpenROAD timing session on the level's final DEF after the clock tree
(``flow/handoff_sdc.tcl``), the way sign-off reads the layout. Each session
loads one corner's libraries and the delivered SPEF, reads the project's SDC
and writes back what the timer holds:

* A budget that follows the clock tree becomes a ``set_input_delay`` or
  ``set_output_delay`` with ``-reference_pin``. The pin is the clock pin of
  the register nearest the mean arrival at that corner, which is the
  register that sign-off counts from at the same corner. No register lies
  within 1 ps of the mean at both SS and FF on the top's ``clk_core``, so a
  single file for every corner would move a budget by up to 1.65 ps.
* A budget against a clock without registers of its own (``clk_axi_out``)
  or against the clock's edge (resets, configuration) stays a plain delay.
* Every clock is propagated, the forwarded clocks and ``clk_axi_out``
  included.
* Clocks, generated clocks, uncertainty, derates (the SRAM's 10% included),
  case analysis, driving cells, loads, the window's output delays and every
  exception are kept as the project's SDC sets them.

The file holds no Tcl procedure and reads no other file. Its first lines name
the SDC, the DEF and the SPEF that it was written from.

The kit's clock gate (``ICGx1_ASAP7_75t_R``) has three arcs from ``CLK`` to
``GCLK``: an unconditional arc with both edges, and two arcs with the falling
edge alone, one under ``(ENA) + (!ENA * SE)`` and one under ``(!ENA * !SE)``.
The timer that sign-off and the check run (OpenSTA 3.1.0, and the same timer
inside OpenROAD 26Q2) evaluates each condition against the case analysis. It
disables a conditional arc whose condition is false, and it disables the
unconditional arc once any condition is true, which takes the rising edge
out of the gate. The two gates of the design meet the case analysis as
follows:

.. list-table::
   :header-rows: 1

   * - Gate
     - ``SE``
     - ``func`` (``scan_mode`` and ``scan_en`` low)
     - ``shift`` (both high)
   * - ``u_jump.u_work_gate.u_icg`` (top, seed jump engine, 2074
       registers)
     - ``scan_mode``, buffered
     - condition unknown, every arc kept
     - condition true, no rising edge
   * - ``u_output.u_fclk_gate.u_icg`` (lane, ``tx_fclk``)
     - ``scan_mode``
     - condition unknown, every arc kept
     - condition true, no rising edge

With the kit's own views the functional mode times exactly as sign-off at
both levels, at SS and FF. In shift mode the 2074 registers behind the seed
jump engine's gate get no rising edge, and 4163 of the top's 12793 setup
endpoints go untimed. Timed on the release 1.4 hand-off files, the top's
worst setup and SS hold still equal sign-off's, but the FF hold reads
9.389 ps against sign-off's 7.039 ps. Sign-off's worst hold path there starts
at ``scan_in[0]``, whose budget counts from the reference pin
``u_jump.square[588]``, a register behind that gate. The lane's figures do
not change, since its gate drives only ``tx_fclk``, whose rising edge then
leaves without its 267 ps (SS) or 157 ps (FF) of clock latency.

Sign-off takes the condition off the ``(ENA) + (!ENA * SE)`` arc in its own
copies of the sequential views. No condition is then true in either mode,
and the gate passes both edges. The writing and the checking sessions read
the same copies, made by ``flow/gate_arcs.awk``, and chip integration must
time shift mode with such copies too. No SDC command can enable the arc
again, and the delivered SDC holds exactly the constraints that sign-off
held.

The delivered SPEF is extracted from the final DEF by OpenROAD with the
kit's rules and via resistances, as sign-off extracts it, and equals
sign-off's extraction line for line apart from its header. The router's own
extraction, from which the timing views are written, read the top's setup
4.1 ps short of sign-off (run record "Hand-off SDC").

``make check-handoff-sdc`` reads each delivered SDC in a clean OpenSTA
session with only the hand-off views: the level's netlist, the kit's Liberty
of the corner (with the gate arcs as above) with the SRAM's (at the top also the lane's timing view of the
corner) and the level's SPEF, one corner a session. A run fails if the SDC
reads another file, if it stops with an error, if any of its queries finds
nothing, if the constraints that the session holds differ from those that
sign-off held at that mode and corner (reference pins aside), if any
endpoint other than a clock's output port is left untimed, if sign-off's
report lacks the figure, or if the worst setup or hold slack is more than
1 ps from sign-off's. The top's shift mode at SS with the kit's own views
is one of its bad inputs, on which it must fail. ``make handoff`` runs it on the way.

In the release 1.0.1 run all 24 worst slacks (two levels, two modes, SS, TT
and FF, setup and hold) lay within 0.21 ps of sign-off's, 17 of them within
0.001 ps (run record "Hand-off SDC").

Release 1.0
-----------

Release 1.0 is the layout of commit 50e7e41, signed off at both levels by
``make signoff`` from a clean checkout, and passing sign-off's release bars
(``--release``) on the same build (run record "Closing run"). Its views
are rebuilt by ``make signoff`` followed by ``make handoff`` at the tag
``v1.0``; the flow repeats exactly at its fixed thread count. Known
limitations of this release:

* A lane whose ``tx_wclk`` edge lies near a ``clk_core`` edge can start one
  word off its neighbours, and nothing at the ports shows it (interface
  specification, "Elastic buffer"; design review, case S1). The chip aligns
  the lanes from a measurement at the DAC outputs, as under "Lane
  alignment".
* Every figure that passes through the pattern store, and the power and IR
  drop, rest on the SRAM's typical-only view and are estimates.
* The SDC of release 1.0 was the project's own, which sources the sign-off
  command's own Tcl file for the port budgets. From release 1.0.1 the
  hand-off SDC is written with the budgets resolved (see "Hand-off
  constraints").

Release 1.0.1
-------------

Release 1.0.1 has the layouts of release 1.0 and a hand-off that integration
can read on its own. ``make signoff`` from a clean checkout of commit
67f8e9c gave SIGNOFF PASS for both levels with every own check passing, and
``make handoff`` passed its check of the delivered SDC (run record "Release
1.0.1"). It differs from release 1.0 in these points:

* One SDC for each level, mode and corner, with every budget resolved (see
  "Hand-off constraints"), in place of the project's own SDC.
* The SPEF is extracted as sign-off extracts it. The timing views and the
  layouts are unchanged.
* Alignment of the lanes by the chip, from their phases at the DAC outputs
  (see "Lane alignment").

Its known limitations are those of release 1.0 apart from the SDC.

Release 1.1
-----------

Release 1.1 adds the 1.25 GHz grade (see "Speed grade 1.25 GHz") and keeps
the 1.1667 GHz grade exactly as in release 1.0.1. From one clean checkout of
commit 4633ea2, ``make signoff`` and ``make GRADE=1g25 signoff`` gave
SIGNOFF PASS at both levels of both grades with every own check passing,
and ``make GRADE=1g25 handoff`` delivered the grade's views and passed its
check of the delivered SDC (run record "Release 1.1"). Its known
limitations are those of release 1.0.1.

Release 1.2
-----------

Release 1.2 adds bit error insertion to the 1.1667 GHz grade as the ECO
levels ``ppg_lane_eco1`` and ``ppg_top_eco1`` (see "ECO1 levels"), from one
clean checkout of commit bc18c2b (run record "Release 1.2"). The released
levels stay as in release 1.1. Its known limitations are those of release
1.1, and the ``clk_axi`` skew of 78.2 ps that the new synchronizers' clock
leaves brought.

Releases 1.2.1 and 1.3
----------------------

Release 1.2.1 replaces the ECO levels of release 1.2 on the 1.1667 GHz grade:
the new registers sit on released clock leaves, so ``clk_axi`` keeps its
released skew and insertion, and an error requested in mid-run can land in
word i - 1, i or i + 1 (see "ECO1 levels"). Release 1.3 adds the same ECO
levels to the 1.25 GHz grade. Both come from one clean checkout of commit
f62033d, in which ``make signoff`` and ``make GRADE=1g25 signoff`` gave
SIGNOFF PASS at all eight levels with every own check passing, sign-off's
release bars passed at the four ECO levels, and ``make ECO=eco1 handoff``
and ``make GRADE=1g25 ECO=eco1 handoff`` passed their check of the delivered
SDC (run record "Releases 1.2.1 and 1.3"). The released levels of both grades
are those of release 1.1, byte for byte. Known limitations are those of
release 1.1, and the word i - 1, which rests on the ECO layouts' arrivals at
SS and FF.

Release 1.4
-----------

Release 1.4 adds spare cells to the base of both levels in both grades (see
"Spare cells") and rebuilds the ECO1 levels on that base with the same
patches, so the four tops that integration may take all carry spares. The
outlines, pins, pin order, ports, macro places, power grid and clock plan are
those of release 1.3, and so are the RTL and the constraints but for the
``set_sense`` on the lanes' ``tx_fclk``, which now applies only where a lane
is a timing view. The layouts themselves are new, so every view must be
taken again from ``handoff/``, ``handoff/1g25/``, ``handoff/eco1/`` and
``handoff/1g25/eco1/`` and the release's build. The delivered SDC are now
written the way sign-off reads the layout (see "Hand-off constraints"). From
one clean checkout of commit 851caec, ``make signoff`` and ``make GRADE=1g25
signoff`` gave SIGNOFF PASS at all eight levels (run record "Release 1.4:
spare cells in the base"). Known limitations are those of release 1.3, and a
spare flop of the 1.25 GHz tops 20.8 um from its leaf buffer, 0.8 um over
the bound that the project set itself.

Release 1.4.1
-------------

Release 1.4.1 keeps the outlines, pins, pin order, ports, macro places,
power grid, spare groups, RTL and constraints of release 1.4 and changes the
layouts of both levels in both grades. The lane's ``clk_core`` and
``tx_wclk`` trees have a set structure, every spare flop sits on the nearest
leaf of its own tree, and the lane fills 62.35% of its core (62.33% at
1.25 GHz). Every view must be taken again from ``handoff/``,
``handoff/1g25/``, ``handoff/eco1/`` and ``handoff/1g25/eco1/`` and the
release's build. The delivered SDC are written and checked as in release
1.4, and the check now also fails on an untimed endpoint; shift mode must
still be timed with the gate-arc copies of the sequential views (see
"Hand-off constraints"). The release bars of ``ppg_top_eco1``, ``ppg_lane_1g25_eco1`` and
``ppg_top_1g25_eco1`` were not finished in that release's runs; they passed
in the release 1.5 run on files equal byte for byte (run record "Release
1.5: ECO2 signed off at both grades"). Known limitations are those of
release 1.4, without its spare flop far from its leaf, and the thin flat
timing of the seed into lane 0 at the 1.1667 GHz top (+3.1 ps at SS) and
the 1.25 GHz ECO1 top's read path (+4.5 ps at sign-off).

Release 1.5
~~~~~~~~~~~

Release 1.5 adds the ECO2 tops ``ppg_top_eco2`` and ``ppg_top_1g25_eco2``
(see "ECO2 levels"), each signed off with its release bar, and leaves every
other level's files as release 1.4.1 delivered them, byte for byte. A chip
that wants marker once takes the ECO2 top of its grade from
``build/eco2/handoff`` or ``build/1g25/eco2/handoff`` with ECO1's lane; its
window reports and pin order (``handoff/eco2/``, ``handoff/1g25/eco2/``)
equal the ECO1 top's but for the design named in their headers. A chip that
does not can keep the ECO1 top: the two differ only in the marker once bit
and its 37 nets.
