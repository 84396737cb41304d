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
   seed jump. After 994 ``clk_core`` cycles the jump ends, ``SEED1`` to
   ``SEED3`` hold the start states of lanes 1 to 3, and seeds valid is set.
#. Write each lane's ``LANE_CFG``, ``ROTATE``, ``STEP`` and ``COEF`` and
   toggle its ``UPDATE`` bit. An accepted toggle copies the polynomial and
   the lane's seed into that lane's own registers, so a later ``POLY`` or
   ``SEED0`` write or a later jump reaches the lane only with its next
   update. The lane loads its shadow registers and returns the acknowledge,
   and the update stays pending until then. When a lane's source is PRBS, its
   update is refused while its seed is zero over the polynomial's length and,
   for lanes 1 to 3, while seeds are not valid, which is why the jump comes
   first. The seeds are not checked for the other sources.
#. Start a run with ``RUN_CMD``, or arm it and let ``trigger_in`` start it.
#. Replay reads one word per ``clk_core`` cycle from the loop start, wraps at
   the loop end, and broadcasts every word with its ``run`` and ``first`` bits
   to all four lanes. ``marker_out`` pulses each time the loop-start word is
   broadcast.
#. Each lane carries the words into its own ``tx_wclk`` domain through its
   elastic buffer, restarts all of its pattern state on the word marked
   ``first``, and sends 96 codes a cycle to its DAC with ``tx_fclk``.
#. A stop returns the broadcast to idle words once the words already read
   from the SRAMs (at most three) have gone out, and every lane sends the
   idle code from the first idle word on.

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
set. With two more cycles a jump takes 2 + 32 x 31 = 994 cycles. It keeps its
work in private registers and writes ``SEED1`` to ``SEED3`` together in the
cycle it ends. Run control handles start, arm, stop and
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
requests meet"). The lane has one size parameter, ``FIR_TAPS``. It was
planned at 4, to be fixed within 3 to 5 at the value that brings the lane
nearest 27,000 cells, and is 3 after the first synthesis (see "Lane area and
outline"). It does not change the throughput.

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
     - ``clk_axi`` from a leaf of its tree, at a north port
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
timed. The toggle flop runs through every reset but holds ``clk_axi`` low for
one extra ``clk_core`` cycle at the release of ``rst_core_n``, which gives
the divided clock a known phase. The ``tx_wclk`` clocks share the PLL's
reference with ``clk_core`` but their phase is unknown, so they are treated as
asynchronous to it and to each other.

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
of the output row, then two ``BUFx2`` LVT cells that stand in for the output
flops' clock-to-output. The gate's clock pin is balanced with the 672 output
flops on a sub-tree of its own, and ``tx_fclk`` leaves through the same
buffer type as the data bits. The window arithmetic is under "Output
window".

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
because each lane measures it against its own sampled pointer. The chip
therefore measures the lanes' sub-word phases at the DAC outputs, places the
word cut in the largest gap between them and sets bit 8 on the lanes past the
cut (integration notes, "Lane alignment"). A report of each lane's start word
against lane 0 was reviewed and not built (design review, W1 to W5).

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

The top synchronizes ``rst_core_n`` into ``clk_core`` and into ``clk_axi``.
The register file and the ``clk_core`` units that read it (run control,
pattern store, seed jump engine) leave reset together, on the later of the
two copies. The lanes' ``rst_core_n`` input is that combined reset passed
through one more ``clk_core`` flop, so the lanes are released one cycle later
and their shadow reload reads the reset fields. Each lane synchronizes it and
its own ``rst_wclk_n`` into both of its clocks. The four-state reset
simulation led to this order. From an unknown state ``clk_axi`` has no edges
until the ``clk_core`` copy is released, so run control left reset before the
register file and sampled unknown command toggles.

What each reset alone clears and keeps, the pulse width, and the completion
of an access that a reset interrupts are given in the interface note
("Clocks and resets"). Three rules shape the structure:

* ``rst_axi_n`` resets only the AXI channel state. The register fields,
  update bits and arm bit reset with ``rst_core_n``, whose synchronized copy
  in ``clk_axi`` is a timed path because the clocks are synchronous.
* After the release of either of its resets, a lane reloads its shadow
  registers once from its ``cfg_*`` inputs, sets its acknowledge to the
  synchronized update bit, and raises ``sts_ready`` only then. Its active
  configuration therefore never depends on how many updates came before the
  reset.
* The forwarded-clock gate of lane K is enabled only once its ``tx_wclk``
  side has left ``rst_wclkK_n``. ``tx_fclkK`` is held low from the assertion
  of that reset until then, so the DAC sees no edge during a lane reset. ``rst_core_n`` alone leaves
  ``tx_fclkK`` running while the lane sends the idle code.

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

* A port band along the south edge, with one buffer of the top for every
  ``tx_data`` and ``tx_fclk`` pin of the lanes, straight below its pin.
* The four lanes over the port band, 2.16 um apart, which is the two 1.08 um
  halos of neighbouring lanes.
* A broadcast band holding each lane's broadcast register over its lane.
* One row of the twelve SRAMs across the middle, in three groups by column.
  The four banks of column ``c`` stand over the ``c``-th third of the die,
  because they hold the symbols that each lane takes at the same third of its
  width, and each column's bank select stays among four neighbours. Within a
  group the SRAMs stand in mirrored pairs (MY and R0) whose pin edges face a
  shared 8 um channel, because every ``fakeram_256x64`` pin is on one edge.
* The seed jump engine in the gap west of the middle group, and the AXI
  slave, register file and run control in the gap east of it, under the
  north pins.

Lanes route on M1 to M6 and the top on M1 to M7.

Lane area and outline
~~~~~~~~~~~~~~~~~~~~~

Before synthesis we budgeted the lane by unit. These figures were estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, budget
     - Flops, budget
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

The first synthesis of the complete lane gave 30,522 cells at four taps, with
the FIR alone at 17,345, and 26,771 cells at three taps. Three taps is the
count nearest 27,000 within the accepted range of 3 to 5, so ``FIR_TAPS`` is
3. At three taps the lane has 5,882 flops. The run record "First synthesis
and the FIR tap count" gives the split by unit.

The first outline was sized from the three-tap lane after placement and
repair, with 10% of the placed cells (4,729 um2) allowed for clock, hold and
repair buffers: a core of 8,390 um2. Routed, that lane measured 57%
utilization, because its buffers added about 1% of cell area. We sized the
outline again from the routed cells, which already hold the scan flops,
taps, clock tree and repair:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Area
   * - cells of the first routed lane
     - taps included
     - 4,774 um2
   * - core
     - 4,774 / 0.62
     - 7,700 um2

A 2:1 core of that area is 124.1 x 62.05 um. The core is 2,308 sites by 228
rows (124.632 x 61.56 um, 7,672 um2), and with a 0.54 um margin on each side
the die is 125.712 x 62.64 um. That width with a 2.16 um channel gives a lane
pitch of 127.872 um in the top, a multiple of the 1.728 um that the site and
the vertical tracks share, so every lane lies on the same tracks. The lane
routed on this outline measures 62.1% (4,767 um2 of cells).

Top outline
~~~~~~~~~~~

* Width: four lanes and three channels, 4 x 125.712 + 3 x 2.16 = 509.328 um.
* Height: the port band (3.51 um), the lane row (62.64 um), a broadcast band
  of at least 12.96 um, the SRAM row (42 um) and a north band for the pins.
  The SRAM row stands at y = 79.92 um, the first multiple of 2.16 um above
  79.11 um; rows and M4 tracks meet every 2.16 um, so the SRAMs' M4 pins lie
  on tracks. The die is 129.6 um high.
* Port band: a lane's 673 buffers (LVT ``BUFx4f``, 0.432 um wide) need
  291 um of row under its 125.7 um, 2.3 rows at full density. We give the
  band eight rows (2.16 um), so the buffers stand at 29% and each stays under
  its own pin, 1.5 um from the next buffer of its row. The 1.08 um that rows
  keep clear of a macro lies between the band and the lanes, where the router
  turns into the lanes' pins and the band's M5 straps end. The row on the
  die edge holds only taps, because its ground rail lies on the edge, where
  the grid puts no via. The band is then nine rows (2.43 um) and 3.51 um in
  all. Each port stands on the die edge straight below its lane pin, on the
  same layer, so a data bit and ``tx_fclk`` see the same cell and the same
  wires. ``BUFx4f`` was
  chosen over ``BUFx4`` because the window compares a data bit's fall with
  the forwarded clock's rise, and at the 5 fF port load its rise and fall
  differ by 1.4 ps against 5.7 ps.
* Each SRAM group is 4 x 16.72 + 2 x 8 + 2.16 = 85 um wide, so the row takes
  255 um of the 509. The two gaps between the groups, about 85 um wide each,
  hold the top's own logic.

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
       0.185 um, alternating M3 and M5, so each layer has a pin every
       0.37 um (about 10 M3 or 8 M5 tracks).
   * - lane north
     - 290 at ``FIR_TAPS`` = 3: ``pat_*`` 194, ``cfg_*`` 75, handshake and
       status 8, clock and resets 3, scan 10
     - ``pat_data`` in the same symbol order as the south edge, 2 bits per
       symbol column. The other pins fall between the symbol pairs. The
       west half takes the scan inputs and the polynomial, seed and mapper
       fields, and the east half the rotation, step and coefficient fields,
       the handshake, the status and the scan outputs. The clock, the
       resets, ``pat_run`` and ``pat_first`` are at the centre.
   * - top south
     - 4 x 674
     - the lanes' own pins, under each lane
   * - top north
     - 158: AXI 106, clocks 2, resets 6, events 2, scan 42
     - About one pin per micron in a 160 um row from 60 um west to 100 um
       east of the middle, near the register file. Scan inputs and resets
       come first from the west, then the two clocks, the events, the AXI
       channels and the scan outputs.

Each symbol owns a column of 129.8 / 96 = 1.35 um through all five bands,
with its 2 input bits above and its 7 output bits below.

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
column counts the full 100 ps of ``clk_core`` skew allowed between the top and
a lane, and longer unshared branches because the two trees part near the
root. Every top-to-lane path is therefore a plain wire from a broadcast
register to a lane input register. Measured in the first routed layouts, the
``clk_core`` skew across the top and the lanes is 23 ps at SS.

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
  so the top's tree is balanced to the lanes' input registers with a 30 ps
  skew bound rather than buffer 776 bits for hold.
* AXI ports. The 940 ps input and output delays leave 1,714 - 940 - 51 - 42
  = 680 ps from an input pin to its register, and 1,714 - 940 - 51 - 95
  = 628 ps from a register to an output pin. Port budgets count from the mean
  clock arrival at the registers.
* ``trigger_in`` and ``marker_out``. 385 ps of 857 leaves 404 ps in and
  352 ps out, so both are registered next to their pins.

SLVT is held to at most 28% of the cells and goes first to the three
one-cycle loops and the rotator and FIR stages.

At 800 ps, the 1.25 GHz grade, the same sums leave about 600 ps for logic
inside a partition and about 490 ps into a lane. The AXI ports leave 1,600 -
880 - 48 - 42 = 630 ps in and 1,600 - 880 - 48 - 95 = 577 ps out, and
``trigger_in`` and ``marker_out`` 360 ps of 800 leave 376 ps in and 326 ps
out. At 857 ps the lane's worst register path (the FIR) had 40.5 ps and the
top's (the register file into the pattern store's address) 21.2 ps, so both
had to gain about 20 ps and 40 to 50 ps. The grade is built by the same
scripts at its own period, so synthesis and repair choose their Vt and sizes
for 800 ps.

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

The delay after the gate takes that difference out, and it was sized on the
lane with its clock tree in place so that the offset sits near -8 ps at both
corners. That leaves about 57 ps on each side for the skew across the row (at
most about 20 ps), the mismatch between output buffers and derate. With four
RVT buffers every bit came about 55 ps early at SS, a single buffer missed
setup and two RVT buffers missed hold by 1 ps, so the delay is two ``BUFx2``
LVT cells. The window is checked as setup with multicycle 0 and hold with
multicycle -1 against the generated clock on the ``tx_fclk`` port, at SS and
FF, on every lane.

Measured on the lane routed at 62% by our window script, as the arrival of
a data bit at its port less that of ``tx_fclk``, derates included:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest bit
     - Latest bit
     - Limits
   * - SS
     - -49.2 ps
     - +33.7 ps
     - -65 to +49 ps
   * - FF
     - -21.3 ps
     - +22.4 ps
     - -65 to +49 ps

Clock tree targets
------------------

The measured figures come from the first routed layouts of both levels,
through the sign-off slack checks and our clock script, at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, target
     - Skew, target
     - Measured
   * - ``clk_core``
     - at most 595 ps, root to any flop, through a lane
     - at most 100 ps across the top and all lanes
     - insertion at most 317 ps, skew 23 ps across the top and the lanes
   * - ``clk_axi``
     - at most 714 ps
     - within the ``clk_core`` skew, since the paths between them are timed
     - insertion 293 to 305 ps
   * - ``tx_wclkK``
     - at most 595 ps
     - at most 80 ps across the lane
     - insertion about 145 to 155 ps, skew 10 ps

The extra 119 ps allowed on ``clk_axi`` covers the divider flop and the
clock mux ahead of its tree. The trees are built as follows:

* In the lane, the output row and the ``tx_fclk`` gate hang on a buffer of
  their own in the middle of the row. Their sub-tree is built first with a
  20 ps skew bound, and ``clk_core`` and ``tx_wclk`` are built after it.
* The lane's ``clk_core`` and ``tx_wclk`` trees have a set structure. Their
  4,236 ``tx_wclk`` flops spread over the whole 125 x 62 um core, so leaf
  clusters of 48 sinks at most and 25 um across give about 90 leaves, each
  driving under 36 ps of slew at its flops, and three levels of BUFx16f
  above them reach every leaf. Left to choose, the tree builder switched
  between leaves of BUFx8 and BUFx12f and between two- and four-way roots
  with small changes in the placement. Fourteen spare flops once gave 40
  leaves a fifth level and moved the tree 28 ps later.
* After the trees every spare flop joins the leaf of its own tree whose
  buffer lies nearest. Where its clock's registers are sparse the tree
  builder can cluster it with registers over 20 um away.
* In the top, the ``clk_core`` tree is balanced to each lane's ``clk_core``
  latency taken from the routed lane's timing view.
* The divider takes ``clk_core`` at the root, ahead of the tree. The rest of
  ``clk_core`` is then delayed at its root until its registers' mean latency
  is near that of ``clk_axi``.
* ``clk_axi_out`` leaves from the leaf net of the ``clk_axi`` register
  nearest its port, through a buffer of its own. Its phase at the port is
  therefore that of the AXI registers' clock, about 300 ps after
  ``clk_core`` at its port at SS.
* The SRAMs' clock pins hang on the pattern-store register tree, each
  through a buffer of its own, and not on a separate macro tree, so that they
  are clocked with their address and read registers.

Power and IR drop
-----------------

Power at TT (0.7 V), an estimate on the synthesized cell and flop counts at
three taps. Clock energy is about 1.5 fJ per flop per cycle with the tree,
flop data about 2 fJ per output toggle, logic about 1 fJ per toggle, and
wires about 0.2 fF/um.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - lane clock
     - 5,882 flops at 1.1667 GHz
     - 10.3 mW
   * - lane flop data
     - activity 0.5
     - 6.9 mW
   * - lane logic
     - 20,889 cells, activity 0.3 with glitches
     - 7.3 mW
   * - lane outputs
     - 672 ports of 5 fF, activity 0.5
     - 1.0 mW
   * - lane leakage and margin
     -
     - 3 mW
   * - one lane
     -
     - about 29 mW
   * - top logic
     - 4,037 flops on ``clk_core`` and ``clk_axi``, the broadcast wires
     - about 10 mW
   * - SRAMs
     - 5 mW each, twelve counted as if each read every cycle
     - 60 mW
   * - block
     - 4 lanes, top, SRAMs
     - about 185 mW

Replay enables one bank (three SRAMs) a cycle, so the SRAMs draw nearer
15 mW and the block about 140 mW. We keep the 60 mW figure as the bound that
the IR-drop check uses.

Static IR drop is at most 3% per rail over the block. The drops of the two
levels add, because a lane's supply pins sit on the top's grid, so the limit
is shared:

* Lane, 1% (about 6.3 mV at 0.63 V). A lane draws about 41 mA over
  130 x 66 um, and its grid on M1 to M6, with M6 straps as its supply pins,
  keeps every path short.
* Top, 2% (about 12.6 mV). The top carries the whole block's current, about
  0.26 A, from its supply points through M7 and the upper supply layers
  across 530 um, to the four lanes' straps, the SRAM row and its own logic.

RTL freeze
----------

The RTL is frozen at commit 2548bc2, with ``FIR_TAPS`` = 3 and a
forwarded-clock delay of two LVT buffers. The outlines that follow from it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``ppg_lane``
     - 125.712 x 62.64
     - 124.632 x 61.56 (2,308 sites by 228 rows)
   * - ``ppg_top``
     - 509.328 x 129.6
     - lanes at a pitch of 127.872 um over a 3.51 um port band, SRAM row at
       y = 79.92 um

At the freeze the top was 509.328 x 125.28 um, with the lanes' pins on the
die edge. The port band then moved the lanes 3.51 um north, without a change
to the RTL or the lane (run record "Port band on the top").

From now on an RTL change needs a reason from a report, a review or a failing
test, and its commit names it.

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

ECO1: bit error insertion
-------------------------

Release 1.2 adds a per-lane command that inverts one bit of the pattern
(*Bintulu-PPG interface*, "Bit error insertion"). The design is frozen, so
the change is made as a functional ECO on the released 1.1667 GHz layouts.
Release 1.3 applies the same ECO to the 1.25 GHz grade (see "ECO1 after
release 1.2").

What stays frozen, and why:

* ``rtl/``, ``tb/``, ``model/``, ``tests/lane/``, the flow scripts and the
  constraints of release 1.1 are unchanged, so ``make`` still rebuilds the
  released layouts, which keep their ``record`` figures.
* The released lane database and the released top DEF are the start of each
  ECO level. Sign-off's ``frozen`` check holds the outline, the place of every
  start cell and the pins to them, and at the top also the ports and their
  order on the die edge, so chip integration can take the ECO top in the
  released floorplan.

Method, per level:

* ``eco/eco1/`` holds the RTL patch and the test patch. ``make ECO=eco1``
  copies ``rtl/``, ``tb/``, ``model/`` and ``tests/lane/`` into
  ``build/eco1/src`` and applies both.
* The patched level is synthesized with the released settings. That netlist
  is the ECO level's ``files.synth``.
* ``flow/eco_patch.py`` compares the released final netlist with the patched
  one. Register inputs and outputs are matched by name. A cone differs where
  random simulation of both netlists tells them apart, or, for a cone that
  reads new logic, where a SAT miter of the two cones is satisfiable. Only the
  gates of the differing cones are copied, and every internal net whose
  function a released net already has (confirmed by SAT) is taken from the
  released design. Where the new cone is the released one XOR a net of the
  patch, the released cone stays and one XOR follows it.
* ``flow/functional_eco.tcl`` adds the cells to the released database, moves
  the changed register inputs to their new cones and removes gates left with
  no load. New cells start at the mean place of the released pins on their
  nets. A new register joins the nearest released leaf of its clock tree
  that has load to spare, up to the largest flop count that the tree builder
  gave a leaf of that tree. Where that leaf's buffer is more than 20 um away,
  the register moves next to it and its data wires take the distance, and
  the new gates are then placed again around the registers. It is stitched
  into the scan chain right after the nearest flop on its tree. New ports get port buffers as the released ones have. Released
  cells are locked while the new ones are legalized.
* ``flow/eco_route.tcl`` routes the nets whose pins changed, then repairs with
  new buffers and sizes of the new cells, and lets released cells change only
  their threshold voltage within the same footprint. Electrical repair acts
  only on the nets that the patch changed. Fill and the final files follow.
* The top cannot take the new lane master into its routed database, whose
  lane master has no pin for ``cfg_error`` or ``cfg_error_ack``. The top ECO
  therefore starts from the released top's final DEF, read in a fresh session
  with the ECO lane's abstract, so the four lanes keep their places and the
  new pins start unconnected. The patched top is synthesized against the ECO
  lane's timing views.

New pins. Each goes on the lane's north edge, on its counterpart's layer,
halfway between the counterpart and the next pin of that layer to the east.
No released pin moves.

.. list-table::
   :header-rows: 1

   * - Pin
     - Beside
     - Layer
     - x (um)
   * - ``cfg_error``
     - ``cfg_update`` (109.053)
     - M3
     - 109.485
   * - ``cfg_error_ack``
     - ``cfg_ack`` (111.228)
     - M5
     - 111.660

New flops. Each is a scan flop in the chain of its own clock tree:

* Lane: the two-flop synchronizer of ``cfg_error`` and the acknowledge
  ``error_ack_q``, on ``tx_wclk``, which lengthen lane chains 1 to 3 by three
  flops in all.
* Top: the four ``error_request`` bits and the four two-flop acknowledge
  synchronizers, on ``clk_axi``, in the top's chains. The synchronizers'
  data come from the lanes' north edges, but their clock leaves are in the
  register file, so they sit in the register file beside the released status
  synchronizers, and no leaf buffer is added.

The cells added, moved and removed, and the nets routed again, are in the
run record "ECO1" with the sign-off run that measured them.

ECO1 after release 1.2
----------------------

Release 1.2.1 fixes three points of release 1.2 on the 1.1667 GHz ECO levels,
and release 1.3 applies the ECO to the 1.25 GHz grade. The released levels
and the RTL and test patches' function stay as they are.

* Clock leaves. In release 1.2 the top's four acknowledge synchronizers
  started at the lanes' north edges, up to 190 um from the register file's
  ``clk_axi`` leaves. Each got a leaf buffer beside it, driven from the
  branch net of the nearest leaf, which stretched two branch nets from about
  35 um to 221 um and 158 um and put 62 ps of wire, with a 200 ps slew, ahead
  of the new leaf buffers. ``clk_axi`` skew rose from 10.8 ps to 78.2 ps. New registers now
  join released leaves as described above, so every tree keeps the shape that
  the tree builder gave it.
* Which word. The request and the buffer's write pointer reach lane K's
  ``tx_wclk`` domain over different paths, so the edge that captures the
  request can differ by one from the edge that captures the pointer of the
  same ``clk_core`` edge. The specification derives word i from the stage
  counts and states the range that these arrivals allow, and the own check
  ``check-error-word`` times them flat at SS and FF on every ECO layout.
* Saturation. The bench asserts, in every error test, that no DAC code that
  the error changes saturates in any placement that it tries.
* 1.25 GHz grade. ``make GRADE=1g25 ECO=eco1`` builds the ECO levels in
  ``build/1g25/eco1`` from the grade's released layouts, with the same
  patches, scripts and ECO constraints, which read the grade's figures.
  The levels are ``ppg_lane_1g25_eco1`` and ``ppg_top_1g25_eco1``.

ECO2: marker once
-----------------

Release 1.5 lets ``marker_out`` mark only a run's first word
(*Bintulu-PPG interface*, "Marker"), so that a loop of one word gives an
oscilloscope one edge a run instead of a level. It is made on the ECO1 tops
of both grades, in metal only, with the spare cells that release 1.4 put into
the base. The lanes and their ECO1 views are used as they are.

``eco/eco2/`` holds the RTL patch and the test patch, which make applies on
top of ECO1's patches: ``make ECO=eco2`` copies the sources into
``build/eco2/src`` and applies ECO1's patches and then ECO2's, and
``GRADE=1g25`` does the same in ``build/1g25/eco2``. The patch is kept to the
size of a spare group or two, because every gate of it must be found among
the spares near its pins.

Where the field lives. We put marker once into bit 1 of lane 0's ``ERROR``
register (``0x118``):

* A write that leaves bit 0 unchanged is never refused and has no other
  effect, so the bit can be written at any time, also in mid-run. The free
  bits of the loop registers are refused while running, ``POLY`` and
  ``SEED0`` clear seeds valid, and a new address would need new write and
  read decodes and a change of the refusal logic.
* The bit loads on the ``ERROR`` write strobe of lane 0, which ECO1 gave its
  own enable, so the new flop needs no new write decode.
* Its read term joins ``axi_rdata[1]`` inside the lane registers' part of
  the read multiplexer. That part carries only ``clk_axi`` registers (lane
  fields and the status synchronizers), and it meets the global registers'
  part, which carries ``STAGE0`` to ``STAGE5`` and the other ``clk_core``
  terms, only at the last two gates before ``axi_rdata[1]``. The new term's
  gates go into the lane part, so no staging path passes through them, and
  the paths through them are timed in one ``clk_axi`` period (1,714 ps, or
  1,600 ps in the 1.25 GHz grade) instead of one ``clk_core`` period.

The ECO1 tops of release 1.4 have this shape in both grades:

.. list-table::
   :header-rows: 1

   * - Grade
     - Last two gates before ``axi_rdata[1]``
     - Lane part of bit 1
   * - 1.1667 GHz
     - ``u_regs._2840_``, ``u_axi._369_`` (AO32 each)
     - OR4 tree under ``u_regs._2839_``
   * - 1.25 GHz
     - ``u_regs._2815_``, ``u_axi._368_`` (AO32 each)
     - OR5 tree under ``u_regs._2806_``

On the release 1.4.1 base the join sits in that OR tree (``u_regs._1219_``
at 1.1667 GHz, ``u_regs._1212_`` at 1.25 GHz), with 870 ps and 808 ps of
setup slack at SS before the change, so one spare gate and its wire (50 to
110 ps) fit many times over. With the spares bound and routed, sign-off's
slack check reads +107.4 ps and +64.6 ps at ``axi_rdata[1]``. The read
paths that do carry the staging words are ECO1's: +19.7 ps (bit 0) and
+41.4 ps (bit 7) at 857 ps, +5.1 ps and +18.1 ps at 800 ps on that base
(``make ECO=eco1 eco-paths``), too little for any spare gate.

Where the marker is cut. The marker runs through four ``clk_core`` flops in
the pattern store, ``address_marker``, ``sram_marker``, ``read_marker`` and
``marker_out``, the last beside its pin. The setting acts between the first
two: ``sram_marker`` takes ``address_marker`` only while marker once is 0 or
the address stage holds the run's first word (``address_first``). The gate
stays off ``at_loop_end``, which also feeds the replay address on the top's
worst register path. Its inputs are two flops of the pattern store and the
new flop in the register file, timed in one ``clk_core`` period.

New logic: one ``clk_axi`` flop for the bit, its load and reset, the read
term, and the gate in front of ``sram_marker``. No ``clk_core`` flop is
added. The bit crosses to ``clk_core`` as the loop registers do, on a timed
path between the two synchronous clocks.

The change in metal. ``make ECO=eco2 ppg_top`` synthesizes the patched top as
ECO1's is and starts from the ECO1 top's final database:

* ``flow/spare_map.py`` finds the changed points as ECO1's patch script
  does and maps them onto the spare types only. A changed register input
  gets a small join inside its released cone, and each way is proved equal
  to the patched netlist by SAT. The new register is a spare flop, whose
  ``QN`` the synthesized logic already expects.
* Stage ``3_spares`` (``flow/spare_eco.tcl``) binds each gate to the nearest
  free spare of its type within 60 um, a tree's gates within one group where
  one holds them, and the register to a free spare flop of the ``clk_axi``
  tree that is already in a scan chain. It lifts ``dont_touch`` on exactly
  those cells and reconnects their pins. With no spare of a type within
  reach it stops and names the type and the distance.
* Stage ``4_wires`` (``flow/spare_route.tcl``) routes only the nets whose
  pins changed, with every other net's wires held as special wires, and
  ``5_final`` stops if any other wire, cell, place or size changed, or on a
  hold miss, which would take a spare hold buffer.

The reach is 60 um because the patch takes three AOI22 in the register
file, whose three groups hold one each, and the third lies 42 to 53 um from
its pins.

