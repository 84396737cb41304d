Lane testbench on its own ports
===============================

The lane's three mutant survivors act only on the words just ahead of a
first word (record "Tests for the mutant survivors"). The top never sends a
run word there, because a stop and a start leave at least ten idle words
between two runs. The lane's own ports have no such rule: the interface
specification defines the lane's output word by word from whatever reaches
``pat_data``, ``pat_run`` and ``pat_first``. We wrote a short testbench that
instantiates ``ppg_lane`` as ``dut`` and drives those ports directly, and
listed it for the lane's sign-off as an extra bench.

What the bench drives
---------------------

* ``clk_core`` and ``tx_wclk`` at the period given by ``+period_ns``, with
  ``tx_wclk`` rising a fixed part of a period after ``clk_core`` (0.35, 0.8
  and 0.55 in the three runs). ``clk_axi`` is ``clk_core`` divided by two,
  as on the block, and carries the update toggle.
* One broadcast word per ``clk_core`` edge from a script, as the top's
  broadcast register would. Every word carries random data, idle words
  too, which the lane must ignore.
* Configuration through the handshake. The fields change one ``clk_axi``
  cycle before ``cfg_update`` toggles and stay until ``cfg_ack`` follows it.
  Inversion and the coefficients are changed only with 20 idle words on
  either side, because the word at which they act is not seen at the ports.
* ``rst_core_n`` and ``rst_wclk_n`` for 24 cycles, alone and in mid-run.
  During ``rst_core_n`` the bench presents the reset fields and update bit 0,
  as the register file does.
* ``scan_en``, ``scan_mode`` and ``scan_in`` low.

Every output word from eight ``tx_wclk`` edges after each reset release is
compared with the reference model. A word driven after ``clk_core`` edge n is
read at ``tx_wclk`` edge n + 4 (input register, buffer write, two
synchronizer flops) and its codes stand at the output 9 edges later, or 10
with the adjustment. No edge of the two clocks coincides in simulation, so
the start is exact and the bench expects exactly these counts. The
adjustment places words in datapath slots. Turning it on at a first word
leaves an idle slot ahead of that word, and turning it off drops the word
ahead of it. ``sts_waiting`` must fall at the read of the first word,
``sts_ready`` must be high, ``sts_slip`` low and ``sts_distance`` constant
from eight edges after a release, ``tx_fclk`` must rise in every cycle and
stay low inside ``rst_wclk_n``.

.. list-table::
   :header-rows: 1

   * - Run
     - Firsts right after a run word
     - What else
   * - ``test=back_to_back``
     - six, with the sweep step changing (11 to 50, 95 to 1), the sweep
       turning off and on, and a one-word run, no adjustment
     - every source, precoding, Gray coding on and off, rotation 0 to 95,
       inversion and coefficients changed between runs
   * - ``test=adjust``
     - six, with the adjustment turning on (three times), staying on (twice)
       and turning off, all but one with a change of step or sweep
     - the adjustment turning off at a first after idle words
   * - ``test=restart``
     - three: after ``rst_wclk_n`` and after ``rst_core_n`` alone, with the
       run going on through the reset, and one with the adjustment turning on
     - run words dropped until the next first, the fields reloaded at the
       release, ``cfg_ack`` following an update bit cleared in reset

The reference model forms the output of the word ahead of a first from a
cleared rotator history, which is right only when that word is idle, as it
always is at the top. The bench therefore extends the model class and forms
that word again from the history kept before the first. With the model as
it stands, the correct lane fails one word at each junction::

    ERROR 316.328 ns [back_to_back]: tx_wclk edge 104 differs from the word driven at clk_core edge 91

The specification does not say what the lane sends in the slot that the
adjustment adds, nor that turning it off loses the word ahead of the first.
The bench expects the idle code in the added slot, as the RTL sends, and the
loss follows from the stated latency.

Seen to fail first
------------------

We built the bench against two edited copies of the lane RTL in the build
folder, never committed:

* ``repeat_next`` with ``read_first && adjust`` replaced by 0, as mutants 1
  and 95 do. ``adjust`` failed with three words, one at each first where the
  adjustment turns on after a run word, and ``restart`` with one.
  ``back_to_back``, which never uses the adjustment, passed::

      ERROR 325.294 ns [adjust]: tx_wclk edge 105 is not the idle code
        symbol 0 is 65, want 64 (idle)

* ``step_q`` and ``sweep_q`` loaded every cycle, a wider change than mutant
  92. ``back_to_back`` failed with 12 words, ``adjust`` with 9 and
  ``restart`` with 1, each the last two or three words of a run before a
  first::

      - first at clk_core edge 92 right after a run word, adjustment 0 to 0, sweep 1 step 11 to sweep 1 step 50: 3 of 8 words around it differ

The unedited RTL passes all three runs at 0.857 ns and at 0.8 ns, in
Verilator and in the four-state simulator.

Sign-off
--------

``signoff run signoff/ppg_lane.toml -j 4 --only design,bench,coverage,mutants
--out build/signoff/lane-bench`` (run ``lane-bench``) passed in 400 s::

    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        15 of 15 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 398 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The three former survivors in ``mutants/mutants.csv``::

    1,all,caught,ppg_lane_tb.test=restart,"rtl/lane/ppg_elastic_buffer.v:142: 'read_first && adjust' stuck at 0 ...
    92,control,caught,ppg_lane_tb.test=back_to_back,"rtl/lane/ppg_rotator.v:47: u_mapper.pending_first stuck at 1 ...
    95,control,caught,ppg_lane_tb.test=restart,"rtl/lane/ppg_elastic_buffer.v:142: 'read_first && adjust' stuck at 0 ...

The file names one failing run for each mutant. The edited copy above makes
the change of mutants 1 and 95, so ``test=adjust`` catches them too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (record "Tests for the mutant survivors")
     - After (run ``lane-bench``)
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 18 of 20
     - 20 of 20
   * - coverage, lines
     - 99.7%
     - 99.7% (393 of 394)
   * - coverage, branches
     - 99.2%
     - 99.2% (119 of 120)

Mutant 23 is proved equivalent in both runs. Coverage did not move, because
the top's bench already reached every line that the new runs reach. The
one line missed is the default arm of the PRBS generator's ``length``
function. Each run takes 0.02 s in Verilator and 0.1 to 0.4 s in the
four-state simulator, against the 40 s budget of the top's bench. The bench
check runs only the top's bench, so the new runs add nothing to it. Its
247 s here, against 114 s in the earlier record, ran beside the coverage
and mutant checks. The new bench's build took 6 s of the mutant check.

What it does not cover
----------------------

* At a release, sign-off counts the design's own bench alone, where the
  lane stays at 29 of 30 and 18 of 20, above both bars.
* Inversion and the coefficients changing inside a run. The top's ``fir``
  run covers them.
* A ``tx_wclk`` edge close to a ``clk_core`` edge, slips and phase steps.
  The top's ``phase`` run covers them.
* Gate-level runs of the new bench were not made, and the 1.25 GHz grade's
  sign-off configuration has not run it yet.
