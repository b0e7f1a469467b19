.. ============================================================================
.. power-01-analysis.rst    power analysis of release 1.2
.. ============================================================================

==============================================
power-01: where the power of release 1.2 goes
==============================================

1. Run
======

Release 1.2 draws 65.37 mW at the typical corner (1.20 V, 25 C) in its
sign-off run, with the activity of the bench's workload run (test=workload,
case=workload, clk at 8.7 ns, 44,280 cycles, 385,234 ns, two 64-line
stripes). That figure was split by group, unit, clock gate and register
bank, the SRAM accesses of the same run were counted on the RTL, and the
advances were set against the positions whose values reach an output. No
layout was changed.

The tables come from these targets, run on the sign-off folder and final
netlist of release 1.2 (POWER_RUN and POWER_NETLIST point at them):

=====================  ===================================================================
Target                 Result
=====================  ===================================================================
make power-breakdown   groups, clock network, units, clock gates and banks, from the
                       sign-off power table, activity file, final netlist and Liberty
make sram-accesses     per-macro access counts from tb/power/sram_access_probe.sv, bound
                       into every SRAM wrapper beside the locked bench
make sram-power        the counts priced at the SRAM's A_CLK energies, and the power
                       tool's own formula read back from the activity file
make advance-use       advances against pan, tap, level-1, level-2 and output positions,
                       from tb/power/advance_use_probe.sv
=====================  ===================================================================

Both probes run the workload of the sign-off bench in the simulator on the
RTL, at period_ns=8.7, and pass the bench (BENCH PASS). Each run takes
about a second. The probe's cycle count (44,280) and A_CLK rise count of
every macro equal the activity file's figures.

2. Power by group
=================

The table splits the sign-off power table into groups that add up to its
total. Clock wires are the switching power of the nets that clock buffers
and gates drive. The clock pin power of the registers is an estimate: the
Liberty CLK-pin internal energy of each flop at 0.1 ns, each 'when' term
weighted by the static probabilities of the flop's pins as the power tool
weights them, times the toggle rate of that flop's clock pin.

============================================  ======  =========
Group                                          Power  Share (%)
============================================  ======  =========
clock buffers and inverters before the gates   3.816        5.8
clock gates (internal)                         4.108        6.3
clock buffers after the gates                  2.557        3.9
clock wires (switching of clock nets)          6.579       10.1
register clock pins (estimate)                11.135       17.0
register internal, rest                        9.852       15.1
register outputs (switching)                   2.339        3.6
combinational (internal and switching)        13.907       21.3
SRAM macros (internal and switching)          10.966       16.8
leakage                                        0.106        0.2
sum of the groups                             65.365      100.0
============================================  ======  =========

The four clock groups add up to 17.06 mW, the sign-off report's clock
figure, and the 8,634 scan flops take 23.31 mW. The script ends with
``group check: pass`` and ``report check: pass`` (65.365 mW against the
report's 65.365 mW).

The clock network was traced from clk and pclk through buffers and gates
to every flop and SRAM clock pin. The table gives it by stage and cell.

================  ==============  =====  ========  =========
Stage             Cell            Count  Internal  Switching
================  ==============  =====  ========  =========
before the gates  sg13g2_buf_16      67     1.074      1.045
before the gates  sg13g2_buf_2      149     0.325      0.363
before the gates  sg13g2_buf_4       75     0.277      0.406
before the gates  sg13g2_buf_8      253     2.140      2.056
clock gates       sg13g2_slgcp_1  1,443     4.108      0.879
after the gates   sg13g2_buf_16      92     0.466      0.204
after the gates   sg13g2_buf_2    2,781     1.955      1.566
after the gates   sg13g2_buf_4       20     0.022      0.013
after the gates   sg13g2_buf_8      49     0.114      0.047
================  ==============  =====  ========  =========

Note that 544 buffers stand before the gates (the 8 sram_tap buffers
among them) and 2,942 after them. A split by name alone puts 655 before
and 2,822 after, because the 120 root buffers of the gated nets
(``clkbuf_0_u_...``, 92 of them sg13g2_buf_16) carry no 'leaf' in their names.
The buffers before the gates take 7.69 mW with their nets, and those after
them 4.39 mW.

3. Power by unit
================

The table uses the units of the specification's size table. Every
instance is counted once. A clock buffer goes to the unit of all the
sinks below it, or to the unit in its name, and otherwise to the shared
clock tree. Repair, hold and remapped cells outside the units go with the
unit of their loads, and to the top level where the loads span units.

===================  ======  =====  =========  ========  =========  =======  ======
Unit                  Cells  Clock  Registers  Internal  Switching  Leakage   Total
===================  ======  =====  =========  ========  =========  =======  ======
u_in                    843  0.195      0.398     0.515      0.157    0.000   0.672
u_seq                 5,887  1.763      3.966     5.170      1.785    0.002   6.957
u_pyr1                3,006  0.806      1.942     2.664      1.204    0.001   3.868
u_pyr2                5,206  1.351      1.487     2.603      1.024    0.001   3.629
u_regr               17,132  2.271      2.896     4.864      2.573    0.003   7.440
u_expn               12,699  2.862      4.924     7.063      3.274    0.003  10.339
u_gain               10,048  1.453      2.937     4.566      2.843    0.002   7.410
u_inj                 6,578  1.483      2.935     4.245      1.858    0.001   6.104
u_regs                  898  0.185      0.254     0.391      0.110    0.000   0.501
SRAM wrappers         4,180  0.720      1.568     1.834      1.103    0.001   2.939
SRAMs (8)                 8  0.000      0.000    10.898      0.068    0.003  10.969
reset synchronizers      19  0.013      0.021     0.032      0.002    0.000   0.034
top level             1,663  0.000      0.000     0.060      0.398    0.089   0.547
clock tree (shared)     199  3.956      0.000     1.883      2.074    0.000   3.957
total                68,366                                                  65.365
===================  ======  =====  =========  ========  =========  =======  ======

Clock is the unit's buffers and gates, and Registers its flops, each with
internal and switching power. Fill, decap and antenna cells are left out
of the cell count, and their leakage (0.09 mW) stands in the top level.

4. SRAM accesses
================

The probe counts, for each macro, the reads, writes and A_CLK rises, the
cycles with A_MEN high, the cycles in which A_REN or A_WEN is high without
an access, and the reads whose data the wrapper never loads into data_out.
The table prices the accesses at the A_CLK rise energies of the typical
Liberty (read 68.8967 pJ, write 80.016 pJ) and sets them against the power
tool's figure for each macro.

=======  ======  ======  ===========  ==========  ========  ========  ========  ========  ======  =========
Macro     Reads  Writes  A_CLK rises  A_MEN duty  REN idle  WEN idle  Unloaded  Accesses    Tool  Share (%)
=======  ======  ======  ===========  ==========  ========  ========  ========  ========  ======  =========
u_ring0  12,240   3,072       15,312       0.346    23,848     5,120         0     2.827   1.000        283
u_ring1  12,240   3,072       15,312       0.346    23,848     5,120         0     2.827   1.003        282
u_hist    6,080   2,048        8,128       0.184    36,152         0         0     1.513   0.287        526
u_win    12,160   6,144       18,304       0.413         0    25,976         0     3.451   2.099        164
u_csum    6,144   6,144       12,288       0.278    31,992         0         0     2.375   0.644        369
u_exp0   19,968   3,072       23,040       0.520    21,240         0         0     4.209   2.183        193
u_exp1   17,920   2,560       20,480       0.463    23,800         0         0     3.737   1.749        214
u_exp2   19,456   2,560       22,016       0.497    22,264         0         0     4.011   2.001        200
total                                                                             24.950  10.966        228
=======  ======  ======  ===========  ==========  ========  ========  ========  ========  ======  =========

The accesses alone explain 228% of the macro group. The power tool prices
each A_CLK rise with the 'when' conditions on A_MEN, A_WEN and A_REN,
weighted by the static probability of each pin over the whole run, taken
as independent. A_CLK rises only in cycles with A_MEN high, because the
same enable drives the clock gate, so the tool scales every access by the
duty of A_MEN (0.18 to 0.52) and by that of A_REN or A_WEN. It also prices
the impossible state A_WEN and A_REN both high at 91.423 pJ. The table
rebuilds the tool's figure from the activity file.

=======  ======  ======  ======  ===========  =====  ==========  =============  ================
Macro    P(MEN)  P(WEN)  P(REN)  Rises (MHz)  A_CLK  Other pins  Tool internal  A_CLK gated pins
=======  ======  ======  ======  ===========  =====  ==========  =============  ================
u_ring0   0.346   0.185   0.815        39.75  0.871       0.123          0.994             0.327
u_ring1   0.346   0.185   0.815        39.75  0.871       0.123          0.994             0.327
u_hist    0.184   0.046   0.954        21.10  0.266       0.019          0.285             0.051
u_win     0.413   0.725   0.275        47.51  1.307       0.786          2.094             0.553
u_csum    0.278   0.139   0.861        31.90  0.575       0.066          0.641             0.177
u_exp0    0.520   0.069   0.931        59.81  2.065       0.094          2.159             1.090
u_exp1    0.463   0.058   0.942        53.16  1.645       0.093          1.739             0.772
u_exp2    0.497   0.058   0.942        57.15  1.899       0.093          1.993             0.956
total                                         9.500       1.397         10.898             4.253
=======  ======  ======  ======  ===========  =====  ==========  =============  ================

The A_CLK term and the other input pins (mostly A_DIN and A_BM) reproduce
the tool's internal power of every macro to within 1 uW, which
``formula check: pass`` reports. The last column evaluates the same formula
with A_REN = A_MEN & ~write and A_WEN = A_MEN & write, at the probe's duties.
The tool's A_CLK figure would then fall from 9.50 mW to 4.25 mW.

The energy that the accesses take, 24.95 mW with about 1.40 mW on the other
pins, is the better figure for the SRAMs, so the block draws about 80.8 mW
(65.37 - 9.50 + 24.95) on this workload. The sign-off figure understates it
by about 15 mW.

No read went unloaded. Every read falls in an advance, as the wrapper's
assertion demands, and the wrapper loads its data at the next advance. The
probe also splits the reads by front-end line: in the fill (line below 21),
on real lines, and in the drain (height known and line above the last).
The drain reads (26,736 in all, 7,806 of them in u_exp2) serve back-end
lines that still produce outputs, and the fill reads serve the front end.
The ring and level-1 history requests are gated in the RTL against
last_line (tap and delayed-pan lines in pansharp_ring_ctrl), so no read of
a padding or flush row was found. A read-by-read proof that every fetched
row reaches an output was not made (section 8).

5. Clock gates
==============

The 1,443 gates sit on 347 enable nets. The table gives the register
count below each gate. The 8 gates without registers clock the SRAMs.

=========  =====
Registers  Gates
=========  =====
0              8
3              1
4             19
5            220
6          1,195
=========  =====

No gate drives more than 6 flops, so synthesis splits every enable into
groups of at most six gates. The table gives the gates by duty, the GCLK
rises per clk cycle over the workload.

==============  =====  =====  ==========
Duty            Gates  Sinks  Gate power
==============  =====  =====  ==========
0.000 to 0.001     61    327       0.075
0.001 to 0.010     52    278       0.091
0.010 to 0.050    570  3,368       1.187
0.050 to 0.100     10     60       0.026
0.100 to 0.250    301  1,739       1.271
0.250 to 0.500    118    666       0.615
0.500 to 0.750     34    183       0.146
0.750 to 0.900      3     14       0.017
0.900 to 1.000    294  1,722       1.559
==============  =====  =====  ==========

The table gives the number of gates that share one enable net.

================  ====
Gates on the net  Nets
================  ====
1                   25
2                   42
3                   52
4                   55
5                   80
6                   93
================  ====

The largest groups hold six gates each and lie in u_regr (duty 0.046),
u_inj (0.740), u_regs and the SRAM wrappers. Each gate carries on
average 1.9 sg13g2_buf_2 below it (2,781 for 1,443 gates), for six flops
or fewer. Where the gates of one net stand in the layout was not looked
at.

6. Register banks and their use
===============================

Flops are grouped by their RTL register. The table gives the 15 largest
banks by power. Clock duty is the loads per clk cycle and the Q rate the
output transitions per bit and cycle.

===============================  ====  ==========  ======  ==========  =====
Bank                             Bits  Clock duty  Q rate  Clock pins  Power
===============================  ====  ==========  ======  ==========  =====
u_seq.u_ring_ctrl.tap_buffer     1152       0.023   0.010       0.099  1.852
u_pyr1.window                     154       0.987   0.384       0.565  1.132
u_inj.detail_delay                136       0.987   0.293       0.504  0.857
u_regr.product                     99       0.987   0.187       0.400  0.638
u_pyr2.window                     154       0.493   0.186       0.283  0.576
u_regr.column_smp                 540       0.083   0.034       0.170  0.530
u_seq.u_ring_ctrl.column_taps      84       0.987   0.284       0.314  0.523
u_seq.u_ring_ctrl.packer           72       0.987   0.292       0.266  0.479
u_inj.entry_data                  144       0.493   0.080       0.307  0.467
u_gain.reciprocal_s8               64       1.000   0.331       0.240  0.440
u_exp2.data_out                    64       0.439   0.194       0.114  0.420
u_gain.gain                        64       0.987   0.190       0.248  0.375
u_expn.row_stats_words            128       0.247   0.069       0.123  0.366
u_inj.pan_delay                    60       0.987   0.265       0.223  0.362
u_expn.u_var.expanded              36       0.987   0.255       0.139  0.339
===============================  ====  ==========  ======  ==========  =====

The sequencer marks a real pan position with fe_real (line below H), the
ring marks level-1 tap lines with column_taps_valid (odd lines from 3 to
H + 1), u_pyr1 and u_pyr2 mark their samples with l1_valid and l2_valid,
and u_inj writes an output pixel when its output window is open. The
advance probe counted these over the workload run.

=====================================  ======  =================
Position                               Count   Share of advances
=====================================  ======  =================
advances                               43,688  100%
real pan positions (fe_real)           32,768  75.0%
level-1 tap positions (u_pyr1 input)   16,384  37.5%
level-1 samples                         8,192  18.8%
level-2 samples                         2,048  4.7%
output pixels (u_inj push)             32,768  75.0%
=====================================  ======  =================

u_pyr1.window and the ring's column_taps load at 98.7% of the cycles, but
only 37.5% of the advances carry tap data that u_pyr1 turns into a level-1
sample, so 62% of their loads hold values that no later stage reads. The
back-end banks of u_gain, u_inj and u_expn load at every advance, while 25%
of the advances carry no output pixel. That share is the fill and drain of
each stripe (5,460 advances) and shrinks to 2% on a 1,024-line stripe, so
it is large only on the short stripes of the workload. The level-1 share
stays near 50% of the lines on any stripe.

7. Changes the figures suggest
==============================

The list ranks the changes by estimated saving on the workload. Savings
are estimates from the tables above, not measured on a changed design.
Every change but the last needs new RTL or a new layout, so none can be
made as an ECO on release 1.2.

=====  =================================  ===========  ==========================  ======================================
Rank   Change                             Saving       Cost in timing and area     Risk
=====  =================================  ===========  ==========================  ======================================
1      one clock gate per enable and      2 to 3 mW    gated clocks later by a     medium: new synthesis and clock tree,
       locality, tree built below it                   tree level, enable-to-gate  enable setup to gate checked again,
                                                       paths longer; about 1,000   insertion delay against 2.7 ns
                                                       fewer gates
2      gated-clock tree: no buffer below  1.5 to 2 mW  skew between gated and      medium: hold on paths into gated
       a gate of six flops, root buffers               ungated flops grows         banks, the tree builder's skew bound
       downsized from sg13g2_buf_16
3      u_pyr1 and ring column taps        1.2 to 1.5   one enable term from        low to medium: RTL change, bench and
       loaded only on tap lines           mW           registered column_taps      unit checks, new release
                                                       state; a few cells
4      clock tree before the gates: slew  0.6 to 1 mW  insertion delay up, from    medium: skew and hold at fast, setup
       aim 0.15 ns relaxed, fewer                      2.083 ns toward the 2.7 ns  margin +0.708 ns at slow
       sg13g2_buf_16 and buf_8                         budget
5      back-end banks held in fill and    1.5 mW on    an output-window term in    low to medium: the 13-advance gain
       drain (no output pixel)            the          the advance enables         latency must stay exact
                                          workload,
                                          0.1 mW on
                                          a tall
                                          stripe
6      repair and hold buffers resized    up to 0.5    slew and hold margins       low, little to gain: 5,740 repair
                                          mW           shrink                      buffers take 2.41 mW, 1,276 hold
                                                                                   buffers 0.25 mW
7      SRAM reads whose data no output    0 found      none                        none: no such read was identified
       uses
8      A_REN and A_WEN low outside        5.25 mW in   an AND gate on each pin     low, but pricing only: the circuit's
       accesses                           the tool's                               energy does not change
                                          figure only
=====  =================================  ===========  ==========================  ======================================

Change 8 lowers only the figure that the power tool reports. A_CLK rises
only with A_MEN high, so the macro never sees the idle states that the
tool prices, and the two pins would toggle less by a few microwatts. The
same pricing hides about 15 mW of real SRAM power (section 4), so before
any change is judged the SRAM group should be reported from the access
counts.

8. Not measured
===============

* The register clock pin power is an estimate at one clock transition
  (0.1 ns). The slews of the clock pins were not read from the timer.
* The savings of section 7 are estimates. No changed RTL, netlist or
  clock tree was built or timed.
* Whether each SRAM read fetches a row that an output needs was decided
  only by the front-end line of the read and the gating in the RTL, not
  traced read by read to the outputs.
* The SRAM figures from counts leave out the A_DOUT output energy and use
  the typical Liberty only. The SRAMs' own Liberty power data was not
  checked against silicon or the kit's other corners.
* Only the workload run was measured. Its stripes are 64 lines high, so
  fill and drain weigh more than in tall stripes.
* The bad input of the breakdown script was seen to fail twice: an
  instances.tsv cut at 20,000,000 bytes stops with
  ``instances.tsv:250319: 1 fields, expected 6: 'FILLE'``, and one cut at
  200,000 lines with ``instance _2405_ of the netlist has no power
  figure``, both with exit 1. The SRAM pricing script, given the first
  five count lines only, stops with ``counts for [...], expected [...]``
  and exit 1.
