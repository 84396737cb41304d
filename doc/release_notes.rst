Bintulu-PPG release notes
=========================

These notes hold the full text of every release of Bintulu-PPG, the
figures of the present base at both speed grades, the project's own checks,
the spare cells and the ECO levels. The README gives a summary of each.

Release 1.6
-----------

Release 1.6 adds ECO3 (see "ECO3: three RTL faults mended") at both grades:
the lanes ``ppg_lane_eco3`` and ``ppg_lane_1g25_eco3`` made from the ECO1
lanes, and the tops ``ppg_top_eco3`` and ``ppg_top_1g25_eco3`` from the
ECO2 tops. The released, ECO1 and ECO2 levels are unchanged, and every one
of them keeps the three faults. Sign-off gave SIGNOFF PASS at the four
new levels with their first rows in ``runs/signoff.csv`` (28 checks at the
lanes, 30 at the tops), ``frozen`` and the ECO goals passing, and then
their release bars (29 and 31). Every own check passed at the ECO3 levels
of both grades and failed on its bad input, 16 of 16 at each grade, among
them the three new tests on the ECO2 RTL. Both ECO3 hand-offs passed their
check. The run record "Release 1.6: ECO3
at both grades" gives every figure and what was not run.

Release 1.5
-----------

Release 1.5 signs off ECO2, marker once (see "ECO2: marker once"), on the
ECO1 tops of both grades. One clean checkout of 0de1eed with an empty build
folder ran ``make signoff`` and ``make GRADE=1g25 signoff`` with
``--record`` at every level. The eight released and ECO1 levels came out
byte for byte equal to release 1.4.1's final files and gave SIGNOFF PASS
with their rows unchanged; ``ppg_top_eco2`` and ``ppg_top_1g25_eco2`` gave
SIGNOFF PASS with 30 checks each and their first rows in
``runs/signoff.csv``. Every own check passed at all ten levels. The release
bars of the five levels that release 1.4.1 left or added passed
(``ppg_top_eco1`` 31, ``ppg_lane_1g25_eco1`` 29, ``ppg_top_1g25_eco1`` 31,
``ppg_top_eco2`` 31, ``ppg_top_1g25_eco2`` 31); the other five passed in
release 1.4.1's second run on the same files. ``make ECO=eco2 handoff`` at
both grades passed its check, and the records of the paths through the new
logic are in ``handoff/eco2/`` and ``handoff/1g25/eco2/``. The run record
"Release 1.5: ECO2 signed off at both grades" gives every figure and what
was not run. What stays open is carried over from release 1.4.1 (below,
and the README).

Release 1.4.1
-------------

Both levels of both speed grades carry spare cells in their base layers
(see "Spare cells"), and the ECO1 levels are built on that base. Release
1.4.1 sets the lane's clock tree structure, puts every spare flop on the
nearest leaf of its own tree and brings the lane under 62.40%. From one
clean checkout (commit bf2c97b, moved to efed1d3 before the ECO levels were
built, which changed only ECO scripts and configurations), ``make signoff``
and ``make GRADE=1g25 signoff`` gave SIGNOFF PASS at all eight levels with
every row of ``runs/signoff.csv`` renewed: ``ppg_lane`` (27 checks),
``ppg_top`` (29), ``ppg_lane_eco1`` (28) and ``ppg_top_eco1`` (30) in each
grade. The release bars passed at ``ppg_lane`` (28 checks), ``ppg_top`` (30), ``ppg_lane_eco1`` (29), ``ppg_lane_1g25`` (28) and ``ppg_top_1g25`` (30) in a second run from one clean checkout of 58947bb, which renewed every row of ``runs/signoff.csv`` with the same values; the bars of ``ppg_top_eco1``, ``ppg_lane_1g25_eco1`` and ``ppg_top_1g25_eco1`` were not finished in that run, and passed in the release 1.5 run on the same files. Every own check passed on all
eight levels and failed on its bad input. This is release 1.4.1 (run
record "Release 1.4.1: the spare base closed"). The figures below are from
that run. What stays open is listed in ``signoff/pending`` and the run
records:

* ECO2 (marker once, see "ECO2: marker once") is specified, patched, tested
  and built in metal alone at both grades, but not yet through a whole
  sign-off, so it is not released in 1.4.1 (release 1.5 signs it off).
* Flat timing at the 1.1667 GHz top reads +3.1 ps at SS, on the seed that
  the register file sends into lane 0, whose repeaters the top's repair
  sized against the lane's timing view (run record "Release 1.4.1").
* ECO1's read paths into ``axi_rdata`` carry the staging words in one
  ``clk_core`` period, with +19.7 ps at 857 ps and +5.1 ps at 800 ps on this
  base.
* A lane whose ``tx_wclk`` edge lies near a ``clk_core`` edge can start one
  word off its neighbours, and nothing at the block's ports shows it. The
  chip measures the lanes' sub-word phases at the DAC outputs and applies the
  one-word adjustment past the largest gap between them (integration notes,
  "Lane alignment").
* Three lane mutants act only on a word just ahead of a first word, which
  the top never sends after a run word. The lane's own bench reaches them
  (run record "Lane testbench on its own ports"), but sign-off counts an
  extra bench only outside a release, so the release bars see 29 of 30 and
  18 of 20 in the lane.
* The reference model of release 1.1 derives the word ahead of a first word
  from cleared rotator history, which holds only when that word is idle, as
  it always is at the top. The lane bench of release 1.1 makes up for this in
  its own code. ECO1's model patch corrects the model, and its lane bench
  drops the workaround.
* Every figure of a path through the pattern store, and the power and IR
  drop, rest on the SRAM's typical-only view and are estimates.
* An error requested in mid-run can land one word early (word i - 1) in
  lanes whose request wire from the register file is short, because the
  request can reach the lane's synchronizer at FF just before the buffer's
  write pointer of the same ``clk_core`` edge. The specification allows
  words i - 1 to i + 1, and the own check ``check-error-word`` times the two
  arrivals on every ECO layout, at SS and FF only.
* With three placements allowed, the top bench alone no longer catches an
  error's reach one ``tx_wclk`` edge off; the lane bench's ``error_early``
  does (run record "ECO1 after release 1.2").
* At the 1.1667 GHz ECO top, ``clk_core`` reads 0.4 ps more skew and
  0.4 ps more insertion at SS than the released top (0.8 ps and 1.7 ps in
  release 1.3), at sinks that the ECO does not touch. The cause was not
  traced.
* The 1.25 GHz ECO1 top's setup slack is +4.5 ps at sign-off, and its
  flat timing +5.1 ps on the ECO's read path into ``axi_rdata[0]``.

The base
--------

The RTL is frozen at commit 2548bc2 (``FIR_TAPS`` = 3). The lane's die is
125.712 x 62.64 um with a core of 124.632 x 61.56 um. The top's die is
509.328 x 129.6 um: every ``tx_data`` and ``tx_fclk`` pin of a lane drives
its port through a buffer of the top, in a 3.51 um band under the lanes. An
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Targets and results at 1.1667 GHz
---------------------------------

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Measured
     - Run
   * - Clock, SS 0.63 V 100 C, 5% OCV
     - 857 ps
     - setup +35.7 ps lane, +17.2 ps top; hold +8.9 ps, +8.6 ps
     - sign-off slack, release 1.4.1 run
   * - Throughput per lane
     - 96 symbols per ``tx_wclk``
     - 96
     - bench workload, release 1.4.1 run
   * - Output window, each lane's 672 bits against ``tx_fclk``
     - +/-75 ps (-65 to +49.3 ps after uncertainty)
     - SS -52.5 to +34.4 ps, FF -24.6 to +22.6 ps, all four lanes
     - window reports (``handoff/``), release 1.4.1 run
   * - ``clk_core`` skew across top and lanes, insertion
     - 100 ps, 595 ps
     - 21.0 ps, 324 ps (SS); 14.2 ps, 191 ps (FF)
     - clock script (``make check-clocks``), release 1.4.1 run
   * - ``tx_wclk`` skew, insertion
     - 80 ps, 595 ps
     - 8.9 ps, 156 ps (SS); 7.3 ps, 95 ps (FF)
     - clock script, release 1.4.1 run
   * - ``clk_axi`` skew, insertion
     - 100 ps, 714 ps
     - 8.3 ps, 314 ps (SS); 6.4 ps, 161 ps (FF)
     - clock script, release 1.4.1 run
   * - Lane utilization
     - 62%, at most 62.40%
     - 62.35% (4,783.7 um2 in 7,672.3 um2), spares included
     - cell script, release 1.4.1 run
   * - Spare cells
     - groups over each level, flops within 20 um of a leaf buffer
     - lane 7 groups (17.8 um2), top 10 (25.4 um2); flops within 7.8 and
       10.4 um
     - floorplan check, release 1.4.1 run
   * - Lane shape; channels between lanes
     - about 2:1, long side south; at most 8 um
     - 125.7 x 62.6 um die (2.02:1 core); 2.16 um
     - floorplan
   * - Routing layers
     - lane M1 to M6, top to M7
     - met; sign-off routing passes at both levels
     - release 1.4.1 run
   * - SLVT share
     - at most 28% of cells
     - lane 8.2%, top 12.2%
     - cell script (``make check-cells``), release 1.4.1 run
   * - Static IR drop
     - lane 1%, top 2% of the supply
     - 0.48% lane, 0.99% top (SRAMs at 5 mW each, an estimate)
     - release 1.4.1 run
   * - Cells
     - lane about 27,000, top about 13,000
     - lane 26,659, top 13,241 after synthesis; placed 30,798 and 25,168
     - release 1.4.1 run
   * - Sign-off
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks), rows
       renewed
     - release 1.4.1 run

Own checks
----------

The sign-off command does not measure these; short scripts of the project
do (``make checks``), each seen to fail once on a bad input
(``make check-bad-inputs``). Figures are from the release 1.4.1 run. The
timing checks read the final layouts with the hand-off parasitics, which
are extracted as sign-off extracts them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all 20 chains, final netlists (after the clock
       trees, hold repair and the ECO stage)
     - 25 passed; top chains of 1,007 flops, lane chains 984, 1,634 and
       2 x 1,635, the spare flops included
   * - Four-state reset simulation, each reset alone and together, final
       netlists
     - 24 passed; no control output unknown, ``tx_data`` idle after each
   * - Flat timing, top with the four lanes' netlists and SPEF
     - 4 passed: func SS setup +3.1 ps, hold +23.0 ps; FF setup +35.0 ps,
       hold +8.6 ps; shift met; no endpoint untimed but the clock outputs
   * - Output window, every bit of every lane, SS and FF with 5% derates
     - 10 passed; the top's figures are in the table above
   * - Clock skew and insertion
     - 18 passed; see the table above
   * - Lane utilization, SLVT share
     - 3 passed: 62.35%; SLVT 8.2% lane, 12.2% top
   * - Floorplan and spare cells, final databases
     - passed: 7 and 10 groups of every type, none in the port band or a
       halo, no SLVT spare, every row point within 26.2 um (lane) and
       69.5 um (top) of a group, spare flops within 7.8 and 10.4 um of
       their leaf buffers

Speed grade 1.25 GHz
--------------------

The same RTL, floorplan and outlines also close at 800 ps, which runs every
lane at 120 GBd. The grade builds with ``make GRADE=1g25`` into
``build/1g25``, from the same scripts and its own figures in
``constraints/grades/1g25.tcl``. Its sign-off configurations are
``signoff/ppg_lane_1g25.toml`` and ``signoff/ppg_top_1g25.toml``, and its
window reports and pin order are in ``handoff/1g25/``. Nothing in the
implementation had to change (run record "The 1.25 GHz grade"). The figures
below are from the release 1.4.1 run.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Measured
     - Run
   * - Clock, SS 0.63 V 100 C, 5% OCV
     - 800 ps
     - setup +28.6 ps lane, +7.7 ps top; hold +9.5 ps, +8.8 ps
     - sign-off slack, release 1.4.1 run
   * - Throughput per lane
     - 96 symbols per ``tx_wclk``
     - 96
     - bench workload at 800 ps
   * - Output window, each lane's 672 bits against ``tx_fclk``
     - +/-75 ps (-65 to +51 ps after uncertainty)
     - SS -44.1 to +41.8 ps, FF -21.8 to +27.1 ps, all four lanes
     - window reports (``handoff/1g25/``)
   * - ``clk_core`` skew across top and lanes, insertion
     - 100 ps, 595 ps
     - 24.4 ps, 325 ps (SS)
     - clock script
   * - ``tx_wclk`` skew, insertion
     - 80 ps, 595 ps
     - 8.2 ps, 154 ps (SS)
     - clock script
   * - ``clk_axi`` skew, insertion
     - 100 ps, 714 ps
     - 7.4 ps, 309 ps (SS)
     - clock script
   * - Lane utilization
     - 62%, at most 62.40%
     - 62.33% (4,781.9 um2), spares included
     - cell script
   * - SLVT share
     - at most 28% of cells
     - lane 8.9%, top 13.1%
     - cell script
   * - Static IR drop
     - lane 1%, top 2% of the supply
     - 0.58% lane, 1.05% top (SRAMs at 5.36 mW each, an estimate)
     - release 1.4.1 run
   * - Own checks
     - all pass
     - scan 25, reset 24, flat timing 4, window 10, clocks 18, cells 3,
       floorplan
     - release 1.4.1 run
   * - Sign-off
     - SIGNOFF PASS at both levels
     - ``ppg_lane_1g25`` SIGNOFF PASS (27 checks); ``ppg_top_1g25`` SIGNOFF
       PASS (29 checks), rows renewed
     - release 1.4.1 run

Spare cells
-----------

From release 1.4 each level's base holds groups of unused cells that a later
fix in metal alone can take: two scan flops, two NAND2, two NOR2, two
inverters, an AOI22, an OAI22, an XOR2, a buffer and a hold buffer, all RVT,
each input on a tie cell of its own and every output open. The stage
``6_spares`` (``flow/spares.tcl``, with each level's grid in
``flow/LEVEL/spares.tcl``) places them after global placement, fixed and
``dont_touch``, and every later stage keeps them as placed. The lane holds 7
groups, as many as its 62% utilization allows, and the top 10, three of them
in the register file with ``clk_axi`` flops. The spare flops are in the scan
chains, and after the clock trees are built each one joins the nearest leaf
of its own tree (``flow/spare_clocks.tcl``). The integration notes ("Spare
cells") say how an ECO finds and uses them. The run record "Release 1.4:
spare cells in the base" has their places, and "Release 1.4.1: the spare
base closed" the figures of the present base.

.. image:: ../runs/images/21-spares-top.png
   :alt: ppg_top's final layout with its ten spare groups in red

ECO1: bit error insertion
-------------------------

Release 1.2 gives each lane a command that inverts exactly one bit of its
pattern, so that the chip's error detector can be checked against a known
count. Writing the complement of bit 0 of lane K's ``ERROR`` register
(``0x118 + 0x40*K``) requests one error, and ``LANE_STATUS[7]`` shows it
pending. The lane inverts ``b[0]`` of one run word at its source select,
before Gray coding, precoding and inversion (*Bintulu-PPG interface*, "Bit
error insertion"). The change is a functional ECO on the released layouts:
the RTL, testbench, model, flow and constraints of release 1.1 stay as they
are and still rebuild it, the RTL and test changes are patches in
``eco/eco1/``, and ``make ECO=eco1`` builds the ECO levels ``ppg_lane_eco1``
and ``ppg_top_eco1`` in ``build/eco1`` from the released lane database and
the released top DEF (plan, "ECO1: bit error insertion"). Release 1.2.1
fixed the top's clock leaves of the new registers, derived the error's word
from the pipeline's stages and added the bench's saturation assertion
(run record "ECO1 after release 1.2"). Release 1.3 applies the same ECO to
the 1.25 GHz grade with ``make GRADE=1g25 ECO=eco1``, in ``build/1g25/eco1``
(run record "ECO1 on the 1.25 GHz grade"). Both grades now have the same
register map.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.1667 GHz (``ppg_*_eco1``)
     - 1.25 GHz (``ppg_*_1g25_eco1``)
   * - Clock, SS 0.63 V 100 C, 5% OCV
     - 857 ps, 800 ps
     - setup +22.4 ps lane, +17.2 ps top; hold +8.9 ps, +8.6 ps
     - setup +28.6 ps lane, +4.5 ps top; hold +9.8 ps, +9.4 ps
   * - Start cells moved, spares included; outline, pins and pin order
     - none moved, all kept
     - ``frozen`` passes at both levels
     - ``frozen`` passes at both levels
   * - Cells added (goal from the patch's size)
     - lane 30; top 369 and 348
     - lane 15, top 176
     - lane 17, top 183
   * - Nets rerouted (goal)
     - lane 600 and 68; top 1,005 and 1,063
     - lane 426, top 890
     - lane 42, top 785
   * - Worst path through the new logic, SS setup, FF hold
       (``make ECO=eco1 eco-paths``)
     - not negative
     - setup +19.7 ps (top read path), +15.9 ps (lane); hold +18.5 ps
     - setup +5.1 ps (top read path), +41.6 ps (lane); hold +13.4 ps
   * - Output window, all four lanes
     - -65 to +49.3 ps; -65 to +51 ps
     - SS -52.5 to +34.4 ps, FF -24.6 to +22.6 ps
     - SS -44.1 to +41.8 ps, FF -21.8 to +27.1 ps
   * - ``clk_axi`` skew, insertion (SS)
     - 100 ps, 714 ps
     - 8.3 ps, 313 ps (released 8.3 ps, 314 ps)
     - 8.0 ps, 310 ps (released 7.4 ps, 309 ps)
   * - ``clk_core`` skew with ``clk_axi`` (SS, FF)
     - 100 ps
     - 21.4 ps, 37.1 ps (released 21.0 ps, 36.6 ps)
     - 24.6 ps at SS (released 24.4 ps)
   * - Error's word, request after pointer at the first synchronizer flops
     - words i - 1 to i + 1
     - +12.1 to +529.8 ps; i - 1 possible in lane 2
     - -10.5 to +512.5 ps; i - 1 possible in lanes 1 and 2
   * - Static IR drop
     - lane 1%, top 2% of the supply
     - 0.48% lane, 0.99% top (an estimate, as above)
     - 0.58% lane, 1.05% top (an estimate)
   * - Own checks
     - all pass
     - scan 25, reset 24, flat timing 4, window 10, clocks 18, cells 3,
       floorplan, error word 8
     - the same
   * - Sign-off, release bars
     - SIGNOFF PASS at both ECO levels
     - ``ppg_lane_eco1`` (29 checks), ``ppg_top_eco1`` (31 checks)
     - ``ppg_lane_1g25_eco1`` (29 checks), ``ppg_top_1g25_eco1`` (31 checks)

The figures are from the release 1.4.1 run, on the base with spare cells.
In each grade the lane's patch adds 10 gates, 3 scan flops and 2 port
buffers, and its repairs at most two hold buffers. The top's patch adds 111
gates (104 at 1.25 GHz) and 12 scan flops, and removes the 22 (24) gates
that it leaves without a load. The ECO scripts skip the base's free
spare cells. New registers join released clock leaves of their
tree, and the ECO adds no clock buffer. The lane's two new pins sit on the
north edge beside ``cfg_update`` and ``cfg_ack``. Window reports and pin order
are in ``handoff/eco1/`` and ``handoff/1g25/eco1/``.

ECO2: marker once
-----------------

With a loop of one word ``marker_out`` stays high for the whole run. ECO2
adds marker once, bit 1 of lane 0's ``ERROR`` register (``0x118``, RW,
reset 0): with it set, ``marker_out`` marks only the run's first word, and
with it clear it marks every pass of ``LOOP_START`` as released
(*Bintulu-PPG interface*, "Marker"). The change is made on the ECO1 tops of
both grades in metal alone, with the base's spare cells. ``eco/eco2/`` holds
the RTL and test patches, applied on top of ECO1's, and ``make ECO=eco2
ppg_top`` (with ``GRADE=1g25`` for the other grade) synthesizes the patched
top, maps the change onto the spare types and binds it to free spares near
its pins, then routes only the changed nets (plan, "ECO2: marker once").

In tries on the release 1.4.1 base each grade took nine spares (a
``clk_axi`` spare flop and eight gates, the farthest 25.1 and 29.1 um from
their pins) and changed 37 nets, with no cell added, removed, moved or
resized. In the release 1.5 run the same binding came out at both grades (the spare
cells and their distances are in the integration notes, "ECO2 levels"), and
the ECO2 tops gave SIGNOFF PASS with 30 checks each, ``frozen`` and the five
ECO goals passing, then their release bars with 31. Through the spares the
worst paths, timed flat with the hand-off parasitics, have +77.7 ps
(1.1667 GHz) and +109.2 ps (1.25 GHz) of setup at SS into the new register,
+656.2 and +577.2 ps into ``axi_rdata[1]`` and +312.3 and +204.2 ps into
``sram_marker``, and at least +50.0 ps of hold at FF everywhere. Sign-off's
setup slack is +17.1 ps and +4.9 ps, on ECO1's read path into
``axi_rdata[0]``, against +17.2 and +4.5 ps at the ECO1 tops. The ECO2
hand-offs passed their check (30 of 30 each). Run record "Release 1.5:
ECO2 signed off at both grades". CI checks lock and design of both ECO2
configurations and runs the 1.1667 GHz ECO2 bench.

ECO3: three RTL faults mended
-----------------------------

ECO3 mends three faults of the RTL that the released, ECO1 and ECO2 levels
of both grades keep. ``eco/eco3/`` holds the RTL and test patches, applied
on top of ECO1's and ECO2's, and ``make ECO=eco3 ppg_lane ppg_top`` (with
``GRADE=1g25`` for the other grade) makes the lane from the ECO1 lane and
the top from the ECO2 top, as ECO1 was made.

.. list-table::
   :header-rows: 1

   * - Fault
     - Levels that keep it
     - Mend
   * - An ``UPDATE`` of a lane whose source was not PRBS copied ``POLY`` and
       a seed that a PRBS update would refuse, and a later ``LANE_CFG`` write
       and a lane reset ran PRBS from it (stuck at zero, or a seed jumped for
       another polynomial)
     - every top before ECO3: ``ppg_top``, ``ppg_top_eco1``,
       ``ppg_top_eco2`` and their 1.25 GHz twins
     - the copies take ``POLY`` and the seed only where they pass the seed
       checks (*Bintulu-PPG interface*, "Refused writes")
   * - An update whose shadow load fell on the edge at which the lane's
       buffer read a word marked first split the run: the old one-word
       adjustment with every other first-word field new
     - every lane before ECO3: ``ppg_lane``, ``ppg_lane_eco1`` and their
       1.25 GHz twins
     - no shadow load and no acknowledge at that edge (*Bintulu-PPG
       interface*, "Outcomes where requests meet")
   * - In RTL simulation ``clk_axi`` rose after ``clk_core``'s registers had
       updated, so a ``STORE_CMD`` write was answered after 6 ``clk_core``
       edges where the chip answers after 8
     - the RTL of every level before ECO3 (simulation only; the netlists
       and layouts are as timed)
     - the divider assigned at once, so that ``clk_axi`` rises in the same
       simulation step as ``clk_core``

The patch script finds each change by the solver where random bits don't
reach it, and drives one released net again where that mends many register
inputs: the lane's synchronized update toggle, and each lane's copy enable in
the register file. At 1.1667 GHz the lane takes 8 gates and
the top 28, in place of four released gates; at 1.25 GHz 4 and 41. Sign-off's
setup slack is +22.4 and +28.6 ps at the lanes, as at the ECO1 lanes, and
+17.2 and +4.8 ps at the tops (+17.1 and +4.9 ps at the ECO2 tops), with at
least +8.6 ps of hold. Timed flat, the worst setup through the new cells is
+85.7 ps at 1.1667 GHz and +112.4 ps at 1.25 GHz.

The bench has three new tests, ``seed_guard``, ``first_update`` and
``divided_clock``, in the run ``test=errors,markers,seed_guard,first_update,divided_clock``.
Each fails on the ECO2 RTL (``make ECO=eco3 check-bench-bad``) and passes
on the ECO3 RTL. Sign-off's mutants leave ``ppg_clocks`` alone, since a copy
read through synthesis turns the divider back into a plain flop, and its
netlist simulation gives the registers of the ``clk_core`` and ``clk_axi``
logic 5 ps so that ``clk_axi`` rises before them, as the timed layout has
it (``signoff/ppg_top_eco3.toml``).

All releases
------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it gave
   * - 1.0
     - 50e7e41 (tag ``v1.0``)
     - Both levels signed off from one clean ``make signoff``, every own
       check passing, sign-off's release bars passed (run record "Closing
       run").
   * - 1.0.1
     - 67f8e9c
     - The same layouts. The hand-off SDC of each level, mode and corner
       has its budgets resolved and times like sign-off in clean sessions
       (24 of 24 worst slacks within 0.21 ps), with the SPEF extracted as
       sign-off extracts it. The scan and reset checks run on the final
       netlists. The lane's own bench catches the three lane mutants. One
       clean ``make signoff`` gave SIGNOFF PASS for ``ppg_lane`` (27
       checks) and ``ppg_top`` (29 checks), with every own check passing,
       and ``make handoff`` passed its check.
   * - 1.1
     - 4633ea2
     - The 1.25 GHz grade. One clean checkout gave SIGNOFF PASS for
       ``ppg_lane`` and ``ppg_top`` (28 and 30 checks, ``record`` passing)
       with ``make signoff``, and for ``ppg_lane_1g25`` and ``ppg_top_1g25``
       (27 and 29 checks) with ``make GRADE=1g25 signoff``, every own check
       passing in both. ``make GRADE=1g25 handoff`` built the grade's views
       and passed its check of the delivered SDC, and sign-off's release
       bars passed for the grade on the same build (28 and 30 checks).
   * - 1.2
     - bc18c2b (tag ``v1.2``)
     - ECO1, bit error insertion, on the 1.1667 GHz grade. One clean
       checkout rebuilt the released levels byte for byte and gave SIGNOFF
       PASS for ``ppg_lane`` and ``ppg_top`` (28 and 30 checks, ``record``
       passing), and for ``ppg_lane_eco1`` and ``ppg_top_eco1`` (28 and 30
       checks, their first recorded figures), every own check passing on
       both pairs. ``make ECO=eco1 handoff`` built the ECO levels' views and
       passed its check of the delivered SDC (48 of 48), and sign-off's
       release bars passed on the ECO levels (29 and 31 checks). Run record
       "Release 1.2".
   * - 1.2.1
     - f62033d (tag ``v1.2.1``)
     - ECO1 fixed on the 1.1667 GHz grade: new registers on released clock
       leaves (``clk_axi`` skew 10.5 ps, was 78.2 ps), the error's word
       derived and widened to i - 1 to i + 1 with its own check, and the
       bench's saturation assertion. ``make signoff`` from one clean checkout
       rebuilt the released levels byte for byte with SIGNOFF PASS and
       ``record`` passing, and gave SIGNOFF PASS for ``ppg_lane_eco1`` and
       ``ppg_top_eco1`` with their rows renewed, then with the release bars.
       Every own check passed and ``make ECO=eco1 handoff`` passed its check.
       Run record "Releases 1.2.1 and 1.3".
   * - 1.3
     - f62033d (tag ``v1.3``)
     - ECO1 on the 1.25 GHz grade, from the same checkout: ``make GRADE=1g25
       signoff`` rebuilt the grade's released levels byte for byte with
       SIGNOFF PASS and ``record`` passing, and gave SIGNOFF PASS for
       ``ppg_lane_1g25_eco1`` and ``ppg_top_1g25_eco1`` with their first
       rows, then with the release bars. Every own check passed and
       ``make GRADE=1g25 ECO=eco1 handoff`` passed its check.
   * - 1.4
     - 851caec (checks and hand-off at 9e2966a)
     - Spare cells in the base of both levels and both grades, and ECO1
       rebuilt on it with the same patches. ``make signoff`` and ``make
       GRADE=1g25 signoff`` from one clean checkout gave SIGNOFF PASS at all
       eight levels with every row renewed. The release bars then passed at all eight levels. Every own check
       passed but the floorplan check on the 1.25 GHz tops (one spare flop
       20.8 um from its leaf buffer), and each failed on its bad input. The
       four hand-offs passed their check of the delivered SDC. Run record
       "Release 1.4: spare cells in the base".
   * - 1.4.1
     - efed1d3 (built from bf2c97b, the same inputs for the released
       levels)
     - The spare base closed: the lane's clock trees by a set structure
       (``tx_wclk`` 155 ps again, the top's setup +17.2 ps), every spare flop
       on the nearest leaf of its own tree (all within 10.4 um), the lane at
       62.35%, and ECO1 rebuilt on it with a smaller patch. ``make signoff``
       and ``make GRADE=1g25 signoff`` from one clean checkout gave SIGNOFF
       PASS at all eight levels with every row renewed, and every own check
       passed and failed on its bad input. The release bars passed at ``ppg_lane`` (28 checks), ``ppg_top`` (30), ``ppg_lane_eco1`` (29), ``ppg_lane_1g25`` (28) and ``ppg_top_1g25`` (30) in a second run from one clean checkout of 58947bb, which renewed every row of ``runs/signoff.csv`` with the same values; the bars of ``ppg_top_eco1``, ``ppg_lane_1g25_eco1`` and ``ppg_top_1g25_eco1`` were not finished in that run, and passed in the release 1.5 run on the same files. The four hand-offs
       passed their check. Run record "Release 1.4.1: the spare base
       closed".
   * - 1.5
     - 0de1eed (hand-off records at 2f892fc)
     - ECO2, marker once, on the ECO1 tops of both grades in metal alone:
       nine spare cells and 37 nets each, no cell added, moved or resized.
       One clean checkout rebuilt the other eight levels byte for byte and
       gave SIGNOFF PASS at all ten levels with every row recorded (the
       ECO2 rows new, the others unchanged). Every own check passed at
       every level and failed on its bad input at both grades with
       ``ECO=eco1`` and ``ECO=eco2``. The release bars of ``ppg_top_eco1``,
       ``ppg_lane_1g25_eco1``, ``ppg_top_1g25_eco1``, ``ppg_top_eco2`` and
       ``ppg_top_1g25_eco2`` passed, so with release 1.4.1's five every
       level has passed its bar. Both ECO2 hand-offs passed their check.
       Run record "Release 1.5: ECO2 signed off at both grades".
   * - 1.6
     - f826355
     - ECO3, three RTL faults mended: the seed copies, the first word's
       settings and the divided clock in simulation. The lanes made from the
       ECO1 lanes (8 and 4 gates) and the tops from the ECO2 tops (28 and 41
       gates) of both grades gave SIGNOFF PASS with their first rows, then
       their release bars. Every own check passed and failed on its bad
       input at both grades, and both ECO3 hand-offs passed their check.
       The earlier levels were rebuilt byte for byte and keep the faults.
       Run record "Release 1.6: ECO3 at both grades".
