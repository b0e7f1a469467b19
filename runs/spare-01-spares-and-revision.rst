.. ============================================================================
.. spare-01-spares-and-revision.rst    spare cells and revision of release 2.1
.. ============================================================================

==============================================================
spare-01: spare cells, metal-programmable revision, 8.00 ns
==============================================================

1. Change
=========

Release 2.1 is release 2.0's block at 8.00 ns with what a metal-only fix
after tape-out needs, and with scan enable and capture timed:

- the ID register's revision field comes from one kit tie cell for each
  bit, kept by synthesis and held by the layout, with a tie cell of the
  other value placed beside each (commit 266ffef, specification section 10);
- 83 groups of spare cells are placed and fixed among the logic after
  global placement and before legalization (commits 6c7c5c2 and acd9477,
  flow/spares.tcl), and ``make spare-check`` holds the finished layout to a
  reach of 200 um from every logic cell to a spare of each function;
- the layout's estimates take the wire resistance of sign-off's extraction
  rules, the cause that run record trace-01 found for part of the
  global-route estimate's pessimism (commit cce92aa);
- scan_en is free in shift with a budget of 0 to 20 ns on each clock (run
  record timing-02), and the functional inputs of capture are listed as
  static crossings in shift (commit bd8f8dc).

The functional constraints, outline, pins, SRAM placement, regions and
clock tree settings are release 2.0's.

2. Spares
=========

The table gives the spare cells of the final layout (``make spare-check``
on the final DEF of run release-2.1).

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Groups                                 83 (51 on the hexagonal grid, 32 added)
Spare cells                            830, 1.18% of 70,158 standard cells
                                       (fill and decaps aside)
Tie cells of the groups                249
Revision ties and their partners       16 and 16
Spare area                             16,531 um2, all spare and tie cells
Farthest logic cell from a spare       184.4 um (nand2), 172.6 to 184.4 um over
                                       the nine functions, limit 200 um
Farthest in u_regs, u_seq and the      139.3 um
reset synchronizers
Spare cells in the channels            99 (floorplan check)
Spare flops off the chains             166
Spare cells moved since placement      0
=====================================  ==========================================

The first candidate placed groups only for the logic that global
placement had put down. Its spare check failed on 13 cells that the tree
and repairs placed later in the west channel and the spine, up to 253 um
from a spare. The groups now also cover points on every eighth row, every
20 um, and may stand in the channels. The thinned placement of ``make
spare-check-fault`` (every odd group taken out) fails the check: 420 spare cells, and 9,978 logic cells beyond 200 um of a
spare a21oi, the farthest at 406.7 um.

The table gives the utilization with and without the spares, as the
floorplan check and sign-off count it (cells and macros over the core).

===============================  =============  ================
Point                            With spares    Without spares
===============================  =============  ================
Start of placement               54.39%         54.00%
After placement                  54.88%         54.48%
Final (sign-off placement)       56.67%         56.27%
===============================  =============  ================

The spares take 0.40 points of the core. Their inputs, clocks and resets
are tied, so they add no switching power. Their leakage was not priced on
its own.

3. Attempts
===========

The table gives the flow's timing of the three layouts that were built on
the way (ns, setup at slow and hold at fast, finish extraction, no fill).

======================================  ==========  ==========  ==========================
Layout                                  Setup       Hold        Spare check
======================================  ==========  ==========  ==========================
Release 2.0 (grade-02)                  +0.581      +0.051      -
71 groups, kit resistances              +0.541      +0.048      failed, 253 um
83 groups, kit resistances              +0.344      +0.063      not run
83 groups, extraction resistances       +0.540      +0.035      passed, 184.4 um
======================================  ==========  ==========  ==========================

The second layout lost 0.24 ns on an SRAM read. u_win's A_DOUT[0] drove a
register 613 um away through one buf_1 with 91 fF, and the repair saw no
need to size it, because the path met. Why the placer put that register
so far from its pin was not traced. The first layout, with fewer groups on
the same grid rows, kept +0.541 ns. The third layout is the release. Its only difference from the second is the wire resistance of the
estimates (trace-01), and it keeps +0.540 ns with the fill at +0.498 ns.

The table gives the flow's worst slack by stage for the release layout.

==================================  ==========  ==========
Stage                               Setup       Hold
==================================  ==========  ==========
Placement                           -0.371      -
Clock tree and repair               +0.403      +0.042
Global route, before repair         -0.600      -0.023
Global route, after repair          -0.523      +0.068
Routed, extracted with fill factor  +0.512      +0.035
ECO                                 no round    -
Finish, extracted as sign-off       +0.540      +0.035
Sign-off                            +0.541      +0.035
==================================  ==========  ==========

The global-route estimate still reads about 1.0 ns below the routed
extraction. Two branches that repair made were routed round the west channel
by the incremental global route, where the router took the spine, and they
hold all but 36 ps of it (run record trace-01, section 5).

4. Margins by class
===================

The worst setup path of each class at slow (``make margins`` and ``make
class-paths`` on the sign-off run of this layout), beside release 2.0's
(run record grade-02, section 3).

============================  ===========  ===========  ======  ==========  =====
Class                         Release 2.0  Release 2.1  Stages  Heavy nets  Skew
============================  ===========  ===========  ======  ==========  =====
SRAM read                     +0.582       +0.541       3       0.00        +0.32
port                          +0.754       +0.774       5       0.39        -
advance                       +0.759       +1.237       18      1.68        -0.24
other (u_seq)                 -            +0.866       25      0.64        -0.22
SRAM address and data         +0.904       +1.584       20      1.58        -0.55
crossing                      +0.982       +1.247       5       0.33        -
clock-gate enable             +1.024       +1.208       17      0.73        -0.65
expansion                     +1.142       +1.442       30      0.00        -0.09
regression sums and products  +1.200       +1.039       27      0.11        -0.13
injection                     +1.255       +1.378       34      0.00        -0.14
reciprocal refinement         +1.421       +1.500       35      0.00        -0.17
gain multiplier               +1.433       +1.433       40      0.00        -0.19
============================  ===========  ===========  ======  ==========  =====

The SRAM read still binds: the kit's access time is 6.78 ns and the
register of u_ring1's data_out[55] stands where the SRAM's pins face the
band. The endpoint that bound the advance class in release 2.0,
u_seq.u_ring_ctrl.ring0_address[8], now falls in the class "other (u_seq)"
of the margins script, at +0.866 ns. The regression class lost 0.16 ns and
every other class gained or held.

5. Fill
=======

The block meets 8.00 ns with the fill taken as grounded (``make
fill-timing``):

.. code-block:: text

   run                mode   corner    setup  setup TNS     hold  hold TNS
   nofill_platform    func   slow      0.540      0.000    0.222     0.000
   nofill_platform    func   fast      1.349      0.000    0.035     0.000
   fill_platform      func   slow      0.498      0.000    0.223     0.000
   fill_platform      func   fast      1.274      0.000    0.022     0.000
   nofill_kit         func   fast      1.332      0.000    0.006     0.000
   fill_kit           func   slow      0.473      0.000    0.221     0.000
   fill_kit           func   fast      1.256      0.000   -0.005    -0.008
   fill moves func at slow: setup -42.2 ps, hold +1.0 ps

The worst path with the fill is an SRAM read, whose nets are short, so the
fill takes 42 ps of setup, where it took 282 ps of release 2.0's worst
path. The routed extraction with the uniform fill factor read +0.512 ns,
14 ps from the fill timing, so no factor by layer or by net was needed.
With the fill and the kit's cell library 0.1.4, hold at fast reads
-0.005 ns on 8 ps of TNS, against +0.050 ns in release 2.0. The flow's
hold margin (0.03 ns) leaves the scan paths into SCD pins at +0.035 ns,
and the fill and the newer library's pin capacitances take the rest. That
figure is reported and is no target of the release.

6. Clock, power and views
=========================

The clock reaches its latest pin at slow 1.901 ns after the clock port
without the fill and 2.011 ns with it, against the limit of 2.7 ns, and
pclk 1.191 and 1.247 ns (``make insertion-delay``). The clk tree has 7 to 8
levels, one fewer than release 2.0's, since the tree builder now sees the
extraction's wire resistance. At fast clk reaches 0.872 ns and 0.923 ns.

Sign-off's power check reads 58.64 mW on the workload run at typical and
125 MHz, against the goal of 59.1 mW, 0.12 mW above release 2.0's 58.52 mW,
with 9.50 mW in the clock network and 0.11 mW of leakage. That is
0.469 nJ per output pixel. The static drop is 0.064% on VDD and 0.071% on
VSS.

The hand-off views compare with the flat block within the views-02
tolerance (``make compare-views``: 216 of 216 figures, the shift models
with their scan_en arcs among them), and ``make compare-lef`` finds the
outline, every pin and the pin order identical to release 1.2's table.

7. Release build
================

The release build is a clean clone of commit e9b9b6d, built with ``make
signoff SIGNOFF_ARGS=--record`` on 2026-12-24. Its final DEF equals this
run's byte for byte (SHA-256 f42c332d...), so the figures of sections 2 to
6 are the release's. It took 106 minutes, with the two sign-off runs one
after the other, and every own check of the target passed: insertion delay
with and without fill, the floorplan and utilization checks, the 12 unit
check runs, scan shift and four-state reset on the final netlist, the
abstract check and the comparison with release 1.2's pin table, the 216
model figures, the line-limit and two-lane bench runs, the timing with
fill, the density report, the hand-off SDC (4 of 4 sessions), the bank hold
check, the survivor check, the stripe done cases (six passed, and
pass_apb_reset as its listed miss), the spare check and the scan enable
check. The two sign-off runs ended as follows; the lock line gives the
command's reason in other words.

.. code-block:: text

   signoff/pansharp.toml --record
   N/A   lock         (no locked copy of the limits stood beside the clone)
   PASS  crossings    11 of 11 items passed, 156 s
   PASS  slack        42 of 42 items passed, 210 s
   OPEN  sdc          20 of 21 items passed, 353 s
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC
           has [0, 20] ns against the mean clock arrival at slow_1p08V_125C) [open: ...]
   PASS  power        4 of 4 items passed, 410 s
   PASS  rtl          7 of 7 items passed, 758 s
   PASS  lvs          10 of 10 items passed, 991 s
   PASS  drc          3 of 3 items passed, 2996 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=57065 ... power_mw=58.641 period_ns=8 setup_slack_ns=0.54125
            hold_slack_ns=0.035239 timed_endpoints=46550 ...
   SIGNOFF OPEN pansharp (not signed off): 27 passed; open: sdc; not applicable: lock,
            frozen, rebuilt, levels, faults, record

   signoff/pansharp_density.toml --only drc
   OPEN  drc          3 of 4 items passed, 1332 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF PARTIAL pansharp_density (not signed off): 0 passed; open: drc; not run: ...

The block's run is open on the one item that the locked limits cannot
pass: scan_en has no input budget there, while this release times it in
shift with one (signoff/pending). The clone has no lock beside it, so its
block run compared none. ``signoff lock`` in the clone with the lock
beside it read LOCK PASS (57 locked files equal, no pending row outside
the locked list), and the release run below compared it too.

The table gives the peak memory of each run (``scripts/peak_memory.py``).
A metal-trial sign-off run of four jobs (run record eco-02) shared the
machine during the first 10 minutes of the block run, so the machine's
figure of that run counts it too; the processes' figure is the run's own.

=====================  ==========  ==================  ===============
Run                    Wall        Its processes       Machine in use
=====================  ==========  ==================  ===============
Block, 14 jobs         50.2 min    30.6 GiB            41.3 of 47.2 GiB
Density, drc only      22.3 min    13.5 GiB            27.0 of 47.2 GiB
=====================  ==========  ==================  ===============

``make signoff-release`` ran after make signoff had ended, on the same
build, with the lock beside the clone, and took 33 minutes on 14 jobs. The
second run of the metal trial (run record eco-02) shared the machine, which
reached 46.3 of its 47.2 GiB; the release run's own processes peaked at
23.9 GiB.

.. code-block:: text

   signoff/pansharp.toml --release
   PASS  lock         3 of 3 items passed, 1 s
   FAIL  sdc          20 of 21 items passed, 319 s
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns ... [open: ...]
   PASS  lvs          10 of 10 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pansharp (not signed off): 29 passed; failed: sdc; not applicable: frozen,
            rebuilt, levels, faults

The release bars allow nothing open, so the scan_en budget that the locked
limits lack fails the release run. Every other check passed, the lock and
the record among them.

8. Not checked
==============

The spare flops and gates are not exercised by any simulation: they have
constant inputs and open outputs, and the spare check reads their
connections from the DEF. No fix has been drawn with them beyond the
revision trial of run record eco-02. The groups sit on grid rows that fall
beside some SRAM pin edges, where the read registers stand, and the effect
of moving them off those edges was not tried. The scan_en tree is the
chain that design repair builds (1,667 cells, 11.9 ns at slow to its
farthest load); a real buffer tree was not tried, since the figures meet
the budget.
