Release 1.5: ECO2 signed off at both grades
===========================================

Release 1.5 signs off ECO2, marker once (*Bintulu-PPG interface*,
"Marker"), on the ECO1 tops of both grades, made in metal alone with the
base's spare cells, and finishes the release bars that release 1.4.1 left
open. Nothing in the design, the flow or the constraints changed for it.

One clean checkout of 0de1eed with an empty build folder (a link to a
folder outside the clone), on 15 cores, ran ``make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` and the same with
``GRADE=1g25`` side by side, 8 threads a layout run and 4 an own check.
The clone was then moved to 37fa55d for the hand-offs and the ECO2
pictures, and to 2f892fc for the bad inputs. The commits between changed
only the hand-off's and the ECO2 paths' make rules, a check script, its bad
input and documents, none of them an input of a layout or of sign-off. The
paths records in ``handoff/eco2/`` and ``handoff/1g25/eco2/`` were first
written with the timer's messages in them; 2f892fc strips those, and its
two record commands were run by hand on the same check logs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - 1.1667 GHz
     - 1.25 GHz
   * - Released and ECO1 final files against the run record
       "Release 1.4.1"
     - all eight equal byte for byte (``sha256sum -c``)
     - all eight equal byte for byte
   * - ``make signoff``, with ``--record`` at every level
     - SIGNOFF PASS ``ppg_lane`` 27, ``ppg_top`` 29, ``ppg_lane_eco1`` 28,
       ``ppg_top_eco1`` 30, ``ppg_top_eco2`` 30
     - SIGNOFF PASS ``ppg_lane_1g25`` 27, ``ppg_top_1g25`` 29,
       ``ppg_lane_1g25_eco1`` 28, ``ppg_top_1g25_eco1`` 30,
       ``ppg_top_1g25_eco2`` 30
   * - ``runs/signoff.csv``
     - every earlier row came out unchanged; the 17 rows of
       ``ppg_top_eco2`` are new
     - the same; the 17 rows of ``ppg_top_1g25_eco2`` are new
   * - Own checks (``make checks`` inside ``make signoff``)
     - all passed at every level: scan 25, reset 24, flat 4, window 10,
       clocks 18, cells 3, floorplan 30,589 (ECO levels 30,623), error word
       8 at ECO1 and ECO2
     - the same counts, all passed
   * - Release bars (``signoff run ... --release``, each with its own
       ``--out``)
     - PASS ``ppg_top_eco1`` 31, ``ppg_top_eco2`` 31
     - PASS ``ppg_lane_1g25_eco1`` 29, ``ppg_top_1g25_eco1`` 31 (run again alone, see below), ``ppg_top_1g25_eco2``
       31
   * - ``make check-bad-inputs`` with ``ECO=eco1`` and ``ECO=eco2``
     - every check failed on its bad input: with ``ECO=eco1`` the 11 of the
       released levels and the error word, the bench's saturation and the
       spare skip; with ``ECO=eco2`` the same 11 and the error word, the
       bench's marker pulse count (2 pulses), the binding's reach (no free
       flop spare within 1 um) and the new ECO2 paths check (400 fF on the
       spares' nets, setup -21,216 ps at ``sram_marker``)
     - the same, every check failing on its bad input
   * - ``make ECO=eco1 handoff``, ``make ECO=eco2 handoff``
     - ECO1: clean-session check 60 of 60, window reports and pin order equal to
       the committed ones but for the date written; ECO2: check 30 of 30 at
       the top, paths through the new logic 10 of 10
     - the same: ECO1 60 of 60, ECO2 30 of 30, paths 10 of 10

The release bars of ``ppg_lane``, ``ppg_top``, ``ppg_lane_eco1``,
``ppg_lane_1g25`` and ``ppg_top_1g25`` passed in release 1.4.1's second
run, from 58947bb, on the same final files (their hashes are in that run
record and were found equal here), and were not run again. With the five
bars of this run all ten levels have passed their release bar.

The first bar of ``ppg_top_1g25_eco1`` ran beside the bar of
``ppg_top_eco1`` and the two ECO2 sign-offs, four sign-off runs at once.
The machine ran out of memory, the kernel ended one of the bar's
processes, and the bar stopped after 24 of its checks without a verdict.
It was run again with only the hand-offs beside it (above). Four sign-off
runs of this design's tops do not fit in 48 GB; bars must run at most two
at a time beside a sign-off.

ECO2 at each grade
------------------

Each grade bound nine spare cells of the base and changed 37 nets; no cell
was added, removed, moved or resized, and the router changed no wire of any
other net. Distances are from the spare to the pins it connects
(``reports/spares.txt`` of the ECO2 top's build); the joins' setup slack is
that of the ECO1 top before the change.

.. list-table::
   :header-rows: 1

   * - Function
     - 1.1667 GHz (``ppg_top_eco2``)
     - 1.25 GHz (``ppg_top_1g25_eco2``)
   * - Marker once register (``clk_axi``)
     - ``spare_g5_flop1`` 19.0 um
     - ``spare_g7_flop0`` 11.6 um
   * - Its load and reset
     - ``spare_g7_aoi`` 15.2, ``spare_g5_aoi`` 15.1, ``spare_g5_xor``
       11.5 um
     - ``spare_g5_aoi`` 21.7, ``spare_g7_aoi`` 27.9, ``spare_g7_xor``
       4.2 um
   * - Read term, joined into ``axi_rdata[1]``'s cone
     - ``spare_g6_nor0`` 23.2, ``spare_g6_aoi`` 23.9 um, at
       ``u_regs._1214_`` (850.3 ps before)
     - ``spare_g6_nor0`` 29.1, ``spare_g6_aoi`` 28.3 um, at
       ``u_regs._1229_`` (735.3 ps before)
   * - Gate in front of ``sram_marker``
     - ``spare_g5_inv0`` 3.3, ``spare_g8_aoi`` 25.1, ``spare_g8_inv0``
       4.1 um, at ``u_store._0416_`` (663.4 ps before)
     - ``spare_g7_inv0`` 3.1, ``spare_g8_aoi`` 18.9, ``spare_g8_inv0``
       4.2 um, at ``u_store._0416_`` (543.0 ps before)
   * - Nets with new pins; nets whose wires changed; antenna violations
     - 37; 37; 0
     - 37; 37; 0

Sign-off's ``frozen`` check passed at both ECO2 tops, 5 of 5 items, with
0 changes to the base layers, outline, ports, pins and pin order, and its
``goals`` check passed 7 of 7: the five ECO goals at cells added 0,
removed 0, resized 0 and moved 0 (at most 0 each) and nets rerouted 37 (at
most 37), with 96 symbols a word clock and the die area.

Paths through the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage of the ECO2 build times the endpoints of the new logic with
the router's extraction (``reports/spares.txt``):

.. list-table::
   :header-rows: 1

   * - Endpoint, setup / hold (ps)
     - 1.1667 GHz
     - 1.25 GHz
   * - The new register's D
     - +66.3 / +73.7
     - +101.0 / +51.9
   * - ``u_axi.axi_rdata[1]`` D
     - +107.5 / +44.5
     - +67.3 / +44.3
   * - ``u_store.sram_marker`` D
     - +299.8 / +62.0
     - +194.9 / +95.1

The hand-off times the same paths flat, the top's netlist with the four
ECO1 lanes', with the hand-off parasitics, through the spares only
(``scripts/eco2_paths.tcl``; ``handoff/eco2/`` and ``handoff/1g25/eco2/``
hold the paths whole):

.. list-table::
   :header-rows: 1

   * - Path (ps)
     - 1.1667 GHz, SS setup / FF hold
     - 1.25 GHz, SS setup / FF hold
   * - To the new register's D, through its load and reset
     - +77.7 / +76.3
     - +109.2 / +55.9
   * - To ``u_axi.axi_rdata[1]``'s D, through the read term
     - +656.2 / +163.2
     - +577.2 / +163.2
   * - To ``u_store.sram_marker``'s D, through the gate
     - +312.3 / +59.7
     - +204.2 / +92.9
   * - To the port ``axi_rdata[1]``
     - +517.5 / +50.0
     - +466.6 / +50.1
   * - To the port ``marker_out``
     - +243.1 / +62.5
     - +206.9 / +71.1

The build's figure at ``axi_rdata[1]`` (+107.5 and +67.3 ps) is the
endpoint's worst path of any kind, the staging words' read path from
``clk_core``, which passes no spare; through the read term the path is a
``clk_axi`` path of one ``clk_axi`` period, as the plan chose. The new
register's worst setup path starts at ``clk_core``'s reset synchronizer and
ends in ``clk_axi``, a timed path between the two synchronous clocks.

ECO2 against ECO1
-----------------

Sign-off's figures of this run (slack, IR drop, power) and the own checks'
(clocks, window, flat timing, which read the hand-off parasitics).

.. list-table::
   :header-rows: 1

   * - Figure, ECO1 / ECO2
     - 1.1667 GHz
     - 1.25 GHz
   * - Setup, register paths at SS (ps)
     - +19.1 / +17.1
     - +4.5 / +4.9
   * - Setup with the outputs at SS, the recorded figure (ps)
     - +17.2 / +17.1
     - +4.5 / +4.9
   * - Hold at FF (ps)
     - +8.6 / +8.6
     - +9.4 / +9.4
   * - Output window, all four lanes, SS and FF (ps)
     - -52.5 to +34.4, -24.6 to +22.6 / the same
     - -44.1 to +41.8, -21.8 to +27.1 / the same
   * - ``clk_axi`` skew, insertion at SS (ps)
     - 8.3, 312.8 / 8.3, 312.9
     - 8.0, 309.9 / 8.0, 310.1
   * - ``clk_axi`` skew, insertion at FF (ps)
     - 6.4, 160.1 / 6.3, 160.2
     - 5.2, 160.2 / 5.2, 160.3
   * - ``clk_core`` skew, insertion at SS (ps)
     - 21.4, 324.6 / 22.2, 325.4
     - 24.6, 325.2 / 24.6, 325.2
   * - ``clk_core`` skew, insertion at FF (ps)
     - 14.3, 190.8 / 14.3, 190.8
     - 17.8, 195.0 / 17.8, 195.0
   * - Flat timing, func SS setup (ps)
     - +2.0 / +2.0, on the seed into lane 0
     - +5.1 / +5.4, on ``axi_rdata[0]``
   * - Static IR drop
     - 0.99% / 0.99%
     - 1.05% / 1.05%
   * - Power, mW (SRAMs an estimate)
     - 169.9 / 169.9
     - 181.0 / 181.0

The worst register path at SS of both grades stays ECO1's read path into
``axi_rdata[0]``. At 1.1667 GHz ECO2 took 2.0 ps of it (+19.1 to
+17.1 ps); at 1.25 GHz it read 0.3 ps more. No spare lies on that path,
so the change comes from the new wires' coupling and loads beside it; we
did not trace it further. At the 1.1667 GHz ECO2 top ``clk_core`` reads
0.8 ps more skew and insertion at SS than at the ECO1 top, at its latest
sink ``u_store.stage_data[98]``, which the ECO does not touch; no clock
net changed, and the cause was not traced.

The changed wires
-----------------

.. image:: images/22-eco2-wires.png
   :alt: ppg_top_eco2 around its change: the nine spares in red, the 37 changed nets in blue

.. image:: images/22-eco2-1g25-wires.png
   :alt: ppg_top_1g25_eco2 around its change: the nine spares in red, the 37 changed nets in blue

``make ECO=eco2 eco-picture`` (and ``GRADE=1g25``) draws each ECO2 top
around its change: the spare cells that it took in red, the wires of every
net whose routing differs from the ECO1 top's in blue.

Final files
-----------

The ECO2 final files of this run (``sha256sum``, paths under the build
folder); the other sixteen are those of the run record "Release 1.4.1":

.. code-block:: text

   2b10287b40c7e616e4008fd19f58024bd703e297cd20e8e179a887ddea7d1d64  eco2/ppg_top/final.def
   c2f54bef38ca221d377d15c8329fa824f52c30b5bb4a5f70b15d58c532eb3360  eco2/ppg_top/final.v
   b155475ae3e25680be28e4b813f86ca288d9d8b04db32c4ff88633ad48bff828  eco2/ppg_top/final.gds
   d2c314407a154e33ad52dd84759a090ce4324caed6a845e08f4dac232d2f5e89  1g25/eco2/ppg_top/final.def
   e7ad468abf17fa7cbd363ce09039f92ed27a48ef2e43467b652f44b61dffaa66  1g25/eco2/ppg_top/final.v
   1b648dde2095444a771b2078b22fd0589447fbd956adcbd9f67a1ad40af988d1  1g25/eco2/ppg_top/final.gds

What was not run
----------------

* The release bars of ``ppg_lane``, ``ppg_top``, ``ppg_lane_eco1``,
  ``ppg_lane_1g25`` and ``ppg_top_1g25`` were not run again: they passed in
  release 1.4.1's second run on files that this run rebuilt byte for byte.
* ``make check-bad-inputs`` without ``ECO`` was not run on its own; the
  released levels' eleven bad inputs ran inside each ECO run.
* The bad inputs of the hand-off check (``make check-handoff-sdc-bad``)
  ran at the ECO1 levels of both grades, after the hand-offs (4 of 4 failed
  on their bad inputs at each grade), but not at the ECO2 levels. They read
  the lane's hand-off, and the ECO2 hand-off has no lane of its own: its
  lane's files are ECO1's, copied.
* The cause of the 0.8 ps of ``clk_core`` skew and insertion at the
  1.1667 GHz ECO2 top, and of the 2.0 ps on ECO1's read path into
  ``axi_rdata[0]``, was not traced.
* Carried over and not worked on here: flat timing at the 1.1667 GHz
  released top +3.1 ps on the seed into lane 0 (+2.0 ps at its ECO1 and
  ECO2 tops); the 1.1667 GHz lane's ``tx_wclk`` insertion 155.0 ps
  against 152 ps in release 1.3; ECO1's read paths at +19.7 ps and
  +5.1 ps (ECO1 paths check of release 1.4.1); about 200 first-pass route
  violations in the ECO1 lane; and ``alignment``, which stays in
  ``signoff/pending``.
