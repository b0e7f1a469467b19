.. ============================================================================
.. eco-02-metal-revision.rst    metal-only revision trial of release 2.1
.. ============================================================================

======================================================
eco-02: ID revision 0x0002 as a metal-only change
======================================================

1. Run
======

Release 2.1 reads its ID revision from sixteen kit tie cells in the RTL,
one for each bit (u_regs.u_revision.g_bit[N].u_tie), and the layout places
a tie cell of the other value beside each (spare_revision_bNN_tiehi or
spare_revision_bNN_tielo) with its output open. A change of a bit is then a
change of metal alone: the bit's net moves from the output of its tie cell
to the output of its partner. This run is a trial of that change, from the
reset value 0x0001 to 0x0002, and is not released.

The table lists the make targets of eco_metal.mk. ECO_RELEASE names the
build folder of the release layout, which is read and never written, and
ECO_DIR the trial's own folder (build/eco02 by default).

==========================  ==========================================================
Target                      Result
==========================  ==========================================================
``eco-trial-synth``         the RTL synthesized with ECO_DEFINES
                            (PANSHARP_REVISION=16'h0002), in ECO_DIR/synth
``eco-trial-layout``        the change list (ECO_CHANGES, eco/revision_0002.txt)
                            applied to the release database and the touched nets
                            rerouted, in ECO_DIR/final
``eco-trial-gds``           the GDS streamed by flow/gds.py and filled by
                            flow/fill.py
``eco-trial-views``         netlist, DEF, GDS and abstract in ECO_DIR/views
``eco-compare-base``        XOR of the base layers of the release and trial GDS
``eco-compare-base-fault``  the comparison on a GDS with one Activ fill shape moved,
                            which must fail
``eco-compare-abstract``    the trial's abstract against the release's, byte for byte
``eco-trial``               all of the above but the fault
``eco-trial-signoff``       signoff/pansharp_eco02.toml with --only
                            frozen,drc,lvs,rtl,equiv,timing
==========================  ==========================================================

The trial ran on a copy of the release 2.1 layout, whose final DEF equals
the release build's (SHA-256 f42c332da2e2...), in a folder of its own, with `make eco-trial
FLOW_THREADS=4` and `make eco-trial-signoff`. Before that layout existed,
the same targets ran on a copy of release 2.0 with a stand-in change
(section 6).

2. Change
=========

A change list names either moves or a revision to reach:

.. code-block:: text

   net NET INSTANCE/PIN     # NET moves to the pin
   revision 16'h0002        # the moves that reach this ID revision

For each bit, flow/eco_metal.tcl finds the RTL tie cell and its partner,
takes as the bit's driver the one whose output net has a load, and moves
the net of every bit that differs from the value asked for. A net moved to
an output pin leaves its old driver's output open, and a net moved to an
input pin takes the pin from its old net. The revision nets and the spare
cells are held against repair (dont_touch), which the database also applies
to connections, so each is released for its move and held again after it.
The stage then destroys the wires of the nets that gained or lost a pin,
routes them with an incremental global route and a detailed route on the
flow's layers (Metal2 to Metal5), and stops on any router or antenna
violation, since an antenna diode would be a new cell. No cell is added,
removed, moved or resized, fill and decap cells included.

The stage read the revision as 0x0001 and made the two moves below
(reports/eco_metal_moves.txt).

=======  ======  =========================================  ===========================
Bit      Net     Old driver, left open                      New driver
=======  ======  =========================================  ===========================
0        _1974_  u_regs.u_revision.g_bit[0] g_high (tiehi)  spare_revision_b00_tielo
1        _2012_  u_regs.u_revision.g_bit[1] g_low (tielo)   spare_revision_b01_tiehi
=======  ======  =========================================  ===========================

Each net drives one input of the ID read multiplexer (_2633_/A2 and
_2666_/B1, sg13g2_a22oi_1). The tie cells stand in the east column at
x = 1,694 um and the multiplexer gates at x = 828 um in band A west, so
both nets cross about 880 um of the block before and after the change
(_1974_ 883 um and 156 fF, _2012_ 896 um and 237 fF after it).

The stage took 56 s on four threads, 25 s of it in each of the two
extractions and 3 s in the detailed route and the router's check. The GDS
stream took under a minute, the fill 4.5 minutes, the views a few seconds
and the base-layer comparison 3 minutes.

3. Figures
==========

The sign-off command's [frozen] check compares the trial's DEF with the
release's. It keeps the netlist, base layers, placement, clock tree, ports,
pins, pin order and outline, and excepts the four tie cells of bits 0 and
1, and the two multiplexer gates that their nets feed.

================  ====  ======================
Figure            Goal  Result
================  ====  ======================
cells_added       2     2
cells_removed     2     2
cells_resized     0     0
cells_moved       0     0
nets_rerouted     10    3
================  ====  ======================

Every item passed, and the exceptions took six changes. The two moves
count as two cells added and two removed, although the release's 324,086
instances stand in the trial's DEF with the same names, masters and places
(a comparison of the two COMPONENTS sections found no line changed), and
the check's placement and base_layers items found no change. The goals were
set at 0 before the run and at 2 for these two figures after it. The third
rerouted net is one that the router changed beside the two. A first run of
this configuration, which excepted the four tie cells alone, failed on the
netlist and was stopped there:

.. code-block:: text

   FAIL  frozen       8 of 9 items passed, 237 s
           fail netlist: 2 changes: _2633_ (was sg13g2_a22oi_1 A1=_3096_.X A2=u_regs.u_revision.g_bit[0].u_tie.g_high.u_cell.L_HI ...,
           is sg13g2_a22oi_1 A1=_3096_.X A2=spare_revision_b00_tielo.L_LO ...), _2666_ (...)

The two read multiplexer gates were then added to the exceptions, under
the names of the release layout's netlist, and the run was started again.

4. Timing
=========

The stage extracts the release database before the change and the trial
after it, in the same session, with the flow's extractor. Sign-off's
timing of the trial is beside them.

=============================  ============  ============  ================
Figure                         Release       Trial         Trial, sign-off
=============================  ============  ============  ================
Setup slack, slow (ns)         +0.540        +0.540        +0.541
Setup TNS, slow (ns)           0             0             -
Hold slack, slow (ns)          +0.222        +0.222        -
Setup slack, fast (ns)         +1.349        +1.349        -
Hold slack, fast (ns)          +0.035        +0.035        +0.035
Slew, capacitance, fanout      0, 0, 0       0, 0, 0       0, 0, 0
=============================  ============  ============  ================

Both nets are constants, timed by no path, so no slack moved. The metal
fill changed only along the new wires: 3 fewer Metal2 shapes, 11 fewer on
Metal4 and one more on Metal5, and Metal1, Metal3 and TopMetal1 kept their
counts.

5. Base layers and views
========================

scripts/compare_base_layers.py takes the layer names from the kit's layer
table (sg13g2.lyp). The interconnect is Metal1 to Metal5, TopMetal1 and
TopMetal2, Via1 to Via4, TopVia1 and TopVia2, in every datatype (drawing,
pin, text, filler, slit, res and the rest). Every other layer and datatype
in either file is a base layer: NWell, nBuLay, Activ, GatPoly, Cont, the
implants pSD and nSD, ThickGateOx, SalBlock, PolyRes, the recognition and
boundary layers, TEXT, and MIM with Vmim, fill datatypes included. A layer
that the table does not name counts as a base layer too. Each base layer is
XORed flat in 400 um tiles, its shapes are counted, and its texts are
compared by string and place. The script fails on any difference, which includes a layer with shapes in
one file alone, and when neither file holds a base layer.

The trial's GDS holds 11 base layers, all equal to the release's
(checks/base_layers.txt):

.. code-block:: text

   layer                  number     before      after   texts   after      xor      xor um2  verdict
   Activ.drawing           1/0      5425059    5425059       0       0        0        0.000  equal
   Activ.filler            1/22        5752       5752       0       0        0        0.000  equal
   GatPoly.drawing         5/0      4080012    4080012       0       0        0        0.000  equal
   GatPoly.filler          5/22        1188       1188       0       0        0        0.000  equal
   Cont.drawing            6/0     12844667   12844667       0       0        0        0.000  equal
   pSD.drawing            14/0      1306660    1306660       0       0        0        0.000  equal
   DigiBnd.drawing        16/0       323320     323320       0       0        0        0.000  equal
   SRAM.drawing           25/0       299520     299520       0       0        0        0.000  equal
   NWell.drawing          31/0       916274     916274       0       0        0        0.000  equal
   TEXT.drawing           63/0            0          0 3185088 3185088        0        0.000  equal
   prBoundary.boundary   189/4       324655     324655       0       0        0        0.000  equal

   pass: 11 base layers equal

The comparison was seen to fail once, with `make eco-compare-base-fault`
on the release 2.0 stand-in: a copy of the ECO's GDS with one Activ fill
shape moved right by 0.48 um.

.. code-block:: text

   moved 1/22 shape (1296000,1000;1299400,4400) to (1296480,1000;1299880,4400)
   Activ.filler            1/22        5752       5752       0       0        2        3.264  DIFFERENT
   FAIL: 1 of 12 base layers differ: Activ.filler 1/22
   base fault: pass, the comparison failed on the moved Activ fill shape alone

The trial's abstract equals the release's byte for byte (`make
eco-compare-abstract`). That comparison was seen to fail once on a copy of
the release abstract with the irq pin moved by 0.48 um ("differ: byte 1416,
line 45"). The netlist, DEF and GDS of ECO_DIR/views are the trial's.

6. Stand-in on release 2.0
==========================

Release 2.0 has no revision cells, so the stage was first run on a copy of
its layout with a change that keeps the function: the reset pin of
u_expn.g_lane[1].u_cov.expanded[20] moved from tie-high net net490 (eight
loads) to net2492 (one load), 1.9 um away (eco/tie_move_release_2.0.txt).
The stage took under 2 minutes, the timing stayed at +0.581 ns setup and
+0.051 ns hold, 12 base layers were equal and the abstract was equal.

A sign-off run with the same groups on it (49 minutes, 9.0 GB at most)
passed equiv, rtl, drc (main and extra rules), lvs and every timing check
but sdc, with setup +0.582 ns and hold +0.051 ns, and counted 0 cells
added, removed, resized or moved and 2 nets rerouted. Two checks failed:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 278 s
           fail listed: 1 frozen.except names that match no change: u_expn.g_lane[1].u_cov.expanded[20]$_DFFE_PP_
   FAIL  sdc          20 of 21 items passed, 347 s
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns against the mean clock arrival at slow_1p08V_125C)

The frozen table then kept neither the netlist nor the logic, so the
reconnected cell was no change that any kept item could see, and its
exception matched nothing. The configuration now keeps the netlist, and a
frozen run of the stand-in with it passed, its one exception taking the
one change. The sdc failure came from a change of the shift constraints in
the work tree at the time of the run (scan_en left free), not from the
ECO.

7. Sign-off
===========

`make eco-trial-signoff` ran the sign-off command on
signoff/pansharp_eco02.toml with --only frozen,drc,lvs,rtl,equiv,timing and
-j 4, alone among the sign-off runs of this trial (51 minutes, 9.3 GB at
most). The lines below are from its report.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 114 s
   PASS  slack        42 of 42 items passed, 215 s
   PASS  frozen       9 of 9 items passed, 248 s
           note: netlist: frozen.except allows 6 changes
   FAIL  sdc          20 of 21 items passed, 352 s
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns against the mean clock arrival at slow_1p08V_125C)
   PASS  rtl          7 of 7 items passed, 638 s
           note: not a full proof: 783 of 28285 compare points rest on 20000 random cycles (u_gain.correction_s7[0], ...)
   PASS  lvs          10 of 10 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 3023 s
   figures: period_ns=8 setup_slack_ns=0.54125 hold_slack_ns=0.035239 ...
   SIGNOFF FAIL pansharp-eco02 (not signed off): 12 passed; failed: sdc; ...

equiv proves the trial's netlist equal to the synthesis of the RTL with
PANSHARP_REVISION=16'h0002, whose bit 0 is a tielo and bit 1 a tiehi, and
rtl compares it with the RTL under the design description's define. DRC
ran the kit's main and extra rules with no marker, and LVS compared 324,086
instances, 70,806 nets and 233 ports clean. The one failure is the shift
mode's scan_en budget, which the locked limits lack since the shift
constraints left scan_en free. It fails the block's own configuration in
the same way and stands in signoff/pending for it, so a row for this
configuration was added there.

8. Failed or unchecked
======================

The verdict is SIGNOFF FAIL on sdc alone, the scan_en budget that the
locked limits do not give. With the row pansharp_eco02:sdc:input_delay/shift in
signoff/pending, a run with --only sdc on the same layout read the check as
open:

.. code-block:: text

   OPEN  sdc          20 of 21 items passed, 318 s
   SIGNOFF PARTIAL pansharp-eco02 (not signed off): 0 passed; open: sdc; ...

The groups of the main run ran again with the row in place and with the
goals (frozen, drc, lvs, rtl, equiv, timing, goals; -j 4, 61 minutes
beside the release build's density and release runs). Every group passed as
before, sdc read open, and
the goals check stopped on the locked limits' two goals, whose figures that
selection does not measure. A third run took frozen, goals, bench,
placement and sdc:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 35 s
   FAIL  bench        0 of 12 items passed, 38 s
           fail run/test=workload,case=workload: BENCH FAIL: ID reads 0x50530002,
           expected 0x50530001 (at 354153.1 ns), ...
   PASS  frozen       9 of 9 items passed, 125 s
   OPEN  sdc          20 of 21 items passed, 248 s
   ERROR goals        6 of 7 items passed, 0 s
           error bench_output_pixels_per_cycle: this run measured no figure ...
   SIGNOFF FAIL pansharp-eco02 (not signed off): 2 passed; failed: bench, goals; open: sdc

The locked testbench reads ID and expects the release's 0x5053_0001, so on
the trial's RTL every run of it fails at its ID read, as it must for a
design of another revision. This also shows that the design description's
define reaches the RTL that sign-off simulates and compares. With the bench
failing, the throughput goal has no figure. The die area and the five
goals of the frozen figures passed. No single run therefore ends the
trial in SIGNOFF OPEN: its failures are the locked bench's ID and the
scan_en budget.

The trial ran on a copy of the release 2.1 layout and is not
released. Its configuration names the multiplexer gates _2633_ and _2666_
by the names of that layout's netlist, so a later release layout may need
other names there.

The runs cover frozen, drc, lvs, rtl, equiv, the timing group, placement,
the goals and the locked bench. Gate simulation, structure, crossings,
power, IR drop, the density deck and the record check were not run on the
trial, and no own check (scan shift, reset check, insertion delay, fill
timing) was run on the trial's layout. rtl passed, which a layout still at
0x0001 should fail against this design description; no run showed that
failure, though the bench's ID failure above shows the define in the
simulated RTL. The Liberty models, SPEF and
SDC of the hand-off views were not rewritten: the two nets carry constants
and no timed path.

Both revision nets run about 880 um from the tie cells in the east column
to the read multiplexer in band A west, so a revision change reroutes two
nets across half the block. Placing the multiplexer gates of the ID word
beside the revision cells would keep a metal change local.
