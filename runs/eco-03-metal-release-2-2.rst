.. ============================================================================
.. eco-03-metal-release-2-2.rst    metal-only ECO of release 2.2
.. ============================================================================

===================================================
eco-03: release 2.2 as a metal-only ECO of 2.1
===================================================

1. Run
======

Release 2.2 takes release 2.1's base layers as released and changes metal
and vias alone, as the first metal revision of the block. It makes three
changes: a write to a read-only register (ID, STATUS, SNAPSHOT_COUNT,
STRIPE_COUNT, ERROR_COUNT) completes with pslverr high, ID.REVISION reads
0x0002, and two scan stitch paths gain delay so that hold with the fill
meets 0 at fast with both cell library revisions. The RTL also gains the
two-lane snapshot fix, which leaves the LANES = 4 build unchanged (section
9), so the layout needs nothing for it.

``make signoff`` builds the release in three steps. It rebuilds release
2.1's layout in build/flow from release 2.1's RTL (designs/release_2_1.json)
and checks that its final DEF is the released one, SHA-256 f42c332d...
(``make base-check``). It then applies the change list eco/release_2_2.txt
to that database in build/eco (flow/eco_metal.tcl), streams and fills the
GDS, writes the views and synthesizes the project's RTL for the proofs.
Last, it runs the sign-off command and every own check on build/eco, with
the [frozen] table of signoff/pansharp.toml against the release 2.1 DEF.

The figures below are those of run release-2.2, the clean build of commit
e94377d, unless a paragraph names another run. The attempts of
section 4 were made on the release 2.1 layout of the working build.

2. Change list
==============

The change list names nets and pins by the release 2.1 netlist, whose
names the rebuild keeps because its synthesis and layout are byte-equal to
the release's. The table gives each change.

==================================  ======================================================================
Change                              Moves
==================================  ======================================================================
Revision 0x0002                     net _1974_ (bit 0) from u_regs.u_revision.g_bit[0].u_tie.g_high.u_cell
                                    to spare_revision_b00_tielo; net _2012_ (bit 1) from
                                    u_regs.u_revision.g_bit[1].u_tie.g_low.u_cell to
                                    spare_revision_b01_tiehi
Read-only write error (group g73)   xnor2 of read select inputs 1 and 0 (u_regs._0331_, u_regs._0326_);
                                    nor2 of select input 2 (u_regs._0332_) and the xnor2; o21ai of select
                                    input 3 (u_regs._0308_), the nor2 and pwrite (net117); inv of the
                                    pslverr register's old input (net8358); nand2 of the inv and the
                                    o21ai into u_regs.pslverr's D
Hold, u_seq.fe_col[0] SCD           spare_g72_buf_0 between _1532_ and the SCD pin
Hold, lane 1 u_cov.next[19] SCD     spare_g61_buf_0 between u_expn.g_lane[1].u_cov.first[19] and the SCD
                                    pin
==================================  ======================================================================

The read select register holds one code for each register, written in the
same setup phase as pslverr: 1 for ID, 2 for STATUS and 8, 9 and 10 for
SNAPSHOT_COUNT, STRIPE_COUNT and ERROR_COUNT, of the codes 0 to 10. So a
read-only offset is select[3] or (not select[2] and select[1] differing
from select[0]), and the new D input is (not address_listed) or (pwrite and
that term). The proofs of section 7 hold the result equal to the RTL.

The stage made 24 pin moves on 22 nets, 7 of them new, and rerouted them
alone on the release's cells and fill cells. It took 64 s, with no router
or antenna violation. ``make eco-nets`` compares the two DEF files net by
net:

.. code-block:: text

   summary: 24 nets rerouted (7 added, 0 removed, 17 changed), 17 of them in the change
   list and 7 not (5 left by a moved pin, 2 moved by the router); 0 with pins changed
   alone; 26 pins of 14 cells reconnected; wire 2846.3 um before, 4602.5 um after

Of the 24 nets, 17 are the change list's, 5 are spare tie nets that lost an
input, and 2 are neighbours that the router moved by under 1 um. The
longest new wires are the two of the g61 buffer (562 and 546 um) and the
new pslverr input (334 um).

3. Timing before and after
==========================

The table gives the worst slack of each class from the sign-off reports of
release 2.1 (run release-2.1) and of release 2.2, setup at slow and hold at
fast, in func, at 8.00 ns.

============================  ===========  ===========  ===========  ===========
Class                         Setup, 2.1   Setup, 2.2   Hold, 2.1    Hold, 2.2
============================  ===========  ===========  ===========  ===========
SRAM read                     +0.541       +0.541       +2.031       +2.031
advance                       +1.237       +1.232       +0.315       +0.315
clock-gate enable             +1.208       +1.208       +0.378       +0.378
gain multiplier               +1.433       +1.433       +0.402       +0.402
reciprocal refinement         +1.500       +1.501       +0.160       +0.160
port                          +0.774       +0.774       +0.101       +0.101
crossing                      +1.247       +1.247       +0.065       +0.065
SRAM address and data         +1.584       +1.584       +0.145       +0.145
expansion                     +1.442       +1.441       +0.087       +0.087
injection                     +1.378       +1.378       +0.124       +0.124
other (u_csum)                none         none         +0.287       +0.287
other (u_exp0)                +2.714       +2.714       +0.258       +0.258
other (u_exp1)                +3.432       +3.433       +0.267       +0.267
other (u_exp2)                +3.590       +3.590       +0.262       +0.262
other (u_gain)                +1.626       +1.627       +0.140       +0.140
other (u_hist)                none         none         +0.266       +0.266
other (u_in)                  +1.860       +1.854       +0.247       +0.247
other (u_pyr1)                +1.431       +1.431       +0.082       +0.082
other (u_pyr2)                +1.583       +1.583       +0.065       +0.065
other (u_regs)                +5.572       +5.571       +0.170       +0.170
other (u_ring0)               none         none         +0.267       +0.267
other (u_ring1)               none         none         +0.257       +0.257
other (u_seq)                 +0.866       +0.866       +0.148       +0.148
other (u_win)                 none         none         +0.253       +0.253
regression sums and products  +1.039       +1.039       +0.106       +0.106
scan shift                    +4.480       +4.480       +0.035       +0.038
============================  ===========  ===========  ===========  ===========

Every class keeps its setup figure within 6 ps (advance, u_in) and its hold
figure exactly, but scan shift, whose worst hold rises from +0.035 to
+0.038 ns because the two paths that held it now pass a spare buffer. The
SRAM read path binds setup at +0.541 ns in both.

The flow's own figures after the change are setup +0.540 ns at slow and
hold +0.038 ns at fast (+0.540 and +0.035 ns before). The new paths keep
6.893 ns of setup at slow (paddr[8] to u_regs.pslverr) and 0.303 ns of hold
at fast (pwrite to u_regs.pslverr). The two scan paths keep 0.109 ns
(fe_col[0]) and 0.238 ns (next[19]) of hold at fast without the fill.

4. Hold with the fill
=====================

Release 2.1 missed hold with the fill at fast with cell library 0.1.4 on
two scan stitch paths into SCD pins: u_seq.fe_col[0] at -0.005 ns and lane
1's u_cov.next[19] at -0.003 ns, in func and in shift (+0.006 ns without
the fill). Both are scan paths, Q to SCD with no logic between, so the fix
is delay ahead of the SCD pin. Two attempts were run, each with the ECO
stage, the GDS and fill, and ``make fill-timing``.

=======  ===========================================  ===========  ======================================
Attempt  Change                                       Hold, fill,  Outcome
                                                      0.1.4, fast
=======  ===========================================  ===========  ======================================
1        the nearest spare buffers, of groups g72     +0.002 ns    hold met, but ``make spare-check``
         (40 um from fe_col[0]) and g47 (146 um from  (next[17])   failed: 700 logic cells lay beyond
         next[19])                                                 200 um of a free buffer, the farthest
                                                                   296.0 um
2        g72's buffer, and g61's (463 um from         +0.001 ns    hold met, every logic cell within
         next[19]), the nearest whose use keeps       (next[17])   200 um of a free spare of each
         every logic cell within 200 um of a free                  function (173.4 um); released
         buffer
=======  ===========================================  ===========  ======================================

Of the free buffers within 460 um of next[19], each but group g29's (353
um) is the only one within 200 um of some logic cell, and with g29's in use
the spare check found one cell 200.6 um from a free buffer, so g61's was
taken. Before attempt 2, the net of next[19] was also given the D pin of g47's
first spare flop as a load, which the group can spare since it holds two.
That change was withdrawn before its layout was judged, because the flop's
clock is tied low: its D pin would be an input without a setup check, which
``make scan-enable`` fails, and an unconstrained endpoint for sign-off.

After attempt 2 the worst hold with the fill at fast and cell library 0.1.4
is +0.001 ns at lane 1's u_cov.next[17], a scan path that missed nothing
before and that the change did not touch, and the next ones keep 3 to 10
ps. ``make fill-timing`` now fails if setup or hold with the fill is
negative with either cell library, and fails on the release 2.1 layout
(hold -0.005 ns with 0.1.4 at fast, in func and in shift).

The table gives ``make fill-timing`` on release 2.2 (slack in ns).

.. code-block:: text

   run                mode   corner    setup  setup TNS     hold  hold TNS
   nofill_platform    func   slow      0.540      0.000    0.222     0.000
   nofill_platform    func   fast      1.349      0.000    0.038     0.000
   nofill_platform    shift  slow      2.855      0.000    0.222     0.000
   nofill_platform    shift  fast      7.294      0.000    0.038     0.000
   fill_platform      func   slow      0.498      0.000    0.223     0.000
   fill_platform      func   fast      1.274      0.000    0.030     0.000
   fill_platform      shift  slow      2.550      0.000    0.223     0.000
   fill_platform      shift  fast      7.188      0.000    0.030     0.000
   nofill_kit         func   slow      0.515      0.000    0.208     0.000
   nofill_kit         func   fast      1.332      0.000    0.009     0.000
   nofill_kit         shift  slow      2.751      0.000    0.208     0.000
   nofill_kit         shift  fast      7.223      0.000    0.009     0.000
   fill_kit           func   slow      0.473      0.000    0.221     0.000
   fill_kit           func   fast      1.256      0.000    0.001     0.000
   fill_kit           shift  slow      2.447      0.000    0.221     0.000
   fill_kit           shift  fast      7.117      0.000    0.001     0.000

5. Comparisons with release 2.1
===============================

The table gives the project's comparisons of the ECO layout with the
rebuilt release 2.1 layout, each with its fail-once run.

=========================  =============================================  =========================================
Target                     Result                                         Fail-once run
=========================  =============================================  =========================================
``base-rtl-check``         the 17 RTL files equal release 2.1's           a copy with LANES = 2 in the sequencer
                                                                          fails on that file alone
                                                                          (``base-check-fault``)
``base-check``             final DEF equal to release 2.1's, SHA-256      the same sha256sum list as the RTL check
                           f42c332d...
``eco-compare-base``       11 base layers equal by XOR, fill included     one Activ fill shape moved by 0.48 um
                                                                          fails on Activ.filler 1/22 alone
``eco-compare-abstract``   byte-equal to release 2.1's                    one pin shape moved by 0.48 um fails
``compare-lef``            identical to release 1.2's pin table           not run again in this release
``eco-nets``               24 nets rerouted, listed by kind               a DEF without its NETS section fails
``eco-fill-changes``       fill differs in 62 of 1,716 squares of 50 um   a report, which judges nothing
=========================  =============================================  =========================================

6. Spares
=========

``make spare-check`` counts a spare as used when one of its inputs leaves
its tie net or its output gains a load, and judges the reach of each
function on the free spares alone:

.. code-block:: text

   used spare cells        7  (buf 2, inv 1, nand2 1, nor2 1, o21ai 1, xnor2 1)
     used  spare_g61_buf_0          buf     X drives eco_scan_cov_next_19, A on u_expn.g_lane\[1\].u_cov.first\[19\]
     used  spare_g72_buf_0          buf     X drives eco_scan_fe_col_0, A on _1532_
     used  spare_g73_inv_0          inv     Y drives eco_address_listed, A on net8358
     used  spare_g73_nand2_0        nand2   Y drives eco_pslverr_next, A on eco_address_listed, B on eco_ro_write_n
     used  spare_g73_nor2_0         nor2    A on u_regs._0332_, B on eco_ro_low_equal, Y drives eco_ro_low
     used  spare_g73_o21ai_0        o21ai   B1 on net117, Y drives eco_ro_write_n, A1 on u_regs._0308_, A2 on eco_ro_low
     used  spare_g73_xnor2_0        xnor2   Y drives eco_ro_low_equal, A on u_regs._0331_, B on u_regs._0326_
   farthest from buf       173.4 um  (load_slew2979), 165.5 um in u_regs., u_seq., u_core_reset., u_apb_reset.
   farthest from nand2     184.4 um  (output175), 137.0 um in u_regs., u_seq., u_core_reset., u_apb_reset.
   groups beyond 200 um of logic   3
     group 07  at ( 2139.8,   138.7) um, nearest logic cell  275.8 um (u_regr.column_smp[4][0][3]$_DFFE_PP_)
     group 16  at ( 2287.2,   392.0) um, nearest logic cell  333.1 um (u_inj.entry_data[0][7]$_DFFE_PP_)
     group 77  at ( 2279.5,    17.8) um, nearest logic cell  216.3 um (input119)
   free spares within 120 um of u_regs.  113
   pass  spares: 823 free spare cells of 830 in 83 groups, every logic cell within 200 um of each function

The free spares within 120 um of the register unit, for the next fix, are
those of the table, by function and group.

========  =====  ==================================================================
Function  Free   Groups
========  =====  ==================================================================
a21oi     12     g40 g48 g49 g52 g53 g57 g63 g70 g71 g73 g81 g82
a22oi     12     g40 g48 g49 g52 g53 g57 g63 g70 g71 g73 g81 g82
buf       11     g48 g49 g52 g53 g57 g63 g70 g71 g73 g81 g82
dfrbpq    23     two in each of g48 g49 g52 g53 g57 g63 g70 g71 g73 g81 g82, one in g40
inv       11     g40 g48 g49 g52 g53 g57 g63 g70 g71 g81 g82
nand2     12     g40 g48 g49 g51 g52 g53 g57 g63 g70 g71 g81 g82
nor2      11     g40 g48 g49 g52 g53 g57 g63 g70 g71 g81 g82
o21ai     11     g40 g48 g49 g52 g53 g57 g63 g70 g71 g81 g82
xnor2     10     g48 g49 g52 g53 g57 g63 g70 g71 g81 g82
========  =====  ==================================================================

Using group g61's buffer brings the farthest cell of the dense units (the
register unit, sequencer and reset synchronizers) from a free buffer from
137.0 to 165.5 um, inside the 200 um limit but beyond the 120 um that
placement aimed at there.

It fails on a copy of the layout in which an input of every nand2 spare
within 250 um of the register unit is moved onto a register unit net
(``make spare-check-used-fault``: 2,182 logic cells beyond 200 um of a free
nand2). Three groups (g07, g16 and g77) have no logic cell within 200 um,
in the south-east corner of the core; the layout picture of cells by unit
shows about ten groups there, but the others have port buffers or repair
buffers within reach. They are not moved, since the base layers are frozen
(integration notes, section 16).

7. Sign-off
===========

The block's configuration judged the ECO layout in run release-2.2 with
every check, the [frozen] table among them, and ``make signoff-release``
then ran the release bars on the same build (its second run, with the
locked limits beside the clone; section 10). The excerpt gives selected
lines of the logs: the verdicts and the main figures.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record (block configuration)
   signoff run signoff/pansharp.toml -j 14 --record --out build/signoff/full
   PASS  slack        42 of 42 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 375 s
   PASS  frozen       9 of 9 items passed, 427 s
   PASS  power        4 of 4 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 895 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  lvs          10 of 10 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 2015 s
   PASS  drc          3 of 3 items passed, 3384 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pansharp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   make signoff SIGNOFF_ARGS=--record (density configuration)
   signoff run signoff/pansharp_density.toml --only drc --out build/signoff/density
   SIGNOFF PARTIAL pansharp_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, ... (list cut here)

   make signoff-release
   signoff run signoff/pansharp.toml --release -j 14 --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_output_pixels_per_cycle=1 synth_cells=57110
     die_area_um2=4.2373e+06 core_area_um2=4.146e+06 cell_area_um2=1.1487e+06
     wire_length_um=3.8944e+06 power_mw=58.646 period_ns=8
     setup_slack_ns=0.54126 hold_slack_ns=0.037784 timed_endpoints=46550
     exceptions=14 excepted_endpoints=18588 max_delays_ns=60
   SIGNOFF PASS pansharp: 31 passed; not applicable: rebuilt, levels, faults

The table gives the main figures beside release 2.1's.

================================  ======================  ======================
Figure                            Release 2.1             Release 2.2
================================  ======================  ======================
Setup slack, slow, func           +0.541 ns               +0.541 ns
Hold slack, fast, func            +0.035 ns               +0.038 ns
Setup and hold, shift             +2.858 and +0.035 ns    +2.856 and +0.038 ns
Power, workload run, typical      58.64 mW                58.65 mW
Static IR drop, VDD and VSS       0.064% and 0.071%       0.064% and 0.071%
Cells after synthesis             57,065                  57,110
DRC markers, main and extra       0                       0
LVS                               324,086 instances,      324,086 instances,
                                  70,806 nets, 233 ports  70,806 nets, 233 ports
Frozen: added, removed, resized,  -                       2, 2, 0, 0, 24
moved, nets rerouted
Density configuration             open on TM2.c alone     open on TM2.c alone
================================  ======================  ======================

Synthesis of the release 2.2 RTL gives 45 cells more than release 2.1's,
the new pslverr term and the revision's constants among them. The layout
carries the 830 spare cells, 249 spare tie cells and 16 revision partners
of release 2.1 apart from them, of which 7 spares and 2 partners are now
in use. The views (GDS, LEF, netlist, SPEF with the fill at both corners,
the eight Liberty models and the four hand-off SDC files) come from the ECO
layout in build/eco/views. ``make compare-views`` held all 216 figures
within the tolerance of run record views-02, ``make check-handoff-sdc``
passed 4 of 4 sessions, and the insertion delay, scan enable and capture
figures equal release 2.1's (clk 1.901 ns at slow, 2.011 ns with the fill;
scan_en setup +6.044 ns and hold +0.416 ns).

8. Testbench changes
====================

8.1 Changed lines
-----------------

The table lists every changed line of the sign-off testbench against
commit e9b9b6d, by its line number at commit 9d35b62. No check of the
release 2.1 bench was removed. Two checks changed their expected value
because the interface specification changed: pslverr on a write to a
read-only register (0 before, 1 now) and the ID value (0x5053_0001 before,
from PANSHARP_REVISION now).

==========  ==================================================  ==================================================
Lines       Change                                              Reason
==========  ==================================================  ==================================================
7 to 12     ```ifndef PANSHARP_REVISION`` with the default      the expected ID comes from the same define as the
            16'h0002, and its comment                           RTL, with the RTL's default
62          ID_VALUE is {16'h5053, PANSHARP_REVISION} in place  ID reads 0x5053_0002 in release 2.2, and an ECO
            of 32'h5053_0001                                    build with another define is checked against it
613 to 617  function first_pass: with LANES = 2 the even        interface specification 4.3: with two lanes a
            stripe of a pair is the first pass                  stripe takes one snapshot, before its first pass
827 to 835  functions register_read_only (the five read-only    interface specification 4.1: the error response
            offsets) and access_error (unmapped or misaligned,  of each access kind
            or a write to a read-only offset)
1070 to     pslverr is held to access_error in place of         interface specification 4.1; the message now
1073        !register_mapped, and the failure message gives     tells which strobe pattern failed
            pstrb
1079        the register model applies a write only when        an access with pslverr high changes nothing
            access_error is clear, in place of register_mapped
1192 to     open_window only for a first pass                   with LANES = 2 the second pass takes no snapshot,
1193                                                            so SNAPSHOT_COUNT rises once for a stripe and
                                                                BUSY stays high from output 32 of the first pass
                                                                into the second
2214        variable value_before                               read value of the read-only register before the
                                                                write
2218 to     tables read_only (five offsets), read_only_strobes  the offsets and pstrb patterns of the new writes
2227        (0000, 0001, 0010, 0100, 1000, 0011, 1100, 0101,    and the seven positions of a write around an APB
            1010, 0110, 1001, 1111) and reset_trials, with      reset
            their comment
2230        $display of the expected ID                         the log shows which revision the run expected
2242        comment "read-only registers ignore writes"         the outcome changed
            becomes "writes to read-only registers end in an
            error and change nothing"
2250 to     each read-only offset written with each of the 12   task 5: several pstrb patterns, pslverr high on
2259        pstrb patterns and random data, read before and     each, pready without a wait state (the master's
            after and compared                                  own check), value unchanged
2261 to     CTRL (data 1), IRQ_STATUS (data 7) and IRQ_ENABLE   a write with no strobe to a register that a write
2265        (data 7) written with pstrb 0000, then every        acts on completes with pslverr low and changes
            register read                                       nothing (4.1)
2270        each unmapped or misaligned offset also written     unmapped offsets keep their error with no strobe
            with pstrb 0000
2329 to     seven trials around an APB reset, each with a       task 5: a read-only write in the cycles around an
2337        write to a read-only register (the five in turn,    APB reset; the writable register shows that the
            pstrb 0000, 0100, 1100 or 0110) and one to          same timing leaves its behaviour as before
            GAIN_LIMIT (pstrb 1111)
2339 to     task reset_write_trial: a write whose setup phase   the positions: completed in the cycle before the
2362        starts at a given pclk edge beside a presetn of 1   fall, setup in the cycle of the fall, in presetn,
            or 2 pclk cycles, then every register read after    across the release, in the two cycles after it,
            six pclk cycles                                     and once pready is high
==========  ==================================================  ==================================================

The around-reset trials were seen to fail once on a copy of the release
2.2 RTL whose pslverr register loads in the setup phase alone
(``psel && !penable``): the registers run failed at the GAIN_LIMIT read
after the existing APB reset pulse and at the read-only writes with the
setup phase in the cycle of the fall, in presetn, across the release and
in the first cycle after it (pslverr 0 on writes to 0x008, 0x020, 0x024
and 0x028).

tb/stripe_done_cases.sv gained case 8, pass_commit (lines 1467 to 1550 at
commit 9fd0df2, and one line in the case list): with LANES = 2 a stripe on
set A, the default set committed while the first pass fills (after 1,024
pan pixels) or once its first output is taken, both passes checked against
set A, SNAPSHOT_COUNT up by exactly one, and the next stripe on set B.
checks.mk runs it with two lanes, names it for release_1_1 and adds the
fault second_pass_request. The row stripe-done-cases/pass_apb_reset left
signoff/pending because the case passes.

8.2 Benches against the other release
-------------------------------------

The runs below were made once in the simulator, with the logs kept outside
the repository. The release 2.1 RTL is the file set of
designs/release_2_1.json.

====================================  ======================================  ================================================
Run                                   Result                                  Failures
====================================  ======================================  ================================================
2.2 bench on 2.1 RTL, make            11 of 12 pass, registers fails          first: pslverr 0 on a write to 0x000 with pstrb
unit-checks                                                                   1111 (at 11353.1 ns)
2.2 bench on 2.1 RTL, registers with  fails                                   72 lines, all pslverr 0 on a write to 0x000,
+max_failures=1000                                                            0x008, 0x020, 0x024 or 0x028, each with all 12
                                                                              pstrb patterns
2.2 bench on 2.1 RTL, make            fails at its first run                  SNAPSHOT_COUNT reads 2, expected the register
bench-lanes2                                                                  value of 1 to 1 (at 200513.1 ns)
pass_commit on 2.1 RTL                fails                                   unit 1 output 0 (line 0, column 0): got 834 640
                                                                              000 000, expected 837 643 000 000 (at
                                                                              125510.6 ns); with every failure printed 3,812
                                                                              outputs and 4 SNAPSHOT_COUNT rises of 2
2.1 bench (git show                   12 of 12 runs fail                      67 lines: 62 ID reads (0x50530002, expected
e9b9b6d:tb/pansharp_tb.sv) on 2.2                                             0x50530001) and 5 pslverr 1 on the writes to
RTL, every run with                                                           0x000, 0x008, 0x020, 0x024 and 0x028; nothing
+max_failures=100000                                                          else
====================================  ======================================  ================================================

Note that the release 2.2 bench, compiled after the RTL in one unit, takes
PANSHARP_REVISION from the RTL file that is read first. On the release 2.1
RTL it therefore expected 0x5053_0001 and did not fail at the ID read
(log line "ID expected to read 0x50530001"). It checks ID against the
define, as the brief asks, and not the RTL file's default on its own.

Every failing line of the release 2.1 bench on the release 2.2 RTL:

.. code-block:: text

   run 1: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 384833.1 ns)
   run 2: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 256153.1 ns)
   run 2: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 711993.1 ns)
   run 3: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 78893.1 ns)
   run 3: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 207613.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 15193.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 79273.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 157613.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 236373.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 238063.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 315503.1 ns)
   run 4: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 393683.1 ns)
   run 5: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 454193.1 ns)
   run 6: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 123393.1 ns)
   run 7: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 388873.1 ns)
   run 8: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 87753.1 ns)
   run 8: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 174753.1 ns)
   run 8: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 261753.1 ns)
   run 8: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 412153.1 ns)
   run 8: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 551613.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 1313.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 1913.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 2513.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 3113.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 3713.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 4313.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 4913.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 5513.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 6113.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 6713.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 7313.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 7913.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 8513.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 9113.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 9713.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 10313.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 10913.1 ns)
   run 9: BENCH FAIL: pslverr 1 on a write to 0x000 (at 11353.1 ns)
   run 9: BENCH FAIL: pslverr 1 on a write to 0x008 (at 11393.1 ns)
   run 9: BENCH FAIL: pslverr 1 on a write to 0x020 (at 11433.1 ns)
   run 9: BENCH FAIL: pslverr 1 on a write to 0x024 (at 11473.1 ns)
   run 9: BENCH FAIL: pslverr 1 on a write to 0x028 (at 11513.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 11593.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 12113.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 12633.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 13153.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 13673.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 14193.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 14713.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 15233.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 15753.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 16273.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 16793.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 17313.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 17833.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 18353.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 18873.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 19393.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 19913.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 49213.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 49933.1 ns)
   run 9: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 50413.1 ns)
   run 10: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 384153.1 ns)
   run 11: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 1627913.1 ns)
   run 12: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 82793.1 ns)
   run 12: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 162833.1 ns)
   run 12: BENCH FAIL: ID reads 0x50530002, expected 0x50530001 (at 242873.1 ns)

8.3 Function checks
-------------------

``signoff run signoff/pansharp.toml --only lock,design,bench,coverage,mutants
-j 8`` on the RTL of commit f6555ac and
the bench of commit 9d35b62 ended in SIGNOFF PARTIAL with all five groups
passed. The table gives its figures.

====================  ===========================================================================
Check                 Result
====================  ===========================================================================
lock                  2 of 2 items passed
design                14 of 14 items passed
bench                 16 of 16 items passed (12 runs), 39.9 s; rtl_simulation_s 4.138 against the
                      40 s budget; bench_output_pixels_per_cycle 1.0
coverage              lines 99.84% (1,246 of 1,248), branches 99.84% (607 of 608); not covered:
                      rtl/pansharp_seq.sv lines 116 and 117, the default item of the state case
mutants, all          96.7%, 29 of 30 caught, 1 proved equivalent, 1 set aside; 5 set aside by rule
                      and redrawn
mutants, control      90.0%, 18 of 20 caught
====================  ===========================================================================

The three survivors are those of earlier releases: bit 1 of u_pyr1's
window_valid stuck at 1 (pansharp_pyr1.sv line 64), back_end_active stuck
at 1 in u_inj's back-end load (pansharp_inj.sv line 48) and
``advance && horizontal_valid`` stuck at 1 for u_pyr1.l1_data
(pansharp_pyr1.sv line 117). None lies in a changed line. Each has its
better test outside the sign-off bench, which may not reach inside the
design: make survivor-check catches the first in 12 of 12 unit-check runs
and 2 of 2 bank hold runs, and make power-mutants catches the other two
(mutants back_end and level1). No drawn mutant lies in the new pslverr
term or in the LANES = 2 branches, which the LANES = 4 bench does not
elaborate.

The project's own checks ran in a build folder of their own with four
simulator threads, one target at a time.

=====================  ======  ========================================================================
Target                 Wall    Result
=====================  ======  ========================================================================
unit-checks            17 s    12 of 12 runs pass
stripe-done-cases      31 s    8 of 8 cases pass, pass_apb_reset and pass_commit among them
bench-lanes2           6 s     3 of 3 runs pass (765.4, 940.8 and 379.9 us simulated)
survivor-check         22 s    caught in 12 of 12 unit-check runs and 2 of 2 bank hold runs
reset-xcheck           1 s     XCHECK PASS
bank-holds             4 s     2 of 2 runs pass
power-mutants          44 s    11 of 11 mutants caught
stripe-done-mutants    32 s    15 of 15 faults caught, release_1_1 in all eight cases
=====================  ======  ========================================================================

8.4 Commits
-----------

The table gives each commit of this work.

=======  =========================================================================================
Commit   Content
=======  =========================================================================================
defa5fb  interface specification: read-only write error (4.1), ID 0x5053_0002 (4.2), one snapshot
         for two passes (2.2, 3.2, 4.3), releases table rows 2.0 to 2.2
f6555ac  RTL: pslverr term, revision default 16'h0002, two-lane snapshot fix
5a38358  tools/tools.mk: make seq-equivalence
9fd0df2  stripe done cases: pass_commit, fault second_pass_request, pass_apb_reset row removed from
         signoff/pending
9d35b62  testbench (section 2)
c115388  specification section 10 and testbench notes
=======  =========================================================================================

9. Two-lane snapshot and the LANES = 4 build
============================================

``make seq-equivalence`` (commit 5a38358) synthesizes the sequencer
(pansharp_seq and pansharp_ring_ctrl) of release 2.1 and of the checkout
alone, with registers kept by name, and proves them equal register by
register. The table gives the runs.

=======================================  ==================================================================
Run                                      Result
=======================================  ==================================================================
LANES = 4, base from commit e9b9b6d      EQUIVALENT (mode strict), 1,681 registers, 7,739 cells each; the
                                         two netlists are byte for byte the same
LANES = 4, base designs/release_2_1      EQUIVALENT (mode strict), the same figures
LANES = 2 (must fail)                    NOT-EQUIVALENT, first difference at snapshot_request; points that
                                         differ: snapshot_request, the data of state[0], state[1] and
                                         advance
whole block, LANES = 4, project          base 57,073 cells, release 2.2 57,155 cells, 8,639 registers each;
synthesis, release 2.2 with              NOT-EQUIVALENT at u_regs.pslverr's data alone (1 point); with that
PANSHARP_REVISION=16'h0001 (by hand)     D input cut to a free input in both, EQUIVALENT (mode strict),
                                         10,086 stores
=======================================  ==================================================================

10. Not checked
===============

The list gives what this run did not check, or checked only in part.

* Hold with the fill and cell library 0.1.4 at fast is +0.001 ns, at lane
  1's u_cov.next[17], which the change did not touch, and the next scan
  paths keep 3 to 10 ps. The target of at least 0 is met with no margin to
  speak of, and no third attempt was made for those paths.
* The router moved two neighbour nets (net10951 and
  u_expn.g_lane[2].u_cov._1245_) by under 1 um each, so not every other
  wire was held.
* The metal fill is drawn again over the whole GDS. It differs from release
  2.1's in 62 of 1,716 squares of 50 um, along the rerouted wires
  (``make eco-fill-changes``, a report that judges nothing).
* Group g61's buffer, used for next[19], stands 463 um from that register,
  so both of its nets run about 550 um, and the functional net
  u_expn.g_lane[1].u_cov.first[19] grew from 19 to 562 um. The dense units'
  farthest cell from a free buffer rose from 137.0 to 165.5 um.
* The frozen check counts the two revision moves as two cells added and two
  removed, though every instance keeps its name, master and place in the
  DEF. The goals allow exactly those.
* The spares in use are simulated only by the sign-off command's gate
  simulation of the final netlist (24 of 24 runs, with no cell delays).
  Their leakage was not priced apart.
* The release 2.2 bench takes the expected ID from PANSHARP_REVISION, so on
  the release 2.1 RTL it expected 0x5053_0001. The ID difference between
  the releases is shown by the release 2.1 bench alone (section 8.2).
* The benches of section 8.2 ran in the simulator only, not in the sign-off
  command's Verilator build. The whole-block LANES = 4 proof of section 9
  was run by hand, outside a make target.
* A plain commit during the first pass with two lanes was simulated only in
  the stripe done bench, since the sign-off bench runs at LANES = 4.
* The attempt with g47's spare flop as a load (section 4) was withdrawn
  before its layout was judged.
* A working sign-off run of attempt 1's layout passed every group that it
  reached and was stopped in its drc to free memory for the release build,
  so that layout was never judged by drc.
* The release build's first ``make signoff`` (commit fe0b56b) failed at the
  used-spare fault alone, whose copy of the layout stopped on the g73 nand2
  that the change uses; its sign-off runs passed, and ``make
  signoff-release`` on that build ended in SIGNOFF PASS with 31 checks. The
  fault's script was mended (commit e94377d) and the release built again
  from a clean clone. That second clean build of e94377d had passed every
  group of the block run through routing when its machine was shut down,
  so it never ended. The figures here come from a third clean build of
  e94377d on a new machine, whose final DEF files equal those of the
  earlier builds.
* In the recorded ``make signoff`` no locked copy of the limits stood
  beside the clone, so the block run's lock comparison was not applicable
  (29 checks passed). The first ``make signoff-release`` on the same build
  likewise passed 30 checks with the lock not applicable; it was run again
  with the locked copy beside the clone, and passed 31 checks with the lock
  among them. The excerpt of section 7 is of that second release run.
* No 115 MHz power estimate was made, and the SRAM power shortfall of run
  record power-01 was not measured again.
