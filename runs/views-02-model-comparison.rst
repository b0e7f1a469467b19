.. ============================================================================
.. views-02-model-comparison.rst    hand-off views on the new clock tree
.. ============================================================================

====================================================
views-02: Liberty models and abstract on a new tree
====================================================

1. Run
======

The block was rebuilt on commit cfe23fc, which carries the clock tree, cell
library and extractor changes of commit a526e6d, with `make gds views` on 4
threads (146 s, synthesis kept from the earlier build of the same RTL and
constraints). The flow's own timing after fill gave setup +0.707 ns at slow
and hold +0.075 ns at fast. The views were written by flow/views.tcl as of
cfe23fc, which reads the cell Liberty that the flow settings name (revision
0.1.3 of the flow platform) in every session, and were checked with commit
bef0e94 by `make check-abstract compare-views` (9 s).

Before bef0e94 the same views failed 10 of 92 figures, all at slow.

2. Views
========

The models are written as in views-01. The table lists them with the
minimum periods that they give.

======================================  =====  ======  =========  ==========
File and library                        Mode   Corner  clk (ns)   pclk (ns)
======================================  =====  ======  =========  ==========
pansharp_func_slow_1p08V_125C.lib       func   slow    7.993      4.687
pansharp_func_fast_1p32V_m40C.lib       func   fast    3.345      1.956
pansharp_shift_slow_1p08V_125C.lib      shift  slow    7.993      4.686
pansharp_shift_fast_1p32V_m40C.lib      shift  fast    3.345      1.956
======================================  =====  ======  =========  ==========

The reference registers of the port budgets are clocked at the arrivals in
the table, the same in func and shift.

======  ======  ============  ============  ============
Clock   Corner  Early (ns)    Late (ns)     Mean (ns)
======  ======  ============  ============  ============
clk     slow    1.763         1.948         1.856
clk     fast    0.800         0.884         0.842
pclk    slow    0.919         1.016         0.968
pclk    fast    0.387         0.428         0.408
======  ======  ============  ============  ============

3. Cause of the larger differences
==================================

The new tree places each root buffer (sg13g2_buf_16) well inside the die,
about 340 um from the clk pin and 380 um from the pclk pin, so the net from
each clock pin to its root carries 40 and 47 fF of wire at slow. The models
give the clock pins the whole net as pin capacitance. The table compares
the slow models of both layouts.

=====  ======================  ======================  ==================
Clock  views-01 pin load (fF)  views-02 pin load (fF)  Driver delay (ps)
=====  ======================  ======================  ==================
clk    40.2                    56.6                    63 to 70
pclk   20.6                    63.0                    69 to 76
=====  ======================  ======================  ==================

The driver delay is that of the port driver of the constraints
(sg13g2_buf_4) in the flat block, early to late. The top's timer sees the
model's pin as one lumped capacitance, where the flat block's net
resistance shields part of it, so the same driver is 4.6 to 7.8 ps slower
on the model side (lumped pin load in the comparison). With the model's own
1 to 3 ps this moved the clock latencies at slow by 8 to 10 ps and the port
slack by up to 13 ps, past the 10 ps of the check on out outputs, APB
outputs and APB inputs.
The cell Liberty and the parasitics were the same on both sides: every
session read the flow platform's cell library and the SRAM library of the
kit, and the flat and model-writing sessions read the same SPEF of the
finish stage.

The bound of the resets and func-mode scan ports compared the model's
shift, which is the latency of the port register counted from the block's
clock pin, with the flat clock latency, which counts from the input of the
port driver. The pclk driver delay of 69 ps put the presetn synchronizer
(shift 0.830 ns) below the range of 0.885 to 1.048 ns. In views-01 it had
passed 2 ps above the low end of the range.

4. Comparison
=============

Each session now records the driver delay at each clock pin and the total
capacitance of each clock net. `make compare-views` applies the rules in
the table, with 10 ps as tolerance.

=========================  ================================================
Figure                     Rule
=========================  ================================================
Clock pin load             Model pin within 1 fF of the flat clock net
Driver delay               Printed, not held
Clock latency              Underated, less the driver, within 10 ps
Budgeted port groups       Slack difference less the drive difference,
                           within 10 ps
Groups without latency     Shift within the clock's latency range less the
                           driver, widened by 10 ps
=========================  ================================================

The drive difference is taken out by the direction of the group. A later
clock at the model's pin gives inputs more setup and less hold slack, and
outputs less setup and more hold slack, so the early difference applies to
input setup and output hold, and the late one to input hold and output
setup. The correction rests on the model's clock pin load, which the load
rule holds to the flat net. The table gives the func mode at slow.

==============  =====  ==========  ==========  ==========  =========  ==========  =========
Port group      Check  Flat (ns)   No CRPR     Model (ns)  Diff (ps)  Drive (ps)  Rest (ps)
==============  =====  ==========  ==========  ==========  =========  ==========  =========
pan inputs      setup  3.2330      3.2330      3.2400      +7.0       +4.9        +2.1
pan_ready       setup  4.1681      4.1116      4.1021      -9.5       -5.3        -4.2
MS inputs       setup  1.7881      1.7881      1.7939      +5.8       +4.9        +0.9
ms_ready        setup  3.9392      3.8828      3.8736      -9.2       -5.3        -3.9
out_ready       setup  1.5156      1.5156      1.5229      +7.3       +4.9        +2.4
out outputs     setup  3.1362      3.0344      3.0230      -11.4      -5.3        -6.1
APB inputs      setup  6.7859      6.7859      6.7953      +9.4       +7.1        +2.3
APB outputs     setup  5.1675      5.1418      5.1285      -13.3      -7.8        -5.5
pan inputs      hold   0.4013      0.4013      0.3935      -7.8       -5.3        -2.5
pan_ready       hold   0.3839      0.3274      0.3347      +7.3       +4.9        +2.4
MS inputs       hold   0.2712      0.2712      0.2636      -7.6       -5.3        -2.3
ms_ready        hold   0.5728      0.5163      0.5233      +7.0       +4.9        +2.1
out_ready       hold   0.7190      0.7190      0.7109      -8.1       -5.3        -2.8
out outputs     hold   0.4206      0.3189      0.3262      +7.3       +4.9        +2.4
APB inputs      hold   0.2928      0.2928      0.2822      -10.6      -7.8        -2.8
APB outputs     hold   0.3405      0.3148      0.3243      +9.5       +7.1        +2.4
==============  =====  ==========  ==========  ==========  =========  ==========  =========

The table gives the largest figures of each mode and corner.

=====  ======  =======================  ====================  ===============  ============
Mode   Corner  Raw slack diff (ps)      After drive (ps)      Latency (ps)     Drive (ps)
=====  ======  =======================  ====================  ===============  ============
func   slow    -13.3 (APB outputs)      -6.1 (out outputs)    +2.8 (clk min)   +7.8 (pclk)
func   fast    -8.3 (APB outputs)       -2.3 (out outputs)    +1.2 (clk min)   +7.0 (pclk)
shift  slow    -13.2 (APB outputs)      -6.2 (out outputs)    +2.8 (clk min)   +7.8 (pclk)
shift  fast    -8.4 (scan_out on pclk)  -2.3 (out outputs)    +1.2 (clk min)   +7.0 (pclk)
=====  ======  =======================  ====================  ===============  ============

All 100 figures passed: the 92 of views-01 and the 8 load rows. The clock
pin loads agreed within 0.1 fF. The presetn and func scan_in groups on pclk
now lie in the range of 0.816 to 0.972 ns from the pin (shift 0.830 and
0.856 ns), and those on clk in 1.135 to 2.013 ns. After the drive
correction the output groups still read 3.9 to 6.1 ps less setup slack at
slow, which the output arcs' load tables add, as in views-01.

Two bad inputs failed. The slow func model in place of the fast one failed
27 of 100 figures, and a copy of the slow func model with the pclk pin at
21 fF failed 8, among them the load rule:

.. code-block:: text

   func   slow  load    pclk              0.0630         -    0.0210         -         -  FAIL within 0.001 pF
   func   slow  setup   apb_in            6.7859    6.7859    6.7154     -70.5     -43.6  FAIL less drive within 0.010
   view comparison: 8 of 100 figures outside tolerance or not compared

5. Abstract
===========

`make check-abstract` passed the four rules of views-01 on this layout
(outline 2594.880 x 1632.960 um, 231 signal pins, VDD 43 and VSS 43 straps
on TopMetal1, Metal1 to TopMetal1 blocked over the die).

6. Not checked
==============

The correction takes out an error of the lumped pin load, and a top that
drives these pins with a driver as weak as sg13g2_buf_4 will see it: the
clock arrives 5 to 8 ps later at the model than in a flat run of the same
top. A stronger clock driver at the top makes it smaller. The items listed
as not checked in views-01 still apply. Every figure here belongs to the
layout of commit cfe23fc and must be taken again on a new layout.
