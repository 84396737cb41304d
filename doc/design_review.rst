Bintulu-PPG design review
=========================

The plan was reviewed before design work by engineers who had no part in it
and who read only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported only faults they could show
with a failing case. The plan was then fixed. A second review, made by
reading the plan and the requirements with nothing run, found the cases S1
to S5; the table gives the outcome of each. After release 1.0 a proposed
change to report each lane's start word was reviewed by working cases
through it (W1 to W5). That change was not made. After release 1.1 the
functional ECO that adds bit error insertion (ECO1) was reviewed the same way
(E1 to E5), and the plan was corrected for every case. After release 1.2 we
found one more case in the ECO by reasoning about the crossing (E6). Before
release 1.4 the plan for spare cells and the first metal-only ECO was
reviewed by working cases through it; its rows S1 to S4 are listed in their
own section and are not the second review's S1 to S4. The section on ECO2
states how those rows apply to it, and lists the cases that ECO2's
specification decides (M1 to M7).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Word ``first`` is written at one ``clk_core`` edge. ``tx_wclk0`` rises
       17 ps before it and ``tx_wclk1`` 20 ps after it, so lane 1's
       synchronizer sees the pointer one edge earlier, so on DAC edges 37 ps
       apart lane 0 sends word e and lane 1 word e+1, with lane 1's PRBS
       192 bits off its offset.
     - high
     - Each lane reports its start distance, and a per-lane one-word
       adjustment acts at the next word marked ``first``. Detecting which lane
       is late is reopened by S1.
     - Bench run with two lanes' ``tx_wclk`` straddling a ``clk_core`` edge,
       checking status, the adjustment and the lane offsets
   * - R2
     - A ``tx_wclk`` edge within a few ps of a ``clk_core`` edge lets the first
       synchronizer flop resolve either way, so the synchronized distance
       alternates between two values and a rule that any change is a slip
       flags a correct run.
     - medium
     - Only a distance outside the start value plus or minus one is a slip.
     - Long bench run at that phase with no slip, and a run with a phase step
       of one cycle that sets slip
   * - R3
     - A sweep with step 95 from rotation 50 gives 145, which 7 bits truncate
       to 17 instead of 49. Rotations of 96 to 127 were accepted and select
       outside the two-word window, and one rotation register read by both
       shifter stages shifts a word by two amounts at each wrap.
     - high
     - Sums in 8 bits with the in-range one kept, SLVERR for a rotation or
       step above 95, and the rotation pipelined with its word.
     - Bench sweeps with steps 1, 33 and 95 against the model, and an AXI
       write of 96 that gets SLVERR and changes nothing
   * - R4
     - Two lanes swept with step 1 whose shadow loads are 583 cycles apart
       start 7 symbols apart, and the precoder carry survives from the last
       run, so two runs programmed alike differ.
     - high
     - The PRBS state, the accumulator (from the static rotation), the
       precoder carry and the rotator and FIR history all restart on
       ``first``.
     - Bench check that two identical runs back to back emit identical words
       on every lane
   * - R5
     - With the trigger armed, a store commit reaches the single-port SRAM in
       the same ``clk_core`` cycle in which ``trigger_in`` makes replay read
       the loop start, so the write is lost with OKAY or the first word is
       wrong. Lowering the loop end below the current address mid-run
       replays words outside the loop until the address wraps.
     - high
     - Store accesses and loop-register writes get SLVERR while armed or
       running, one store access or run command is in flight at a time, and
       a commit responds only once its word is in the SRAMs.
     - Bench cases of a commit and a trigger in the same cycle, and a store
       write while running that gets SLVERR and leaves the store unchanged
   * - R6
     - ``rst_axi_n`` alone reset the update bits, so a lane whose bit was 1
       saw a toggle and loaded default fields mid-run while the others did
       not. After ``rst_wclk1_n`` alone the handshake could report a load that
       never happened.
     - high
     - ``rst_axi_n`` resets only the AXI channel state. Fields, update bits
       and arm reset with ``rst_core_n``, a lane leaving reset reloads its
       shadows once and aligns its acknowledge, and a lane's registers are
       refused while it is not ready.
     - Bench run of each reset alone in mid-traffic, with an access in the
       first cycle after it ends, checking configuration and lane outputs
       against the model
   * - R7
     - An update toggled during a jump of about 1,100 cycles copies a
       half-computed seed into lane 2, which then runs at a wrong offset with
       no error. After ``rst_core_n`` alone a zero seed, the PRBS lock-up
       state, could be loaded.
     - high
     - The engine works in private registers and writes all seeds in one
       cycle. A jump is refused while armed, running or with an update
       pending, and an update while a jump is busy. ``rst_core_n`` clears
       seeds valid.
     - Bench run attempting an update mid-jump (SLVERR), and seeds checked
       against the model for offsets 0, 1, period minus one and 2^32-1 on
       every polynomial
   * - R8
     - Changing PRBS31 to PRBS7 mid-run keeps the low 7 state bits, which are
       all zero about once in 128, and the lane then sends one constant level.
       A lane reset mid-run was never reseeded.
     - high
     - Polynomial, seed, source, precoding and sweep act only at ``first``.
       After its own reset a lane sends the idle code and shows waiting for
       run until the next ``first``. A seed that is zero over the polynomial's
       length is refused.
     - Bench runs of a mid-run polynomial change (no effect until the next
       run), a lane reset mid-run (idle code and status) and a zero seed
       (SLVERR)
   * - R9
     - With the clock gate balanced to the output flops, data leaves 54 to
       66 ps after ``tx_fclk`` at SS, about 70 ps with derate, against
       +49 ps allowed, so every bit of every lane misses by about 21 ps at SS.
     - high
     - A delay after the gate, sized from the first placed lane, centres the
       offset at SS and FF. The output row has its own sub-tree with about
       20 ps of skew.
     - Per-lane window report at SS and FF from the first placed lane on, and
       sign-off timing of the ``tx_data`` ports at the top
   * - R10
     - FIR cells average 0.13 um2, not 0.09, and cell area grows 8 to 24%
       after synthesis on ASAP7, so the earlier 111 x 56 um lane came to
       64 to 69% utilization.
     - high
     - The area counts the FIR at its cell size and allows 10% for buffers,
       and the outline is set at RTL freeze from the placed area at 62%.
     - Utilization script on each placed lane, and the outline recorded at
       RTL freeze
   * - R11
     - 857 - 25.7 - 90 - 42 leaves 700 ps before derate, and with 5% derate a
       700 ps stage misses by about 46 ps at SS. ``clk_core`` paths from the
       top into a lane also carry up to 100 ps of skew.
     - medium
     - 650 ps per stage inside a partition and 540 ps into a lane, with every
       top-to-lane path register to register.
     - Placed timing at SS on both levels, and flat timing across the levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Outcome and test
   * - S1
     - Two lanes that start one word apart report the same start distance,
       because each measures it against its own sampled pointer. A
       correction applied by restarting the buffer at the next start samples
       the pointer again and can land on either side.
     - high
     - The adjustment now acts at the next word marked ``first`` and does not
       restart the buffer. Detection is open, because any per-lane decision
       against ``clk_core`` has a phase discontinuity and a lane near it
       cannot be told apart by its start distance.
     - Still open and listed. Bench run ``phase`` checks the adjustment,
       which now acts at the next word marked first without sampling the
       buffer again; detection of a misaligned lane has no test, because the
       design cannot detect it. The chip aligns the lanes from a measurement
       at the DAC outputs (W1).
   * - S2
     - After ``rst_core_n`` alone the update bits return to 0 while the lanes
       keep their acknowledge. A lane with an odd number of earlier updates
       sees a toggle and loads the reset fields, one with an even number keeps
       its old configuration.
     - high
     - After the release of either reset a lane reloads its shadows and sets
       its acknowledge to the synchronized update bit, and only then raises
       ``sts_ready``. The register file treats a lane that is not ready as
       busy.
     - Fixed. Bench run ``reset_core`` configures lane 2 with two updates and
       the other lanes with one, pulses ``rst_core_n`` alone mid-run, and
       checks that every lane then runs the reset configuration.
   * - S3
     - Reset synchronizers ended in their asynchronously cleared flops, so an
       assertion reached synchronous-reset logic at any point in the cycle,
       untimed. A register that must survive that reset, such as a field
       under ``rst_axi_n``, can capture a partial write.
     - high
     - Each synchronizer ends in a plain flop, so both edges of every
       functional reset are launched by the clock and timed.
     - Fixed. Setup and recovery of the plain flop's paths are in sign-off
       timing; the four-state reset simulation (``make check-reset``) checks
       that no control output is unknown after each reset.
   * - S4
     - Seeds stayed valid after a later write of ``POLY``, ``SEED0`` or an
       offset, so an update loaded seeds computed for another polynomial or
       offset (a wrong lane offset), or one that is zero over the new
       polynomial's length (a PRBS stuck at zero). An update made while the
       lane's source is not PRBS copies such a seed as well, and the lane
       loads it after a later ``LANE_CFG`` write that selects PRBS and a
       reset of the lane.
     - high
     - Any accepted write of ``POLY``, ``SEED0`` or ``OFFSET1`` to ``OFFSET3``
       clears seeds valid. An ``UPDATE`` of a PRBS lane is refused while the
       lane's seed is zero over the polynomial's length or, for lanes 1 to 3,
       while seeds are not valid. From ECO3 (release 1.6) an update copies
       ``POLY`` and the lane's seed only when they pass these checks,
       whatever the lane's source.
     - Fixed in ECO3 (release 1.6). Bench run ``seeds`` checks that seeds
       valid clears after writes of ``POLY``, ``SEED0`` and an offset, and
       that a zero seed is refused at ``SEED0`` and at ``UPDATE``. The
       ECO3 bench's test ``seed_guard`` covers lanes updated with another
       source, which then select PRBS and are reset.
   * - S5
     - A store access accepted just before ``rst_core_n`` asserts loses its
       ``clk_core`` side and never gets a response, which hangs the AXI bus.
     - high
     - AXI channel state survives ``rst_core_n``, and the interrupted access
       completes with SLVERR after the release. The addressed store word is
       then unspecified and the other words are unchanged.
     - Fixed. Bench run ``reset_core`` asserts ``rst_core_n`` while a
       register read, a staging write and a ``STORE_CMD`` write are each in
       flight, and checks exactly one response to each, SLVERR unless it was
       already on the bus.

Review of a proposed change: lane word position
-----------------------------------------------

The proposal was a top-only functional ECO. The top would sample lane 0's
``sts_waiting`` on the falling edge of each ``tx_wclkK`` and report, for every
lane, a word difference D_K of -1, 0 or +1 between the lane's first word and
lane 0's. Software would then set the one-word adjustment on every lane whose
D is below the largest. The cases below were worked through the proposal,
and it was withdrawn. No RTL, constraint or script was changed, so nothing
was built and no test exists for these cases. Where a row names a bench run,
that run covers the part of the design that stays.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Outcome and test
   * - W1
     - T = 857 ps. Lanes 0, 1 and 2 read at 0, 420 and 437 ps, and lane 0's
       event is taken at its own edge (no delay). A sampler sees the event at
       its first falling edge after it, which lies half a period after the
       lane's own read when the lane reads up to T/2 = 428.5 ps after lane 0
       (D = 0), and half a period before it when the lane reads 428.5 to
       857 ps after (D = +1). So D_1 = 0 and D_2 = +1. The rule delays lanes 0
       and 1 by a word, and lane 2 then sends each word 840 ps ahead of
       lane 1, 17 ps away in phase. Had the start put lane 2 a word earlier
       (-420 ps), all three D would be 0, nothing would change, and lanes 1
       and 2 would again be 840 ps apart. The threshold sits half a period
       from lane 0, where two close lanes are as likely to straddle it as the
       ``clk_core`` edge. Nearest-edge pairing is not transitive: lane 1 pairs
       with lane 0's word and lane 2 with lane 1's, but lane 2 with lane 0's
       next word.
     - high
     - None inside the block. The cut must go into the largest gap between the
       lanes' sub-word phases (420 ps, from 437 to 857 ps or equally from 0 to
       420 ps), which keeps all three within 437 ps, and only a measurement at
       the DAC outputs gives those phases.
     - Holds, change withdrawn. The alignment procedure (*Bintulu-PPG
       integration notes*, "Lane alignment") makes that measurement, and the
       ``alignment`` item stays listed. Bench run ``phase`` covers the
       one-word adjustment that the procedure uses.
   * - W2
     - The proposal said that the adjustment acts at the lane's next start. A
       buffer starts only after a reset of either side, so software that
       followed the text would reset the lane to apply it. The new start
       samples the write pointer again and can land a word from where D was
       measured, and the adjustment then moves the lane the wrong way.
     - medium
     - None needed. The lane applies the adjustment from the next word marked
       first, without restarting or resampling the buffer (interface
       specification, "Elastic buffer"), so a stop and a start apply it.
     - The proposal's wording was stale, and the design stays. Bench run
       ``phase`` sets lane 0's adjustment between runs, with no reset, and
       checks that lanes 0 and 1 then leave on the same DAC edge.
   * - W3
     - The samplers would sit in the top, and their wiring to each lane would
       need M7, the only layer the top has over a lane (the lane's abstract
       blocks M1 to M6). The kit's technology LEF gives M7 as vertical (pitch
       0.064 um), so it runs north to south, the same way as a wire from a
       lane's ``tx_wclk`` pin at the middle of its south edge over its own
       lane (62.64 um) to the band north of it. M7 over the lanes also carries
       the top's supply straps (0.544 um wide, every 10.8 um), with tracks
       between them.
     - low
     - None needed for the north-south leg. An east-west leg, up to 327.6 um
       between lane 0's ``sts_waiting`` pin and lane 3's ``tx_wclk`` pin in
       the release 1.0 lane abstract, cannot use M7 and would run in the top's
       own rows north of the lanes.
     - Does not hold as a routing fault. Moot, change withdrawn.
   * - W4
     - The samplers are ``tx_wclkK`` sinks. For the threshold to sit where the
       proposal put it, each sampler's clock had to match lane 0's event,
       which follows lane 0's flop clock by about 90 ps of clock-to-output at
       SS. That branch sits about 90 ps off the lane's own flops, over the
       80 ps ``tx_wclk`` skew limit.
     - medium
     - Had the change gone ahead, the samplers would stay balanced with the
       lane's flops, and the event delay, with OCV, would be carried into the
       threshold.
     - Holds. Moot, change withdrawn.
   * - W5
     - ``rst_wclk2_n`` is held low for the minimum 16 cycles (13.7 ns) between
       runs. Lane 2's buffer restarts from empty and can start on the other
       side of the ``clk_core`` edge. The top's D_2 and its valid bit are not
       cleared, because ``rst_wclk2_n`` reaches only lane 2's two clocks, and
       no run refreshes them, because lane 0 leaves waiting for run only once
       after each reset of lane 0. A read just after the reset returns D_2 as
       valid with the value of the old start. After a short ``rst_wclk0_n``
       alone every D_K reads valid while lane 0 waits for a run.
     - medium
     - Had the change gone ahead, ``rst_core_n`` and ``rst_wclk0_n`` would
       clear every D_K and ``rst_wclkK_n`` its own, in the register's domain,
       and valid would be set only once lanes 0 and K had read a first since
       the release.
     - Holds. Moot, change withdrawn.

Review of ECO1: bit error insertion
-----------------------------------

ECO1 gives each lane a command that inverts one bit of its pattern, made as a
functional ECO on the released 1.1667 GHz databases. A reviewer with no part
in the plan read the requirements, the plan and the released interface
specification and worked cases through the change. The lane function held
for static and swept rotation, stop and start, the one-word adjustment and an
``rst_core_n`` that meets a request. The five faults below were shown, and the
plan now carries a fix for each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Outcome and test
   * - E1
     - The lane's frozen ``func`` and ``shift`` SDC find the handshake ports
       by name patterns, and the names first planned for the new ports
       (``err_request`` and ``err_ack``) match none of them. Neither port gets
       an input or output delay, a one-period max delay or a hold false path,
       so sign-off's ``constrained`` check fails on ``ppg_lane_eco1`` and the
       lane's timing view has no bounded arc for either port.
     - medium
     - The ports are named ``cfg_error`` and ``cfg_error_ack``. Each ECO
       configuration has its own SDC per mode, which reads the frozen SDC and
       constrains each new port as its counterpart in the update handshake,
       with a crossing entry like ``cfg_update``'s.
     - Fixed in the plan. Sign-off's ``constrained`` and ``crossings`` checks
       on ``ppg_lane_eco1`` and ``ppg_top_eco1``, with the ECO
       configurations' own SDC in each mode.
   * - E2
     - The top's final database holds the released ``ppg_lane`` master with
       964 signal pins. A frozen master cannot gain a pin, a swap to the
       966-pin master fails on the pin count, and recreating ``u_lane0`` to
       ``u_lane3`` disconnects about 3,860 nets and counts as removed cells.
       Synthesis of the patched top against the released lane Liberty fails
       as well, because that view has neither new pin.
     - high
     - The top ECO starts from the top's released final DEF, read with the ECO
       lane's LEF, and its ``[frozen]`` start is that DEF. The patched top is
       synthesized against the ECO lane's Liberty. The lane's ``[frozen]``
       keeps every pin in place with only the two new pins excepted, so each
       old pin is checked before the top relies on it.
     - Fixed in the plan. Sign-off's ``frozen`` check on ``ppg_lane_eco1`` and
       ``ppg_top_eco1``, and its ``levels`` check on ``ppg_top_eco1``, whose
       ECO starts from the top's released final DEF read with the ECO lane's
       abstract.
   * - E3
     - An ``ERROR`` write executes at ``clk_axi`` edge N with ``axi_bready``
       held low, and ``rst_axi_n`` asserts at N+1, so the response is
       dropped. The bit has been inverted and pending clears within about
       8 ns. ``ERROR`` was first planned as write-only, so every register then
       reads exactly as if the write had never been accepted, and the
       expected error count is uncertain by one.
     - medium
     - ``ERROR`` bit 0 is a request bit that reads back, like ``UPDATE``'s, so
       software reads it after the reset to learn whether the write acted.
     - Fixed in the plan. Part ``error_axi_reset`` of bench run ``errors`` asserts ``rst_axi_n``
       in the middle of an ``ERROR`` write, reads the bit back and checks the
       error count.
   * - E4
     - The plan tied the word that carries the error to the cycle in which
       the lane's synchronizer captures the request. A request toggled at
       t = 0, with lane K's ``tx_wclk`` rising at 60 ps, is captured at 60 ps
       in RTL but at 917 ps in the netlist, one word later, and sign-off runs
       the bench on both. With precoding or the FIR one inverted bit changes
       several codes, so counting differing codes cannot show that exactly
       one bit was inverted.
     - medium
     - The word is stated at the ports (interface specification, "Bit error
       insertion"). A request whose response comes before a run's start or
       trigger hits ``w_0`` exactly, and one in mid-run hits word i or i+1,
       either being allowed (i - 1 too since release 1.2.1, see E6). The
       bench compares the output with the model's for each and requires
       exactly one to match.
     - Fixed in the plan. Parts ``error_sources`` and ``error_idle`` of bench run ``errors``, on
       the RTL and on the ECO netlists.
   * - E5
     - ``rst_wclk1_n`` pulses in mid-run. The broadcast keeps ``run`` high,
       but lane 1 sends the idle code until the next ``first``. Had the lane
       aimed the error by the broadcast run bit, an ``ERROR`` write accepted
       after ready returns would invert a bit of a word that goes out as
       idle, and pending would clear with no error sent.
     - low
     - The error goes into the first word whose run bit is high at the output
       of the lane's elastic buffer. That bit stays low after the lane's reset
       until the lane has read a word marked ``first``.
     - Fixed in the plan. Part ``error_lane_reset`` of bench run ``errors`` resets one lane in
       mid-run, writes ``ERROR``, checks that pending stays set, and looks for
       the error in ``w_0`` of the next run.

After release 1.2
-----------------

Release 1.2's run record noted that the rule for the error's word had been
read from RTL simulations. Working the crossing through by hand gave the case
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Outcome and test
   * - E6
     - Lane 2 at FF: the request leaves the register file right above the
       lane and reaches its first synchronizer flop up to 15 ps before the
       write pointer of the same ``clk_core`` edge reaches its own. A
       ``tx_wclk`` edge that falls between the two captures the request one
       edge before the pointer, and the error lands in word i - 1, which the
       specification of release 1.2 did not allow. A verifier that accepts
       only i and i + 1 reports a fault in a correct lane.
     - medium
     - The specification derives i from the stage counts and allows words
       i - 1, i and i + 1. The own check ``check-error-word`` times the
       request against the pointer flat at SS and FF, with derates, on every
       ECO layout and fails where word i - 2 or i + 2 could occur.
     - Fixed in the specification and the bench. The top bench tries all
       three placements and wants exactly one to explain each run. Lane bench
       test ``error_early`` changes ``cfg_error`` ahead of a ``clk_core``
       edge, so that its flop takes it one edge before the pointer, and finds
       the error in word i - 1. ``make ECO=eco1 check-error-word`` passes 8 of
       8 on release 1.2.1's layouts and fails on its bad input.


Spare cells and ECO2 (before release 1.4)
-----------------------------------------

One reviewer with no part in the plan read the requirements, the plan for
spare cells (release 1.4) and for ECO2 (release 1.5) and the released
scripts, and worked cases through them. Four faults were shown, and the plan
was corrected for all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On the new base the released ``final.v`` holds ``spare_*`` scan flops
       that the patched netlist lacks. ``flow/eco_patch.py`` collects the
       released registers missing from the patch, filters only the lockup
       latches, and stops with "registers removed by the patch" at both
       levels of both grades, so ECO1 cannot be rebuilt. Its dead-gate sweep
       could take a spare gate for a dead one, and its kept-cone step
       instantiates ``AND2x2``, which is no spare type.
     - high
     - Every ECO script skips released ``spare_*`` cells and their tie cells.
       The patch script skips only free spares and stops on a spare whose
       input has left its tie cell or whose output drives logic. The sweep
       leaves ``spare_*`` cells alone, and repair after the patch keeps their
       masters. ECO2 may instantiate only spare types.
     - Fixed in the plan and the scripts. The ECO1 rebuild of release 1.4 at
       both levels of both grades, with ``[frozen]`` placement, and
       ``make ECO=eco1 check-spare-skip-bad``, which moves one spare
       inverter's input off its tie cell and sees the patch script stop.
   * - S2
     - All ``clk_axi`` leaf buffers of the top lie in the register file,
       x = 264 to 372 um. A group over lane 0 at x = 63 um is about 200 um
       away, and release 1.2 showed that 130 to 190 um of branch wire added
       62 ps with a 200 ps slew. A spare near x = 224 um could also become
       the source of ``clk_axi_out``.
     - high
     - Only the register file's groups take ``clk_axi`` flops, the others
       ``clk_core`` flops. Every spare flop lies within 20 um of its leaf
       buffer, and the clock script never picks a spare as the source of
       ``clk_axi_out``.
     - Fixed in the plan and the flow. The floorplan check
       (``make check-floorplan``) measures each spare flop's distance to its
       leaf buffer on the final database and fails on its bad input, which
       moves one ``clk_axi`` spare flop 30 um. ``make check-clocks`` passes on
       release 1.4. In release 1.4 one ``clk_axi`` spare flop of both
       1.25 GHz tops lay 20.8 um from its leaf buffer. From release 1.4.1
       each spare flop joins the nearest leaf of its own tree after the
       trees are built, and the check passes at every level of both grades
       (run record "Release 1.4.1: the spare base closed").
   * - S3
     - Every ``axi_rdata`` bit also carries the staging words from
       ``clk_core`` in one ``clk_core`` period. ECO1's read paths had
       +44.9 ps (bit 0 at 857 ps) and +13.8 ps (bit 7 at 800 ps), while one
       spare ``NAND2xp5`` costs 48.5 to 76 ps and an ``XOR2xp5`` 71 to 108 ps
       at SS with no resizing. The plan also put the marker in the wrong
       unit.
     - high at 800 ps, medium at 857 ps
     - The register, bit and join point of ECO2's field are chosen from both
       ECO1 tops' timing, past every staging path or where the SS slack at
       800 ps covers one spare gate and its wire. The marker is made in the
       pattern store.
     - Fixed in the plan. ECO2 is not made in release 1.4, so this row has
       no test yet. Its cover is ECO2's sign-off timing and path report.
   * - S4
     - ``signoff/ppg_top_eco1.toml`` excepts three repair buffers of the old
       base by name (one in the 1.25 GHz file). With spares placed before
       repair, the new base's repair buffers get other names, the sweep
       removes unlisted ones, and ``[frozen]`` placement fails on both ECO1
       tops.
     - low
     - The ``[frozen]`` exceptions are taken again from the patch stage's
       report of removed cells on the release 1.4 base.
     - Fixed in the configurations. ``[frozen]`` on the four ECO1 levels in
       the release 1.4 run.


ECO2: marker once (release 1.5)
-------------------------------

ECO2 lets ``marker_out`` mark only a run's first word, set by bit 1 of lane
0's ``ERROR`` register. The RTL and test patches are made; the metal-only
stage, which binds the new logic to spare cells on the ECO1 tops, is not. The
spare cell review's rows apply to ECO2 as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Outcome and test
   * - S1
     - A patch script that takes a free spare for a removed register or a
       dead gate cannot bind ECO2's logic to the spares.
     - high
     - ECO2 adds one register and a few gates of spare types, and leaves
       every free spare to the binding.
     - Open until the metal-only stage exists. Its cover is that stage's
       ``[frozen]`` check with no cell added, removed or moved.
   * - S2
     - The new register, marker once, is a ``clk_axi`` flop. A spare flop far
       from a ``clk_axi`` leaf would need a new branch.
     - high
     - Marker once takes a spare flop of a register file group. No
       ``clk_core`` flop is added: the gate before ``sram_marker`` uses two
       flops that the pattern store already has.
     - Open until the metal-only stage exists. Its cover is the floorplan
       check and ``make check-clocks`` on the ECO2 tops.
   * - S3
     - A read term joined behind the staging paths puts a spare gate on
       paths with +44.9 ps (857 ps) and +13.8 ps (800 ps).
     - high at 800 ps, medium at 857 ps
     - The bit is read in the lane registers' part of ``axi_rdata[1]``,
       which carries no ``clk_core`` term and meets the global part only at
       the last two gates. The paths through the new gate are timed in one
       ``clk_axi`` period.
     - The join point is taken from the release 1.4 ECO1 netlists of both
       grades. Its slack is to be confirmed on the release 1.4.1 run; its
       cover is the sign-off timing of both ECO2 tops and the ECO path
       report.
   * - S4
     - ``[frozen]`` exceptions that name cells of another base fail on the
       new one.
     - low
     - ECO2's ``[frozen]`` starts from the ECO1 top's final DEF of the same
       base and grade, and a metal-only change removes no cell.
     - Open: ``[frozen]`` and the goals are added to the ECO2
       configurations with the metal-only stage.

The cases below are those that ECO2's specification decides, each with the
bench test that covers it on the patched RTL. Every test named is in the run
``errors,markers`` of the ECO2 bench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Case
     - Severity
     - Decision
     - Test
   * - M1
     - A loop of one word makes every word a pass, so ``marker_out`` stays
       high for the whole run and gives no edge to trigger on.
     - medium
     - With marker once set, only ``w_0`` is marked, for one cycle,
       whatever the loop length. With it clear the marker is as released.
     - ``marker_loops``: loops of 1, 2 and 5 words in both settings, and an
       armed run started by ``trigger_in``. The bench counts pulses and high
       cycles per run.
   * - M2
     - A setting read at more than one stage, or while a pulse is out, can
       cut a pulse short or mark one pass twice when it is written in mid-run.
     - high
     - The setting is read once per pass, at the clk_core edge M - 2 of the
       pass, so passes with M >= E + 3 follow the new value and the others
       the old one.
     - ``marker_writes``: writes both ways in mid-run on loops of 1 and 3
       words, checked pass by pass against that rule.
   * - M3
     - A field in a register with refusals cannot be written in mid-run:
       the loop registers are refused while running, and ``POLY`` and
       ``SEED0`` clear seeds valid.
     - medium
     - Bit 1 of lane 0's ``ERROR``. A write that leaves bit 0 unchanged is
       never refused and has no other effect.
     - ``marker_resets``: written while lane 0 is in reset and in the first
       cycle after it; ``marker_loops`` reads back every lane's ``ERROR``.
   * - M4
     - An error request for lane 0 that writes bit 1 as 0 turns marker once
       off.
     - low
     - Software writes bit 1 as it stands with every error request. The
       bench's error requests do so.
     - ``marker_loops``: an error request on lane 0 with marker once set
       keeps the bit, and the run carries one error and one pulse. The
       error tests of ECO1 pass on the ECO2 copy.
   * - M5
     - A gate on ``at_loop_end`` would lengthen the replay address path,
       the top's worst register path.
     - medium
     - The gate sits before ``sram_marker`` and reads ``address_first``.
     - The ECO2 tops' sign-off timing, not yet run.
   * - M6
     - Start and stop are writes, so a write of marker once can come only
       before or after them, but ``trigger_in`` can start a run in the cycle
       of the write.
     - medium
     - ``w_0`` is always marked, and every other pass follows the rule of
       M2.
     - ``marker_writes``: start and stop back to back with a write, both
       ways round, and the trigger moved across the write's response edge
       from 5 cycles before it to 2 after, with the stop against the trigger
       in marker once.
   * - M7
     - Each reset alone can leave the setting in a state that software does
       not know.
     - medium
     - ``rst_core_n`` clears it with every field, ``rst_axi_n`` alone and
       the lane resets keep it, and a write cut by ``rst_axi_n`` is read
       back.
     - ``marker_resets``: ``rst_core_n``, ``rst_axi_n`` and ``rst_wclk0_n``
       each alone in mid-run, with a write in the first cycle after each.
