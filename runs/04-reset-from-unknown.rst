Four-state reset simulation of the top's netlist
================================================

The project's reset check (``make check-reset``) simulates the synthesized
top with the four lanes' netlists from an all-unknown start, asserts and
releases each reset alone and all together, and requires every control
output to be known and every ``tx_data`` bit to be the idle code after each
release.

Before: 20 passed, 4 failed. After power-on and after ``rst_core_n``,
``marker_out`` stayed unknown and ``tx_data0`` to ``tx_data3`` were not idle.
The RTL simulation passed the same test, because the RTL treats an unknown
reset more kindly than the gates do.

Cause: from an unknown start, the ``clk_axi`` divider has no known edges
until the ``clk_core`` copy of ``rst_core_n`` releases it, so the register
file reset only two or three ``clk_core`` cycles after run control had left
reset. Run control then sampled unknown command toggles and ``running``
stayed unknown. The lanes' shadow reload had the same race against the
register fields.

Fix: the register file and every ``clk_core`` unit that reads it share the
AND of both synchronized copies of ``rst_core_n``, and the lanes take that
reset through one ``clk_core`` flop, so they reload reset fields. After: 24
passed, 0 failed on a freshly synthesized netlist.

Not covered: the check runs zero-delay; it says nothing about the timing of
the reset paths, which sign-off's recovery and removal checks cover.
