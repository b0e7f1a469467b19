.. ============================================================================
.. integration.rst    pansharp integration notes for the chip top
.. ============================================================================

=============================
pansharp integration notes
=============================

1. Placement in the chip
========================

Each of the five pansharp engines sharpens one 256-column stripe that the
mass-memory reader cuts from the swath, with overlap. An engine takes one pan
pixel and returns one four-band pixel per cycle of clk once its pipeline is
full, so five engines at 115 MHz keep pace with the 400 Mpixel/s pan focal
plane with margin for the overlap and the stripe gaps. Release 2.0 is the
125 MHz grade of the same block, in the same slot: it meets 8.00 ns, so an
engine returns 8.7% more pixels at that clock, and it meets 115 MHz as
well. Release 2.1 is release 2.0 with spare cells and a metal-programmable
revision (section 15), with the same outline, pins, function and latency.
Release 2.2 is the first metal revision of release 2.1 and the tape-out
candidate of the grade: its base layers are release 2.1's, and its metal
gives a write to a read-only register an error response (section 6), reads
ID revision 0x0002 and meets hold with the fill at both cell library
revisions (sections 14 and 15).

A top that runs the engines at 115 MHz may take any of these releases. Release
1.4 is the one built and signed off at 8.70 ns, and it draws less power
there: 51.81 mW on the workload run at typical, against about 53.8 mW for
release 2.0 at the same clock (an estimate with sign-off's timer, section
8). Release 2.0 keeps 0.70 ns more setup margin at 8.70 ns than it shows at
8.00 ns. Both have the same outline, pins, function and latency, and each
must be timed with its own views and SPEF, since their clock trees differ
(section 10).

2. Latency and line alignment
=============================

The latency is fixed and counted in advances, the cycles in which the
engine's pipeline moves. Output pixel p of a stripe is written to the output
buffer exactly 5,460 advances after the advance that consumed pan pixel p. An
advance is lost only to a stall at a port, so a compressor that keeps
out_ready high and a reader that keeps pan_valid high see a fixed latency in
cycles.

The table gives the figures that the compressor's line timing needs.

=====================================================  ====================
Quantity                                               Value
=====================================================  ====================
Delay of the pan alignment ring                        5,440 advances
                                                       (21 lines, 64 pixels)
Gain path, registered statistics read to output        13 advances
Pan pixel consumed to output buffer write              5,460 advances
Pan transfer to output transfer, steady stream         5,463 cycles
First output of a stripe after its first pan pixel     5,460 advances, plus
                                                       the snapshot
Output line length                                     256 pixels
=====================================================  ====================

In a steady stream output pixel p leaves in the same cycle as pan pixel
p + 5463 enters, so output line r leaves while the reader sends pan line
r + 21, offset by 87 pixels. The last 5,463 outputs of a stripe leave after
its last pan pixel.

3. MS timing
============

MS row R of a stripe must be fully offered before the engine starts pan line
4R + 9 of that stripe. A late row stalls the whole engine until it arrives,
which costs throughput but never correctness. The engine stores MS row R
once the last pixel of pan line 4R has entered the pipeline (interface
specification, section 2.3). The reader may therefore send MS up to eight
pan lines ahead of its deadline, and must not make pan wait for MS or MS
wait for pan.

4. Resets
=========

rst_n and presetn are asynchronous and independent. Each is released inside
the engine through a two-stage synchronizer on its own clock.

A core reset (rst_n alone) abandons the stripe in flight. The top must treat
it as a reset of the whole channel: the reader restarts both the pan and the
MS stream of this engine at a stripe start, and the compressor's input
channel for this engine is reset with rst_n and discards the partial stripe
it has received. out_valid falls asynchronously with rst_n, so the compressor
must not sample a transfer in the cycle in which rst_n is asserted. The
output carries no start marker, so a compressor that is not reset with the
engine would join the cut stripe to the next one. Software sees the event as
IRQ_STATUS.CORE_RESET.

An APB reset (presetn alone) returns the registers to their defaults. The
stripe in flight finishes on its snapshot, and the next stripe takes the
default set unless software commits a new one first.

From release 1.2 on, the stripe done event is raised at the end of the clk
cycle in which the stripe's last output (the one that carries out_eos) is
accepted, and recorded in IRQ_STATUS.STRIPE_DONE as the interface
specification, section 4.2, gives; STATUS.BUSY stays high until then. With two
band lanes it is raised once, at the last output of the second pass. Once
software sees STRIPE_DONE, or BUSY low after a stripe, every output of that
stripe has left the engine, so it may assert rst_n or hand the compressor's
channel to the next stripe without losing outputs. A core reset while the last
output still waits for out_ready abandons the stripe, which is then not
counted.

Release 1.1 and earlier raise the stripe done event one cycle after the
stripe's last advance, which writes its last output to the output buffer, and
drop BUSY at the same point, while up to three outputs can still wait in the
output buffer for out_ready. With those releases software must also wait for
the compressor to receive out_eos before it resets the core or reuses the
channel.

5. Stripe gap
=============

A new stripe enters the pipeline only after the last output pixel of the
previous stripe has been written to the output buffer. Before the stripe's
first pan pixel enters the pipeline the engine takes a snapshot of the
committed configuration over the clock-domain crossing (interface
specification, sections 2.2 and 4.3), which takes a few cycles of each clock.
A stripe of H lines therefore occupies the engine for 256 H + 5,460 advances
plus the snapshot, and the reader may offer the next stripe's pixels at any
time: they wait in the pan buffer.

6. Configuration
================

Software writes the shadow registers and then CTRL.COMMIT. The committed set
applies from the next stripe start. SNAPSHOT_COUNT tells which stripes have
taken a snapshot, so software can match a stripe to its set. With two lanes
a stripe takes one snapshot for both of its passes.

From release 2.2 a write to a read-only register (ID, STATUS,
SNAPSHOT_COUNT, STRIPE_COUNT or ERROR_COUNT) completes with pslverr high,
whatever its pstrb, and changes nothing, as the chip's bus policy asks for
an access that cannot take effect (interface specification, section 4.1).
A driver that writes such a register by mistake sees a bus error, where
release 2.1 and earlier ignored the write silently. A driver that only
reads them, as the register map intends, sees no change. Reads, writes to
the other registers, unmapped offsets and misaligned addresses answer as
before, and the response takes no wait state. A driver can tell the
releases apart by ID.REVISION: 0x0001 for release 2.1, 0x0002 for release
2.2.

7. Outline and pins
===================

The block is a rectangle of 2,594.88 x 1,632.96 um (4.237 mm2) with its origin
at the lower left corner of the die outline, as in the abstract LEF and the
GDS. The core is 2,574.72 x 1,610.28 um at an offset of (10.08, 11.34) um. The
pin edges below hold for the block placed in R0, long side east-west, with the
pan and MS readers to its west and the compressor to its east.

The table gives the pins of each interface, in die coordinates along their
edge, as the floorplan of the route-04 layout placed them. Release 1.3 puts
every pin on the same layer and rectangle, from the pin table of release
1.2's abstract, and ``make compare-lef`` holds its abstract to that table.

==================  ==========================================  ======  ======  ======================
Interface           Ports                                       Edge    Layer   Span (um)
==================  ==========================================  ======  ======  ======================
Pan in              pan_valid, pan_ready, pan_data, pan_eol,    west    Metal3  y 1,009.68 to 1,135.68
                    pan_eos
MS in               ms_valid, ms_ready, ms_data                 west    Metal3  y 203.28 to 614.88
Sharpened out       out_valid, out_ready, out_data, out_eol,    east    Metal3  y 556.08 to 984.48
                    out_eos
Core clock, reset   clk, rst_n                                  north   Metal2  x 891.36 and 899.52
APB4, interrupt     pclk, presetn, paddr, psel, penable,        north   Metal2  x 1,691.04 to 2,572.32
                    pwrite, pwdata, pstrb, pprot, prdata,
                    pready, pslverr, irq
Test                test_mode, scan_en, scan_in, scan_out       south   Metal2  x 1,691.04 to 2,580.48
==================  ==========================================  ======  ======  ======================

Every pin is a 0.72 x 0.20 um shape on Metal3 (west and east) or 0.20 x 0.72 um
on Metal2 (north and south), flush with the die edge, and pins stand at least
8 um apart. Pin centres lie on a 0.48 um grid in x and a 0.42 um grid in y from
the origin, the track pitches of the block, so the block keeps its pins on the
top's tracks when its origin lies on the same grid. clk and rst_n sit above the
spine between the SRAM columns, where the clock trunk starts. The abstract LEF
gives the antenna areas of every pin.

8. Power
========

The block has one supply pair, VDD and VSS, both on TopMetal1. Each net has 43
vertical straps, 4 um wide at a 60 um pitch, and the two nets alternate every
30 um. The VSS straps are centred at x = 25.08 + 60k um and the VDD straps at
x = 55.08 + 60k um (k = 0 to 42), and both run from about y = 11 um to
y = 1,622 um. The top's grid should land on them with TopVia2 from TopMetal2.

Inside the block the grid is Metal1 rails and Metal5 horizontal straps 2 um
wide at a 30.24 um pitch, which also feed the SRAMs through their Metal4
supply pins. VDDARRAY of every SRAM is tied to VDD, and there is no other
supply or power domain.

The table gives the supply figures of releases 2.2 and 2.1 from their
sign-off reports (runs release-2.2 and release-2.1, at 8.00 ns), with
release 1.4's (run release-1.4, at 8.70 ns) beside them. All are the
workload run at typical (1.20 V, 25 C),
and energy per output pixel is the power over the pixel rate, one pixel a
cycle. Release 2.0 drew 58.52 mW on the same run (run release-2.0).

===============================  ======================  ======================  ======================
Figure                           Release 2.2, 125 MHz    Release 2.1, 125 MHz    Release 1.4, 115 MHz
===============================  ======================  ======================  ======================
Power, workload run              58.65 mW                58.64 mW                51.81 mW
Of it in the clock network       9.50 mW                 9.50 mW                 7.46 mW
Energy per output pixel          0.469 nJ                0.469 nJ                0.4505 nJ
Static IR drop, VDD              0.064%                  0.064%                  0.040%
Static IR drop, VSS              0.071%                  0.071%                  0.037%
===============================  ======================  ======================  ======================

A top that runs release 2.0 at 115 MHz draws about 53.8 mW on the same
workload: ``make power-estimate STAGE=8_finish POWER_TIMER=openroad
POWER_PERIOD=8.7`` prices the final layout with sign-off's timer at that
clock and gives 53.77 mW, and the same estimate at 8.00 ns reads 0.52 mW
below sign-off's figure (run record grade-02). No sign-off run judges that
figure, and no such estimate was made for releases 2.1 and 2.2.

The power tool prices the SRAMs' accesses below their Liberty energies by
about 14 mW at 115 MHz (releases 1.2 to 1.4, run record power-01, section
4). The shortfall was not measured again for releases 2.0 to 2.2. It follows the
access rate, so about 15 mW at 125 MHz, and a top's power budget should
add it to these figures.

These drops lie inside the block. The drop of the chip grid up to the block's
pins adds to them, and the two together must fit the chip's budget.

9. Routing over the block and fill
==================================

Signals inside the block use Metal1 to Metal5, and the grid uses Metal5 and
TopMetal1. The abstract LEF blocks Metal1 to TopMetal1 over the whole outline,
so the top may route across the block on TopMetal2 alone, and the GDS holds no
TopMetal2 shape. The blockage covers the pins as well, so top-level wires must
reach each pin from outside the outline on the pin's own layer. This abstract
has not yet been used in a chip top.

The block is filled. The rows hold sg13g2_decap_4 cells wherever four
sites are free, and sg13g2_fill_1 and sg13g2_fill_2 in the rest, so that
Activ and Metal1 reach the kit's global minimums. The GDS carries fill
shapes (purpose 22) in the top cell on Metal1 to Metal5 and TopMetal1, and
Activ and GatPoly fill outside every cell. The fill keeps 0.45 um from any
drawn shape of its layer (3.5 um on TopMetal1), 3 um from the pins and 1 um
from the outline (3.5 um on TopMetal1), and Metal1 to Metal4 fill stays off
the SRAMs. The database, the DEF and the abstract hold no fill. The SPEF of
the views carries the metal fill, extracted as grounded shapes (section 14).

The top must therefore draw nothing inside the outline on Activ, GatPoly,
Metal1 to Metal5 or TopMetal1, its own fill included. TopMetal2 over the
block belongs to the top and holds no shape of the block, so the kit's
minimum global TopMetal2 density (TM2.c, 25%), which the block cannot meet
alone, is left to the top's grid and fill (signoff/pending).

The block's sign-off runs DRC with the kit's main and extra rules and LVS,
without the density deck. Density is a rule of the whole chip, and TM2.c
can only be met by the top, which owns TopMetal2. The density deck still
runs on the block's filled GDS through the sign-off command, in a
configuration of its own (signoff/pansharp_density.toml), where every rule
but TM2.c passes. The table gives the density of each layer of the GDS of
run release-1.4 over the die, from ``make density``, which judges nothing.
Windows are 800 um squares stepped by 400 um, as the kit's window rules
place them.

==========  ==========  ===========  ==================  ===================
Layer       Global (%)  Rule (%)     Lowest window (%)   Highest window (%)
==========  ==========  ===========  ==================  ===================
Activ       38.91       35 to 55     38.04               40.85
GatPoly     24.37       15 or more   20.77               33.72
Metal1      42.31       35 to 60     40.28               47.27
Metal2      42.49       35 to 60     34.31               69.72
Metal3      42.27       35 to 60     32.87               69.73
Metal4      49.22       35 to 60     41.95               68.35
Metal5      53.24       35 to 60     47.97               61.84
TopMetal1   33.80       25 to 70     33.59               34.31
TopMetal2   0.00        25 to 70     0.00                0.00
==========  ==========  ===========  ==================  ===================

The window rules of Metal1 to Metal5 allow 25 to 75%. The top checks every
global and window rule again on the merged GDS, where the block's figures
count with its own.

The fill's effect on timing is carried by the views (section 14). With the
fill, taken as grounded, release 2.0 keeps +0.299 ns of setup at slow and
+0.052 ns of hold at fast at 8.00 ns, against +0.582 ns and +0.051 ns at
sign-off without it (run record grade-02). Release 1.4 kept +0.442 ns and
+0.043 ns at 8.70 ns (run record views-04). The top need not add margin
for the fill when it times the block with the views of either release.

10. Clocks
==========

clk and pclk each enter at one pin and reach their registers through a
buffered tree with sg13g2_slgcp_1 clock gates. The top balances every engine
and the stripe reader to an insertion delay of 2.7 ns at slow, from the clk
pin to every flop and SRAM clock pin. The SRAM clock pins are tapped ahead of
the mean register arrival, which widens the SRAM read path and the address
hold, so the earliest clk sinks are SRAMs.

The table gives the insertion delay of the layout of release 2.0 (run
grade-02, whose final DEF is the release's), with the clock ideal at the
pin and driven by an sg13g2_buf_4, as ``make insertion-delay`` reports it.
That target times the slow and the fast corner in sessions of their own,
each with its own libraries, once with the sign-off parasitics and once
with the SPEF of the views, which carries the fill, and holds the limit at
slow in both. The clk tree has 8 to 9 buffer and clock-gate levels to a
flop, the pclk tree 5 to 6. Release 1.4's figures (run release-1.4, slow,
no fill and with fill) stand beside them.

=====================================  ===============  ===============  ===============  ===============  ===============  ===============
Figure (ns)                            Slow             Fast             Slow, fill       Fast, fill       Slow, 1.4        Slow, fill, 1.4
=====================================  ===============  ===============  ===============  ===============  ===============  ===============
clk, latest flop or SRAM clock pin     2.084            0.925            2.282            1.005            2.431            2.625
clk, flops, earliest to latest         1.816 to 2.084   0.745 to 0.925   1.986 to 2.282   0.812 to 1.005   2.133 to 2.431   2.305 to 2.625
clk, mean flop arrival                 1.967            0.854            2.139            0.922            2.291            2.460
clk, SRAM clock pins                   1.401 to 1.627   0.577 to 0.731   1.553 to 1.793   0.634 to 0.801   1.802 to 1.931   1.936 to 2.098
SRAM clock lead on the mean arrival    0.34 to 0.57     0.12 to 0.28     0.35 to 0.59     0.12 to 0.29     0.36 to 0.49     0.36 to 0.52
pclk, latest flop                      1.155            0.475            1.208            0.497            1.285            1.352
pclk, flops, earliest to latest        1.078 to 1.155   0.445 to 0.475   1.135 to 1.208   0.466 to 0.497   1.129 to 1.285   1.179 to 1.352
=====================================  ===============  ===============  ===============  ===============  ===============  ===============

The fill adds 0.20 ns to the latest clk arrival at slow, because the clock
nets gain capacitance from it like the others, and the clk tree stays
0.42 ns inside the budget of 2.7 ns with it. The Liberty models carry the
filled figures. The tree of release 2.0 arrives 0.32 ns earlier than
release 1.4's at the mean flop, so a top balanced to release 1.4 must take
up the difference when it swaps in the grade. Release 1.4's flow at
8.00 ns gave 1.960 ns as well (run record grade-01), so the earlier
arrival comes with the grade's netlist and placement, not with the change
of run grade-02. Its cause was not traced.

The root buffer of each tree stands inside the block, so the slow Liberty
models of release 2.0, with the fill, give the clock pins 49 fF (clk) and
71 fF (pclk), and 50 fF and 72 fF with revision 0.1.4. Release 1.4's gave
32 fF and 60 fF (run record views-04), release 1.3's, without fill, 27 fF
and 50 fF, and release 1.2's 57 fF and 63 fF (run record views-02).

The Liberty models carry each tree as min_clock_tree_path and
max_clock_tree_path arcs on clk and pclk, indexed by the slew at the pin. The
top should time the block with those arcs, which include the effect of its own
clock driver, rather than with the table.

11. Port budgets, drivers and loads
===================================

The block was closed against the budgets below, which count from the mean
clock arrival at the block's own registers. They are absolute delays, the
same in release 2.0 at 8.00 ns as in release 1.4 at 8.70 ns, so the grade
leaves the top's side of each port path 0.70 ns less. A top that balances the block's
registers with the registers of the reader and the compressor therefore sees
them as ordinary input and output delays. Minimum delays are 0 ns throughout.

The table gives the budgets of the func mode.

===================================  =====  ===============  ================
Ports                                Clock  Input delay max  Output delay max
===================================  =====  ===============  ================
pan_valid, pan_data, pan_eol,        clk    3.5 ns           3.5 ns
pan_eos, pan_ready
ms_valid, ms_data, ms_ready          clk    3.5 ns           3.5 ns
out_ready, out_valid, out_data,      clk    4.3 ns           4.3 ns
out_eol, out_eos
APB4 inputs, prdata, pready,         pclk   9.0 ns           9.0 ns
pslverr, irq
===================================  =====  ===============  ================

The table gives the electrical conditions and margins that apply in both
modes.

===================================  ===========================================
Item                                 Value
===================================  ===========================================
Driver of every input                sg13g2_buf_4, output X
Load on every output                 0.015 pF
Fanout limit                         8
Clock uncertainty                    0.26 ns setup, 0.05 ns hold
On-chip variation                    5% on cell and wire delays, early and late
Port register placement              within 100 um of its pin
===================================  ===========================================

The block's margins were shown only for these conditions. The Liberty models
hold the pin capacitances and delay tables of the finished block, so the top
times the ports with its own drivers and loads. rst_n and presetn, and the
scan ports in func, have no budget at the top.

The hand-off SDC (section 14) writes the reference of each budget out.
Every input and output delay names one register clock pin as
-reference_pin, so the delay counts from the clock's propagated arrival at
that pin. The pin is the register of the clock whose arrival lies nearest
the mean arrival of all its registers at the file's corner, and each file
gives the mean and the pin's own arrival in a comment. Arrivals are taken
midway between early and late, so they lie about half the OCV spread below
the late arrivals of section 10. The table gives the figures of the layout of
run release-1.4, which is release 1.3's, in ns, the same in func and shift.

======  =====  ================================================  =======  =======
Corner  Clock  Reference pin                                     Mean     Pin
======  =====  ================================================  =======  =======
slow    clk    u_regr.column_sp[0][10]$_DFFE_PP_/CLK             2.18193  2.18194
slow    pclk   u_regs.shadow_gain_limit[1]$_DFFE_PN0P_/CLK       1.10579  1.10432
fast    clk    u_win.data_out[44]$_DFFE_PP_/CLK                  0.90513  0.90513
fast    pclk   u_regs.shadow_default_gain[13]$_DFFE_PN0P_/CLK    0.46835  0.46830
======  =====  ================================================  =======  =======

The pins differ between the corners because the register nearest the mean
is not the same at both; at slow, the nearest pclk register lies 1.5 ps
before the mean. A file read at the other corner would therefore count the
budgets from a pin that is not the nearest to that corner's mean. The pins
change with every layout, so the SDC must come from the same build as the
netlist and SPEF.

12. Reset and test pins
=======================

rst_n and presetn may be asserted at any time and from any domain. Each reaches
only the asynchronous clears of its two-stage synchronizer, and the block
bounds that path to one clk period, 8.00 ns in release 2.0 and 8.70 ns
before. The synchronizers carry no scan bypass, so both
resets must stay high throughout scan test, shift and capture alike.

test_mode and scan_en must be low in operation. The table gives the pin
settings of the two timed modes. Mode shift covers the whole of scan test,
the shift cycles with scan_en high and the capture cycles with scan_en low.

=======  =========  =======  =====  =======  ==========================
Mode     test_mode  scan_en  rst_n  presetn  Clocks
=======  =========  =======  =====  =======  ==========================
func     0          0        any    any      clk 8.00 ns, pclk 20 ns
shift    1          timed    1      1        clk and pclk 40 ns (25 MHz)
=======  =========  =======  =====  =======  ==========================

test_mode high keeps every SRAM disabled while scan_en is high, and scan_en
opens every clock gate. With scan_en low the SRAMs and clock gates follow
their functional enables, and every flop takes its functional input.

12.1 Driving scan_en
--------------------

scan_en reaches the SE pin of every scan flop (8,635), the test enable of
every clock gate (213 in release 2.1) and the SRAM disable, through a buffer tree inside
the block. In shift it is a synchronous input of both clocks, so shift,
capture and every change of scan_en between them are timed at 40 ns. The
top drives it from a pad or from a register of its test controller, on the
rising edge of the test clock, to every engine through a tree of its own.
A change launched by one rising edge must be taken by the next rising edge
of clk and pclk, and must not reach the pin before the edge that launched
it reaches the block's registers.

The table gives the budget of the shift mode, which counts from the mean
clock arrival at the block's registers, as the port budgets do (section 11).
The maximum gives the top half of the shift period, twice a scan input's
budget, for its chip-wide tree.

===================================  ============================================
Item                                 Value
===================================  ============================================
Input delay on clk and on pclk       0 ns min, 20 ns max
Driver in the constraints            sg13g2_buf_4, output X
Pin capacitance                      57.7 fF at slow, 48.0 fF at fast
Slew at the pin                      at most 2.496 ns (the models' max_transition)
===================================  ============================================

The shift models carry setup and hold arcs of scan_en against clk and pclk,
and the hand-off SDC of shift gives the budget with its reference pins. The
func models have no arc on scan_en, since it is held low there.

12.2 Scan enable and capture timing
-----------------------------------

The table gives the figures of ``make scan-enable`` on the layout of
release 2.1 (run release-2.1), with the finish parasitics at each corner,
in ns, and those of release 2.0's layout beside them (run record
timing-02). Insertion delays count from the port, late to the farthest
load and early to the nearest. Slews are held to the library's limit of
2.507 ns at both corners.

=============================================  ==========  ==========  ==========  ==========
Figure                                         2.1 slow    2.1 fast    2.0 slow    2.0 fast
=============================================  ==========  ==========  ==========  ==========
scan_en setup at flop SE pins                  +6.044      +14.687     +9.648      +15.987
scan_en hold at flop SE pins                   +1.243      +0.416      +0.563      +0.180
scan_en setup at clock gate test enables       +6.276      +14.780     +10.163     +16.188
scan_en hold at clock gate test enables        +2.148      +0.778      +1.547      +0.561
Insertion delay to the farthest load           11.856      4.392       8.039       3.040
Insertion delay to the nearest load            1.164       0.436       0.528       0.197
Worst slew on the scan_en tree                 1.173       0.542       0.988       0.337
Slew at the farthest load                      0.092       0.042       0.093       0.110
Capture setup at flop D pins                   +6.938      +8.777      +7.440      +8.950
Capture hold at flop D pins                    +0.222      +0.065      +0.187      +0.051
Capture setup at clock gate enables            +7.729      +9.029      +7.437      +8.995
Capture hold at clock gate enables             +1.025      +0.378      +1.058      +0.386
Capture setup at SRAM inputs                   +10.553     +16.419     +12.188     +17.139
Capture hold at SRAM inputs                    +0.380      +0.145      +0.404      +0.178
=============================================  ==========  ==========  ==========  ==========

clk and pclk are asynchronous, so the delay that counts from one clock is
held only to a bound of one shift period at the registers of the other.
The worst setup of scan_en falls there, on a pclk flop of u_regs. The tree
that design repair builds for scan_en is a chain of 1,667 small buffers
and inverters, so the farthest load sees 11.9 ns at slow in release 2.1,
and the 20 ns budget still leaves the margin above. The setup of capture
is set by the 10 ns bound of the functional inputs (section 13), and its
hold falls on the APB reset synchronizer and the SRAM data inputs. In
capture the functional inputs are taken as set by the tester with each
pattern and held through the capture cycle.

13. Scan chains
===============

Every flop except the four of the reset synchronizers is on one of nine
chains. Chain n runs from scan_in[n] to scan_out[n]. Chains 0 to 7 shift on
clk and chain 8 on pclk, so no chain crosses a clock domain. Every chain
shifts on the rising edge, and no chain ends between the two stages of a
synchronizer.

The table gives the chain lengths of the placement of run release-1.4, from
the floorplan check. Release 1.3 has one flop more than release 1.2
(u_seq.back_end_active), and chain 0 one flop more with it.

=======  =====  ======
Chain    Clock  Flops
=======  =====  ======
0 to 7   clk    1,053 each
8        pclk   211
=======  =====  ======

A full load or unload therefore takes 1,053 shift cycles, 42.1 us at the 40 ns
shift period. In shift the scan inputs and outputs have budgets of 10 ns in and
out, counted like the func budgets from the mean arrival of the chain's own
clock, and the functional ports are only bounded to 10 ns. The final netlist
of run release-1.4 shifted patterns through all nine chains in the project's scan
shift simulation (``make final-scan-shift``).

14. Views
=========

``make views FLOW_DIR=build/eco ECO_BASE=build/flow`` builds every
hand-off view of the current release, the metal revision 2.2, in
build/eco/views, building the release 2.1 layout and the metal change first
where their results are missing, and ``make gds`` with the same variables
the GDS alone. The views of an earlier release are built by ``make
signoff`` in a clean clone checked out at that release's commit, which the
table gives. A clone carries no tags, so the commits are named here, and
the tags v1.0 to v2.2 name the same commits where a repository has them.

=======  ==========================================  ============================
Release  Commit to check out                         Views folder
=======  ==========================================  ============================
2.2      fe0b56b                                     build/eco/views
2.1      e9b9b6d                                     build/flow/views
2.0      8acb46e                                     build/flow/views
1.4      d9c998d                                     build/flow/views
1.3      48d9b0a (figures recorded at 7fe12e7)       build/flow/views
1.2      a135fae                                     build/eco/views
1.1      0377321                                     build/flow/views
1.0      5221607                                     build/flow/views
=======  ==========================================  ============================

The views of releases 1.0 to 1.3 carry no fill in their SPEF and models.
Release 1.4's carry the fill and are timed at 8.70 ns, and those of
releases 2.0 to 2.2 at 8.00 ns. The table below lists the views of release
2.2, built alike, one file to a row, with the extraction and the
cell library revision that each rests on. Sign-off reads revision 0.1.3 of
the kit's cell library, the copy in the flow platform. The kit's own
revision is 0.1.4.

=============================================  =====================================  ===============  ========
File                                           Content                                Parasitics       Cells
=============================================  =====================================  ===============  ========
pansharp.gds                                   layout merged with the kit's cell      -                -
                                               and SRAM GDS, with the block's fill
                                               (section 9)
pansharp.lef                                   abstract, every used layer blocked     -                -
                                               over the outline
pansharp.v                                     final netlist, without filler cells    -                -
pansharp_slow.spef                             parasitics at slow, maximum wire       with fill        -
                                               capacitance
pansharp_fast.spef                             parasitics at fast, minimum wire       with fill        -
                                               capacitance
pansharp_func_slow_1p08V_125C.lib              timing model, func, slow               with fill        0.1.3
pansharp_func_fast_1p32V_m40C.lib              timing model, func, fast               with fill        0.1.3
pansharp_shift_slow_1p08V_125C.lib             timing model, shift, slow              with fill        0.1.3
pansharp_shift_fast_1p32V_m40C.lib             timing model, shift, fast              with fill        0.1.3
pansharp_func_slow_1p08V_125C_cells0p1p4.lib   timing model, func, slow               with fill        0.1.4
pansharp_func_fast_1p32V_m40C_cells0p1p4.lib   timing model, func, fast               with fill        0.1.4
pansharp_shift_slow_1p08V_125C_cells0p1p4.lib  timing model, shift, slow              with fill        0.1.4
pansharp_shift_fast_1p32V_m40C_cells0p1p4.lib  timing model, shift, fast              with fill        0.1.4
pansharp_func_slow_1p08V_125C.sdc              constraints, func, slow, values        sign-off         0.1.3
                                               resolved
pansharp_func_fast_1p32V_m40C.sdc              constraints, func, fast, values        sign-off         0.1.3
                                               resolved
pansharp_shift_slow_1p08V_125C.sdc             constraints, shift, slow, values       sign-off         0.1.3
                                               resolved
pansharp_shift_fast_1p32V_m40C.sdc             constraints, shift, fast, values       sign-off         0.1.3
                                               resolved
=============================================  =====================================  ===============  ========

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. In
the parasitics column, "with fill" is the routed block extracted again with
the GDS's metal fill added as grounded shapes, by the same extractor and
rules as sign-off. No extractor here models floating fill. Grounded fill
gives each net more capacitance than floating fill, so the filled views err
toward slower wires: pessimistic for setup, and not a bound for hold, since
the clock nets slow down too. "Sign-off" is the sign-off command's own
extraction, which skips the fill.

A top that times the block with revision 0.1.3 reads the models without a
revision in their names, and one that reads 0.1.4 reads the _cells0p1p4
set, each with the SPEF of the same corner for flat timing. The two sets
must not be mixed. With the fill release 2.2 keeps, at slow and fast (run release-2.2):

==================  ============  ============  ============  ============
Cell library        Setup, slow   Setup, fast   Hold, slow    Hold, fast
==================  ============  ============  ============  ============
0.1.3 (sign-off)    +0.498        +1.274        +0.223        +0.030
0.1.4 (kit)         +0.473        +1.256        +0.221        +0.001
==================  ============  ============  ============  ============

Slack is in ns, in mode func at 8.00 ns (shift reads the same hold), from
``make fill-timing`` on run release-2.2, which fails if either library
misses. Release 2.1 read +0.022 and -0.005 ns of hold at fast with the two
libraries, on two scan paths that the metal revision delays with spare
buffers (section 15.3). Release 2.0 kept +0.299 and +0.052 ns with 0.1.3,
and +0.083 and +0.050 ns with 0.1.4 (run grade-02). Release 1.4 kept +0.442
and +0.217 ns of setup at slow at 8.70 ns (run record views-04).
``make check-abstract`` holds the abstract to the die size, pin edges and
layers, supply pins and blockages, and ``make compare-views`` times each of
the eight models as an instance against the flat block with the same filled
SPEF and the same cell library. On release 2.2 all 216 figures lie within
the tolerance of run record views-02 (run release-2.2), and on release 1.4
all 200 within 10 ps (run records views-04 and grade-02).

Each timing model is written in a session that loads its own corner and
cell library alone, from that corner's filled SPEF and from a copy of the
constraints without the set_driving_cell lines, so the top does not count
the input driver twice. The
fast model uses the kit's SRAM library at 1.32 V and -55 C, the nearest that
the kit gives to the cells' -40 C.

The SDC of each mode and corner is written by flow/handoff_sdc.tcl from
the project's constraints, on the finished layout with the libraries and
parasitics of that corner alone. It holds SDC commands alone, which any SDC
timer reads as it stands: every value is resolved, the common margins,
loads and crossings are inlined, no variable, procedure or sourced file
remains, and each exception keeps its reason as a comment. The budgets name
their reference pin (section 11), and the file ends by propagating the
clocks and selecting on-chip variation analysis, as sign-off does. To time
the block itself, the top reads the SDC of one mode and corner with
pansharp.v, that corner's libraries and the SPEF of the same corner. There
is no file for the typical corner. With the Liberty models, whose arcs
already hold the block's side of every port, the SDC is the record of the
budgets that the block was closed against. ``make views`` removes SDC files
of earlier forms from the views folder.

``make check-handoff-sdc`` reads each SDC in OpenSTA, in a session that
never sees the sign-off command's helper, with the netlist of a sign-off run
and its parasitics of the file's corner. It holds the worst setup and hold
slack of every port group and of the paths between registers to that run's
within 1 ps, and stops on a file written for the other corner. On route-04
every group of all four files agreed within 0.005 ps (run record views-03).

15. Spare cells and metal revisions
===================================

The layout leaves spare cells for fixes after tape-out that change metal
and vias alone. They stand in 83 groups spread through the logic, with 830
spare cells and 249 tie cells in all. The spares are 1.18% of the block's 70,158 standard cells
(fill and decaps aside). Each group holds the cells that the table lists.
The functions are those that synthesis used most, so that a late fix of
this design finds its gates nearby: the two-input gates and the inverter,
the AND-OR and OR-AND forms that make up most of the logic, an exclusive
NOR for the arithmetic, a buffer of medium drive for a long net, and two
flops of the reset type that synthesis maps. The library's multiplexer is
left out, because synthesis never chose it.

==============  ================  =====  ==========================
Function        Cell              Count  Instance name
==============  ================  =====  ==========================
nand2           sg13g2_nand2_1    1      spare_gNN_nand2_0
nor2            sg13g2_nor2_1     1      spare_gNN_nor2_0
inv             sg13g2_inv_1      1      spare_gNN_inv_0
a22oi           sg13g2_a22oi_1    1      spare_gNN_a22oi_0
a21oi           sg13g2_a21oi_1    1      spare_gNN_a21oi_0
o21ai           sg13g2_o21ai_1    1      spare_gNN_o21ai_0
xnor2           sg13g2_xnor2_1    1      spare_gNN_xnor2_0
buf             sg13g2_buf_4      1      spare_gNN_buf_0
dfrbpq          sg13g2_dfrbpq_1   2      spare_gNN_dfrbpq_0 and _1
tie             sg13g2_tielo      3      spare_gNN_tielo_0 to _2
==============  ================  =====  ==========================

NN is the group's number, 00 to 82. Every input of a group is tied low
through one of the group's tie cells, at most eight inputs on one, and
never straight to a rail, so a metal change can take any input. Every
output is open. The flops' clock and reset pins are tied low too, so they
stay cleared and never toggle, and they are on no scan chain: the 166
spare flops are the only flops of the block outside the chains besides the
four of the reset synchronizers. The groups are placed and fixed after
global placement and before legalization, so the logic is legalized around
them, and they are held against every later repair, clock gate merge and
hold fix. The tree and repairs add no cell to a group, and no spare moves
after placement.

Groups stand on a hexagonal grid that puts every point of the rows within
170 um of a group, the channels between the SRAMs and the east column
included, with more groups where the register unit, the sequencer and the
reset synchronizers lie (within 120 um there). ``make spare-check`` holds
the finished layout to the rule that no logic cell lies farther than 200 um
from a spare of each function. It also checks the ties, the open outputs,
the fixed placement and the revision cells below. On release 2.1 the
farthest logic cell lies 184.4 um from its nearest spare, and no cell of
the dense units lies farther than 139.3 um.

The netlist, DEF and GDS of the views carry the spares. The abstract does
not change, and the Liberty models see no spare, because none is on a
timed path.

15.1 Revision field
-------------------

ID.REVISION (interface specification, section 4.2) comes from one tie cell
for each bit, u_regs.u_revision.g_bit[N].u_tie, whose net feeds the ID read
multiplexer. Synthesis keeps each cell and its net, and the layout holds
them against repair. Beside each stands a tie cell of the other value with
its output open, spare_revision_bNN_tiehi or spare_revision_bNN_tielo. A
metal change of bit N moves the bit's net from the output of its own tie
cell to that of its partner, and nothing else. Release 2.1 reads 0x0001:
bit 0 comes from a tiehi cell and bits 1 to 15 from tielo cells. Release
2.2 reads 0x0002: the net of bit 0 is on spare_revision_b00_tielo and that
of bit 1 on spare_revision_b01_tiehi, and the two RTL tie cells of those
bits drive nothing.

15.2 Metal-only changes
-----------------------

A metal-only change is a scripted stage on the finished layout of a
release (eco_metal.mk, flow/eco_metal.tcl). The release 2.1 layout is first
built again from its own RTL (designs/release_2_1.json) into build/flow,
and its final DEF must equal the released one byte for byte (``make
base-check``, SHA-256 f42c332d...). The stage reads a change list
(eco/release_2_2.txt) of net moves (``net NET INSTANCE/PIN``), new nets for
spare gates (``create NET``) and the revision to reach (``revision
16'h0002``), reconnects those pins in a copy of the database, reroutes only
the touched nets on the release's cells and fill cells, and extracts the
result. The changed layout then goes through the GDS, fill and views steps
in a folder of its own, build/eco, with a synthesis of the project's RTL
for the proofs (``make FLOW_DIR=build/eco ECO_BASE=build/flow gds views``,
which ``make signoff`` runs).

The change is judged by the block's own sign-off configuration, whose
[frozen] table starts from the release 2.1 final DEF and keeps the netlist,
base layers, placement, clock tree, ports, pins, pin order and outline, but
for the cells that the change list reconnects, each named. Its goals bound
the cells added, removed, resized and moved and the nets rerouted, from the
change list. ``make eco-checks`` also holds every layer of the GDS but
Metal1 to TopMetal2 and their vias, fill included, equal to release 2.1's
by XOR, and the abstract equal byte for byte, and lists every rerouted net
with its length before and after. Each comparison is seen to fail once on a
changed copy.

15.3 Release 2.2
----------------

Release 2.2 makes three changes in metal, with seven spare cells and the
two revision partners. The table gives the cells that the change uses, all
left open or tied in release 2.1.

=========================  ==============  ======================================================
Cell                       Function        Use
=========================  ==============  ======================================================
spare_g73_xnor2_0          xnor2           read select bits 1 and 0 equal
spare_g73_nor2_0           nor2            read select bit 2 low and bits 1 and 0 unequal
spare_g73_o21ai_0          o21ai           not (pwrite and a read-only offset)
spare_g73_inv_0            inv             address_listed, from the pslverr register's old input
spare_g73_nand2_0          nand2           new input of u_regs.pslverr
spare_g72_buf_0            buf             delay ahead of u_seq.fe_col[0] SCD
spare_g61_buf_0            buf             delay ahead of lane 1 u_cov.next[19] SCD
spare_revision_b00_tielo   tie low         ID.REVISION bit 0
spare_revision_b01_tiehi   tie high        ID.REVISION bit 1
=========================  ==============  ======================================================

The error response is the pslverr register's old input, the complement of
address_listed, ORed with pwrite and a read-only offset. The read-only
offsets are decoded from the inputs of the read select register, which
already holds one code for each register (1 for ID, 2 for STATUS and 8 to
10 for the three counters), as select[3] or (not select[2] and select[1]
differing from select[0]). Group g73 stands about 70 um from that logic,
and the new input runs 334 um to the pslverr register. The register takes
it in the setup phase, as before, so the response needs no wait state.

Two scan stitch paths missed hold by up to 5 ps at fast with the fill and
cell library 0.1.4 (section 14), and each now passes a spare buffer ahead of
its SCD pin. Near lane 1's cov unit every group's buffer is the only free
buffer within 200 um of some logic cell, so that path takes group g61's,
463 um away, and both of its nets run about 550 um. Every logic cell stays
within 200 um of a free spare of each function (farthest 173.4 um), and 823
of the 830 spares remain free (``make spare-check``, which lists the free
spares near the register unit by function).

The change list reconnects 22 nets, 26 pins of 14 cells, and the router
moved two neighbours by under 1 um each. No cell was added, removed,
resized or moved in the DEF, though the frozen check counts the two revision
moves as two cells added and two removed. The setup slack of the block and
its hold slack at slow are unchanged, the pslverr path keeps 6.9 ns of
setup and 0.30 ns of hold margin, and hold with the fill and revision 0.1.4
is +0.001 ns at fast (run record eco-03).

16. Changes for the next base-layer respin
==========================================

A respin that changes the base layers can take the changes in the table,
which the metal revisions could not make. Each cites the run that shows the
reason.

==================================  ================================================  ===========================
Change                              Reason                                            Run
==================================  ================================================  ===========================
Place the revision tie cells and    the revision nets run 884 and 897 um from the     eco-02, eco-03
their partners beside the ID read   east column to the read multiplexer in band A,
multiplexer                         so each revision change reroutes nets across
                                    half the block
Keep spare groups off the SRAM      28 groups stand 5 to 22 um from an SRAM's pin     spare-01, eco-03
pin edges                           edge, where the read registers and their
                                    repair buffers crowd, so their spares there are
                                    hard to reach and their ties add to that
                                    crowding
Denser spares in the cov and        every group near lane 1's cov unit is the only    eco-03
expansion units                     one of its function within 200 um of some logic,
                                    so a fix there had to take a buffer 463 um away
Move or drop the spare groups of    groups g07, g16 and g77 lie more than 200 um      eco-03
the empty south-east corner         from any logic cell
More hold margin on scan stitch     with the fill and cell library 0.1.4 the worst    release-2.1, eco-03
paths at fast                       scan path keeps +0.001 ns after the ECO, and the
                                    next ones 3 to 10 ps, against repair margins of
                                    0.02 and 0.03 ns in the flow
A balanced scan_en tree             design repair builds scan_en as a chain of        timing-02
                                    1,667 buffers, 11.9 ns long at slow, which the
                                    0 to 20 ns budget still covers
==================================  ================================================  ===========================
