.. ============================================================================
.. place-01-first-placement.rst    first placement of the gated netlist
.. ============================================================================

==============================================
place-01: first placement on the planned floor
==============================================

1. Run
======

Synthesis, floorplan, scan replacement, power grid, global placement, scan
stitching and detailed placement ran on commit c5114f3 with 8 threads
(`make flow-ci`, 68 s from an empty folder without the early sign-off). The
outline came from the scan netlist at 54%:

.. code-block:: text

   outline: cells 1034740 um2, macros 1200819 um2, core 2574.72 x 1610.28 um
   outline: band A 421.90 um, band B 421.02 um, east column 894.56 um
   utilization  53.92

2. Results
==========

The table gives the figures at the end of placement, at the slow corner in
func, with scan flops, clock gates, 5% OCV, 0.26 ns uncertainty and ideal
clocks.

===============================  ==================================
Figure                           Value
===============================  ==================================
Worst setup slack                +0.087 ns (target -0.44 or better)
Total negative slack             0
Utilization, start of placement  53.92%
Utilization, after placement     55.05%
Trial global route overflow      7 tracks
Scan chains                      8 x 1,052 to 1,053 flops on clk,
                                 211 on pclk
Floorplan check                  8 rules pass
===============================  ==================================

The worst endpoints were u_regr.g_four_lanes.held_first[33] (+0.087 ns),
u_pyr1.horizontal_inner[30] (+0.104 ns) and u_gain.correction_s7[9]
(+0.114 ns), each one arithmetic stage inside a unit.

3. Decisions
============

Global placement with the unit regions as fences put band A west at 65%,
band B at 54%, band A east at 53% and the east column at 18%. Bands A east
and B were therefore extended 250 um into the east column, where no SRAM row
walls them off. The regions hold the units only through the first global
placement, because the placer closes a region to every other cell and the
repair and clock-tree buffers join none. The west channel and the spine stay
free of logic under hard blockages during legalization, and the blockages are
removed for the clock tree. Port registers are placed first, at the edge of
their band, so that all 292 lie within 100 um of their pins.

4. Not checked
==============

Hold, the clock tree, routing, IR drop and DRC come later in the flow and
were not run here. The equivalence proof covers the functional mode with
scan_en held low.
