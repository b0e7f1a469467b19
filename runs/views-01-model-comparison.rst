.. ============================================================================
.. views-01-model-comparison.rst    hand-off views against the flat block
.. ============================================================================

==================================================
views-01: Liberty models and abstract against flat
==================================================

1. Run
======

The block was built from an empty folder on commit 52e4fd2 with
`make gds views` on 4 threads (95 s). The views were then written with commit ea1c7a9 and checked with
commit 5a81f20 by `make check-abstract compare-views`, which took 4 s after
the views. The flow's own timing after fill gave setup +0.173 ns at slow and
hold +0.045 ns at fast, as in route-03.

2. Views
========

Each Liberty model is written in a session that loads one corner and one
mode, from copies of the mode constraints without the set_driving_cell
lines. The table lists the models.

======================================  =====  ======  =====================
File and library                        Mode   Corner  clk minimum period
======================================  =====  ======  =====================
pansharp_func_slow_1p08V_125C.lib       func   slow    8.527 ns
pansharp_func_fast_1p32V_m40C.lib       func   fast    3.576 ns
pansharp_shift_slow_1p08V_125C.lib      shift  slow    8.527 ns
pansharp_shift_fast_1p32V_m40C.lib      shift  fast    3.576 ns
======================================  =====  ======  =====================

The func models hold test_mode and scan_en at 0 and the shift models hold
both at 1 with the resets released, so neither carries an arc of test_mode,
scan_en, rst_n or presetn in shift. The shift models time scan_in and
scan_out against the 10 ns shift budgets. The cell is pansharp in every
library, so the top loads one mode's library at a time.

3. Method
=========

The flat figures come from the final database with the parasitics of the
finish stage, one mode and corner in a session, under the committed mode
constraints as the sign-off command reads them. The model figures come from
a fresh session that reads the technology LEF, the abstract, the cell
library of the corner and one model, and times a top with the block as its
only instance under the same mode constraints.

The port budgets count from the mean clock arrival at the block's
registers, which the constraints take as the register nearest the mean. At
the top, clk and pclk clock only the neighbours, with a source latency equal
to the early and late arrival of that register in the flat block, and the
block's clock pins hang on ports of their own with the same period,
uncertainty and driver. The table gives the reference arrivals, which are
the same in func and shift.

======  ======  ============  ============  ============
Clock   Corner  Early (ns)    Late (ns)     Mean (ns)
======  ======  ============  ============  ============
clk     slow    2.004         2.264         2.134
clk     fast    0.868         0.993         0.930
pclk    slow    0.885         1.014         0.949
pclk    fast    0.380         0.436         0.408
======  ======  ============  ============  ============

A top that clocks the neighbouring registers at these arrivals sees the
port budgets of the specification at the block's pins.

4. Comparison
=============

`make compare-views` holds each model figure to the flat one within 10 ps
and fails otherwise. Slack is compared with the flat block timed without
common path pessimism removal, because the model at the top has no clock
path in common with its neighbours. The table gives the func mode at slow,
with the flat figure as sign-off reads it in the first column.

==============  =====  ==========  ===========  ==========  ==========
Port group      Check  Flat (ns)   No CRPR      Model (ns)  Diff (ps)
==============  =====  ==========  ===========  ==========  ==========
pan inputs      setup  3.0079      3.0079       3.0124      +4.5
pan inputs      hold   0.3215      0.3215       0.3162      -5.3
pan_ready       setup  3.8971      3.8482       3.8417      -6.5
pan_ready       hold   0.4621      0.4132       0.4179      +4.7
MS inputs       setup  0.9566      0.9566       0.9600      +3.4
MS inputs       hold   0.4260      0.4260       0.4212      -4.8
ms_ready        setup  3.9436      3.8947       3.8882      -6.5
ms_ready        hold   0.4162      0.3673       0.3720      +4.7
out_ready       setup  1.2189      1.2189       1.2235      +4.6
out_ready       hold   0.5966      0.5966       0.5911      -5.5
out outputs     setup  2.8544      2.7539       2.7453      -8.6
out outputs     hold   0.5679      0.4674       0.4702      +2.8
APB inputs      setup  6.2198      6.2198       6.2214      +1.6
APB inputs      hold   0.3760      0.3760       0.3737      -2.3
APB outputs     setup  4.8128      4.7564       4.7516      -4.8
APB outputs     hold   0.3165      0.2601       0.2618      +1.7
==============  =====  ==========  ===========  ==========  ==========

The table gives the largest difference of each mode and corner over the
port groups held to 10 ps, and the clock latency without derates.

=====  ======  ==============================  ================
Mode   Corner  Largest slack difference (ps)   Latency (ps)
=====  ======  ==============================  ================
func   slow    -8.6 (out outputs, setup)       +5.4 (clk max)
func   fast    -5.1 (out outputs, setup)       +3.8 (clk max)
shift  slow    -8.7 (out outputs, setup)       +5.4 (clk max)
shift  fast    -5.1 (out outputs, setup)       +3.8 (clk max)
=====  ======  ==============================  ================

In shift the scan groups came within 6.7 ps (scan_out on clk, setup at
slow) and the functional ports within 8.7 ps. Every one of the 92 compared
figures passed. The run on a bad input, the slow func model in place of the
fast one, failed 25 figures, for example:

.. code-block:: text

   func   fast  setup  pan_ready  4.5068  4.4847  2.7669  -1717.8  FAIL within 0.010
   view comparison: 25 of 92 figures outside tolerance or not compared

5. Differences and causes
=========================

The clock reaches the model's registers about 5 ps later than the flat
block's at slow (2 to 4 ps at fast). The driver on the clock port sees the
whole clock input net as the model's lumped pin capacitance (0.040 pF),
where the flat block's net resistance shields part of it, so its delay is
2 to 3 ps longer and its slew larger, which the model's clock tree table
turns into a few more picoseconds. The model therefore reads input setup
and output hold about 5 ps better, and input hold and output setup about
5 ps worse. The output groups lose up to 3 ps more in the output arcs'
load tables. A Liberty pin has no other form of load, so this stays.

The flat block credits the clock path that a port register shares with the
reference register, 9 to 120 ps on the output groups (pan_ready, ms_ready,
out outputs, APB outputs, and scan_out in shift). A model has no such common
path at the top, so the model is that much more pessimistic than sign-off
on those groups. The check compares against the flat block without the
credit, and both columns stand in the tables.

The model's clock tree delay is written without derates, and the top's
timer adds it at the clock pin without derating it. The model therefore
reports the clk insertion delay at slow as 2.350 ns against the flat block's
2.459 ns with its 5% late derate (and 1.447 against 1.372 ns early). Without
derates on both sides the figures agree within 5.4 ps, and the check holds
them so. The setup and hold arcs carry the derates, and the output arcs are
derated by the top like any cell, so slack is not affected. The figure of
the specification's 2.7 ns limit is the flat block's 2.459 ns
(`make insertion-delay`).

The func constraints bound rst_n, presetn, scan_in and scan_out with
set_max_delay -ignore_clock_latency. A model's arcs count from the block's
clock pin, so their slack differs from the flat block's by the latency of
the register at the port: +0.85 to +2.07 ns on the inputs and -1.00 to
-2.24 ns on the outputs at slow. The check holds each such difference within
the latency range of its clock. None of these ports has a budget in the
specification, and the top must constrain the resets and the func-mode scan
ports in its own way.

Two hazards of model writing did not show with the layout tool in use. A
model written from the constraints with set_driving_cell came out
byte-identical, so the driver lines are removed only to keep the flow safe
with a timer that counts them. A fast model written with the slow corner
loaded as well differed only in the minimum period of clk and pclk (8.527
and 6.024 ns instead of 3.576 and 2.571 ns), and the sessions of one corner
each keep it right.

6. Abstract
===========

`make check-abstract` reads the final DEF and the abstract and passed:

.. code-block:: text

   pass  outline: 2594.880 x 1632.960 um, equal to the die
   pass  pins: 231 signal pins equal to the layout's, each on its edge and layer
   pass  supply: VDD 43, VSS 43 straps on TopMetal1
   pass  obstructions: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 blocked over the die; nothing above TopMetal1

Each signal pin equals the layout's pin, shape for shape, lies on the edge
of its interface (pan and MS west, output east, APB, interrupt, clocks and
resets north, test south) on Metal3 at the west and east and Metal2 at the
north and south, so the band and column spans that the floorplan check holds
on the placed design hold here too. flow/views.tcl needed no change for the
abstract. A copy with clk moved 1 um off the north edge, VSS on Metal5 and
the TopMetal1 blockage removed failed with 5 failures in 4 rules.

7. Not checked
==============

The models carry no arc of scan_en or test_mode, because both modes hold
them constant. The timing of a scan_en change before capture is therefore
in no view, and the top must time it flat or on its own. The minimum period
and pulse width arcs of the models were read but not compared. The layout
tool leaves path exceptions with -to out of the models (LPN-0006), which
affects only the scan_out bound in func and the functional output bound in
shift, and the top sets those. No typical-corner model was written. The
routing of a top against the abstract was not tried, so access to the pins
under the full-layer blockages is not shown, and the cut layers of the
abstract were not checked. The SRAM timing in the models rests on the
kit's SRAM Liberty at each corner. Every figure here belongs to the layout
of commit 52e4fd2 and must be taken again on a new layout.
