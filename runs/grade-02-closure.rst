.. ============================================================================
.. grade-02-closure.rst    closure of the 8.00 ns grade
.. ============================================================================

==================================================
grade-02: closure at 8.00 ns, wires as filled
==================================================

1. Change
=========

Run record grade-01 found the drive-limited classes short at 8.00 ns once
the GDS fill is counted: long nets out of the sequencer, sized by repairs
whose estimates saw neither the slow corner's wire spread nor the fill.
Commit 27ba06e makes one change at that cause, in the layout settings:

- every estimate sets its wire capacitance by corner, the slow corner at
  1.12 times the nominal fit (the extraction's spread) times 1.09 (the
  fill's 9.15% over the trial's nets), the fast corner at 0.88;
- the extractions of the routed repair (route and ECO stages) carry the
  same fill factor at slow, and the ECO stage repairs until setup meets
  there;
- repair at global route keeps 0.4 ns of margin instead of 0.8 ns.

The finish stage extracts without the fill factor, so that its figures
compare with sign-off's, which sees no fill. The RTL, constraints, regions,
macro placement and clock tree are those of grade-01. This was the first
of the three attempts that the release allows, and it met every target, so
no second one was made.

2. Stages
=========

The table gives the flow's worst slack by stage (ns, setup at slow and hold
at fast), with the trial's beside it.

==================================  ==========  ==========  ==========  ==========
Stage                               Setup       Hold        Trial       Trial
                                                            setup       hold
==================================  ==========  ==========  ==========  ==========
Placement                           +0.170      -           +0.305      -
Clock tree and repair               +0.220      +0.047      +0.303      +0.046
Global route, before repair         -0.708      -0.003      +0.130      -0.136
Global route, after repair          -0.659      +0.054      +0.688      +0.065
Routed, extracted with fill factor  -0.079      +0.051      -           -
ECO round 1, with fill factor       +0.463      +0.051      -           -
Finish, extracted as sign-off       +0.581      +0.051      +0.324      +0.032
Sign-off                            +0.582      +0.051      +0.324      +0.032
==================================  ==========  ==========  ==========  ==========

With the corner factors the global-route estimate reads 0.58 ns below the
routed extraction, where the trial's read 0.36 ns above it, and repair on
the global routes gained only 49 ps; its worst paths at that stage were not
traced. Detailed routing was started at a global-route estimate of
-0.659 ns because the trial had shown the estimate to stand far from the
extraction. The final global route has no overflow. The ECO stage took one
round. The standard-cell area grew from 2,300,828 to 2,333,086 um2 (55% to
56% of the core).

3. Margins by class
===================

The worst setup path of each class at slow (``make margins`` and ``make
class-paths``), against the trial and against release 1.4 at its own
8.70 ns (a rebuild of commit d9c998d whose final DEF equals the release
build's, SHA-256 671b6888...).

============================  ===========  ========  ========  ======  ==========  =====
Class                         Release 1.4  Trial     Grade-02  Stages  Heavy nets  Skew
                              at 8.70 ns   8.00 ns   8.00 ns
============================  ===========  ========  ========  ======  ==========  =====
SRAM read                     +1.083       +0.663    +0.582    3       0.00        +0.29
port                          +0.879       +0.785    +0.754    5       0.53        -
advance                       +0.860       +0.324    +0.759    24      0.81        -0.15
SRAM address and data         +1.251       +0.545    +0.904    20      1.69        -0.74
crossing                      +1.431       +1.132    +0.982    7       0.12        -
clock-gate enable             +1.549       +0.511    +1.024    20      1.69        -0.98
expansion                     +1.027       +0.805    +1.142    29      1.02        -0.25
regression sums and products  +0.706       +0.532    +1.200    34      0.00        -0.20
injection                     +0.872       +0.890    +1.255    34      0.00        -0.25
reciprocal refinement         +1.086       +0.980    +1.421    35      0.00        -0.18
gain multiplier               +0.842       +0.814    +1.433    33      0.00        -0.22
============================  ===========  ========  ========  ======  ==========  =====

The heavy nets of the advance path fell from 1.65 to 0.81 ns and those of
the SRAM address path from 4.75 to 1.69 ns, and the launch register of the
advance path now drives a buffer tree instead of 234 fF (clock-to-output
0.34 ns, from 0.81). The SRAM read path binds the grade: the kit's
6.79 ns access time is fixed, and its data registers stand where the
SRAMs' pins face the logic bands. The clock-gate and SRAM enable classes
keep their skew, which is the gates' place in the tree, with more margin
than the fill costs them. The worst hold endpoint is the second stage of
the APB reset synchronizer at +0.051 ns, and the worst hold endpoint of a
data path, in u_pyr2, keeps +0.094 ns.

4. Fill
=======

The block meets 8.00 ns with the fill taken as grounded, and also with the
kit's cell library 0.1.4 (``make fill-timing``):

.. code-block:: text

   run                mode   corner    setup  setup TNS     hold  hold TNS
   nofill_platform    func   slow      0.581      0.000    0.187     0.000
   nofill_platform    func   fast      1.504      0.000    0.051     0.000
   fill_platform      func   slow      0.299      0.000    0.190     0.000
   fill_platform      func   fast      1.445      0.000    0.052     0.000
   nofill_kit         func   slow      0.544      0.000    0.184     0.000
   fill_kit           func   slow      0.083      0.000    0.186     0.000
   fill_kit           func   fast      1.436      0.000    0.050     0.000
   fill moves func at slow: setup -282.2 ps, hold +2.3 ps

The worst endpoint with the fill is still ring0_address[8] of the advance
class (+0.299 ns). The ECO stage's uniform fill factor read +0.463 ns
there, so the fill still weighs 0.16 ns more on that path's nets than on
the average net.

5. Clock, power and views
=========================

The clock reaches its latest pin at slow 2.084 ns after the clock port
without the fill and 2.282 ns with it, against the limit of 2.7 ns, and
pclk 1.155 and 1.208 ns (``make insertion-delay``). At fast the figures are
0.925 and 1.005 ns for clk.

Sign-off's power check of this layout reads 58.52 mW on the workload run
at typical and 125 MHz (``signoff run --only power``), against the goal of
59.1 mW. That is 0.468 nJ per output pixel, 3.9% above release 1.4's
0.4505 nJ. ``make power-estimate STAGE=8_finish POWER_TIMER=openroad``,
which prices the same layout with sign-off's timer, gives 58.00 mW at
8.00 ns and 53.77 mW with the workload run at 8.70 ns, the figure for a top
that runs the grade at 115 MHz. The estimate read 0.52 mW below sign-off at
8.00 ns.

The hand-off views of this layout compare with the flat block within the
views-02 tolerance (``make compare-views``: 200 of 200 figures), and the
hand-off SDC of each mode and corner agrees with the sign-off run's timing
(``make check-handoff-sdc`` against the ``--only slack`` run of this
layout: 4 of 4 sessions).

6. Release build
================

The release build is a clean clone of commit 8acb46e, whose layout scripts
and settings are this run's, built with ``make signoff
SIGNOFF_ARGS=--record`` on 2026-12-23, alone on the machine. Its final DEF
equals this run's byte for byte (SHA-256 46261fb5...), so the figures of
sections 2 to 5 are the release's. It took 76 minutes, and every own check
of the target passed: insertion delay with and without fill, the floorplan
and utilization checks, the 12 unit check runs, scan shift and four-state
reset on the final netlist, the abstract check and the comparison with
release 1.2's pin table, the 200 model figures, the line-limit and two-lane
bench runs, the timing with fill, the density report, the hand-off SDC
(4 of 4 sessions), the bank hold check, the survivor check and the six
stripe done cases. The two sign-off runs ended as follows.

.. code-block:: text

   signoff/pansharp.toml --record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 154 s
   PASS  power        4 of 4 items passed, 370 s
   PASS  lvs          10 of 10 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 2766 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=57064 ... power_mw=58.524 period_ns=8 setup_slack_ns=0.58213
            hold_slack_ns=0.050964 timed_endpoints=36572 ...
   SIGNOFF PASS pansharp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff/pansharp_density.toml --only drc
   OPEN  drc          3 of 4 items passed, 1240 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF PARTIAL pansharp_density (not signed off): 0 passed; open: drc; not run: ...

The report gives the power goal as 58.524 mW against at most 59.1. The two
runs went side by side, as make signoff then started them. Their
processes peaked at 42.6 GiB of resident memory together, and the machine
at 42.2 of its 47.2 GiB in use (``scripts/peak_memory.py``, 1,383 samples
over 46 minutes). That leaves too little for anything else, so make signoff
now runs them one after the other (commit a7ffac9), at the cost of the
density run's 21 minutes. The peak of each run alone was not measured.

``make signoff-release`` ran after make signoff had ended, alone, on the
same build, and took 29 minutes on 14 jobs:

.. code-block:: text

   signoff/pansharp.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1198 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1726 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pansharp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's record check read runs/signoff.csv of the clone, as the
block run had written it, and passed its 16 items.

7. Not checked
==============

The global-route paths of this run were not traced, so the reason why
repair on global routes gained so little is not known. The fill factor is
one figure for every net, taken from the trial's layout; the nets of the
worst path carry more, as section 4 shows.
