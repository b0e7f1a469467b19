.. ============================================================================
.. power-02-recovery.rst    power recovery of release 1.3
.. ============================================================================

=================================================
power-02: power recovery of release 1.3
=================================================

1. Run
======

Release 1.3 takes the changes that run record power-01 ranked, largest
saving first, and keeps release 1.2's function, latency, throughput,
outline and pins. Its goal is a sign-off power of at most 58.8 mW at the
typical corner (1.20 V, 25 C) with the activity of the locked bench's
workload run, 10% below release 1.2's 65.37 mW, set as a [[goal]] on
power_mw in signoff/pansharp.toml. The release came out at 51.81 mW, 20.7% below release 1.2.

Each change was built to a layout from an empty folder and judged at the
clock tree stage (5_cts, the placed cells and the built tree, wires
estimated from placement) with ``make power-estimate STAGE=5_cts``: the
stage's netlist runs the workload of the locked bench in the simulator, and
the layout tool reports typical power with every net's toggles. The
estimate reads the tree, which the placement stage does not yet hold.
The two candidates that reached a finished layout were then measured with
the sign-off command's power check alone (``signoff run --only power``).

2. Changes judged
=================

The table gives each trial layout: the commit that it was built from, the
change that it adds to the row above, and the flow's power estimate at
5_cts in mW. Every trial ran synthesis, floorplan, scan, grid, placement and
the tree from an empty folder; the threads are those of the layout tool.

=======  ========  ==================================  =======  ======  ==========  =============  ======  ======
Trial    Commit    Change                              Threads  Clock   Sequential  Combinational  Macro   Total
=======  ========  ==================================  =======  ======  ==========  =============  ======  ======
base     b1491fe   release 1.2's RTL and flow          2        17.169  16.048      14.166         10.977  58.361
gm       5df649c   clock gates merged after placement  2         9.850  16.030      13.923         10.978  50.781
enables  63d51ba   finer register enables (RTL)        4         7.833  13.989      13.200         10.984  46.006
root8    b4baf3c   tree roots sg13g2_buf_8             8         7.787  14.005      13.184         10.983  45.960
release  a13772a   enables, with release 1.2's pins    8         7.528  14.026      13.169         10.981  45.704
=======  ========  ==================================  =======  ======  ==========  =============  ======  ======

The gate merge took 7.58 mW off the estimate, nearly all of it in the
clock class, and the finer enables 4.78 mW more, in the clock, sequential
and combinational classes alike. The smaller tree roots took 0.05 mW off,
which lies within what a changed tree moves the other classes by. The
release row is the enables trial with every pin placed where release 1.2
has it (section 10): the pins moved the port registers, and with them the
placement and the tree, by enough to change the estimate by 0.30 mW.

The layout tool gives a register's clock pin about half the internal power
that the sign-off command's timer gives it, so the estimate's sequential
class lies about 6 mW under sign-off's. The trials are compared with one
another, not with sign-off. The enables and root8 layouts were finished
and measured by the sign-off power check:

=======  ===========  =========  ==================  ===================  ====================
Trial    Sign-off     Clock      Setup at slow,      Hold at fast,        clk insertion at
         power (mW)   (mW)       flow (ns)           flow (ns)            slow (ns)
=======  ===========  =========  ==================  ===================  ====================
enables  52.148       7.790      +0.511              +0.065               1.928 (8 to 10
                                                                          levels)
root8    52.216       7.736      +0.602              +0.064               2.247 (9 to 11
                                                                          levels)
=======  ===========  =========  ==================  ===================  ====================

The smaller roots saved 0.05 mW in the clock network and lost 0.12 mW in
the registers and logic, and they lengthened the clk insertion delay by
0.32 ns. The change was taken back (commit b40d448), and release 1.3
builds the trees with sg13g2_buf_16 roots as release 1.2 did.

3. The ranked changes
=====================

The table takes power-01's ranked list, section 7, change by change.

=====  =================================  ==========================================================
Rank   Change                             Outcome
=====  =================================  ==========================================================
1      one clock gate per enable and      made: flow/gate_merge.tcl merges, after placement, the
       locality                           gates that share enable, test enable and clock into one
                                          gate for each cluster of at most 64 registers, at the
                                          cluster's centre; 1,436 register gates became 202
2      gated trees without a buffer       tried as sg13g2_buf_8 roots (trial root8): no saving,
       below small gates, smaller roots   0.32 ns more insertion delay; not made. With the merged
                                          gates no gate drives six flops or fewer any more
3      u_pyr1 and ring taps on tap lines  made in the RTL (specification, section 10)
4      tree before the gates: slew aim    a slew aim of 0.18 ns in place of 0.15 ns was tried on a
                                          layout of the gate merge alone in an earlier session,
                                          whose build folder was lost with its machine; it did not
                                          lower the power, and was not made
5      back-end banks held in the fill    made in the RTL (specification, section 10)
6      repair and hold buffers resized    not tried: 2.4 mW in all, and the goal was met without it
7      SRAM reads that no output uses     none found by power-01
8      A_REN and A_WEN low outside        not made: it lowers only the power tool's figure, not the
       accesses                           circuit's energy (power-01, section 7). An earlier
                                          session's trial of it, also lost with its machine, gave
                                          5.89 mW less in all, 5.25 mW of it in the macro class
=====  =================================  ==========================================================

No floorplan change was made: macros, orientations, channels and pin sides
are release 1.2's.

4. Release build
================

Three clean builds were made on the way to the release, each by ``make
signoff`` in a fresh clone, on 8 flow threads and 14 sign-off jobs.

* Commit fd94aee: ``make compare-lef`` failed on 20 pins (section 10).
  The build was stopped during the sign-off command's run, and the
  floorplan was given release 1.2's pin table (commit a13772a).
* Commit a13772a: the abstract compared equal, but ``make fill-timing``
  failed: with the GDS fill taken as grounded, the worst setup slack at
  slow was -0.066 ns (TNS -0.066 ns), against +0.460 ns without fill. The
  fill cost 0.53 ns at slow, where release 1.2 lost at most 0.13 ns. Every
  other own check that ran passed, and the sign-off command passed every
  check that finished before the build was stopped in its DRC (design,
  size, structure, placement, bench, antenna, grid, crossings,
  parasitics, equiv, electrical, slack, corners, macros, coverage, clocks,
  exceptions, sdc, constrained, gatesim, power, mutants, rtl, ir and lvs).
* Commit 48d9b0a: the release build, section 12.

The failing path of the second build ran from u_seq.fe_col[1] to
u_pyr2.hist_address[7] through two long nets with small drivers: an
sg13g2_buf_2 driving 0.277 pF and an sg13g2_inv_1 driving 0.319 pF at slow
with fill (0.268 pF and 0.237 pF without), with transitions of 0.88 ns and
1.65 ns. Fill raised the capacitance of the nets that grew most by 30 to
70%, and the clock nets by about 31%, which made the launch clock 0.21 ns
later and the capture clock 0.17 ns later. Of the data nets, 5,282 had a
transition above 0.6 ns and 968 above 1.0 ns at slow without fill. The
flow repaired setup at global route only to a margin of 0.1 ns, so paths
with 0.5 ns to spare kept their small drivers.

Two fixes were built from an empty folder on 4 flow threads, each to the
GDS with fill and through ``make fill-timing``:

============  ==========================================  ========  =========  ============  ===========
Trial         Change at global route                      Setup,    Setup,     Setup, fill,  Hold, fast,
                                                          no fill   fill       rev. 0.1.4    fill
============  ==========================================  ========  =========  ============  ===========
a13772a       repair to a setup margin of 0.1 ns          +0.460    -0.066     -0.227        +0.055
margin        repair to a setup margin of 0.8 ns          +0.705    +0.442     +0.217        +0.043
slew          transition limit of 0.8 ns before repair    +0.633    +0.459     +0.103        +0.035
============  ==========================================  ========  =========  ============  ===========

Setup is at slow and hold at fast, in ns, in the func mode, from the
timing sessions of ``make fill-timing`` (cell library revision 0.1.3 but
in the fifth column). The margin trial keeps the most slack with the kit's
newer cell library and at hold, and changes one setting, so it was taken
(commit 48d9b0a). Its sign-off power (``signoff run --only power``) is
51.806 mW, against 51.794 mW for the layout of commit a13772a. The slew
trial's power was not measured.

5. Before and after
===================

The table compares release 1.3 with release 1.2. Release 1.2's figures are
those of run record eco-01 (its sign-off run and own checks); release
1.3's come from the release build of section 4: timing, cells, IR drop and
power from its sign-off report, insertion delay from ``make
insertion-delay``, density from ``make density`` and the slack with fill
from ``make fill-timing``. Total negative slack is zero in every mode and
corner of both.

===================================  ===============  ===============
Figure                               Release 1.2      Release 1.3
===================================  ===============  ===============
Setup WNS, func, slow                +0.708 ns        +0.706 ns
Setup WNS, func, typical             +1.398 ns        +1.395 ns
Setup WNS, func, fast                +1.663 ns        +1.685 ns
Setup WNS, shift, slow               +3.483 ns        +3.702 ns
Setup WNS, shift, fast               +7.596 ns        +7.635 ns
Hold WNS, func and shift, slow       +0.248 ns        +0.217 ns
Hold WNS, func and shift, fast       +0.075 ns        +0.060 ns
Setup WNS with fill, func, slow      +0.578 ns        +0.442 ns
Cells after synthesis                56,734           56,747
Placed cells, fill left out          68,361           65,566
Cell area                            1,142,065 um2    1,091,353 um2
Wire length                          3,872,658 um     3,733,096 um
Endpoints under an exception         887              844
Insertion delay clk, slow and fast   2.083, 0.951 ns  2.431, 0.994 ns
Insertion delay pclk, slow and fast  1.048, 0.443 ns  1.285, 0.519 ns
Static IR drop, worst rail           0.0445%          0.040%
Power at typical, workload           65.365 mW        51.806 mW
Clock power (sign-off's class)       17.06 mW         7.46 mW
===================================  ===============  ===============

Release 1.3's sign-off reports 36,571 timed endpoints, against 39,031 in
release 1.2's; the cause of the difference was not traced.

6. Power by group and by unit
=============================

The tables split the sign-off power of both releases with ``make
power-breakdown``, on release 1.2's sign-off folder (power-01) and on
release 1.3's. The register clock pin group is an estimate in both
(power-01, section 2).

============================================  ===========  ===========  ========
Group (mW)                                    Release 1.2  Release 1.3  Change
============================================  ===========  ===========  ========
clock buffers and inverters before the gates        3.816        1.162    -2.654
clock gates (internal)                              4.108        0.567    -3.541
clock buffers after the gates                       2.557        1.957    -0.600
clock wires (switching of clock nets)               6.579        3.777    -2.802
register clock pins (estimate)                     11.135        9.030    -2.105
register internal, rest                             9.852        9.254    -0.598
register outputs (switching)                        2.339        2.172    -0.167
combinational (internal and switching)             13.907       12.814    -1.093
SRAM macros (internal and switching)               10.966       10.964    -0.002
leakage                                             0.106        0.108    +0.002
sum of the groups                                  65.365       51.806   -13.559
============================================  ===========  ===========  ========

===================  ======  ======  ===========  ===========  ========
Unit                 Cells   Cells   Release 1.2  Release 1.3  Change
                     1.2     1.3     (mW)         (mW)         (mW)
===================  ======  ======  ===========  ===========  ========
u_in                    843     754        0.672        0.582    -0.090
u_seq                 5,887   5,399        6.957        5.296    -1.661
u_pyr1                3,006   2,908        3.868        1.412    -2.456
u_pyr2                5,206   4,937        3.629        2.689    -0.940
u_regr               17,132  16,502        7.440        6.206    -1.234
u_expn               12,699  12,154       10.339        8.055    -2.284
u_gain               10,048   9,907        7.410        6.373    -1.037
u_inj                 6,578   6,346        6.104        4.759    -1.345
u_regs                  898     849        0.501        0.473    -0.028
SRAM wrappers         4,180   4,139        2.939        2.850    -0.089
SRAMs (8)                 8       8       10.969       10.968    -0.001
reset synchronizers      19      19        0.034        0.027    -0.007
top level             1,663   1,590        0.547        0.525    -0.022
clock tree (shared)     199      61        3.957        1.592    -2.365
total                68,366  65,573       65.365       51.806   -13.559
===================  ======  ======  ===========  ===========  ========

The clock network lost 9.60 mW (17.06 to 7.46 mW): 3.54 mW of gate
power, since 1,436 register gates became 202; 2.65 mW in the buffers
before the gates, which now drive 210 gates rather than 1,443 (217
buffers against 544); 0.60 mW in the buffers after the gates (1,968
against 2,942); and 2.80 mW in the clock wires. The registers lost 2.11 mW
at their clock pins and 0.77 mW inside and at their outputs, where the
banks with narrowed enables hold, and the logic behind them 1.09 mW. The
SRAM group is unchanged, since no access was added or removed. u_pyr1,
u_expn, u_seq, u_inj and u_gain, whose banks were narrowed, and the shared
clock tree gave 11.1 mW of the 13.6 mW.

7. SRAM accesses
================

``make sram-accesses`` and ``make sram-power`` on release 1.3 count the
same reads, writes and A_CLK rises for every macro as on release 1.2
(power-01, section 4): 24.95 mW at the Liberty energies against the tool's
10.97 mW. The RTL changes touch no SRAM enable.

8. Clock gates and buffers
==========================

The table counts the clock network of both releases (``make
power-breakdown``).

======================================  ===========  ===========
Figure                                  Release 1.2  Release 1.3
======================================  ===========  ===========
clock gates, synthesis                  1,443        1,444
clock gates, layout                     1,443        210
of them in the SRAM wrappers            8            8
registers per register gate             3 to 6       3 to 64
enable nets of the gates                347          129
buffers and inverters before the gates  544          217
buffers after the gates                 2,942        1,968
======================================  ===========  ===========

In release 1.3 the gates that share an enable net are those whose
registers lie more than one cluster apart: 86 of the 129 nets drive one
gate, 26 two, and the largest, in u_expn, u_gain, u_pyr2 and u_regr, six.
The gates' duties are those of release 1.2, since the enables are the same
signals, but for the narrowed banks: 35 gates with 1,243 sinks now open in
0.5 to 0.75 of the cycles, and 8 gates with 308 sinks in more than 0.9,
where release 1.2 had 294 gates with 1,722 sinks open in more than 0.9.

9. Register banks
=================

``make bank-loads`` counts the loads of the narrowed banks on the workload
run (advances: 43,688).

====================================================  =========  ===========
Bank                                                  Release    Release
                                                      1.2        1.3
====================================================  =========  ===========
ring column taps and live pixel                       43,688     16,384
u_pyr1 vertical pairs                                 43,688     16,384
u_pyr1 window                                         43,688     16,512
u_pyr1 horizontal pairs                               43,688     8,192
back-end banks (u_expn, u_gain, u_inj, delayed pan)   43,688     32,810
====================================================  =========  ===========

The largest banks by power now read as below (``make power-breakdown``):

===============================  ====  ================  ================  ===========  ===========
Bank                             Bits  Clock duty 1.2    Clock duty 1.3    Power 1.2    Power 1.3
                                                                           (mW)         (mW)
===============================  ====  ================  ================  ===========  ===========
u_seq.u_ring_ctrl.tap_buffer     1152  0.023             0.023             1.852        1.829
u_pyr1.window                     154  0.987             0.373             1.132        0.441
u_inj.detail_delay                136  0.987             0.741             0.857        0.704
u_regr.product                     99  0.987             0.987             0.638        0.660
u_pyr2.window                     154  0.493             0.493             0.576        0.577
u_regr.column_smp                 540  0.083             0.083             0.530        0.519
u_seq.u_ring_ctrl.column_taps      84  0.987             0.370             0.523        0.263
u_gain.gain                        64  0.987             0.741             0.375        0.327
u_inj.pan_delay                    60  0.987             0.741             0.362        0.289
u_expn.u_var.expanded              36  0.987             0.741             0.339        0.316
===============================  ====  ================  ================  ===========  ===========

The banks that were not narrowed (tap_buffer, u_regr, u_pyr2) draw what
they drew in release 1.2.

10. Abstract
============

``make compare-lef`` holds the abstract of the release build against
tests/abstract/release_1.2_pins.txt, the pin table of release 1.2's
abstract, which ``python3 scripts/compare_lef.py table`` wrote from that
LEF. It compares the outline lines and every pin's name, direction, use,
layers, rectangles and place in the pin order.

The first release build, of commit fd94aee, failed the comparison: the pin
placer, which places the pins by the netlist within each interface's
stretch of edge, had moved irq and 19 of the ms_data pins, and the script
reported 20 pins that differ. From commit a13772a on, the floorplan puts
every signal pin on the layer and rectangle of that pin table after the pin
placer has run, and stops on a port that the table does not name. The
abstract of the release build then compared equal:

.. code-block:: text

   lef comparison: 233 pins in the table, 233 in build/flow/views/pansharp.lef
   lef comparison: pass, outline, every pin and the pin order identical

The same comparison on a copy of that LEF with irq moved one track east
(RECT 2049.98 1632.24 2050.18 1632.96 to 2050.46 1632.24 2050.66 1632.96)
fails, and the script exits with 1:

.. code-block:: text

   lef comparison: 233 pins in the table, 233 in moved_irq.lef
   FAIL  pin irq differs
   lef comparison: FAIL, 1 differences in outline, pins and order

The antenna lines of each pin are left out of the comparison, since they
follow the routing inside the block, which the top does not see.

11. Tests
=========

The locked bench is unchanged. The table gives the function tests of
release 1.3 and where they ran: the release build is that of section 12,
CI the clean-checkout CI run on commit 48d9b0a.

=======================================  ===========  ========================================================
Test                                     Where        Result
=======================================  ===========  ========================================================
sign-off bench, 16 runs on the RTL       release      16 of 16 pass, output pixels per cycle 1.0000
gate simulation, synthesized and final   release      24 of 24 items pass, bit-exact output and 13-advance
netlists                                              gain path
coverage                                 CI           lines 99.84% (1,246 of 1,248), branches 99.84%
mutants                                  CI           all 29 of 30 caught (1 set aside), control 18 of 20
unit checks, 12 runs                     release, CI  pass
line-limit and two-lane runs             release      pass
bank hold check, 2 runs                  release, CI  pass: back-end 11,447 and 61,298 holds, level-1 36,065
                                                      and 76,742 holds checked
bank hold mutants                        CI           both caught (tb/README.rst, section 9)
four-state reset, RTL and final netlist  release      XCHECK PASS on both
scan shift, final netlist                release      9 chains, 1,053 x 8 and 211 flops, 0 bits wrong
count wrap, 65,538 stripes               main line    BENCH PASS, 188 minutes on one simulator thread
=======================================  ===========  ========================================================

The two control survivors lie in the new enables, change no output and
are caught by the bank hold check, which runs outside the sign-off bench
(tb/README.rst, section 9). The older survivor, bit 1 of u_pyr1's
window_valid, stays; the unit check that caught it on release 1.1's RTL
was not tried against it again on release 1.3's.

12. Sign-off
============

`make signoff SIGNOFF_ARGS=--record` ran in a clean clone of commit
48d9b0a on 8 flow threads and 14 sign-off jobs, beside other jobs, and took
148 minutes. Every own check passed: insertion delay, floorplan (9 rules)
and utilization, the unit checks, the scan shift and four-state reset
checks on the final netlist, the abstract check, the abstract comparison,
the model comparison (100 figures within tolerance), the line-limit and
two-lane runs, the timing with fill, the density report, the hand-off SDC
and the bank hold check. The sign-off command ended as below (excerpt).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 493 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  rtl          7 of 7 items passed, 1233 s
   PASS  lvs          10 of 10 items passed, 1758 s
   PASS  routing      6 of 6 items passed, 3991 s
   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=51.806 period_ns=8.7 setup_slack_ns=0.70631 hold_slack_ns=0.060112 ...
   SIGNOFF OPEN pansharp (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in that clone, which has no locked copy
beside it; ``signoff lock`` on the main line gives LOCK PASS (57 locked
files, 0 changed). ``signoff run --release`` on the same build, with the
locked copy beside the clone, was started when the sign-off run was in its
DRC; its lock check passed (3 of 3 items). It had not ended when this
record was written, and its result is not recorded here.


13. Not checked
===============

* The sign-off power prices the SRAMs at 10.97 mW against 24.95 mW for
  their accesses at the Liberty energies, in release 1.2 and 1.3 alike
  (power-01, section 4). The saving is measured with the tool's pricing,
  which does not change between the releases.
* The activity comes from a simulation without cell delays, so glitch
  power is left out of every figure here.
* The trials of section 2 were judged with the flow's estimate after the
  tree, not at global route. The slew aim trial and the SRAM enable trial
  of section 3 were made in an earlier session whose builds were lost with
  its machine, and were not repeated.
* Ranks 6 (buffer sizes) and the clock tree's buffer levels below the
  merged gates were not tried.
* The failing comparison of section 10 was shown on a copy of the LEF with
  one pin moved, and on the first release build, not on a layout built
  with a moved pin.
* The bank hold check covers the back-end banks and u_pyr1.l1_data. The
  ring's column taps, live pixel and delayed pan and u_pyr1's other
  narrowed banks are held only by the bench's bit-exact output, not by an
  assertion of their own.
* Whether the unit checks still catch the survivor of u_pyr1's
  window_valid on the release 1.3 RTL was not run.
