.. ============================================================================
.. route-02-well-spacing.rst    rebuilt block, first complete sign-off
.. ============================================================================

=====================================================
route-02: first complete sign-off fails well spacing
=====================================================

1. Run
======

The block was rebuilt from an empty folder on commit 21ac3ad with 8 threads
(`make gds views insertion-delay`), and the whole sign-off command ran on it
with 14 jobs and --record. The layout flow took about 8 minutes, and the
sign-off run 42 minutes, most of them in the DRC check with the kit's extra
rules.

2. Layout
=========

The ECO stage of the rebuilt block found one capacitance violation after
routing. Its first round cleared it without any loss of slack, but the stage
kept round 0, because rounds were ranked on slack alone and the two rounds
tied. The rounds are now ranked on negative slack, then on slew, capacitance
and fanout violations, then on total negative slack (commit 21ac3ad).

.. code-block:: text

   round     setup       tns     hold   slew    cap fanout
   0         0.496     0.000    0.046      0      1      0
   1         0.500     0.000    0.064      0      0      0
   kept round 1

The table gives the finished block. Setup and hold are from the flow's own
timing after fill, with extracted parasitics.

=================================  ===============
Figure                             Value
=================================  ===============
Worst setup slack, slow            +0.500 ns
Total negative slack               0
Worst hold slack, fast             +0.064 ns
Worst hold slack, slow             +0.223 ns
Slew, capacitance, fanout misses   0
Router and antenna violations      0
Global route overflow              0
clk insertion delay (limit 2.7)    1.951 ns
clk register skew                  0.291 ns
SRAM clock lead on the flops       0.44 to 0.52 ns
pclk insertion delay               1.094 ns
=================================  ===============

3. Sign-off
===========

Every check passed except drc, which failed three well rules. The run gave
these figures:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 2541 s
         fail rule/NBL.c: 32 of '5.3.NBL.c : Min. PWell width between nBuLay
           regions (different net) is 3.2 um' at (1690.76, 1466.51) ...
         fail rule/NBL.d: 222 of '5.3.NBL.d : Min. PWell width between nBuLay
           and NWell (different net) is 2.2 um' at (1690.76, 1564.92) ...
         fail rule/NW.b1: 412 of '5.1.NW.b1 : Min. PWell width between NWell
           regions (different net) is 1.8 um' at (1690.76, 816.48) ...
   figures: bench_output_pixels_per_cycle=1 synth_cells=56708
     core_area_um2=4.146e+06 power_mw=65.873 period_ns=8.7
     setup_slack_ns=0.82795 hold_slack_ns=0.064923
   SIGNOFF FAIL pansharp (not signed off): 28 passed; failed: drc

4. Diagnosis and fix
====================

Every marker lies in the 1.04 um strip between the east or west end of an
SRAM (x = 59.88, 844.96 or 1690.24 um) and the first standard cell or fill
cell beside it. The rows were cut with a halo of 1 um round each SRAM, so
cells stood 1.04 um from the macro's wells, where the rules ask for 1.8 to
3.2 um. The back-to-back gap of 2 um and the pin-edge keep-outs of 10 um
gave no marker. The halo at the SRAM ends is now 4 um, which keeps every
cell, fill included, beyond the widest of the three rules. The run record
route-03 gives the result.
