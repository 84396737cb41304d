Tests for the mutant survivors
==============================

The whole sign-off runs left one mutant alive at the top and three in the
lane (record "Whole sign-off runs"). We added two bench checks, ran the
function checks of both levels again, and timed the top's mutants for CI.

Lane release after rst_core_n
-----------------------------

The top's survivor holds ``sync_reg[0]`` of ``u_lane0.u_wclk_sync_rst_core``
at 1, so lane 0's ``tx_wclk`` side leaves ``rst_core_n`` one ``tx_wclk``
cycle early. The lane reloads the reset fields either way and stays idle
until the next first word, so its output does not change. The only effect at
the ports is how soon ``LANE_STATUS`` shows the lane ready, and the bench
only polled that bit until it rose.

The interface specification ("Clocks and resets") fixes the release as far as
the lane's ``tx_wclk`` side. The register file leaves reset, the lanes'
``rst_core_n`` input follows one ``clk_core`` cycle later, and the lane sees
it three ``tx_wclk`` cycles after that, as it sees its own ``rst_wclkK_n``.
It gives no count from there to ``LANE_STATUS`` (the shadow reload,
``sts_ready`` and the register file's synchronizer). The new check in the
``reset_core`` run therefore compares the two resets of each lane:

* The first access after the release is a write of the lane's ``ROTATE``,
  presented during the reset, taken in the first ``clk_axi`` cycle after the
  release and refused because the lane is not ready.
* ``rst_wclkK_n`` is released one ``clk_core`` cycle after a ``clk_axi``
  edge, which is where the lanes' ``rst_core_n`` input rises after the
  register file's release.
* One ``LANE_STATUS`` read per reset pulse, each one ``clk_axi`` cycle later
  than the last, finds the first cycle that shows the lane ready, with the
  cycle before it read as not ready. That cycle must be the same after both
  resets.

Every lane is ready three ``clk_axi`` cycles after the first access, after
either reset::

    - lane 0 ready 3 clk_axi cycles after the first access after rst_core_n, 3 after rst_wclk0_n

With the mutant on (run ``h-bench-top-mutants``, mutant 16, caught by
``test=reset_core``)::

    ERROR 4147.666 ns [reset_core]: lane 0 ready 2 clk_axi cycles after the first access after rst_core_n, 3 after rst_wclk0_n

The check takes the first accepted access to mark the first ``clk_axi``
cycle after the register file's release. The specification says that the
ready signals are low while the synchronized reset is asserted, not that
they rise in the next cycle. A slave that took its first access later would
fail this check on a correct design. The ``reset_core`` run now takes 1.7 s
instead of 0.9 s, for 32 more reset pulses (four of each reset on each lane).

Runs started back to back
-------------------------

The lane's three survivors act only on the words just ahead of a first word:

* Mutants 1 and 95 (``'read_first && adjust'`` stuck at 0 in
  ``u_buffer.repeat_next``) no longer blank the word read just ahead of a
  first at which the one-word adjustment turns on. That word then goes out
  as it was read, which differs only if it belongs to a run or is itself a
  first.
* Mutant 92 (``pending_first`` stuck at 1 for ``u_rotator.step_q``) loads
  the sweep step and sweep bit every cycle instead of at the first word.
  Their source is the lane's active step and sweep, which change only at a
  first, so the rotation differs only for the two words that reach the
  accumulator between that change and the first word. The output differs
  only if one of them belongs to a run.

A new part of the ``repeat`` run brings a first word as close to the end of
the run before it as the ports allow. Stop and start are written back to
back, the start presented in the cycle after the slave takes the stop, with
``bready`` held high. Lane 0 sweeps with step 11 in the first run and with
step 50 in the second, and turns the adjustment on at the second run's first
word. The second run is checked against the model. Between the two runs
every lane sends ten idle words, and lane 0 eleven because its adjustment
adds one::

    - lane 0: 11 idle words between runs started back to back
    - lane 1: 10 idle words between runs started back to back

Those ten words carry ``run`` low. Mutants 1 and 95 need none between the
runs, and mutant 92 at most one, so all three survive the new part, as the
lane's mutant run shows. The ports allow nothing closer. The slave handles
one write at a time and refuses a start while a run is active, so a start
acts only after the stop, and every word after the stop's drain carries
``run`` low. The specification does not give the number of such words. Ten
is what the slave's write path and the replay pipeline take, measured here.
After a reset of either side the lane sends the idle code until it reads a
first word, so a reset brings no run word next to a first either. We keep
the three as survivors that no port can reach. The lane still passes both
bars with them. A later bench on the lane's own ports, which can send a run
word right before a first word, catches all three (record "Lane testbench on
its own ports").

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants
     - Before (whole sign-off)
     - After
   * - top
     - all
     - 29 of 30
     - 30 of 30
   * - top
     - control
     - 20 of 20
     - 20 of 20
   * - lane
     - all
     - 29 of 30
     - 29 of 30
   * - lane
     - control
     - 18 of 20
     - 18 of 20

Every run below used ``-j 4`` and its own ``--out`` folder under
``build/signoff``. Times are wall-clock on a shared machine.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``tb/run_bench.sh``, with ``BENCH_DIR`` set
     - 11 runs, BENCH PASS
     - about 20 s of simulation
   * - ``signoff run signoff/ppg_top.toml --only bench``, after the release check
     - PASS, 18 of 18
     - 90 s
   * - ``signoff run signoff/ppg_top.toml --only mutants``, after the release check
     - PASS, 30 of 30 and 20 of 20
     - 422 s
   * - ``signoff run signoff/ppg_top.toml --only bench``, after both changes
     - PASS, 18 of 18
     - 120 s
   * - ``signoff run signoff/ppg_lane.toml --only bench``
     - PASS, 15 of 15
     - 114 s
   * - ``signoff run signoff/ppg_lane.toml --only mutants``
     - PASS, 29 of 30 and 18 of 20
     - 347 s
   * - ``signoff run signoff/ppg_top.toml --only coverage``
     - PASS, lines 99.8%, branches 99.1%
     - 133 s
   * - ``signoff run signoff/ppg_lane.toml --only coverage``
     - PASS, lines 99.7%, branches 99.2%
     - 125 s
   * - ``signoff run signoff/ppg_top.toml --only mutants``, after both changes
     - PASS, 30 of 30 and 20 of 20
     - 465 s
   * - ``signoff run signoff/ppg_top.toml --only lock,design,bench,coverage``
     - PASS, 4 checks
     - 166 s
   * - ``signoff run signoff/ppg_top.toml --only lock,design,bench,mutants,coverage``
     - PASS, 5 checks
     - 519 s

The simulator's four-state runs of ``reset_core`` and ``repeat`` also passed
with both changes.

Mutants in CI
-------------

The last two rows are the top's function step of CI without and with
mutants. Sign-off runs the checks side by side, so mutants add about 350 s
(six minutes) to the step, not their full 420 to 465 s. CI took 12 to 14
minutes before, so it now takes about 18 to 20, and the top's function step
runs ``mutants`` as the lane's already did.

What remains
------------

* The three lane survivors above, which no port can reach.
* The release check compares the two resets of a lane. It does not hold
  the lane to a count of its own, because the specification gives none
  after the lane's ``tx_wclk`` side leaves reset.
* Gate-level runs of the new checks were not made. They run with the next
  whole sign-off.
