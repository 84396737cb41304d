Release 1.6: ECO3 at both grades
================================

Release 1.6 mends three faults of the RTL in one functional ECO (ECO3) on
the released layouts of both grades: the lanes from the ECO1 lanes and the
tops from the ECO2 tops. The faults and their mends are in the release
notes, "ECO3: three RTL faults mended". The RTL stays frozen, and
``eco/eco3/`` holds the patches.

The runs were made in one working tree whose ``build/`` is a link to a
folder under ``/var/cache``, started empty, on 15 cores, with 8 threads a
layout run. The released, ECO1 and ECO2 levels of both grades were built
first from the committed files. Their final DEFs and netlists came out
equal byte for byte to the hashes of the run records "Release 1.4.1" and
"Release 1.5" (``sha256sum -c``, 20 files, at 8 threads). The GDS files
carry the stream's date, so the two ECO2 GDS hashes of "Release 1.5" differ
and were not compared further. Sign-off was run at the four new levels
only.

The faults
----------

Three tests were added to the bench, in the run
``test=errors,markers,seed_guard,first_update,divided_clock`` (the lane
configurations run ``test=errors,seed_guard,first_update``):

.. list-table::
   :header-rows: 1

   * - Test
     - ECO2 RTL
     - ECO3 RTL
   * - ``seed_guard``: every lane updated with the constant source and
       copies that a PRBS update would refuse (a seed zero over PRBS7, a
       seed jumped for PRBS31), then ``LANE_CFG`` to PRBS and a lane reset
     - fails: lanes 0 and 1 send one word for the whole run, lane 2 runs
       PRBS7 from the PRBS31 seed
     - passes: every lane runs the model from its last passing copies
   * - ``first_update``: lane 0 from the adjustment on and ``ROTATE`` 93 to
       the adjustment off and 20, the ``UPDATE`` accepted at nine edges from
       5 before to 3 after ``marker_out`` rises
     - fails at the edge of the marker: the old delay with the new rotation
     - passes: every try is wholly old or wholly new
   * - ``divided_clock``: ``clk_core`` edges from the acceptance of a
       ``STORE_CMD`` write and of ``RUN_CMD`` writes to ``axi_bvalid``
     - fails: the store write answered after 6 edges
     - passes: 8 for the store write, 6 for every ``RUN_CMD``

``make ECO=eco3 check-bench-bad`` runs each test on the ECO2 RTL and passed
at both grades, each test failing on its own message. The ``RUN_CMD``
responses are 6 edges in both RTLs, since run control answers at an edge
that is never a ``clk_axi`` edge, so only the store write tells them apart.

Sign-off reads the RTL through synthesis for its mutants and simulates the
netlists, and in both the divider is a plain flop that clocks ``clk_axi``
after the registers of the same ``clk_core`` edge: ``divided_clock`` then
answers after 6 edges. The top's configurations keep ``ppg_clocks`` out of
the mutants and give the 4,025 registers of the synthesized netlist (4,067
of the final one) 5 ps in netlist simulation, so that ``clk_axi``, with no
delay on the divider and the clock tree, rises before them. With that,
``divided_clock`` passed on both netlists from every start.

The patches
-----------

The first patches found nothing in the top: random bits never reach the
copies' enables under one write address and a failed seed check. The patch
script now lets the solver decide every register input of the register file
(``ECO_SAT_SCOPE``). Its full cones then took 207 gates at 1.1667 GHz and
216 at 1.25 GHz over 136 register inputs, and the 1.25 GHz top failed to
route (10,792 violations after the second round, 279 setup endpoints
failing after repair). With ``ECO_DRIVE_AGAIN=1`` the script drives one
released net again where that mends many inputs, proves the result with the
solver, and takes the solver's counterexamples to pick the new cone:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets driven again
     - Gates added, removed
     - Nets with new pins
     - Repair
   * - ``ppg_lane_eco3``
     - the synchronized update toggle (76 register inputs)
     - 8, 0
     - 20
     - no cell, 18 nets
   * - ``ppg_lane_1g25_eco3``
     - the same
     - 4, 0
     - 8
     - no cell, 12 nets
   * - ``ppg_top_eco3``
     - each lane's copy enable (4 x 34 register inputs)
     - 28, 4
     - 67
     - 12 cells, 45 nets
   * - ``ppg_top_1g25_eco3``
     - the same
     - 41, 4
     - 86
     - 12 cells, 30 nets

The lane's first patch drove two output ports' nets from new gates, which an
equivalence run showed (``cfg_ack`` with two drivers); new gates now drive
nets of their own. ECO1's and ECO2's patches came out unchanged.

.. image:: images/23-eco3-lane.png
   :alt: ECO3 lane at 1.1667 GHz, its new gates in red at the north-east corner
   :width: 480

.. image:: images/23-eco3-top.png
   :alt: ECO3 top at 1.1667 GHz, its new gates in red in the register file
   :width: 480

The new cells in red (``make ECO=eco3 eco-picture``; the 1.25 GHz grade's
pictures are ``23-eco3-1g25-lane.png`` and ``23-eco3-1g25-top.png``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - 1.1667 GHz
     - 1.25 GHz
   * - Released, ECO1 and ECO2 final DEFs and netlists against the run
       records
     - all ten equal byte for byte
     - all ten equal byte for byte
   * - ``signoff run ... --record`` at the new levels
     - SIGNOFF PASS ``ppg_lane_eco3`` 28, ``ppg_top_eco3`` 30
     - SIGNOFF PASS ``ppg_lane_1g25_eco3`` 28, ``ppg_top_1g25_eco3`` 30
   * - ``runs/signoff.csv``
     - 17 new rows at each new level; every earlier row unchanged
     - the same
   * - Release bars (``--release``, each with its own ``--out``)
     - PASS ``ppg_lane_eco3`` 29, ``ppg_top_eco3`` 31
     - PASS ``ppg_lane_1g25_eco3`` 29, ``ppg_top_1g25_eco3`` 31
   * - ``frozen`` and the ECO goals
     - lane: cells added 8 (at most 16), moved 0, nets rerouted 24 (at most
       76); top: added 40 (at most 84), moved 0, rerouted 101 (at most 280),
       the four removed gates excepted by name
     - lane: added 4 (at most 8), moved 0, rerouted 10 (at most 40); top:
       added 53 (at most 123), moved 0, rerouted 123 (at most 290)
   * - Own checks (``make ECO=eco3 checks``)
     - all passed: scan 25, reset 24, flat 4, window 10, clocks 18, cells
       3, floorplan 30,623, error word 8
     - the same counts, all passed
   * - ``make ECO=eco3 check-bad-inputs``
     - every check failed on its bad input, 16 of 16: the 11 of the
       released levels, the error word, the three new tests on the ECO2 RTL
       and the spare skip
     - the same, 16 of 16
   * - ``make ECO=eco3 check-handoff-sdc-bad``
     - each of the hand-off check's four bad inputs failed, 4 of 4
     - the same, 4 of 4
   * - ``make ECO=eco3 handoff``
     - passed its check, 60 of 60; window reports and pin order equal to
       ECO1's but for the design's name and date
     - the same, 60 of 60

Sign-off's figures against the levels that ECO3 starts from (ECO1 lanes,
ECO2 tops), from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ppg_lane_eco3``
     - ``ppg_top_eco3``
     - ``ppg_lane_1g25_eco3``
     - ``ppg_top_1g25_eco3``
   * - Setup slack (ps)
     - +22.4 (was +22.4)
     - +17.2 (+17.1)
     - +28.6 (+28.6)
     - +4.8 (+4.9)
   * - Hold slack (ps)
     - +8.9 (+8.9)
     - +8.6 (+8.6)
     - +9.8 (+9.8)
     - +9.4 (+9.4)
   * - Cell area (um2)
     - 4,760.1 (4,759.3)
     - 3,524.2 (3,520.3)
     - 4,757.9 (4,757.6)
     - 3,487.1 (3,482.9)
   * - Power (mW)
     - 15.74 (15.78)
     - 169.7 (169.9)
     - 16.62 (16.66)
     - 180.8 (181.0)

The own flat timing check reads +2.16 ps of setup at SS on the 1.1667 GHz
ECO3 top, on the seed into lane 0's shadow registers (+2.0 ps at the ECO2
top), and +5.35 ps at 1.25 GHz, on ECO1's read path into ``axi_rdata[0]``.

Paths through the new logic
---------------------------

Timed flat across the levels with the hand-off parasitics (``make
ECO=eco3 eco-paths``), through the ECO3 cells of the top and the four lanes:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1667 GHz
     - 1.25 GHz
   * - Worst setup at SS: buffer word marked first to a lane's shadow
       registers
     - +85.7 ps
     - +112.4 ps
   * - Worst hold at SS and FF: the jump's seeds and done flag to the
       copies
     - +24.6 ps, +347.4 ps
     - +15.4 ps, +316.0 ps

The path into the shadow registers starts at the buffer's storage, a
``clk_core`` register, so it is a lane crossing. The first paths report
timed it as a one-cycle path with both clock trees and read -130.9 ps. The
lane's constraints bound it by one ``tx_wclk`` period without clock latency,
as the flat timing check does, and the paths report now takes that rule too.

Not run, or still open
----------------------

* The released, ECO1 and ECO2 levels were rebuilt and compared, not signed
  off again; their rows in ``runs/signoff.csv`` are release 1.5's. The first
  build of the 1.1667 GHz ECO1 top ran beside a second make that wrote the
  same files, and came out wrong; it was built again alone and then matched.
  A make with ``THREADS=4`` on its command line also rebuilt the earlier
  levels at 4 threads; they were built again at 8 before the comparison.
* The part of ``divided_clock`` that times ``RUN_CMD`` responses passes on
  the ECO2 RTL as well, so it checks the figure but can't tell the RTLs
  apart.
* A hand-made mutant of the lane's mend that drops ``ready_q`` from the
  hold of the shadow load survives the bench: it acts only while an update
  is in flight and a first word is read in the lane's reset, which the top
  can hardly bring about. Sign-off's draw of mutants passed at every new
  level.
* Sign-off's mutants leave ``ppg_clocks`` out, and its netlist simulation
  of the tops rests on the 5 ps of ``[sim]`` (above). A netlist simulated
  with no delays at all answers the store write after 6 edges, as it
  does at every earlier level.
* Carried over: flat timing at the 1.1667 GHz top is thin (+2.16 ps at
  ECO3); the lane's ``tx_wclk`` insertion is 155.0 ps against 152 ps;
  ECO1's read paths into ``axi_rdata`` have +17.2 and +4.8 ps at the ECO3
  tops; ``alignment`` stays in ``signoff/pending``.
