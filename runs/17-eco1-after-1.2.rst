ECO1 after release 1.2
======================

Release 1.2's run record left three weak points in the 1.1667 GHz ECO
levels: the ``clk_axi`` skew that the top's new synchronizers brought, a rule
for the error's word that was read off RTL simulations, and FIR saturation
that no test asserted. This record gives the cause and fix of each. The
released levels are unchanged. The figures are from the working build at
commit ba2aff3 and later. The release run at f62033d rebuilt the same final
DEF at both ECO levels and repeated every figure here (run record "Releases
1.2.1 and 1.3").

Clock leaves
------------

Release 1.2's record said that the seven new ``clk_axi`` leaf buffers hang
one level below the released leaves. That was wrong. ``flow/functional_eco.tcl``
drove each new buffer from the input net of the nearest released leaf
buffer, so each was a sibling of the released leaves, at the same depth. We
read the released tree first. ``clk_axi`` runs from the divider's mux through
``clkbuf_0`` to four branch buffers ``clkbuf_2_0`` to ``clkbuf_2_3`` and then
21 leaf buffers of 26 to 42 flops each, all in the register file between
x = 264 and 372 um. No leaf is a clock gate or divider output. The four
acknowledge synchronizers' first places came from the lane pins that feed
them, at x = 128, 246, 366 and 483 um on the lanes' north edges, 130 um to
190 um from the nearest leaf. Each got a leaf buffer beside it, driven by
branch net ``clknet_2_1`` or ``clknet_2_3``, whose pin boxes grew from
35 um and 30 um to 221 um and 158 um.

The clock path to the latest sink shows the wire. From the released top's
branch buffer to the new leaf buffer's input, at SS and at FF:

.. code-block:: text

        8   52.5   50.4   32.9  297.9 ^ clkbuf_2_1__f_net9500/Y (BUFx12f_ASAP7_75t_L)
                  200.0   62.4  360.4 ^ eco1_clock_leaf_0/A (BUFx16f_ASAP7_75t_L)
        1    0.6   16.6   42.0  402.4 ^ eco1_clock_leaf_0/Y (BUFx16f_ASAP7_75t_L)

        8   56.1   17.6   17.5  146.5 ^ clkbuf_2_1__f_net9500/Y (BUFx12f_ASAP7_75t_L)
                  196.2   62.3  208.8 ^ eco1_clock_leaf_0/A (BUFx16f_ASAP7_75t_L)
        1    0.7   11.1   23.5  232.3 ^ eco1_clock_leaf_0/Y (BUFx16f_ASAP7_75t_L)

The branch wire adds 62 ps at both corners with a 200 ps slew at the new
buffer's input, and the slow edge makes the buffer itself 10 ps slower than
the released leaves. A delay that does not move with the corner is a wire's.
The branch's 52.5 fF also slowed every sibling leaf a little.

The ECO now gives each new register a released leaf of its own tree: the
leaf whose buffer lies nearest and that has load to spare, up to the most
flops that the tree builder gave any leaf of that tree (42 at the top's
``clk_axi``). A register more than 20 um from that buffer moves next to it,
and the new gates are placed again around the registers, so the data wires
take the distance. The reach of 20 um and the clock slew limit stay as
release 1.2 found them necessary, and the script stops if a register ends
more than 20 um from its leaf buffer after legalization. The patch stage
reports each move:

.. code-block:: text

   registers moved to their clock leaf 7, farthest from its leaf buffer 14.2 um
     u_regs.u_error_ack_sync.stage1_reg\[0\]$_DFF_P_ 192.4 um to clkbuf_leaf_8_net9500
     u_regs.u_error_ack_sync.stage1_reg\[1\]$_DFF_P_ 76.5 um to clkbuf_leaf_7_net9500

The same path now ends on a released leaf:

.. code-block:: text

        4   13.5   21.1   27.3  292.3 ^ clkbuf_2_1__f_net9500/Y (BUFx12f_ASAP7_75t_L)
                   21.6    1.7  294.0 ^ clkbuf_leaf_8_net9500/A (BUFx16f_ASAP7_75t_L)
       42   26.5   29.7   30.8  324.8 ^ clkbuf_leaf_8_net9500/Y (BUFx16f_ASAP7_75t_L)

In the lane every new register was already within 11 um of a leaf with load
to spare, so nothing moved there, and the lane gained no leaf buffer in
either release.

Clock figures (``make check-clocks``, SS and FF, without derates, in ps):

.. list-table::
   :header-rows: 1

   * - Tree, corner
     - Release 1.1
     - ECO1, release 1.2
     - ECO1, release 1.2.1
   * - Lane ``clk_core`` skew, insertion, SS
     - 3.5, 100.3
     - 3.5, 100.3
     - 3.5, 100.5
   * - Lane ``tx_wclk`` skew, insertion, SS
     - 6.8, 151.7
     - 6.9, 151.8
     - 6.9, 151.8
   * - Lane ``tx_wclk`` skew, insertion, FF
     - 8.3, 91.1
     - 8.3, 91.1
     - 8.3, 91.1
   * - Top ``clk_axi`` skew, insertion, SS
     - 10.8, 334.5
     - 78.2, 402.4
     - 10.5, 334.7
   * - Top ``clk_axi`` skew, insertion, FF
     - 8.5, 170.6
     - 70.1, 232.4
     - 8.5, 170.8
   * - Top ``clk_core`` skew, insertion, SS
     - 29.4, 343.8
     - 29.9, 344.4
     - 31.3, 345.7
   * - Top ``clk_core`` skew, insertion, FF
     - 22.2, 204.2
     - 22.7, 204.6
     - 24.2, 206.1
   * - ``clk_core`` with ``clk_axi``, skew, SS and FF
     - 29.4, 42.1
     - 88.0, 70.1
     - 31.3, 43.9

``clk_core`` at the top reads 1.9 ps more skew and insertion than released,
at its latest sink ``u_bcast2.pat_data[42]``, which the ECO does not touch.
We did not trace the cause. The router rerouted 970 nets, among them
neighbours of that tree's wires.

Patch size
----------

The top's synthesis reads the ECO lane's views, which changed slightly with
the lane's repair, so the top patch differs from release 1.2's by a few
gates. The top now adds 106 cells (94 gates and 12 flops) and no leaf
buffer. The synchronizers' data wires now run from the lanes to the register
file, and the router rerouted 970 nets, 2.3 times the 419 that the patch and
its repairs changed, against 1.9 times in release 1.2. The goals of
``signoff/ppg_top_eco1.toml`` follow from the new patch's size with that
factor, and the reasons are in the file. The top's repairs added 73 cells,
so it gained 179 in all and lost the same 28 gates as in release 1.2. The
lane's patch is the same 15 cells as in release 1.2, and its repairs added
three hold buffers (two in release 1.2), so it gained 18 cells, with 58 nets
rerouted.

The error's word
----------------

The specification now derives word i from the stage counts of the pipeline
(*Bintulu-PPG interface*, "Bit error insertion"): broadcast register, lane
input register and buffer write on ``clk_core``, the two flops of each
synchronizer, the buffer's output register and the source select on
``tx_wclk``. With both first synchronizer flops taking edge E's values at
the same ``tx_wclk`` edge, the error is pending while ``w_i`` leaves the
buffer, with ``i = E - M - d - 2 - a``, as release 1.2 stated it. The RTL
runs agree: the lane bench's test ``error_early`` checks, for each of its
requests, that the bench's word i equals the specification's, with d read
from ``sts_distance``, and every error test of both benches finds exactly
one placement with the reach derived from the same stages (below).

Which ``tx_wclk`` edge takes the request, against the one that takes the
pointer of the same ``clk_core`` edge, depends on the two arrivals at the
first flops. The new own check ``check-error-word`` times them flat across
the levels, with the 5% derates of the SDC, and takes each flop's setup and
hold at its own slews. For each first flop it takes the data's arrival at D
from the ``clk_core`` source edge that launched it, rising or falling, less
the capture clock's arrival at CLK from the ``tx_wclkK`` port, earliest data
against latest clock and the reverse. For lane 2 at FF that gives the
request 185.5 to 244.6 ps and the pointer's three bits 140.1 to 200.4 ps.
Request after pointer, in ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS
     - FF
     - Words possible
   * - 0
     - +319.5 to +611.3
     - +128.8 to +261.7
     - i, i + 1
   * - 1
     - +99.0 to +358.7
     - +22.6 to +143.1
     - i - 1 (FF), i, i + 1
   * - 2
     - +26.2 to +275.9
     - -14.8 to +104.5
     - i - 1, i, i + 1
   * - 3
     - +147.6 to +407.5
     - +40.5 to +165.4
     - i, i + 1

The request crosses the top from the register file, which sits above lane
2, and the pointer stays inside the lane, so lane 2 sees the shortest request
wire. At FF its request can reach the flop 15 ps before the pointer, and
with both flops' setup and hold of about 26 ps the error can then land in
word i - 1. No constraint could exclude this without delay cells on the
request path, and a minimum delay that held at FF and at SS together would
rest on this layout's clock insertions, not on a bound of the constraints.
The specification therefore states the range that the arrivals allow: words
i - 1, i and i + 1. Words i - 2 and i + 2 cannot occur: the request never
leads the pointer by more than 15 ps, nor lags it by more than 611 ps, which
leaves at least 816 ps and 206 ps to the limits of one period less both
windows. The check fails where either limit is crossed, and on its bad input
(forty delay cells ahead of lane 2's request flop).

The top bench now tries all three placements, and exactly one of them must
explain each run. The lane bench's new test ``error_early`` changes
``cfg_error`` ahead of a ``clk_core`` edge so that the lane takes it one
``tx_wclk`` edge before the pointer, and finds the error in word i - 1. The
design review's row E6 records the case.

The bench's reach, the ``tx_wclk`` edges from the request's edge to the word
at the ``tx_data`` port, is now the sum of named stage counts in both bench
packages: the two synchronizer flops, the mapper's source register and its
three prefix and carry registers, the rotator's two, the FIR's two and the
output register, 10 edges counted from edge E, the edge at which
``axi_bvalid`` rises. Release 1.2's bench counted 12 from the edge that
accepted the write, one ``clk_axi`` cycle (two ``clk_core`` edges) before E,
so the two agree. With the range still i to i + 1, a reach of 11 or 12
failed the top bench's run ``errors``, and 9 failed only ``error_early``.
With the range i - 1 to i + 1, a reach of 11 fails ``error_early`` (118
failures) while ``errors`` and the lane's ``error_run`` pass, because the RTL
always gives word i, which lies inside the range either way.

Saturation
----------

Both benches now fail an error test in which a DAC code that the error
changes saturates in any placement that they try, and name the test, lane
and word. Every error test of both benches passes it. One bad input, kept
out of CI, raises lane 0's main tap in ``error_sources`` into saturation, and
the bench fails on it.

What stays open
---------------

* Word i - 1 rests on this layout's arrivals at FF. The check times every
  ECO layout, but only at SS and FF.
* The 1.9 ps rise of ``clk_core`` skew at the top is not explained.
* With three placements allowed, the top bench no longer tells a reach one
  edge off from the right one. Only the lane bench's ``error_early`` checks
  the reach against the specification's rule.
