Bintulu-PPG design plan
=======================

Bintulu-PPG generates the test patterns for the four 224G PAM4 lanes of the
BERT chip. Every lane sends 96 PAM4 symbols (672 DAC code bits) per
``tx_wclk`` cycle, which is 112 GBd at 1.1667 GHz. The block is built in
ASAP7 as two levels. The lane partition ``ppg_lane`` is hardened once and
placed four times along the south edge (``u_lane0`` to ``u_lane3``, west to
east, in DAC-macro order). The top ``ppg_top`` holds the pattern store, the
seed jump engine, the AXI4-Lite register file, run control, and the clock and
reset logic. The DAC macros are outside the block.

Ports, registers and the datapath equations are specified in *Bintulu-PPG
interface*. Where this plan and that note differ, the interface note holds.

Normal operation
----------------

We expect software to drive a session in this order:

#. Load the pattern store. Each word is written to the six ``STAGE``
   registers and committed with ``STORE_CMD``, whose response comes once the
   word is in the SRAMs. ``LOOP_START`` and ``LOOP_END`` set the replay loop.
#. Program ``POLY``, ``SEED0`` and ``OFFSET1`` to ``OFFSET3`` and start a
   seed jump. After about 1,100 ``clk_core`` cycles the jump ends, ``SEED1``
   to ``SEED3`` hold the start states of lanes 1 to 3, and seeds valid is set.
#. Write each lane's ``LANE_CFG``, ``ROTATE``, ``STEP`` and ``COEF`` and
   toggle its ``UPDATE`` bit. The lane loads its shadow registers and returns
   the acknowledge, and the update stays pending until then. Lanes 1 to 3
   accept an update only while seeds are valid, which is why the jump comes
   first.
#. Start a run with ``RUN_CMD``, or arm it and let ``trigger_in`` start it.
#. Replay reads one word per ``clk_core`` cycle from the loop start, wraps at
   the loop end, and broadcasts every word with its ``run`` and ``first`` bits
   to all four lanes. ``marker_out`` pulses each time the loop-start word is
   broadcast.
#. Each lane carries the words into its own ``tx_wclk`` domain through its
   elastic buffer, restarts all of its pattern state on the word marked
   ``first``, and sends 96 codes a cycle to its DAC with ``tx_fclk``.
#. A stop returns the broadcast to idle words, and every lane sends the idle
   code from the first such word on.

Every lane restarts on the same broadcast word, so two runs programmed alike
emit the same words, and once the lanes are aligned (see "Lane alignment")
lane K's PRBS stands ``OFFSETK`` bits ahead of lane 0's.

Pipeline
--------

Data flows from north to south, and the rows below are in pipeline order.

Top, on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
   * - Replay address
     - Loop counter from ``LOOP_START`` to ``LOOP_END`` with wrap, modulo 1,024
   * - SRAM read
     - Twelve ``fakeram_256x64`` as four banks of three columns. Address bits
       [9:8] pick the bank and only that bank is enabled, so the select never
       passes an idle bank's unknown output. The read goes through a 4:1 bank
       select with a registered one-hot select into the column read register.
   * - Broadcast
     - Four copies of the 194-bit word (192 data bits, ``run``, ``first``), one
       above each lane, each driving its lane's ``pat_*`` pins directly

The seed jump engine works between runs. It squares the 31 x 31 GF(2) step
matrix of the selected polynomial one row per cycle (31 cycles a squaring, 32
squarings) and applies each power to the lane vectors whose offset bit is
set. It keeps its work in private registers and writes ``SEED1`` to ``SEED3``
together in the cycle it ends. Run control handles start, arm, stop and
``trigger_in``. The AXI slave and the register file run on ``clk_axi``.

Lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Contents
   * - Input register
     - ``clk_core``
     - 194 bits from the broadcast register, register to register
   * - Elastic buffer
     - both
     - Four words of 194 bits, 3-bit Gray pointers through two-flop
       synchronizers, start distance and slip detection
   * - One-word adjustment
     - ``tx_wclk``
     - Optional extra word register after the buffer's read register,
       selected at ``first``
   * - PRBS
     - ``tx_wclk``
     - 31-bit state advanced 192 bits a cycle through A^192 of the selected
       polynomial, and the 192 output bits as linear functions of the state
   * - Mapper
     - ``tx_wclk``
     - Source select, Gray coding, precoding, inversion, in that order, with
       the precoder's alternating prefix sums one stage ahead
   * - Rotator, two stages
     - ``tx_wclk``
     - 96 symbols out of a two-word window by a 7-level log shifter, the
       rotation pipelined with its word and copied once per quarter word
   * - FIR, two stages
     - ``tx_wclk``
     - Per-symbol select of the tap products and an adder tree, then offset
       and saturation to 7 bits. The products (-3c, -c, +c, +3c) are formed
       once from the coefficients and registered. The FIR runs one word
       behind the rotator with a three-word window.
   * - Output register
     - ``tx_wclk``
     - 672 flops along the south edge, and the forwarded-clock gate

Three loops must close in one cycle, and each is kept short:

* PRBS state update, an XOR tree of at most 31 inputs behind a 5:1
  polynomial select.
* Sweep accumulator, where ``acc + step`` and ``acc + step - 96`` are formed
  side by side in 8 bits and the in-range one is kept, so no carry is lost.
* Precoder carry. With the alternating sums formed a stage ahead, the carry
  into the next word is one 2-bit add.

The exact lane latency and the settings that act at ``first`` or at the next
word are given in the interface note ("Lane datapath" and "Outcomes where
requests meet"). The lane has one size parameter, ``FIR_TAPS``, planned at 4.
It is fixed within 3 to 5 after trial synthesis, at the value that brings the
lane nearest 27,000 cells. It does not change the throughput.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk_core``
     - port, chip PLL
     - 857 ps
     - top, write side of every elastic buffer
   * - ``clk_axi``
     - ``clk_core`` divided by two on the block
     - 1,714 ps
     - AXI slave and register file
   * - ``clk_axi_out``
     - ``clk_axi`` at a north port
     - 1,714 ps
     - the management fabric, and the reference of the AXI port budgets
   * - ``tx_wclkK``
     - port, DAC K
     - 857 ps, unknown phase
     - read side, datapath and outputs of lane K
   * - ``tx_fclkK``
     - ``tx_wclkK`` at a south port
     - 857 ps
     - DAC K capture

The divider is a toggle flop followed by a clock mux wrapper that passes
``clk_core`` itself while ``scan_mode`` is high. ``clk_axi`` is defined on the
mux output and rises with ``clk_core``, so all paths between the two are
timed. The ``tx_wclk`` clocks share the PLL's reference with ``clk_core`` but
their phase is unknown, so they are treated as asynchronous to it and to each
other.

Crossings:

* Every crossing between ``clk_core`` or ``clk_axi`` and a ``tx_wclk`` is
  bounded by ``set_max_delay -ignore_clock_latency`` of one destination period
  with ``set_false_path -hold``. We use no clock groups, so the bound stays
  timed.
* A buffer word is read no earlier than two ``tx_wclk`` edges after its write
  pointer changes, so its data has at least one full period to settle.
* Configuration reaches ``tx_wclk`` logic only through shadow registers. The
  update toggle passes a two-flop synchronizer before it loads them, and the
  acknowledge toggle returns the same way. The fields are written at least one
  AXI access before the toggle, so they are settled at the load.

The forwarded clock is ``tx_wclk`` through a clock-gate wrapper in the middle
of the output row, then a short delay chain that stands in for the output
flops' clock-to-output. The gate's clock pin is balanced with the 672 output
flops on a sub-tree of its own, and ``tx_fclk`` leaves through the same
buffer type as the data bits. The window arithmetic is under "Output window".

Lane alignment
~~~~~~~~~~~~~~

Both sides of a lane's elastic buffer run at the same frequency, so the
distance between its pointers stays constant once the read side has started.
The start rule and the slip rule (a distance outside the start value plus or
minus one) are in the interface note ("Elastic buffer"). Because a lane's
``tx_wclk`` phase is unknown, a lane whose edge falls just before a
``clk_core`` edge can start one word later than a lane whose edge falls just
after it. ``LANE_CFG`` bit 8 delays a lane by one word from the next word
marked ``first`` and leaves the buffer running, so the pointer is not sampled
again. The start distance in ``LANE_STATUS`` cannot show which lane is late,
because each lane measures it against its own sampled pointer. How software
finds the late lane is still open (design review, S1).

Scan
~~~~

In scan shift the chip's test controller drives the 100 MHz scan clock into
``clk_core`` and every ``tx_wclk`` port, with ``scan_mode`` high. A chain
stays within one clock tree or crosses to another through a lockup latch.

Resets
------

Every clock domain has its own active-low reset port: ``rst_core_n``,
``rst_axi_n`` and ``rst_wclk0_n`` to ``rst_wclk3_n``. Each is synchronized in
every domain it resets by two flops with asynchronous assertion, followed by
one plain flop. That last flop launches both edges of the functional reset
from the clock, so the assertion is timed like any other path and cannot
reach synchronous-reset logic in mid-cycle. No ASAP7 scan flop has an
asynchronous reset, so every functional flop uses a synchronous reset and the
two asynchronous flops of each synchronizer stay off the scan chains.

Each lane synchronizes the raw ``rst_core_n`` and its own ``rst_wclk_n`` into
both of its clocks. What each reset alone clears and keeps, the pulse width,
and the completion of an access that a reset interrupts are given in the
interface note ("Clocks and resets"). Two rules shape the structure:

* ``rst_axi_n`` resets only the AXI channel state. The register fields,
  update bits and arm bit reset with ``rst_core_n``, whose synchronized copy
  in ``clk_axi`` is a timed path because the clocks are synchronous.
* After the release of either of its resets, a lane reloads its shadow
  registers once from its ``cfg_*`` inputs, sets its acknowledge to the
  synchronized update bit, and raises ``sts_ready`` only then. Its active
  configuration therefore never depends on how many updates came before the
  reset.

Floorplan
---------

The lane is about 2:1 with its long side south. Its pipeline runs in bands
from the north pins to the south pins, and every band keeps symbol order from
west to east. Most wires therefore run north to south, and only the rotator
and the PRBS state cross the width.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Contents
   * - 1
     - input register, elastic buffer, synchronizers, shadow registers
   * - 2
     - PRBS state, matrices and output bits, mapper
   * - 3
     - rotator, the widest horizontal traffic
   * - 4
     - FIR columns, each over its symbol's pins
   * - 5
     - output register row and the forwarded-clock gate at the centre

The top is as wide as the lane row. From south to north:

* The four lanes on the south edge, with channels of at most 8 um between
  them.
* A broadcast band holding each lane's broadcast register over its lane.
* One row of the twelve SRAMs across the middle, ordered by column (column 0
  of banks 0 to 3, then column 1, then column 2), so that each column's bank
  select stays among four neighbours. The SRAMs stand in mirrored pairs (MY
  and R0) whose pin edges face a shared channel, because every
  ``fakeram_256x64`` pin is on one edge.
* The AXI slave, register file, run control and seed jump engine beside the
  SRAM row, next to the north pins.

Lanes route on M1 to M6 and the top on M1 to M7.

Lane area and outline
~~~~~~~~~~~~~~~~~~~~~

These figures are estimates from the unit budgets below. Synthesis replaces
them, and the outline is set at RTL freeze from the placed cell area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - input register and elastic buffer
     - 2,400
     - 1,000
   * - PRBS generator
     - 7,500
     - 230
   * - mapper and precoder
     - 1,800
     - 400
   * - rotator
     - 2,500
     - 600
   * - FIR, 4 taps
     - 11,000
     - 1,400
   * - output register, shadow configuration
     - 1,800
     - 780
   * - lane
     - about 27,000
     - about 4,400

Cell area of one lane:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Area
   * - flops
     - 4,400 SDFHx1 at 0.3645 um2
     - 1,600 um2
   * - FIR logic
     - 96 symbols at about 13 um2 (product selects and full adders,
       0.13 um2 a cell)
     - 1,250 um2
   * - other logic
     - 13,000 cells at about 0.09 um2
     - 1,170 um2
   * - placed cells
     -
     - 4,020 um2
   * - clock, hold and repair buffers
     - 10% of the placed cells
     - 400 um2
   * - total at sign-off
     -
     - 4,420 um2

At 62% utilization the core is 4,420 / 0.62 = 7,130 um2. A 2:1 outline of that
area is 119 x 60 um (222 rows of 0.27 um), so we plan about 120 x 60 um. The
lane reads about 56% when placed and 62% once the clock tree and hold buffers
are in. Cell area grows 8 to 24% from synthesis to routing on ASAP7, so the
outline is sized from the placed area, which already holds the scan flops and
the placement repair, and not from the synthesized netlist.

Top outline
~~~~~~~~~~~

* Width: four lanes and three channels, 4 x 120 + 3 x 8 = 504 um.
* Height: the lane row (60 um), the broadcast band (8 um), the SRAM row
  (42 um), and about 20 um for the SRAM halos and the north pin band, about
  130 um in all.
* The SRAM row needs 12 x 16.72 = 201 um plus six pin channels, about 260 um
  of the 504. The top logic (about 2,500 um2 of cells with buffers) fills less
  than a quarter of the 244 x 42 um left beside it.

Pin plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order and pitch
   * - lane south
     - 674: ``tx_data[671:0]``, ``tx_fclk``, ``tx_wclk``
     - Symbol-major, symbol 0 at the west end, each symbol's 7 bits together
       MSB first, ``tx_fclk`` and ``tx_wclk`` at the centre. One pin per
       0.178 um, alternating M3 and M5, so each layer has a pin every
       0.356 um (10 M3 tracks or 7 M5 tracks).
   * - lane north
     - 296 at ``FIR_TAPS`` = 4 (302 at 5): ``pat_*`` 194, ``cfg_*`` 81,
       handshake and status 8, clock and resets 3, scan 10
     - ``pat_data`` in the same symbol order as the south edge, 2 bits per
       symbol column. The other pins group near the middle, over the
       synchronizers and shadow registers.
   * - top south
     - 4 x 674
     - the lanes' own pins, under each lane
   * - top north
     - 158: AXI 106, clocks 2, resets 6, events 2, scan 42
     - one pin per 3 um or more

Each symbol owns a column of 120 / 96 = 1.25 um through all five bands, with
its 2 input bits above and its 7 output bits below.

Timing budgets
--------------

Per stage, at SS with 5% derate:

.. list-table::
   :header-rows: 1

   * - Item
     - Inside a partition
     - Top into a lane
   * - period
     - 857 ps
     - 857 ps
   * - setup uncertainty, 3%
     - -26 ps
     - -26 ps
   * - SDFHx1 setup
     - -42 ps
     - -42 ps
   * - clock skew
     - local, a few ps
     - -100 ps
   * - 5% derate on unshared clock branches
     - -10 ps
     - -25 ps
   * - left for clock-to-output and logic, derated
     - 779 ps
     - 664 ps
   * - the same before the 5% late derate (divided by 1.05)
     - 742 ps
     - 633 ps
   * - less SDFHx1 clock-to-output (about 90 ps)
     - about 650 ps
     - about 540 ps

Without the derate the same sum gives 700 ps inside a partition, and a stage
of that length would miss by about 46 ps at SS. Inside a partition a path
joins neighbouring bands whose flops share most of their clock branch, so its
local skew is small against the 80 ps allowed across the lane. The second
column counts the
full 100 ps of ``clk_core`` skew allowed between the top and a lane, and
longer unshared branches because the two trees part near the root. Every
top-to-lane path is therefore a plain wire from a broadcast register to a
lane input register.

The longest planned stages are the PRBS update (about 8 gate levels), each
rotator half (4 mux levels) and the FIR adder stages. Other margins, as
estimates:

* SRAM read. The read takes 218 ps typical, and 240 ps with the 10% derate
  of a typical-only view. With the bank select and its wires (about 80 ps)
  it leaves about 470 ps of the cycle.
* Broadcast. The wire from the read register to the farthest lane's
  broadcast register is about 250 um. Buffered, it takes under 200 ps of the
  650 ps stage.
* Top into a lane. The broadcast register sits within about 20 um of its
  lane's pins, so the 540 ps is nearly all margin. Hold is the concern here,
  so we balance the broadcast registers' clock to the lanes' input registers
  within about 30 ps rather than buffer 776 bits for hold.
* AXI ports. The 940 ps input and output delays leave 1,714 - 940 - 51 - 42
  = 680 ps from an input pin to its register, and 1,714 - 940 - 51 - 95
  = 628 ps from a register to an output pin. Port budgets count from the mean
  clock arrival at the registers.
* ``trigger_in`` and ``marker_out``. 385 ps of 857 leaves 404 ps in and
  352 ps out, so both are registered next to their pins.

SLVT is held to at most 28% of the cells and goes first to the three
one-cycle loops and the rotator and FIR stages.

Output window
-------------

Every ``tx_data`` bit of a lane must reach the block edge within 75 ps of
that lane's ``tx_fclk`` rising edge, at SS and at FF. After uncertainty the
window between ``tx_fclk`` and a data bit at the edge is:

* The late limit is +75 - 25.7 (setup uncertainty) = +49 ps.
* The early limit is -75 + 10 (hold uncertainty) = -65 ps.
* The window is 114 ps wide and centred at -8 ps.

With the gate's clock pin balanced to the output flops, data leaves one
SDFHx1 clock-to-output after the flops' clock and ``tx_fclk`` one gate delay
after it. The gate is 54 to 66 ps faster at SS and 26 to 33 ps at FF. With
5% derate on the unshared paths the data arrives about 70 ps after
``tx_fclk`` at SS, which misses +49 ps on every bit.

The delay after the gate takes that difference out. Built from buffer cells
of the output flops' threshold voltage, it scales with the corner like a
clock-to-output, about 70 ps at SS and 35 ps at FF. It is sized from the
first placed lane so that the offset sits near -8 ps at both corners. That
leaves about 57 ps on each side for the skew across the row (at most about
20 ps), the mismatch between output buffers and derate. The window is checked
as setup with multicycle 0 and hold with multicycle -1 against the generated
clock on the ``tx_fclk`` port, at SS and FF, on every lane.

Clock tree targets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Notes
   * - ``clk_core``
     - at most 595 ps, root to any flop, through a lane
     - at most 100 ps across the top and all lanes
     - The top is balanced to each lane's ``clk_core`` pin with the latency
       of the routed lane's timing view.
   * - ``clk_axi``
     - at most 714 ps
     - within the ``clk_core`` skew, since the paths between them are timed
     - The extra 119 ps covers the divider flop and the clock mux ahead of
       the tree, so the divider sits near the ``clk_core`` root.
   * - ``tx_wclkK``
     - at most 595 ps
     - at most 80 ps across the lane
     - The output row and the ``tx_fclk`` gate share a sub-tree with about
       20 ps of skew.

We expect about 300 ps of insertion on ``clk_core`` with clock wires on M5
and large buffers. This is an estimate, and the run records give the
measured figures. The SRAMs' clock pins hang on the register tree, not on a
separate macro tree, so that they are clocked with their address and read
registers.

Power and IR drop
-----------------

Power at TT (0.7 V), an estimate. Clock energy is about 1.5 fJ per flop per
cycle with the tree, flop data about 2 fJ per output toggle, logic about
1 fJ per toggle, and wires about 0.2 fF/um.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - lane clock
     - 4,400 flops at 1.1667 GHz
     - 7.7 mW
   * - lane flop data
     - activity 0.5
     - 5.1 mW
   * - lane logic
     - 22,600 cells, activity 0.3 with glitches
     - 7.9 mW
   * - lane outputs
     - 672 ports of 5 fF, activity 0.5
     - 1.0 mW
   * - lane leakage and margin
     -
     - 3 mW
   * - one lane
     -
     - about 25 mW
   * - top logic
     - 3,400 flops on ``clk_core``, 900 on ``clk_axi``, the broadcast wires
     - about 10 mW
   * - SRAMs
     - 5 mW each, twelve counted as if each read every cycle
     - 60 mW
   * - block
     - 4 lanes, top, SRAMs
     - about 170 mW

Replay enables one bank (three SRAMs) a cycle, so the SRAMs draw nearer
15 mW and the block about 125 mW. We keep the 60 mW figure as the bound that
the IR-drop check uses.

Static IR drop is at most 3% per rail over the block. The drops of the two
levels add, because a lane's supply pins sit on the top's grid, so the limit
is shared:

* Lane, 1% (about 6.3 mV at 0.63 V). A lane draws about 36 mA over
  120 x 60 um, and its grid on M1 to M6, with M6 straps as its supply pins,
  keeps every path short.
* Top, 2% (about 12.6 mV). The top carries the whole block's current, about
  0.24 A, from its supply points through M7 and the upper supply layers
  across 504 um, to the four lanes' straps, the SRAM row and its own logic.

Verification
------------

* A behavioural reference model written from the interface note, and a
  self-checking testbench on ``ppg_top`` that compares every lane's every
  output word with the model, with the lanes tested where they stand.
* Bench runs cover the sustained workload (throughput figure and activity
  for power), every source and polynomial, precoding, static and swept
  rotation, the FIR at saturation, the seed jump, AXI errors and refusals,
  each reset alone in mid-traffic with an access in the first cycle after it
  ends, and all four ``tx_wclk`` phases.
* Sign-off runs at both levels. Our own scripts add a scan shift simulation
  through every chain, a four-state simulation with no unknown control
  output after reset, flat timing across the levels, the per-lane window
  report and the utilization check on each placed lane.

The findings of the design review and the test that covers each are listed
in *Bintulu-PPG design review*.
