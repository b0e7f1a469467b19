.. ============================================================================
.. route-04-clock-tree-correlation.rst    clock tree depth and timing correlation
.. ============================================================================

============================================================
route-04: shallower clock tree, flow timed as sign-off times
============================================================

1. Run
======

The block was rebuilt from synthesis on 8 threads (`make gds views
insertion-delay check-floorplan`, about 2.5 minutes) with three changes to the
clock tree and timing settings: SRAM clock taps through buffers of their own,
a clock slew aim of 0.15 ns, and the cell library and extractor that the
sign-off command reads. The floorplan, the regions and the RTL are those of
route-03. The sign-off figures of section 5 come from the whole sign-off
command on this layout.

2. Clock tree
=============

Route-03 reached a clk insertion delay of 2.459 ns with up to 13 levels, 0.5
ns more than route-02 after a 4 um change of the SRAM end cut. Three findings
came from the arrival of every clock pin of the route-03 layout.

* The arrival did not follow the distance from the clk pin. The 60 registers
  furthest from it (2.4 to 2.8 mm) arrived 0.11 ns before the mean, and the
  latest registers stood 0.9 mm from the pin. The insertion delay was set by
  how the tree balanced its branches, not by the wire to the far corner.
* The tree builder aimed at a register clock slew of 92.5 ps, its default
  from the libraries. An sg13g2_slgcp_1 gate cannot drive its five or six
  registers at that slew, so 3,189 sg13g2_buf_2 leaf buffers stood behind the
  1,411 register clock gates, two behind most gates, adding a level to every
  gated register. The gates themselves sit a median 12 um from the centre of their
  registers and were not the cause.
* The SRAM clock gates were wired straight to trunk nets to lead the
  registers, with wires of up to 1.2 mm. Measured after the tree builder and
  after the taps, the latest register moved from 1.934 to 2.035 ns, because
  the tap wires loaded the trunk nets above whole branches.

The tree now aims at 0.15 ns at slow (sign-off holds the clock pins to 150 ps
at typical, where the slew is about 0.7 of that at slow), and each SRAM gate
is fed by an sg13g2_buf_8 that stands at its tap, so the long wire hangs on
the buffer. Tightening the skew bound of the builder from 0.2 to 0.1 ns, with the new
slew aim, made the tree deeper (11 levels, 2.423 ns), and building the
tree on the two clock roots alone left gated registers at a slew of 1.6 ns.

The table gives the clock figures of the two layouts from `make
insertion-delay`, which times each corner in a session of its own. Route-03 is
measured here on a rebuild of its settings with the cell library that
sign-off reads. Its recorded 2.459 ns came from the kit's newer library
revision (section 3).

=========================================  ================  ================
Figure                                     route-03          route-04
=========================================  ================  ================
clk insertion delay, slow                  2.436 ns          2.083 ns
clk insertion delay, fast                  1.089 ns          0.951 ns
clk register skew, slow                    0.367 ns          0.312 ns
clk register skew, fast                    0.196 ns          0.162 ns
clk levels to a register                   10 to 13          7 to 9
SRAM clock lead, slow                      0.41 to 0.71 ns   0.36 to 0.63 ns
SRAM clock lead, fast                      0.15 to 0.31 ns   0.16 to 0.29 ns
pclk insertion delay, slow                 1.052 ns          1.048 ns
clk tree buffers (tree builder)            3,623             3,383
=========================================  ================  ================

The route-04 settings were placed and routed again with placement seeds 2 and
3 to see how far the tree moves with the placement alone. The clk insertion
delay came out at 1.937 and 1.837 ns, against 2.096 ns for seed 1 timed the
same way, so the spread of the tree is about 0.26 ns and leaves at least 0.6
ns to the 2.7 ns budget. A trial that moved band B into the south-east corner
put registers 3.3 mm from the clk pin and made the tree 2.463 ns deep
(specification, section 7.2), so the region boxes stay as they are.

3. Flow against sign-off
========================

The flow's last slack on route-03 was +0.173 ns at slow against +0.539 ns at
sign-off. The worst endpoint of the flow, u_regr.product[1][32], was timed
again on the route-03 layout with each input of the sign-off timing swapped in
turn. The table gives its slack and the worst slack of the block.

=================================================  ===========  ===========
Cell library and parasitics                        Endpoint     Worst
=================================================  ===========  ===========
kit revision 0.1.4, flow extraction (the flow)     +0.173 ns    +0.173 ns
kit revision 0.1.4, sign-off extraction            +0.305 ns    +0.305 ns
platform revision 0.1.3, flow extraction           +0.555 ns    +0.493 ns
platform revision 0.1.3, sign-off extraction       +0.685 ns    +0.538 ns
sign-off                                           +0.685 ns    +0.539 ns
=================================================  ===========  ===========

Two causes account for the whole gap.

* The flow read the cell Liberty of the kit, revision 0.1.4, while sign-off
  reads the copy in the flow platform, revision 0.1.3. The newer revision
  gives pin capacitance as ranges, and the timer takes the high end, so every
  gate is slower. This was 0.38 ns of the gap at the worst endpoint. The
  SRAM views are the same in both, once sign-off has corrected the unit of
  one capacitance limit in the platform's copy.
* The layout tool's own extractor read a median 4.6% more capacitance per net
  than OpenROAD's extractor, which sign-off runs, with the same rules (41,322
  nets compared, 10% of them over 12.5%). This was 0.13 ns. Scaling cannot
  correct it, because the ratio varies from 0.94 to 1.29 by net.

The flow now reads the platform's cell library at both corners, and the
routed database is extracted by OpenROAD from a DEF, scaled by the same
corner factors as before. Synthesis and the equivalence checks keep the kit's
library, whose cell functions are the same. Derates, clock propagation, the
layer RC used before routing and the constraints as read after the tree were
compared and are the same in the flow and in sign-off.

The table gives the flow's final figures against sign-off's on route-04.

=====================  ===========  ===========
Figure                 Flow         Sign-off
=====================  ===========  ===========
Setup, slow            +0.707 ns    +0.708 ns
Hold, fast             +0.075 ns    +0.075 ns
Setup, fast            +1.662 ns    +1.663 ns
Hold, slow             +0.248 ns    +0.248 ns
=====================  ===========  ===========

Timed with the kit's newer library revision, the route-04 layout keeps a
worst setup slack of +0.372 ns at slow. The sign-off command judges the
platform's revision, so the block is closed against that one.

4. Margins
==========

The tables below were printed by `make margins` from the sign-off run of
section 5. Regression products and column sums and the sequencer's advance,
which also feeds the expansion weights, hold the worst setup endpoints. The
worst hold endpoints are the second stages of the reset synchronizers, scan
shift paths between neighbouring flops and the MS data inputs.

The table gives the 20 worst setup endpoints at slow in func.

==========  ============================  ================================================  =====================================
Slack (ns)  Class                         Endpoint                                          Startpoint
==========  ============================  ================================================  =====================================
+0.708      regression sums and products  u_regr.product[1][30]$_DFFE_PP_/D                 u_regr.operand_x[1][8]$_DFFE_PP_/Q
+0.726      regression sums and products  u_regr.product[1][32]$_DFFE_PP_/D                 u_regr.operand_y[1]$_DFFE_PP_/Q
+0.744      regression sums and products  u_regr.column_smp[0][1][26]$_DFFE_PP_/D           u_regr.sum_from_memory$_DFFE_PN0P_/Q
+0.773      advance                       u_seq.advance$_DFF_PN0_/D                         u_seq.fe_col[1]$_DFF_PN0_/Q
+0.799      advance                       u_expn.u_var.horizontal_weight[1]$_DFF_PN0_/D     u_seq.fe_col[2]$_DFF_PN0_/Q
+0.805      regression sums and products  u_regr.product[1][27]$_DFFE_PP_/D                 u_regr.operand_x[1][8]$_DFFE_PP_/Q
+0.828      advance                       u_expn.u_level2.horizontal_weight[1]$_DFF_PN0_/D  u_seq.fe_col[2]$_DFF_PN0_/Q
+0.828      regression sums and products  u_regr.column_smp[0][0][26]$_DFFE_PP_/D           u_regr.sum_double$_DFFE_PN0P_/Q
+0.833      regression sums and products  u_regr.window_smp[1][28]$_DFFE_PP_/D              u_regr.window_double[0]$_DFFE_PN0P_/Q
+0.840      regression sums and products  u_regr.column_smp[0][3][26]$_DFFE_PP_/D           u_regr.sum_from_memory$_DFFE_PN0P_/Q
+0.840      regression sums and products  u_regr.window_smp[3][28]$_DFFE_PP_/D              u_regr.window_double[2]$_DFFE_PN0P_/Q
+0.840      regression sums and products  u_regr.product[1][31]$_DFFE_PP_/D                 u_regr.operand_y[1]$_DFFE_PP_/Q
+0.847      regression sums and products  u_regr.column_spp[0][26]$_DFFE_PP_/D              u_regr.sum_from_memory$_DFFE_PN0P_/Q
+0.849      injection                     u_inj.g_lane[2].injection_s11[31]$_DFFE_PP_/D     u_inj.detail_delay[7][2]$_DFFE_PP_/Q
+0.852      regression sums and products  u_regr.column_smp[0][3][25]$_DFFE_PP_/D           u_regr.sum_from_memory$_DFFE_PN0P_/Q
+0.853      injection                     u_inj.g_lane[0].injection_s11[32]$_DFFE_PP_/D     u_inj.detail_delay[7][2]$_DFFE_PP_/Q
+0.856      injection                     u_inj.g_lane[1].injection_s11[32]$_DFFE_PP_/D     u_inj.detail_delay[7][2]$_DFFE_PP_/Q
+0.857      regression sums and products  u_regr.column_smp[0][2][26]$_DFFE_PP_/D           u_regr.sum_from_memory$_DFFE_PN0P_/Q
+0.870      advance                       u_expn.u_var.horizontal_weight[3]$_DFF_PN0_/D     u_seq.fe_col[2]$_DFF_PN0_/Q
+0.878      regression sums and products  u_regr.window_smp[0][27]$_DFFE_PP_/D              u_regr.window_double[2]$_DFFE_PN0P_/Q
==========  ============================  ================================================  =====================================

The table gives the 20 worst hold endpoints at fast in func.

==========  ==========  ==================================================  ================================================
Slack (ns)  Class       Endpoint                                            Startpoint
==========  ==========  ==================================================  ================================================
+0.075      crossing    u_core_reset.stage2$_DFF_PN0_/D                     u_core_reset.stage1$_DFF_PN0_/Q
+0.078      scan shift  u_seq.u_ring_ctrl.tap_buffer[5][187]$_DFFE_PP_/SCD  u_seq.u_ring_ctrl.tap_buffer[5][120]$_DFFE_PP_/Q
+0.079      scan shift  u_regr.window_sm[3][7]$_DFFE_PP_/SCD                u_regr.window_sm[3][1]$_DFFE_PP_/Q
+0.081      scan shift  u_seq.u_ring_ctrl.tap_buffer[5][188]$_DFFE_PP_/SCD  u_seq.u_ring_ctrl.tap_buffer[5][121]$_DFFE_PP_/Q
+0.084      scan shift  u_ring0.data_out[31]$_DFFE_PP_/SCD                  u_seq.u_ring_ctrl.ring0_address[8]$_DFFE_PN0P_/Q
+0.085      port        u_in.ms_entry[1][2]$_DFFE_PP_/D                     ms_data[2]
+0.085      crossing    u_apb_reset.stage2$_DFF_PN0_/D                      u_apb_reset.stage1$_DFF_PN0_/Q
+0.085      port        u_in.ms_entry[0][11]$_DFFE_PP_/D                    ms_data[11]
+0.086      port        u_in.ms_entry[0][10]$_DFFE_PP_/D                    ms_data[10]
+0.089      scan shift  u_seq.u_ring_ctrl.tap_buffer[2][52]$_DFFE_PP_/SCD   u_seq.u_ring_ctrl.tap_buffer[0][188]$_DFFE_PP_/Q
+0.089      port        u_in.ms_entry[3][11]$_DFFE_PP_/D                    ms_data[11]
+0.090      port        u_in.ms_entry[3][10]$_DFFE_PP_/D                    ms_data[10]
+0.090      scan shift  u_seq.u_ring_ctrl.tap_buffer[1][123]$_DFFE_PP_/SCD  u_seq.u_ring_ctrl.tap_buffer[1][184]$_DFFE_PP_/Q
+0.092      scan shift  u_in.pan_entry[1][7]$_DFFE_PP_/SCD                  u_in.pan_entry[2][7]$_DFFE_PP_/Q
+0.092      port        u_in.ms_entry[1][11]$_DFFE_PP_/D                    ms_data[11]
+0.092      scan shift  u_in.pan_entry[1][8]$_DFFE_PP_/SCD                  u_in.pan_entry[2][8]$_DFFE_PP_/Q
+0.092      scan shift  u_ring1.data_out[58]$_DFFE_PP_/SCD                  u_seq.u_ring_ctrl.output_bottom$_DFFE_PN0P_/Q
+0.092      port        u_regs.shadow_var_floor[26]$_DFFE_PN0P_/D           pwdata[26]
+0.093      port        u_in.ms_entry[1][10]$_DFFE_PP_/D                    ms_data[10]
+0.094      scan shift  u_regr.column_smp[3][3][4]$_DFFE_PP_/SCD            u_regr.column_smp[4][3][5]$_DFFE_PP_/Q
==========  ==========  ==================================================  ================================================

The table gives the worst slack of each class, setup at slow and hold at fast.

============================  ==========  =========
Class                         Setup (ns)  Hold (ns)
============================  ==========  =========
SRAM read                     +1.131      +1.916
advance                       +0.773      +0.325
clock-gate enable             +1.006      +0.281
gain multiplier               +0.881      +0.435
reciprocal refinement         +0.952      +0.125
port                          +0.902      +0.085
crossing                      +5.168      +0.075
SRAM address and data         +1.205      +0.123
expansion                     +1.101      +0.116
injection                     +0.849      +0.136
other (u_csum)                none        +0.266
other (u_exp0)                +3.602      +0.246
other (u_exp1)                +3.446      +0.268
other (u_exp2)                +3.496      +0.272
other (u_gain)                +2.164      +0.107
other (u_hist)                none        +0.218
other (u_in)                  +1.340      +0.778
other (u_pyr1)                +1.437      +0.122
other (u_pyr2)                +1.378      +0.118
other (u_regs)                +6.539      +0.166
other (u_ring0)               none        +0.260
other (u_ring1)               none        +0.264
other (u_seq)                 +1.001      +0.122
other (u_win)                 +3.904      +0.244
regression sums and products  +0.708      +0.105
scan shift                    +5.239      +0.078
============================  ==========  =========

5. Sign-off
===========

The whole sign-off command ran on the route-04 layout of commit 6290b57
(`make -k signoff-checks`, 42 minutes, DRC 2,502 s). Every check passed but
record, whose figures were those of route-03:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 258 s
   PASS  lvs          10 of 10 items passed, 675 s
   PASS  drc          3 of 3 items passed, 2502 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 886, recorded as 887 (within 0.02)
   SIGNOFF FAIL pansharp (not signed off): 29 passed; failed: record

The figures were recorded again (`--record` with the checks that give them)
into runs/signoff.csv. Against route-03 the cell area fell from 1.153 to
1.142 mm2, the wire length from 3.909 to 3.870 m and the power from 65.91 to
65.28 mW (clock tree 17.06 mW), because the flow no longer repairs paths that
sign-off passes. Static IR drop is 0.042% on both rails, and the clock slew at
typical is 106 ps against the limit of 150 ps. The insertion delay check, the
floorplan check, the scan shift and four-state reset checks of the final
netlist and the unit checks passed on the same layout. The one endpoint fewer
under exceptions goes with one fewer timed endpoint in all (39,031 against
39,032), while the exceptions are the same 15. Which endpoint went was not
traced.

The figures were then taken through the sign-off runs of release 1.0, on a
clean clone of commit 5221607. `make signoff` rebuilt the same final DEF,
byte for byte, and ended as below (49.6 minutes). Every own check of the
target passed, among them the comparison of the timing models with the flat
block (100 figures within tolerance) and the line-limit bench run.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 291 s
   PASS  lvs          10 of 10 items passed, 797 s
   PASS  drc          3 of 3 items passed, 2588 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pansharp: 30 passed; not applicable: frozen, rebuilt, levels, faults

`signoff run --release` on the same build (17 minutes) ended as below. Its
DRC left out the kit's extra rules, which the run above had passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 883 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pansharp: 30 passed; not applicable: frozen, rebuilt, levels, faults

6. Not checked
==============

The kit's density rules were not run, and the GDS holds no metal or Activ
fill. The SRAMs are black boxes to DRC and LVS. The placement seeds of
section 2 were routed but not taken through sign-off.
