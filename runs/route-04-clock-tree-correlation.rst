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

4. Sign-off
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

The sign-off run that closes the block is recorded in the README.

5. Not checked
==============

The kit's density rules were not run, and the GDS holds no metal or Activ
fill. The SRAMs are black boxes to DRC and LVS. The placement seeds of
section 2 were routed but not taken through sign-off.
