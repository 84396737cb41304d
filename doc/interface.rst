Bintulu-PPG interface
=====================

This note specifies what is seen at the ports and registers of ``ppg_top`` and
of the lane partition ``ppg_lane``, fully enough to write a testbench and a
reference model from it. Where two requests can meet on one register or
resource, the outcome is given, or it is stated that the order is free.

Release 1.2 adds bit error insertion, made as a functional ECO (ECO1) on the
released design. Every item that ECO1 adds or changes is marked ECO1
(release 1.2). Without those items the text describes release 1.1, which the
frozen design still builds. Release 1.2.1 derives which word carries the
error from the pipeline's stages and widens its range by one word, to i - 1
(see "Bit error insertion"). Release 1.3 gives the 1.25 GHz grade the same
ECO, so both grades have the same register map. Release 1.5 adds a choice of
marker to the ECO1 tops of both grades, made in metal only (ECO2). Every
item that ECO2 adds or changes is marked ECO2 (release 1.5). Release 1.6
makes a third functional ECO (ECO3) on the ECO1 lanes and the ECO2 tops of
both grades. It changes when the lane's copies of ``POLY`` and its seed are
taken and when an update loads against a run's first word, and every item
that it changes is marked ECO3 (release 1.6).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 1.1667 GHz core clock from the chip PLL
   * - ``clk_axi_out``
     - out
     - 1
     -
     - ``clk_axi`` (``clk_core`` divided by two) forwarded to the management fabric
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the ``clk_core`` logic, the register fields and both sides of every lane
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - reset of the AXI channel state only
   * - ``rst_wclk0_n`` to ``rst_wclk3_n``
     - in
     - 1 each
     - async
     - reset of lane K (both sides of its elastic buffer and its datapath)
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_axi``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_axi``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_axi``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``clk_axi``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_axi``
     - AXI4-Lite read data
   * - ``trigger_in``
     - in
     - 1
     - ``clk_core``
     - starts an armed run
   * - ``marker_out``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse each time replay passes the loop start, or only for
       the run's first word (ECO2, release 1.5, see "Marker")
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - scan shift enable, and test mode (bypasses the clock divider)
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20 each
     - scan clock
     - chains 0 to 3 are the top's, chains 4+4K to 7+4K are lane K's
   * - ``tx_wclk0`` to ``tx_wclk3``
     - in
     - 1 each
     -
     - lane K's word clock from DAC K, 1.1667 GHz, unknown phase
   * - ``tx_fclk0`` to ``tx_fclk3``
     - out
     - 1 each
     -
     - lane K's forwarded clock, which the DAC uses on its falling edge
   * - ``tx_data0[671:0]`` to ``tx_data3[671:0]``
     - out
     - 672 each
     - ``tx_fclkK``
     - lane K's 96 DAC codes of 7 bits; symbol ``s`` is ``tx_dataK[7s+6:7s]``

The AXI4-Lite slave has no ``AxPROT`` and no ``AxCACHE`` inputs; the fabric's
values are not used. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).
ECO1 (release 1.2), ECO2 (release 1.5) and ECO3 (release 1.6) add no
top-level port, and ECO3 adds no lane port.

Lane ports
----------

``ppg_lane`` has one parameter, ``FIR_TAPS`` (3 to 5, set to 3 in
``rtl/common/ppg_defines.vh``). The top instantiates the lanes without a
parameter override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - write side of the elastic buffer and the input register
   * - ``rst_core_n``, ``rst_wclk_n``
     - in
     - 1 each
     - async
     - the two resets; each is synchronized into both sides of the lane
   * - ``pat_data[191:0]``, ``pat_run``, ``pat_first``
     - in
     - 194
     - ``clk_core``
     - broadcast word and its sideband, from the top's broadcast register
   * - ``cfg_poly[2:0]``, ``cfg_seed[30:0]``, ``cfg_source[1:0]``,
       ``cfg_level[1:0]``, ``cfg_invert``, ``cfg_gray``, ``cfg_precode``,
       ``cfg_sweep``, ``cfg_rotate[6:0]``, ``cfg_step[6:0]``,
       ``cfg_coef[6*FIR_TAPS-1:0]``, ``cfg_adjust``
     - in
     -
     - quasi-static
     - configuration fields, captured only into shadow registers
   * - ``cfg_update``
     - in
     - 1
     - ``clk_axi``
     - update toggle
   * - ``cfg_ack``
     - out
     - 1
     - ``tx_wclk``
     - acknowledge toggle
   * - ``cfg_error``
     - in
     - 1
     - ``clk_axi``
     - ECO1 (release 1.2). Error request toggle, driven by the register
       file's ``ERROR`` request bit
   * - ``cfg_error_ack``
     - out
     - 1
     - ``tx_wclk``
     - ECO1 (release 1.2). Error acknowledge toggle. It toggles once for each
       inserted error, 8 ``tx_wclk`` cycles before the output register holds
       the codes of the word that carries it
   * - ``sts_ready``
     - out
     - 1
     - ``tx_wclk``
     - the ``tx_wclk`` side is out of both resets and has reloaded its shadow registers
   * - ``sts_waiting``, ``sts_slip``, ``sts_distance[2:0]``
     - out
     - 5
     - ``tx_wclk``
     - status, quasi-static
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - scan clock
     - the lane's four chains
   * - ``tx_wclk``
     - in
     - 1
     -
     - word clock
   * - ``tx_fclk``
     - out
     - 1
     -
     - forwarded clock
   * - ``tx_data[671:0]``
     - out
     - 672
     - ``tx_fclk``
     - DAC codes

``cfg_coef`` holds tap ``t`` in bits ``[6t+5:6t]``: tap 0 is the pre-cursor,
tap 1 the main cursor and taps 2 and up the post-cursors.

Clocks and resets
-----------------

``clk_axi`` is ``clk_core`` divided by two on the block, rising with a rising
edge of ``clk_core``. The divider runs through every reset and is forced low in
the ``clk_core`` cycle in which ``rst_core_n`` is released, so that its phase
is known. Depending on its phase before, one ``clk_axi`` cycle is then one
``clk_core`` cycle longer, or none is. With ``scan_mode`` high the divider is bypassed and
``clk_axi`` is ``clk_core``. ``clk_axi_out`` is ``clk_axi`` at the port, and
the AXI inputs and outputs are timed against it.

Every reset port is active low. Its assertion acts within three cycles of the
clock of each domain it resets, and its release is seen after three cycles of
that clock (a two-flop synchronizer and one plain register, so that both edges
of every functional reset are launched by the clock). The exception is the
lanes' side of ``rst_core_n``, which passes through the top's synchronizer and
one more flop first: a lane's output turns to the idle code within six
``tx_wclk`` cycles of ``rst_core_n`` falling. The pipeline's stages reset one
after another, so the words that a lane sends after either of its resets
falls, before the idle code or the stop of ``tx_fclkK``, are unspecified. A
reset must be held low for at least 16 cycles of each clock it is synchronized
into, with all clocks running. The register file and the ``clk_core`` units
that read it leave ``rst_core_n`` together, on the later of its ``clk_core``
and ``clk_axi`` copies, and the lanes' ``rst_core_n`` input follows one
``clk_core`` cycle after that, so a lane's shadow reload reads the reset
fields.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - What it keeps
   * - ``rst_core_n``
     - run control (running, armed), replay, the seed jump engine, seeds
       valid, ``SEED1`` to ``SEED3``, every register field and update bit,
       the staging registers, both sides of every lane (lanes go idle and
       show waiting for run)
     - AXI channel state, pattern-store contents
   * - ``rst_axi_n``
     - AXI channel state (handshakes, the response in progress)
     - every register field, run state, store, lanes
   * - ``rst_wclkK_n``
     - lane K: both sides of its elastic buffer, its datapath, its shadow
       and active configuration, slip and distance status
     - everything else, including lane K's register fields
   * - all together
     - everything above
     - pattern-store contents

While the synchronized ``rst_axi_n`` or ``rst_core_n`` is asserted,
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. An access whose
address or data handshake has taken place, and whose response is not yet
raised, when ``rst_core_n`` is asserted completes with SLVERR once
``rst_core_n`` has been released and synchronized, so that every accepted
access gets exactly one response. It changes nothing, unless it is a
pattern-store write that the slave has already passed to the store, which
leaves the addressed store word unspecified (it may hold the old word, the new
word or a mix of the two). Other store words are unchanged. A response that is
already raised stays as it is.
An access that ``rst_axi_n`` interrupts gets no response, because the fabric
on the same reset drops it too; a store access or command already passed to
the ``clk_core`` logic still completes there.

``tx_fclkK`` stops within three ``tx_wclk`` cycles of ``rst_wclkK_n`` falling
and is held low until lane K's ``tx_wclk`` side has left reset, so the DAC
sees no edge while the lane is in reset. ``rst_core_n`` alone does not stop
``tx_fclkK``; the lane sends the idle code.

While its ``tx_wclk`` side is in reset, a lane holds ``cfg_ack`` equal to its
synchronized ``cfg_update``. An update pending when the reset falls is
therefore acknowledged without a load, and a lane held in reset shows no
update pending and does not block ``JUMP``. After the release of
``rst_core_n`` or of its own ``rst_wclk_n``, the lane loads its shadow
registers once from its ``cfg_*`` inputs, and only then raises
``sts_ready``. The register file treats a lane whose synchronized
``sts_ready`` is low as not ready, so the lane's active configuration never
depends on how many updates were made before a reset.

ECO1 (release 1.2). While a lane's ``tx_wclk`` side is in reset, and at its
release, the lane holds ``cfg_error_ack`` equal to its synchronized
``cfg_error`` and inserts no error.

Register map
------------

Addresses are byte addresses on ``axi_awaddr`` and ``axi_araddr``; bits [1:0]
are ignored. Every access is a full 32-bit word: a write whose ``axi_wstrb``
is not ``4'hF`` gets SLVERR and changes nothing. A read or write of an address
not listed gets SLVERR. A write to a read-only register gets SLVERR. Reserved
bits read as zero and are ignored on write. Command registers read as zero.
A write that gets SLVERR changes nothing. All fields reset with
``rst_core_n``.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5050_4700 + FIR_TAPS``
     - identification
   * - ``0x004``
     - ``RUN_CMD``
     - WO
     - 0
     - [0] start, [1] arm, [2] stop; exactly one bit must be set
   * - ``0x008``
     - ``STATUS``
     - RO
     - 0
     - [0] running, [1] armed, [2] jump busy, [3] seeds valid
   * - ``0x00C``
     - ``POLY``
     - RW
     - 0
     - [2:0] polynomial: 0 PRBS7, 1 PRBS9, 2 PRBS13, 3 PRBS15, 4 PRBS31
   * - ``0x010``
     - ``SEED0``
     - RW
     - 1
     - [30:0] lane 0 seed, and the start state of the seed jump
   * - ``0x014``, ``0x018``, ``0x01C``
     - ``OFFSET1`` to ``OFFSET3``
     - RW
     - 0
     - [31:0] offset of lane K ahead of lane 0, in bits
   * - ``0x020``
     - ``JUMP``
     - WO
     - 0
     - [0] must be 1: starts a seed jump
   * - ``0x024``, ``0x028``, ``0x02C``
     - ``SEED1`` to ``SEED3``
     - RO
     - 1
     - [30:0] lane K seed computed by the last jump
   * - ``0x030``
     - ``LOOP_START``
     - RW
     - 0
     - [9:0] first word address of the replay loop
   * - ``0x034``
     - ``LOOP_END``
     - RW
     - 0
     - [9:0] last word address of the replay loop
   * - ``0x040`` to ``0x054``
     - ``STAGE0`` to ``STAGE5``
     - RW
     - 0
     - staging word: ``STAGEn`` holds store-word bits ``[32n+31:32n]``
   * - ``0x058``
     - ``STORE_CMD``
     - WO
     - 0
     - [9:0] word address, [31] 1 write, 0 read

Lane registers
~~~~~~~~~~~~~~

Lane K's registers are at ``0x100 + 0x40*K``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``+0x00``
     - ``LANE_CFG``
     - RW
     - ``0x20``
     - [1:0] source (0 PRBS, 1 pattern store, 2 constant), [3:2] constant
       level, [4] invert, [5] Gray coding, [6] precoding, [7] sweep,
       [8] one-word adjustment
   * - ``+0x04``
     - ``ROTATE``
     - RW
     - 0
     - [6:0] static rotation, or start of the sweep, 0 to 95 symbols
   * - ``+0x08``
     - ``STEP``
     - RW
     - 0
     - [6:0] sweep step per word, 0 to 95 symbols
   * - ``+0x0C``
     - ``COEF``
     - RW
     - ``0x400``
     - [5:0] pre-cursor, [11:6] main, [17:12] post-cursor 1,
       [23:18] post-cursor 2, [29:24] post-cursor 3, each signed; fields of
       taps beyond ``FIR_TAPS`` read as zero
   * - ``+0x10``
     - ``UPDATE``
     - RW
     - 0
     - [0] update bit; writing its complement requests an update
   * - ``+0x14``
     - ``LANE_STATUS``
     - RO
     -
     - [0] update pending, [1] not ready, [2] waiting for run, [3] slip,
       [6:4] start distance, [7] error pending (ECO1, release 1.2)
   * - ``+0x18``
     - ``ERROR``
     - RW
     - 0
     - ECO1 (release 1.2). [0] error request bit; writing its complement
       requests one error. ECO2 (release 1.5), lane 0 only: [1] marker once

Waiting for run is set by a reset of either side of the lane and cleared
when the lane reads a word marked first. A stop does not set it.

ECO1 (release 1.2). ``ERROR`` bit 0 reads back as last written. After an
``rst_axi_n`` that dropped the response of an ``ERROR`` write, software reads
it to learn whether the write took effect. Error pending is set while the
request bit differs from the lane's acknowledge synchronized into
``clk_axi``. In release 1.1 offset ``+0x18`` is not decoded, so an access to it
gets SLVERR, and ``LANE_STATUS`` bit 7 reads as zero.

ECO2 (release 1.5). Bit 1 of lane 0's ``ERROR`` register (``0x118``) is the
marker once bit, read-write, reset 0 (see "Marker"). It reads back as last
written, and it is a setting of the whole block, not of lane 0. Bit 1 of the
``ERROR`` registers of lanes 1 to 3 stays reserved. Both bits of lane 0's
``ERROR`` are written together, so software writes bit 0 as it last read or
wrote it, unless it requests an error. In releases up to 1.4 bit 1 is
reserved and reads as zero, and the marker is that of marker once 0.

Refused writes
~~~~~~~~~~~~~~

A write that meets any condition in its row gets SLVERR and changes nothing.

.. list-table::
   :header-rows: 1

   * - Register
     - Refused when
   * - ``RUN_CMD``
     - not exactly one command bit set; start or arm while running, armed or
       jump busy
   * - ``POLY``
     - value above 4; jump busy
   * - ``SEED0``
     - value zero in the low N bits, where N is the length of the polynomial
       in ``POLY``; jump busy
   * - ``OFFSET1`` to ``OFFSET3``
     - jump busy
   * - ``JUMP``
     - bit 0 not set; running, armed, jump busy, or any lane's update pending
   * - ``LOOP_START``, ``LOOP_END``
     - running or armed
   * - ``STORE_CMD``
     - running or armed
   * - ``LANE_CFG``
     - source 3; lane K's update pending or lane K not ready
   * - ``ROTATE``, ``STEP``
     - value above 95; lane K's update pending or lane K not ready
   * - ``COEF``
     - lane K's update pending or lane K not ready
   * - ``UPDATE`` (a write that changes the bit)
     - lane K's update pending or not ready; jump busy; and, when lane K's
       source is PRBS, the lane's seed (``SEED0`` for lane 0, ``SEEDK``
       otherwise) is zero in the low N bits, or, for lanes 1 to 3, seeds are
       not valid. In ECO3 (release 1.6) the same seed checks decide whether
       an accepted update copies ``POLY`` and the seed (see below)
   * - ``ERROR`` (a write that changes the bit), ECO1 (release 1.2)
     - lane K not ready or lane K's error pending

A write of ``UPDATE`` with the bit unchanged is accepted and does nothing.

ECO1 (release 1.2). A write of ``ERROR`` with the bit unchanged is also
accepted and does nothing to bit 0. ``ERROR`` is accepted while a run is armed or
active, while a jump is busy and while lane K's update is pending, and error
pending refuses no write of another register. An error request and an update
are separate handshakes, and neither refuses the other.

ECO2 (release 1.5). A write of lane 0's ``ERROR`` that leaves bit 0 unchanged
is never refused, so marker once can be written at any time: before or during
a run, while armed, while a jump is busy, and while lane 0 is in reset or has
an update or error pending. A write that changes bit 0 and is refused changes
neither bit.

Any accepted write of ``POLY``, ``SEED0`` or ``OFFSET1`` to ``OFFSET3``
clears seeds valid. Seeds valid is also clear while a jump is busy, and a jump
sets it when it ends.

The polynomial and the seed that lane K receives are copied into lane K's own
registers when a write that changes its ``UPDATE`` bit is accepted. Its other
fields can't change while its update is pending or while it is not ready. So
every ``cfg_*`` input of a lane is stable from the update toggle until the
lane has acknowledged it, and a later write of ``POLY``, ``SEED0`` or a jump
never reaches a lane without an update.

ECO3 (release 1.6). An update copies ``POLY`` and lane K's seed only when they
pass the seed checks that refuse a PRBS lane's update, which want the seed
nonzero in the low N bits and, for lanes 1 to 3, seeds valid. This holds
whatever lane K's source is. Otherwise lane K's copies keep what they hold,
and the update loads the lane's other fields with them. The copies therefore
hold a pair that passed the checks when it was taken, or their reset values
(``POLY`` 0, seed 1). No lane runs PRBS from a seed that is zero over its
polynomial or that was computed for another polynomial, start state or offset,
also where a later ``LANE_CFG`` write selects PRBS without an update and a
reset of the lane reloads its shadow registers. In releases up to 1.5 the
copies are taken at every accepted update, and the checks apply only to a lane
whose source is PRBS at that update.

Outcomes where requests meet
----------------------------

* Store access against replay and trigger. Store accesses and loop-register
  writes are refused while running or armed. ``STORE_CMD``'s write response is
  returned only after the word is in the SRAMs (write) or in the staging
  registers (read). The slave handles one write at a time, so a start or an
  arm is never accepted while a store write is on its way to the SRAMs, and
  ``trigger_in`` can only act on a store that is settled.
* Store read against a read of the staging registers. ``axi_arready`` falls
  at the first ``clk_axi`` edge after a ``STORE_CMD`` write's address and data
  are accepted, which is the edge at which the slave passes the command on,
  and rises one ``clk_axi`` cycle before the write's response. A ``STAGEn``
  read accepted at or before that edge is answered at the next ``clk_axi``
  edge with the word from before the access. A later one waits for
  ``axi_arready`` and gets the word after it. The store loads the staging
  word whole at one ``clk_core`` edge at which no ``clk_axi`` register
  samples, so a read of ``STAGEn`` returns the word before or after the whole
  access, never a mix. For example, counted in ``clk_core`` edges, a store
  read accepted at edge 725 is answered at 733, with ``axi_arready`` low from
  727 to 731, and a ``STAGE0`` read accepted at 727 is answered at 729.
* Read and write of one register at once. The AXI read and write channels are
  independent. When a read and a write of the same register are accepted in
  the same ``clk_axi`` cycle, the order is free: the read returns the value
  before or after the write.
* Configuration update against a run. Fields reach the lane only through its
  shadow registers. The update bit changes at the edge at which
  ``axi_bvalid`` rises for the ``UPDATE`` write. Lane K's synchronizer takes
  it at the first or second ``tx_wclk`` edge after that edge, and the shadow
  registers load, and ``cfg_ack`` toggles, two ``tx_wclk`` edges later.
  Polynomial, seed, source, constant level, Gray coding, precoding, sweep,
  rotation, step and the one-word adjustment take effect at the next word
  marked first. Within one word after the shadow load, inversion changes at a
  boundary of the mapped words ``m``, ahead of the rotator, and the
  coefficients at a boundary of the output words. Every later word uses
  them.
* Configuration update against the word marked first, ECO3 (release 1.6).
  No update loads a lane's shadow registers at the ``tx_wclk`` edge at which
  its elastic buffer reads a word marked first. A load that falls on that
  edge, and its ``cfg_ack``, wait one ``tx_wclk`` edge, so a run takes every
  first-word field, the one-word adjustment included, from one shadow load,
  old or new. In releases up to 1.5 such a load, made while the adjustment
  in the shadow registers is on, gives the run that adjustment and every
  other first-word field from the new load.
* Seed jump against an update. A jump is refused while any lane update is
  pending, and an update is refused while a jump is busy. The engine writes
  ``SEED1`` to ``SEED3`` together in the cycle it ends.
* Start against trigger. ``trigger_in`` high at a ``clk_core`` edge starts a
  run only while armed; arming then clears. Start and arm are refused while a
  run is armed or active, so the two never meet.
* Stop. Stop ends a run or clears an arm. It is always accepted. Running
  (``STATUS`` bit 0) clears at the edge at which the stop acts. Words already
  read from the SRAMs then (at most three) are still broadcast with ``run``
  high, the last of them at the edge at which the stop's response rises.
  After them the broadcast words carry ``run`` low, and every lane emits the
  idle code from the first such word on. A start accepted after a stop is
  carried out, and its ``w_0`` follows those words. A stop in the same cycle
  as a trigger wins.

The entries below are ECO1 (release 1.2). Word i is defined under "Bit error
insertion".

* Error request against an update. The error acts on the word it reaches,
  with whatever configuration that word runs with. An update whose settings
  act at the next word marked first neither moves the error nor drops it.
* Error request against the word marked first. The error can fall in
  ``w_0``. The PRBS state, the precoder carry and the rotator and FIR history
  restart at first as in any run, and ``w_0`` then carries the inverted bit
  like any other word. An error in the last words of a run does not reach the
  next run, because the same restart ends its effect on precoding and the
  FIR.
* Error request against a stop. The words that a stop lets through with
  ``run`` high are run words and can carry the error. With ``w_L`` the last
  run word of the stopped run, a request with ``i + 1 <= L`` goes into word
  i - 1, i or i + 1, and one with ``i - 1 > L`` stays pending and goes into
  ``w_0`` of the next run. With ``i - 1 <= L < i + 1`` it goes into one of
  the words from ``w_(i-1)`` to ``w_L`` or into the next run's ``w_0``, and
  each is allowed.
* Error request against the one-word adjustment. With the adjustment in
  effect, word i is one lower (a = 1). The idle word that turning the
  adjustment on inserts carries no error. The word that turning it off drops
  is the idle word just before the word marked first, so no error is lost
  with it.
* Error request against ``rst_core_n``. The reset clears every ``ERROR``
  request bit and both sides of every lane. A request that it meets appears in the output
  at most once, before the reset acts, or not at all. Error pending is clear
  and ``ERROR`` reads 0 after the release. An ``ERROR`` write that the reset
  interrupts ends like any other access (see "Clocks and resets").
* Error request against ``rst_axi_n`` alone. The request bit is kept, and a
  pending error is inserted as if there had been no reset. An ``ERROR`` write
  that the reset interrupts gets no response, and it either took effect or
  did not. Software reads ``ERROR`` bit 0 after the release: if it holds the
  value written, the write took effect and its error is counted.
* Error request against ``rst_wclkK_n``. The request bit is kept. Lane K
  holds its acknowledge equal to its synchronized request through the reset
  (see "Clocks and resets"), so a request that the reset meets appears in the
  output at most once, before the reset acts, or not at all, and error
  pending clears in both cases. It is never inserted twice. Writes that change the
  ``ERROR`` bit are refused until lane K is ready again. A request written
  after that, while a run goes on, stays pending until lane K reads a word
  marked first and goes into ``w_0`` of the next run.

The entries below are ECO2 (release 1.5). M and E are defined under "Marker".

* Marker once against a run. A write whose response comes before the start
  command is written, or no later than the ``clk_core`` edge at which
  ``trigger_in`` starts an armed run, sets the marker of the whole run. A
  write in mid-run acts from the first pass with M >= E + 3.
* Marker once against start and stop. Both are writes of ``RUN_CMD``, and the
  slave takes one write at a time, so a write of marker once comes before or
  after them, never with them. ``w_0`` is marked in either case. A stop ends
  the passes: the words that it lets through with ``run`` high keep the marks
  that their passes read, and no pass follows them.
* Marker once against the trigger. A write whose E is the edge at which
  ``trigger_in`` is taken leaves ``w_0`` marked, and every later pass of that
  run follows the new value, because ``w_0`` reaches the broadcast registers
  more than two edges after the trigger.
* Marker once against ``rst_core_n``. The reset clears marker once and the
  marker path, so ``marker_out`` falls within three ``clk_core`` cycles of
  the assertion and the run ends. After the release the bit reads 0, and the
  next run marks every pass. A write that the reset interrupts completes with
  SLVERR (see "Clocks and resets") and changes nothing.
* Marker once against ``rst_axi_n`` alone. The bit and the marker of a run
  going on are kept. A write that the reset interrupts gets no response and
  either took effect or did not, and software reads bit 1 back to learn which.
* Marker once against ``rst_wclkK_n``. The bit is kept, and ``marker_out``
  follows the broadcast, not the lanes, so no lane reset changes it. A write
  that leaves bit 0 unchanged is accepted while lane 0 is in reset.

Pattern store and replay
------------------------

The store holds 1,024 words of 192 bits in twelve 256x64 SRAMs. Address bits
[9:8] select bank 0 to 3 and bits [7:0] the row. Column ``c`` (0 to 2) of a
bank holds word bits ``[64c+63:64c]``. The SRAMs are not reset.

A run replays the words from ``LOOP_START`` upwards, one per ``clk_core``
cycle, and wraps from ``LOOP_END`` back to ``LOOP_START``. Addresses count
modulo 1,024, so a loop may wrap through address 0, and the loop length is
``(LOOP_END - LOOP_START) mod 1024 + 1``. The first word of a run is marked
``first``; every word of a run carries ``run`` high. Outside a run the
broadcast word is zero with ``run`` and ``first`` low.

``marker_out`` is high for exactly one ``clk_core`` cycle each time the
broadcast registers hold the word from ``LOOP_START``, including the first
word of the run.

A ``RUN_CMD`` write acts in run control at the third ``clk_core`` edge after
the edge at which its address and data are both accepted, which is three
edges before its response, so an arm or a stop has acted when its response
arrives. ``w_0`` reaches the broadcast registers, and ``marker_out`` rises
for it, 7 ``clk_core`` edges after a start's acceptance, and 5 edges after
the edge at which ``trigger_in`` is taken while armed.

Marker
~~~~~~

ECO2 (release 1.5). Marker once, bit 1 of lane 0's ``ERROR`` register,
chooses which passes ``marker_out`` marks:

.. list-table::
   :header-rows: 1

   * - Marker once
     - ``marker_out``
   * - 0 (reset)
     - high for one ``clk_core`` cycle for every pass of ``LOOP_START``, as
       described above. With a loop of one word every word is a pass, so
       ``marker_out`` stays high for the whole run.
   * - 1
     - high for one ``clk_core`` cycle for the run's first word ``w_0``
       only. Every run gives exactly one pulse, whatever the loop length.

The first word of a run is marked in both settings. Every other pass of
``LOOP_START`` reads the setting once. Let M be the ``clk_core`` edge at which
the broadcast registers take the pass's ``LOOP_START`` word, which is the
edge at which ``marker_out`` rises if the pass is marked. The pass is marked
when marker once is 0 in the ``clk_core`` cycle that begins at edge M - 3. A
write changes the bit at the edge E at which ``axi_bvalid`` rises for it, so
passes with M >= E + 3 follow the new value and passes with M <= E + 2 the
old one.

Each pass therefore gives one pulse of one cycle or none. A write never cuts
a pulse short and never adds a second pulse for one pass. With a loop of one
word the passes are consecutive: a change from 0 to 1 in mid-run ends the
level at the last pass with M <= E + 2, and a change from 1 to 0 raises
``marker_out`` from the first pass with M >= E + 3 to the end of the run.

Seed jump
---------

The seed of lane K (1 to 3) is the PRBS state reached from ``SEED0`` after
``OFFSETK`` single-bit steps of the polynomial in ``POLY``, so lane K's bit
sequence is lane 0's advanced by ``OFFSETK`` bits. State bits at and above the
polynomial's length are zero in the result. A jump takes about 1,000
``clk_core`` cycles; software polls ``STATUS`` for jump busy to fall.

Lane datapath
-------------

The lane's output is defined word by word. A run's words reach lane K in
broadcast order, ``w_0`` (marked first), ``w_1``, and so on.

PRBS. For a polynomial of length N the bit sequence ``x[t]`` follows

.. list-table::
   :header-rows: 1

   * - ``POLY``
     - Polynomial
     - Recurrence
   * - 0
     - x^7 + x^6 + 1
     - ``x[t] = x[t-7] ^ x[t-6]``
   * - 1
     - x^9 + x^5 + 1
     - ``x[t] = x[t-9] ^ x[t-5]``
   * - 2
     - x^13 + x^12 + x^2 + x + 1
     - ``x[t] = x[t-13] ^ x[t-12] ^ x[t-2] ^ x[t-1]``
   * - 3
     - x^15 + x^14 + 1
     - ``x[t] = x[t-15] ^ x[t-14]``
   * - 4
     - x^31 + x^28 + 1
     - ``x[t] = x[t-31] ^ x[t-28]``

The state before a word is ``S[k] = x[t0-1-k]`` for k = 0 to N-1, where
``t0`` is the time of the word's first bit. The seed is loaded as the state
before ``w_0``; seed bits at and above N are ignored. Word ``i`` carries bits
``b[j] = x[t0+j]``, j = 0 to 191, and the next word continues the sequence.

Symbols. Symbol ``s`` (0 to 95, symbol 0 first in time) of a word takes the
bit pair ``p = {b[2s], b[2s+1]}``, the even bit being the MSB. For the pattern
store source, ``b[j]`` is bit j of the store word. For the constant source,
every ``p`` is the constant level field.

Mapper, in this order:

#. Gray coding when enabled: ``p`` 00, 01, 11, 10 gives level 0, 1, 2, 3.
   Otherwise the level is ``p`` as a binary number.
#. Precoding when enabled: ``P_s = (L_s - P_{s-1}) mod 4``, carried from
   symbol 95 of one word to symbol 0 of the next. ``P_{-1}`` is 0 before the
   word marked first.
#. Inversion when enabled: level ``L`` becomes ``3 - L``.

Rotator. The mapped symbols of a run form one stream ``m[n]``, where
``n = 96 i + s``. Symbols before ``w_0`` are level 0. Word ``i`` of the
rotator's output has symbol ``s`` equal to ``m[96 i + s - r_i]``. Without
sweep ``r_i`` is ``ROTATE`` for every word. With sweep ``r_0`` is ``ROTATE``
and ``r_{i+1} = (r_i + STEP) mod 96``.

FIR. Each output symbol ``y[n]`` of the rotator has amplitude
``a[n] = 2 y[n] - 3``. With the signed coefficients ``c_pre``, ``c_main`` and
``c_post1`` up to ``c_post(FIR_TAPS-2)``,

``z[n] = c_pre a[n+1] + c_main a[n] + sum over j of c_postj a[n-j]``

Rotator outputs before ``w_0`` count as level 0 (amplitude -3). The DAC code
of symbol ``n`` is ``z[n] + 64``, limited to 0 and 127.

Idle. Words with ``run`` low enter the datapath as level 0 symbols, and the
rotator and FIR equations hold through the word after the run. With ``w_L``
the run's last word, the pre-cursor of the last symbol that the run sends is
``m[96(L+1) - r_(L+1)]``, which is level 0 (amplitude -3) only when
``r_(L+1)`` is 0. Every output word whose input word has ``run`` low is the
idle code, 64 in every symbol. After a reset of either side, the lane sends
the idle code until it reads a word marked first.

Latency. The output register holds word ``i``'s codes 9 ``tx_wclk`` cycles
after the elastic buffer's read register holds word ``i``, or 10 with the
one-word adjustment.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds four words of 194 bits. The write side writes one word every
``clk_core`` cycle once it is out of reset. The read side starts at the first
``tx_wclk`` edge at which the synchronized write pointer shows a word written,
reading that word; from then on it reads one word each cycle. Reads therefore
trail writes by two or three words. The start distance is the synchronized
write pointer minus the read pointer one cycle after the start; it is shown
in ``LANE_STATUS`` and every later cycle is compared with it. A distance
outside the start value plus or minus one sets the sticky slip bit. A word
marked first clears it, but while the distance stays out of range it sets
again at the next cycle. Only a reset of either side restarts the buffer and
takes a new start distance.

Because ``tx_wclk``'s phase is unknown, a lane whose ``tx_wclk`` edge falls
just before a ``clk_core`` edge can start one word later than a lane whose
edge falls just after it. The one-word adjustment (``LANE_CFG`` bit 8) delays
the lane's output by one word from the next word marked first on. It does not
restart the buffer, so the buffer is not sampled again. When the adjustment
turns on, one idle word goes out between the first word and the word before
it. When it turns off, the word just before the first word is dropped.

Bit error insertion
-------------------

ECO1 (release 1.2). Each accepted write that inverts lane K's ``ERROR`` bit 0
requests one bit error in lane K's pattern, so that the chip's error detector
can be checked against a known count. The lane inverts bit ``b[0]`` of one
word, the MSB of symbol 0 and the first bit in time. The bit is inverted at
the source select, for every source (PRBS, pattern store and constant), and
so before Gray coding, precoding and inversion. For the constant source this
inverts the MSB of symbol 0's bit pair ``p``. The PRBS state is not changed,
and the next word continues the sequence as if there had been no error.

Every request is inserted exactly once. A request is never inserted twice
and never lost, except where a reset meets it (see "Outcomes where
requests meet"). With precoding, the changed level also changes the precoded
level of every later symbol up to the next word marked first, and the FIR
spreads each changed symbol over its taps. One error can therefore change
many DAC codes, and the number of codes that differ is no measure of the
error count.

Which word carries the error is defined at the ports. Edges are counted in
``clk_core`` cycles, and every ``clk_axi`` edge is also a ``clk_core`` edge.

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - E
     - the edge at which ``axi_bvalid`` rises for the ``ERROR`` write, which
       is the edge at which the request bit changes
   * - M
     - the edge at which ``marker_out`` rises for the run's ``w_0``, which is
       the edge at which the broadcast registers take ``w_0``
   * - d
     - lane K's start distance, ``LANE_STATUS`` bits [6:4]
   * - a
     - 1 when the one-word adjustment is in effect for the run, otherwise 0

Word i follows from the stages between the register file and the source
select. Every stage below is one register, and both synchronizers have two
flops. Both clocks run at the same rate, so a ``tx_wclk`` edge that captures
the write count of ``clk_core`` edge n is followed by edges that capture the
counts of n + 1, n + 2 and so on. Edge t below is the ``tx_wclk`` edge at
which the first flop of the pointer synchronizer takes the count of edge E.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
   * - broadcast registers take ``w_j``
     - ``clk_core`` M + j
   * - lane input register takes ``w_j``
     - ``clk_core`` M + j + 1
   * - elastic buffer writes ``w_j``, write count becomes c + j + 1
     - ``clk_core`` M + j + 2
   * - pointer synchronizer, first flop, takes the count of edge E - 1
     - ``tx_wclk`` t - 1
   * - second flop holds it, read pointer = that count less d, so it points
       at ``w_j`` with j = E - M - d - 2
     - ``tx_wclk`` t
   * - buffer output register takes ``w_j``
     - ``tx_wclk`` t + 1
   * - one-word adjustment, when in effect, holds the output one edge longer,
       so the word there is ``w_(j-a)``
     - ``tx_wclk`` t + 1
   * - request synchronizer, first flop, takes the request bit of edge E
     - ``tx_wclk`` t
   * - second flop holds it, so the error is pending from
     - ``tx_wclk`` t + 1
   * - source select inverts the bit of the word at the buffer output and the
       mapper register takes it
     - ``tx_wclk`` t + 2

So where the request's first flop takes the new bit at the same edge t as
the pointer's first flop takes the count of edge E, the error is pending
while ``w_i`` is at the buffer output, with ``i = E - M - d - 2 - a``. The
request travels from the register file across the top and the pointer from
inside the lane, so the request's flop can take it one ``tx_wclk`` edge later
than edge t, which gives word i + 1, or one edge earlier, which gives word
i - 1. The layouts keep the request within one period, less both flops'
setup and hold, of the pointer at SS and at FF, so no other word can occur.
The request therefore takes effect from word i - 1, i or i + 1 of the run,
and each of the three may occur. Which one depends on where lane K's
``tx_wclk`` edges fall against edge E and on the delays of both crossings,
so simulations of one test on the RTL and on a netlist can differ.

The error goes into the first word from there on that lane K sends as a run
word, which is a word whose run bit is high at the output of lane K's
elastic buffer. That bit is low for every word broadcast with ``run`` low,
for the idle word that turning the adjustment on inserts and, after a reset
of either side of the lane, for every word until the lane has read a word
marked first. An error is therefore never spent on a word sent as the idle
code. It follows that:

* A request whose write response comes before the start command or the
  trigger of a run, while lane K sends the idle code, goes into that run's
  ``w_0`` exactly.
* A request made while the run goes on goes into word i - 1, i or i + 1,
  where a negative number stands for ``w_0``.
* A request that reaches only idle words stays pending and goes into ``w_0``
  of the next run.

A verifier computes the model's output with the error in word
``max(i - 1, 0)``, in ``max(i, 0)`` and in ``max(i + 1, 0)``, and exactly one
of these must match the lane's output, where placements that give the same
output count once. A FIR in saturation can hide an error, so error tests use
coefficients for which no code that the error changes saturates.

Throughput
----------

Each lane emits 96 symbols every ``tx_wclk`` cycle. The workload run of the
testbench prints ``FIGURE symbols_per_wclk N``, with N the lowest count over
the four lanes.
