.. ============================================================================
.. grade-01-trial.rst    release 1.4's flow at the 8.00 ns grade
.. ============================================================================

=====================================================
grade-01: release 1.4's RTL and flow at 8.00 ns
=====================================================

1. Run
======

The 125 MHz grade closes the block of release 1.4 at 8.00 ns. Before any
change, the RTL, layout scripts and settings of release 1.4 were run with
the functional clock at 8.00 ns (commit 34efa95, which changes only the
period in the functional constraints and the design description), from
synthesis to the final DEF on 8 flow threads. The sign-off command's timing
check ran on the final DEF (``signoff run --only slack``), and ``make
margins`` and ``make class-paths`` read its endpoint slacks and worst paths.
The timing with fill (``make fill-timing``) ran on the same layout.

The first build folder of the trial was partly rebuilt by a later make,
after the layout scripts had changed, and its databases were deleted. Its
sign-off timing, fill timing and class paths had been taken before. The
insertion delay was measured on a rebuild of commit 34efa95 in a clean
clone, whose routed slack equals the first build's (+0.324 ns and
+0.032 ns).

2. Stages
=========

Synthesis gave 57,072 cells, 8,639 of them registers (56,747 cells for
release 1.4 at 8.70 ns), and estimated 0.22 ns to spare. The flow's own
worst slack by stage is given in the table below (ns, setup at slow and
hold at fast). The global-route estimate leaves out the slow corner's wire
spread, which the extraction carries, so it reads 0.36 ns above the routed
figure.

==================================  ==========  =========
Stage                               Setup       Hold
==================================  ==========  =========
Placement                           +0.305      -
Clock tree and repair               +0.303      +0.046
Global route, before repair         +0.130      -0.136
Global route, after repair          +0.688      +0.065
Routed and extracted                +0.324      +0.032
Sign-off                            +0.324      +0.032
==================================  ==========  =========

The final global route has no overflow, and the router and the antenna
check left no violation.

3. Margins by class
===================

The worst setup path of each class at slow, from ``make class-paths``
(ns). Launch is the clock-to-output of the start point, heavy nets the
delay of stages that drive 100 fF or more, and skew the capture clock less
the launch clock.

============================  ======  ======  ======  ==========  =====
Class                         Slack   Stages  Launch  Heavy nets  Skew
============================  ======  ======  ======  ==========  =====
advance                       +0.324  23      0.81    1.65        -0.35
clock-gate enable             +0.511  18      0.36    0.00        -0.77
regression sums and products  +0.532  23      0.36    0.00        -0.10
SRAM address and data         +0.545  11      0.36    4.75        -0.61
SRAM read                     +0.663  3       6.79    0.00        +0.26
port                          +0.785  21      -       0.23        -
expansion                     +0.805  30      0.52    0.00        -0.12
gain multiplier               +0.814  33      0.48    0.00        -0.16
injection                     +0.890  36      0.46    0.00        -0.20
reciprocal refinement         +0.980  34      0.50    0.00        -0.18
crossing                      +1.132  7       -       0.09        -
============================  ======  ======  ======  ==========  =====

The worst hold endpoint is a scan input in u_pyr2 at +0.032 ns, and the
worst functional hold endpoint +0.057 ns (u_pyr2.write_data).

4. Causes
=========

The classes fall into three kinds, named from the paths themselves.

Drive on long nets. The advance class (the sequencer's column count into
the ring addresses of u_seq.u_ring_ctrl) loses 0.82 ns in the launch
register, fe_col[7], which drives 234 fF at a slew of 0.62 ns, and 0.84 ns
in an and2_2 that drives 262 fF. The SRAM address class (u_seq.advance into
the memory enable of u_hist) loses 4.75 ns in four small cells, a21o_1 and
inv_1 among them, that each drive 126 to 299 fF across the floorplan. The
regression class (u_seq.fe_line into u_regr's expansion address) has an
a21oi_1 and a buf_1 on 82 and 96 fF, 1.7 ns between them. All three start
in the sequencer in band A west and end in other units, so their nets are
long, and the repair had sized them for the wire capacitance of its
estimate, which is below that of the extraction at slow.

Clock skew. The capture register of the advance path sits behind a clock
gate of u_ring_ctrl and is clocked 0.35 ns before the launch register, and
a clock gate's enable is always checked at the gate, which the tree reaches
0.6 to 0.8 ns before its registers. The skew is that of a tree balanced to
0.2 ns; it is the same kind in release 1.4, where these classes kept over
0.8 ns.

Logic depth and access time. The multipliers, expansion and injection take
30 to 36 stages and keep 0.8 to 1.0 ns at 8.00 ns. The SRAM read path is
the kit's access time, 6.79 ns from A_CLK to A_DOUT at slow, with the SRAM
clocks 0.26 ns ahead of their data registers.

5. Fill and insertion delay
===========================

With the GDS fill taken as grounded, the block misses setup at 8.00 ns by
20 ps on a single endpoint, ring0_address[8] of the advance class, and with
the kit's cell library 0.1.4 as well by 276 ps (``make fill-timing``):

.. code-block:: text

   run                mode   corner    setup  setup TNS     hold  hold TNS
   nofill_platform    func   slow      0.324      0.000    0.224     0.000
   nofill_platform    func   fast      1.488      0.000    0.032     0.000
   fill_platform      func   slow     -0.020     -0.020    0.217     0.000
   fill_platform      func   fast      1.449      0.000    0.022     0.000
   fill_kit           func   slow     -0.276     -0.556    0.171     0.000
   fill_kit           func   fast      1.422      0.000   -0.003    -0.003
   fill moves func at slow: setup -343.7 ps, hold -6.1 ps
   total net capacitance at nominal: 565.36 pF without fill, 617.10 pF with it (+9.15%)

The fill costs the advance path 344 ps, more than its share of the 9.15%,
because the path's heavy nets have small drivers. The clock reaches its
latest pin 1.960 ns after the clock port at slow, and 2.107 ns with the
fill, inside the limit of 2.7 ns (release 1.4: 2.431 and 2.625 ns).

6. Plan
=======

The fill costs most where heavy nets have small drivers, which are the
drive-limited classes, and the logic-deep classes keep 0.8 ns or more. The
fixes therefore go to the repair, not to the RTL:

- estimates at every stage carry the slow corner's wire spread (1.12) and
  the fill's measured 9%, so that placement, tree and global-route repair
  size the heavy nets for the filled block at slow;
- the routed repair extracts with the fill's capacitance at slow, so that
  the ECO stage closes setup against it;
- the margin of repair at global route, 0.8 ns since release 1.3 to stand
  for the unseen fill, falls to 0.4 ns, since the estimate now carries it.

The clock tree, regions and RTL stay. The SRAM read path, whose access
time the design cannot shorten, keeps 0.66 ns and is watched in the next
run. Run record grade-02 gives the result.

7. Not checked
==============

The trial stopped at the final DEF and its timing: the GDS was written
for the fill timing, but no DRC, LVS, power or other sign-off check ran on
it.
