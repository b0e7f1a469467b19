.. ============================================================================
.. route-03-sign-off.rst    rebuilt block with SRAM end halos, sign-off
.. ============================================================================

=====================================
route-03: sign-off passes every check
=====================================

1. Run
======

The block was rebuilt from the floorplan on commit 2caa19c, with the rows
cut 4 um from the SRAM ends, on 8 threads (`make gds views insertion-delay
check-floorplan`, 73 s). The whole sign-off command then ran with 14 jobs and
--record (47 minutes), and the project's own checks ran on the same layout.
A second build from an empty folder on commit c4b4943, which fixes the
outline as a setting, gave the same placed and final DEF files, byte for
byte.

2. Sign-off
===========

The run ended as below. The DRC check, with the kit's main and extra rules,
took 2,792 s.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 150 s
   PASS  lvs          10 of 10 items passed, 720 s
   PASS  drc          3 of 3 items passed, 2792 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: bench_output_pixels_per_cycle=1 synth_cells=56708 die_area_um2=4.2373e+06
     core_area_um2=4.146e+06 cell_area_um2=1.1527e+06 wire_length_um=3.909e+06
     power_mw=65.91 period_ns=8.7 setup_slack_ns=0.53856 hold_slack_ns=0.050934
   SIGNOFF PASS pansharp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the worst slack of each kind in func at each corner, from the
sign-off report.

==============  ===========  ===========  ===========
Check           slow         typical      fast
==============  ===========  ===========  ===========
Setup           +0.539 ns    +1.396 ns    +1.660 ns
Hold            +0.195 ns    +0.104 ns    +0.051 ns
Recovery        +2.991 ns    +5.082 ns    +6.253 ns
Removal         +1.073 ns    +0.629 ns    +0.387 ns
==============  ===========  ===========  ===========

The worst setup path at slow runs from u_seq.fe_col[6] to u_seq.advance,
and the worst hold path at fast is the second stage of the APB reset
synchronizer. Static IR drop is 0.084% on VDD and 0.043% on VSS, and the
power on the workload run is 65.91 mW at the typical corner.

3. Own checks
=============

The table gives the project's own checks on this layout.

=========================  =================================================
Check                      Result
=========================  =================================================
Insertion delay, slow      clk 2.459 ns (limit 2.7), skew 0.372 ns; pclk
                           1.065 ns; SRAM clock pins 0.41 to 0.72 ns ahead
                           of the mean register arrival
Floorplan                  9 rules pass
Utilization                55.13% against the sign-off figure 55.131%
Scan shift, final netlist  9 chains, 8,634 flops, every pattern returned
Reset X, final netlist     no control output unknown in reset or after it
=========================  =================================================

4. Changes against route-02
===========================

The table compares the two layouts. The cut at the SRAM ends moved the
placement, and the clock tree came out deeper, with 13 levels at most.

=================================  ==========  ==========
Figure                             route-02    route-03
=================================  ==========  ==========
DRC markers                        666         0
Setup, slow (sign-off)             +0.828 ns   +0.539 ns
Hold, fast (sign-off)              +0.065 ns   +0.051 ns
Setup, slow (flow)                 +0.500 ns   +0.173 ns
clk insertion delay                1.951 ns    2.459 ns
Cell area                          1.147 mm2   1.153 mm2
=================================  ==========  ==========

5. Not checked
==============

The kit's density rules were not run, and the GDS holds no metal or Activ
fill; the fill of the chip top must cover the block. The SRAMs are black
boxes to DRC and LVS. The sign-off rtl check left 782 of 28,282 compare
points, all in u_gain.correction_s7, to 20,000 random cycles rather than a
proof; the equivalence proofs of the project, RTL to synthesis and synthesis
to placement, ended equivalent with no point left open.
