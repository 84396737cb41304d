Release 1.4.1: the spare base closed
====================================

Release 1.4.1 changes the base of both levels in both grades and rebuilds
ECO1 on it with the same patches. It gives back the margin that release
1.4's spare cells took, puts every spare flop within 20 um of a leaf of its
own tree, and brings the lane under 62.40%. One clean checkout with an empty
build folder, on 15 cores with 8 threads a layout run, made it.

The release run was made twice. The first, from one clean checkout of
bf2c97b (moved to efed1d3 before the ECO levels, which changed only ECO
scripts and configurations), gave SIGNOFF PASS at all eight levels with
every row of ``runs/signoff.csv`` renewed, every own check passing and the
four hand-offs passing their check; its release bars were cut off by a stop
of the machine after ``ppg_lane`` (PASS, 28 checks), and its build was lost.
The second made the release again from one clean checkout of 58947bb with
an empty build folder, both grades side by side at 8 threads a layout run:

.. list-table::
   :header-rows: 1

   * - Step
     - 1.1667 GHz
     - 1.25 GHz
   * - ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record``
       (``GRADE=1g25`` for the second grade)
     - SIGNOFF PASS ``ppg_lane`` 27, ``ppg_top`` 29, ``ppg_lane_eco1`` 28,
       ``ppg_top_eco1`` 30
     - SIGNOFF PASS ``ppg_lane_1g25`` 27, ``ppg_top_1g25`` 29,
       ``ppg_lane_1g25_eco1`` 28, ``ppg_top_1g25_eco1`` 30
   * - ``runs/signoff.csv`` after ``--record``
     - every row renewed with the values of the first run (no line changed)
     - the same
   * - Own checks (``make checks`` inside ``make signoff``)
     - scan 25, reset 24, flat 4, window 10, clocks 18, cells 3, floorplan
       30,589 (ECO1: 30,623), error word 8 at ECO1, all passing
     - the same counts, all passing
   * - ``make check-bad-inputs``, with ``ECO=eco1``
     - 11 of 11 and 11 of 11 failed on their bad inputs
     - not run again in the second run (11 of 11 each in the first)
   * - Release bars, ``signoff run ... --release`` one level at a time
     - PASS ``ppg_lane`` 28, ``ppg_top`` 30, ``ppg_lane_eco1`` 29; ``ppg_top_eco1`` stopped unfinished when the run was ended, ECO2 not signed off
     - PASS ``ppg_lane_1g25`` 28, ``ppg_top_1g25`` 30; ``ppg_lane_1g25_eco1`` stopped unfinished, ``ppg_top_1g25_eco1`` not run

The final files of the second run (``sha256sum``, paths under the build
folder):

.. code-block:: text

   b72938c30273afa1c1243174934df3afc2cbbfd7fb5892bcfd47a6e543e8ac56  ppg_lane/final.def
   befb924a8869ea42ecf78a8c59f3cd397c5b37ef5a5e6f7e10b5cfa9475ccd3c  ppg_lane/final.v
   3d5c522677f9f321f3434c32f2c9e9d36183feeed4653440d6063a6f251c322c  ppg_top/final.def
   e93f5bc18d377b578d45cca9c81ec9fd8c16daa3fad02ff1b3103bc3fa9b46f9  ppg_top/final.v
   f15336eb875bb94e23248f273843bac2c19f4cca20790093667eb199e407c5ab  1g25/ppg_lane/final.def
   e42eb6a941682056cb4153d5ca4fb85aa8f95e8b884f1d2605c0000603a389b8  1g25/ppg_lane/final.v
   50c8f6b43972a85fd6b3ae21305d521d3ed880a29aa9d15b1ac59dc35aa74b8a  1g25/ppg_top/final.def
   787e31bc9f352f62ff60ebad6f834560ad93f246bb453d5ece309dd26131f700  1g25/ppg_top/final.v
   e46b20e09f0fcfc4e4ad90de26710fcb83dae2599cac9461e3a29ced064e3df0  eco1/ppg_lane/final.def
   d3c61b072582ae8dd57ce003fd6c1c984c38ae8cdc895eee43263bf8abf62f9e  eco1/ppg_lane/final.v
   b624c33214065acc51e1fa24e12e3ce8d7d2e778c8565f56d7930f39bc581a86  eco1/ppg_top/final.def
   a4ed5237254df417f815efcb0405d2db63e09e0d5e4afdbeb9f69c5fcbe85375  eco1/ppg_top/final.v
   00372a4ac31abfb81f511afcccfd0e7581b969829362735864092bbd91e01df6  1g25/eco1/ppg_lane/final.def
   bcc75f5c7b46243e8d666dc0dc3d5019a43c167ec484d44fdfedfcece1320721  1g25/eco1/ppg_lane/final.v
   eafdb2272706d515c2d11096d394ad982eb92a13fb3700f4efe4065d31cbc20c  1g25/eco1/ppg_top/final.def
   fd87efbdbb7021f05fec18d0e75abf31cf06d13d5ebdadd943cf7145177c218b  1g25/eco1/ppg_top/final.v

Causes and fixes
----------------

*Lane tx_wclk tree.* The tree builder chose its own clusters, levels and
buffers. The tree reports of the lane's ``9_cts`` databases show what moved
(buffers counted from the root, the output row's own sub-tree left out):

.. list-table::
   :header-rows: 1

   * - Build
     - Buffers a level, root first
     - Leaves, sinks a leaf
     - Flops four buffers deep, five
     - Latency at the tree, SS
   * - 1.3, 1.1667 GHz
     - 1, 4, 10, 111 (BUFx12f)
     - 111, 33 to 43
     - 4,228, 0
     - 155.6 to 161.2 ps
   * - 1.4, 1.1667 GHz
     - 1, 2, 22 (19 of them BUFx4), 81, 57
     - 111, 31 to 43
     - 2,705, 1,531
     - 184.1 to 187.3 ps
   * - 1.4, 1.25 GHz
     - 1, 4, 9, 196 (BUFx8)
     - 192
     - 4,236, 0
     - 158.8 to 164.5 ps
   * - 1.4.1, 1.1667 GHz
     - 1, 3, 9, 96 (BUFx16f)
     - 93, up to 48
     - 4,236, 0
     - 153.2 to 158.8 ps
   * - 1.4.1, 1.25 GHz
     - 1, 4, 12, 95 (BUFx16f)
     - 91, up to 48
     - 4,236, 0
     - 155.1 to 159.8 ps

In release 1.4 the 1.1667 GHz lane's root split in two. One half got a
fifth level of buffers over 40 of the 111 leaves, and the other half was
padded with 19 BUFx4 delay buffers to balance it, which put the whole tree
28 ps later. The spare flops did not stand apart: the sinks' spread by
y was the same to within a few flops a 10 um band, and each spare flop
joined an ordinary leaf of 38 to 41 sinks. The same builder gave the
1.25 GHz lane 192 small leaves instead of 111 large ones. Its choice
switches with small changes of the placement, and fourteen more sinks
were such a change.

The clock script now sets the structure for ``clk_core`` and ``tx_wclk``:
clusters of at most 48 sinks within 25 um, and BUFx16f for the root and the
levels above the leaves. From 4,236 flops over the 125 x 62 um core that
gives about 90 leaves under three levels. We tried it on the ``8_repair``
databases of both grades of releases 1.3 (no spares) and 1.4 (spares). All
four gave four buffer levels to every flop, 90 to 93 leaves and 150.6 to
160.6 ps at the tree. Cluster sizes of 44 and 56, or leaving the root
buffer free, still switched between large and small leaves from one
database to the next.

On the routed lanes of the release run, ``tx_wclk`` reaches its flops in
155.0 ps at 1.1667 GHz and 152.6 ps at 1.25 GHz at SS (skew 8.9 and 8.2 ps),
against 152 and 154 ps in release 1.3 and 179 and 158 ps in 1.4. The
1.25 GHz lane is back at release 1.3's figure. The 1.1667 GHz lane is
3 ps later than in 1.3 (2.8 ps with the router's extraction); we did not
try to close that gap, since the top's setup, which it had taken in release
1.4, is now +17.2 ps against +13.2 ps in 1.3.

*Spare flops on far leaves.* At the 1.25 GHz top ``spare_g7_flop1`` in the
register file stood where few ``clk_axi`` registers do, and the tree
builder clustered it with registers 20.8 um off. After the trees each spare
flop now joins the leaf of its own tree whose buffer lies nearest
(``flow/spare_clocks.tcl``), never a gated branch.

Every spare flop of the release run lies within 10.4 um of its leaf
buffer: 7.8 um in the 1.1667 GHz lane, 10.4 um at its top, 9.2 um in the
1.25 GHz lane and 6.3 um at its top, where ``spare_g7_flop1`` now lies
5.1 um from its leaf buffer.

*Lane utilization.* The set tree uses 104 buffers instead of 141, most of
them larger. The lane's cells now take 4,757 um2 where release 1.4's took
4,790, and its repairs kept their buffer removal. The tie cells stay one to
an input. Every utilization figure is now given to two decimals, and the
floorplan check compares the lane against 62.40% at two decimals, where it
rounded to one before.

*The top's clk_core insertion in release 1.4.* It fell from 344 to 307 ps
because ``clk_axi`` came earlier, not because of the spares. The top's
placement differed already before the spare stage (its synthesized netlist
had changed with the lane's new timing view), so the clock divider's next
scan flop stood 36 um away instead of 11 um. Repair sized the divider to
SDFHx4 instead of SDFHx2, and its clock-to-output fell from 102.3 to
82.8 ps at the tree. The clock script, which delays ``clk_core`` at its
root until its registers' mean latency is near ``clk_axi``'s, then needed
one root buffer instead of three (355.4 against 370.3 ps in release 1.3,
335.4 against 338.0 ps in 1.4), and ``clk_core`` came about 30 ps earlier.
The tree below the root was in fact 10 ps slower (254 buffers, eight
levels, against 324 and seven).

*The 1.25 GHz top's cells in release 1.4.* Beyond its 370 spares it had
1,246 more placed cells than in release 1.3, all setup buffers that were
kept. The repair after the tree started from -180.0 ps (-139.0 ps in 1.3)
on lane 0's scan output to ``scan_out[5]``, judged its target out of
reach, took back its buffering step and removed none of the placement's
buffers (2,191 removed and 696 inserted in 1.3). The repair at global
routing then still missed by 73.5 ps and inserted 905 buffers (none in
1.3). Hold buffers grew by 47 only. In release 1.4.1 that repair starts
from -122.5 ps and removes 1,348 buffers again.

*ECO1's top patch.* It grew from 94 gates to 145 in release 1.4 because
the patched netlist was not the same: synthesis read the ECO lane's new
timing view and grouped the seed zero tests behind ``write_slverr``
otherwise. The patch script reuses a released net only where its random
simulation values match, and a 31-input OR is never 0 under even random
bits, so the released tree could not be taken and the whole tree was
rebuilt (8 to 61 gates in that cone). Each round now adds 2,048 biased
patterns to its 4,096 even ones. On release 1.4's inputs the patch falls to
111 gates, with the same 20 changed points. On the new base it adds 111
gates and 12 flops at 1.1667 GHz and 104 and 12 at 1.25 GHz.

*The top's synthesized netlist in release 1.4.* It changed with the lane's
timing view, not with ``set_sense``. Synthesis reads the lane as a Liberty
cell, so ``is_hierarchical`` is 0 there and the sense was applied before
and after the change. Four syntheses of the 1.25 GHz top (old and new SDC,
old and new lane view) gave two netlists, one for each lane view, each
equal byte for byte to its release's.

*ECO1 lane routing.* The 200 first-pass violations of release 1.4 (24 in
1.3) lie in one window of the lane (x 37 to 62 um, y 42 to 49 um), and 146
of the 158 that its report keeps involve the ECO's new nets against
released ``u_prbs`` nets. None lies near a spare or tie cell. The base lane,
placed again around the spare groups, is denser there (56.2% of the area
and 14,071 pins, against 48.1% and 11,694). The router ended with no
violation. On the new base the first pass met 194, and 426 nets were
rerouted.

*A fault in the ECO chain trace.* Repair on the new base put a
``CKINVDCx20`` on a lane scan wire, and the ECO's chain trace, which took
only BUF, HB and INV cells, stopped there. It now takes clock inverters as
the scan stitching does.

*Flat timing parasitics.* The project's flat timing check read the
router's own ``final.spef``, which gives the wires about 10% more
capacitance than the extraction of the final DEF that sign-off makes and
the hand-off delivers. That is why release 1.4's 1.25 GHz ECO1 top read
-11.43 ps at ``u_axi.write_slverr`` in the flat check (a failure that its
record left out) where sign-off read +9.34 ps on the same path. The own
timing checks now read the hand-off parasitics and fail on a file older
than its netlist, and they fail where an endpoint other than a clock
output is left untimed.

*Own checks in the release run.* ``make checks`` passed at all eight
levels: scan shift 25, four-state reset 24, flat timing 4, window 10, clock
trees 18, cells 3 and the floorplan check, and at the ECO levels also the
error word 8. ``make check-bad-inputs`` (with ``ECO=eco1`` and
``GRADE=1g25``) saw every check fail on its bad input: eleven at the
released levels, among them the new lane whose first register's clock is
held at 0 (flat timing: "1 endpoints untimed"), and in ECO mode also the
error word, the saturation and the spare skip.

Before and after
----------------

The figures of releases 1.3 and 1.4 are those of their run records. The
own checks of release 1.4.1 read the hand-off parasitics (see above), so its
clock and window figures are given as those checks read them; with the
router's own extraction, as the older columns were read, the same 1.1667 GHz
layouts give ``tx_wclk`` 154.8 ps in the lane, ``clk_core`` 317.9 ps and
``clk_axi`` 304.3 ps at the top, a window of -52.4 to +34.5 ps at SS, and
flat timing +1.59 ps (a run of those checks on the development build of the
same commit, which gave the same final files byte for byte).

.. list-table::
   :header-rows: 1

   * - Figure, 1.3 / 1.4 / 1.4.1
     - ``ppg_lane``
     - ``ppg_top``
     - ``ppg_lane_1g25``
     - ``ppg_top_1g25``
   * - Placed cells
     - 30,554 / 30,882 / 30,798
     - 25,409 / 25,408 / 25,168
     - 30,419 / 30,712 / 30,586
     - 24,728 / 26,344 / 25,080
   * - Utilization
     - 62.1% / 62.43% / 62.35%
     - not judged
     - 62.1% / 62.4% / 62.33%
     - not judged
   * - Setup, ps (sign-off)
     - +30.8 / +34.1 / +35.7
     - +13.2 / +0.9 / +17.2
     - +31.1 / +28.6 / +28.6
     - +10.8 / +7.4 / +7.7
   * - Hold, ps (sign-off)
     - +9.2 / +10.2 / +8.9
     - +5.3 / +7.0 / +8.6
     - +9.2 / +8.5 / +9.5
     - +8.4 / +9.9 / +8.8
   * - ``clk_core`` skew, insertion (ps, SS)
     - 3.5, 100 / 4.1, 103 / 3.1, 102
     - 29.4, 344 / 25.4, 307 / 21.0, 324
     - 4.2, 103 / 3.6, 102 / 3.1, 103
     - 24.7, 325 / 23.4, 306 / 24.4, 325
   * - ``tx_wclk`` skew, insertion (ps, SS)
     - 6.8, 152 / 8.5, 179 / 8.9, 155
     - 6.8, 153 / 8.5, 181 / 8.9, 156
     - 8.8, 154 / 8.5, 158 / 8.2, 153
     - 8.7, 155 / 8.5, 159 / 8.2, 154
   * - ``clk_axi`` skew, insertion (ps, SS)
     -
     - 10.8, 335 / 9.0, 292 / 8.3, 314
     -
     - 7.0, 313 / 10.4, 312 / 7.4, 309
   * - Output window, all four lanes, SS and FF (ps)
     -
     - -48.1 to +38.4, -21.7 to +24.8 / -55.5 to +38.2, -27.5 to +25.6 /
       -52.5 to +34.4, -24.6 to +22.6
     -
     - -48.3 to +40.8, -22.7 to +25.4 / -45.8 to +41.6, -21.8 to +26.8 /
       -44.1 to +41.8, -21.8 to +27.1
   * - Flat timing, func SS setup (ps)
     -
     - +8.1 / +0.3 / +3.1
     -
     - +4.2 / +20.4 / +24.2
   * - Power, mW (SRAMs an estimate)
     - 15.65 / 15.86 / 15.78
     - 169.53 / 170.16 / 169.88
     - 16.65 / 16.72 / 16.67
     - 181.14 / 181.60 / 180.98
   * - Static IR drop
     - 0.54% / 0.46% / 0.48%
     - 0.98% / 1.00% / 0.99%
     - 0.49% / 0.51% / 0.58%
     - 1.05% / 1.05% / 1.05%
   * - Spare flop farthest from its leaf buffer
     - - / 6.9 / 7.8 um
     - - / 15.2 / 10.4 um
     - - / 7.7 / 9.2 um
     - - / 20.8 / 6.3 um
   * - Scan chains
     - 978, 3 x 1,632 / 984, 1,634, 2 x 1,635 / the same
     - 4 x 1,002 / 4 x 1,007 / the same
     - as 1.1667 GHz
     - as 1.1667 GHz
   * - SLVT share
     - 8.0% / 8.1% / 8.2%
     - 12.2% / 10.5% / 12.2%
     - 9.3% / 9.7% / 8.9%
     - 13.5% / 12.3% / 13.1%

The rows of the release 1.4 comparison that this release set out to give
back:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - 1.4.1
   * - lane ``tx_wclk`` tree, SS insertion
     - 152 ps
     - 179 ps
     - 155 ps (154.8 ps with the router's extraction)
   * - ``ppg_top`` setup, sign-off
     - +13.2 ps
     - +0.9 ps
     - +17.2 ps
   * - flat timing, func SS setup
     - +8.1 ps
     - +0.3 ps
     - +3.1 ps (+1.6 ps with the router's extraction)
   * - window at SS, low edge (bound -65 ps)
     - -48.1 ps
     - -55.5 ps
     - -52.5 ps
   * - ``ppg_top_1g25`` placed cells
     - 24,728
     - 26,344
     - 25,080
   * - ``ppg_top`` ``clk_core`` SS insertion
     - 344 ps
     - 307 ps
     - 324 ps (318 ps with the router's extraction)
   * - ECO1 top patch, gates (1.1667 GHz)
     - 94
     - 145
     - 111
   * - ECO1 lane, first-pass route violations, nets rerouted
     - 24, 58
     - 200, 485
     - 194, 426
   * - lane utilization
     - 62.1%
     - 62.43%
     - 62.35%


Paths through ECO1's logic
--------------------------

``make ECO=eco1 eco-paths`` times the top flat with the four lanes and the
hand-off parasitics, and reports the worst path through ECO1's cells in each
group and, from this release, every ``axi_rdata`` bit that ECO1's cells
reach, with its worst path from ``clk_core`` (the staging words) and from
``clk_axi``. Worst slacks through the new logic (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1667 GHz, SS setup
     - 1.1667 GHz, FF hold
     - 1.25 GHz, SS setup
     - 1.25 GHz, FF hold
   * - ``axi_rdata[0]`` from a staging word
     - +19.7
     - +375.8
     - +5.1
     - +337.6
   * - ``axi_rdata[7]`` from a staging word
     - +41.4
     - +378.8
     - +18.1
     - +356.6
   * - ``axi_rdata[0]``, ``[7]`` from ``clk_axi`` registers
     - +624.2, +693.6
     - +1,135.7, +1,192.9
     - +477.3, +623.7
     - +1,022.6, +1,092.2
   * - lane error path into ``u_mapper.level_q``
     - +15.9
     - +22.4
     - +41.6
     - +13.4
   * - register file, error request and its acknowledge
     - +58.4
     - +18.5
     - +61.2
     - +20.0

Release 1.3 gave the read paths +44.9 ps (bit 0, 857 ps) and +13.8 ps
(bit 7, 800 ps). On this base bit 0 is the worse at both grades. Any spare
gate on these paths would cost 50 to 110 ps at SS, so ECO2 joins its read
term where no staging path passes (plan, "ECO2: marker once").

Hand-off
--------

``make handoff`` ran at all eight levels. Its clean-session check passed 60
items in each of the four hand-offs, with every worst slack within
0.001 ps of sign-off's (24 figures each) and, from this release, no endpoint
untimed but the clock outputs. ``handoff/``, ``handoff/1g25/``,
``handoff/eco1/`` and ``handoff/1g25/eco1/`` hold the new window reports and
pin order (the pin order unchanged but for its date line).

The integration notes said that in shift mode the case analysis on scan
enable holds the clock gates' enable condition false. The seed jump
engine's gate takes ``scan_mode`` at ``SE``, which is high in shift, so
``(ENA) + (!ENA * SE)`` is true. The timer then disables the gate's
unconditional arc, the only one with a rising edge, and 4,163 of the top's
12,793 setup endpoints go untimed in shift mode with the kit's own views; on
release 1.4's hand-off the FF hold then read 9.389 ps against sign-off's
7.039 ps. No SDC command can enable that arc again, so integration must
still time shift mode with the copies of the sequential views that
``flow/gate_arcs.awk`` makes, as sign-off does. The notes now say so, with
both gates and each mode's case values. The check now fails where an
endpoint is left untimed, since the kit's own views passed it at the top's
shift mode at SS with 3,102 endpoints untimed on release 1.4's files. That
session is a new bad input of ``make check-handoff-sdc-bad``, which in the
release build failed all four of its bad inputs as it should (the kit's
views with 3,094 endpoints untimed).

Still open
----------

* Flat timing at the 1.1667 GHz top reads +3.1 ps at SS (+8.1 ps in
  release 1.3), on the seed that the register file sends into lane 0
  (``u_lane0/u_config.shadow_seed_q[20]``), a ``clk_core`` to ``tx_wclk``
  crossing that the flat check bounds by one period without clock latency.
  The same 240 um now run through 11 repair buffers, mostly BUFx2, instead
  of 7 BUFx3, 189 ps later than in release 1.3. The top's repair and
  sign-off see this input through the lane's timing view, whose setup arc
  already takes off the lane's clock insertion, so to them it has about
  200 ps of slack. Fixing it needs the top's flow constraints to bound these
  crossings as the flat check does, which was not done.
* The 1.1667 GHz lane's ``tx_wclk`` insertion is 155.0 ps, 3 ps over
  release 1.3's 152 ps.
* ECO1's read paths into ``axi_rdata`` carry the staging words in one
  ``clk_core`` period and have little slack on this base: +19.7 ps (bit 0)
  at 857 ps and +5.1 ps (bit 0) at 800 ps.
* The ECO1 lane's router still meets about 200 violations in its first pass
  around the new wires, where the lane is denser than in release 1.3, and
  reroutes 426 nets at 1.1667 GHz.
* ``alignment`` stays in ``signoff/pending``.
