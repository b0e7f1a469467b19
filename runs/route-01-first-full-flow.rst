.. ============================================================================
.. route-01-first-full-flow.rst    first clock tree, route and sign-off
.. ============================================================================

=================================================
route-01: first full flow and first full sign-off
=================================================

1. Run
======

The clock tree, routing, ECO, fill, GDS and views ran for the first time on
commit 80c170d with 8 threads (`make gds views insertion-delay`), followed
by the whole sign-off command with 14 jobs.

2. Results
==========

The table gives the layout figures of the finished block. Setup is at the
slow corner, hold at both corners, with propagated clocks and extracted
parasitics.

=================================  ==========
Figure                             Value
=================================  ==========
Worst setup slack, slow            +0.496 ns
Total negative slack               0
Worst hold slack, fast             +0.046 ns
Worst hold slack, slow             +0.203 ns
Slew, capacitance, fanout misses   0
Router and antenna violations      0
clk insertion delay (limit 2.7)    2.158 ns
clk register skew                  0.53 ns
SRAM clock lead on the flops       0.40 to 0.60 ns
pclk insertion delay               1.067 ns
=================================  ==========

3. Sign-off
===========

Every check that finished passed except electrical, which failed one item,
port_buffers, on rst_n. The buffer that port buffering gave rst_n was later
removed by timing repair after the clock tree as useless, because the pin
reaches only the asynchronous clears of its reset synchronizer. The DRC
check with the kit's extra rules had not finished after 40 minutes and the
run was stopped, so drc, goals and record gave no verdict
in this run.

4. Fix
======

Commit 54fed30 keeps one buffer on each reset pin, rst_n and presetn, with
dont_touch from placement on. The run record route-02 gives the rebuilt
block and its sign-off.
