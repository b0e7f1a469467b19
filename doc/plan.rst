.. ============================================================================
.. plan.rst    pansharp specification, floorplan and clocking
.. ============================================================================

=============================
pansharp engine specification
=============================

1. Design
=========

pansharp sharpens one 256-column stripe of a pan image with the matching
four-band multispectral (MS) image. The MS grid is four times coarser than the
pan grid in both directions. For every pan pixel the engine returns one
four-band 12-bit pixel. The method is generalized Laplacian pyramid injection
with a local regression gain. The pan image is low-passed and decimated twice
to the MS grid, a 5 x 5 regression of each MS band on the decimated pan gives
one gain per band and MS pixel, and each band receives its expanded MS value
plus its gain times the pan detail.

The engine is a flat hard macro on IHP SG13G2 clocked at 115 MHz (8.70 ns),
the longest period that the specification allows. Release 2.0 is a speed
grade of the same block, with the same outline, pins, function and latency,
whose layout meets 125 MHz (8.00 ns) and so meets 115 MHz as well. It holds eight RM_IHPSG13_1P_512x64_c2_bm_bist single-port SRAMs and about
33,000 standard cells. Configuration and status are reached over APB4 on its
own 50 MHz clock. The ports and registers are specified in the interface
specification (doc/interface.rst), and the contract with the chip top in the
integration notes.

Every unit moves on one advance enable, so the whole pipeline moves one pan
column per advance and stops as one when any port stalls. After the fill the
engine returns one pixel per cycle (115 Mpixel/s at 8.70 ns, 125 Mpixel/s
at the grade's 8.00 ns).

2. Function
===========

The function is defined below bit for bit. The Python reference model
(model/pansharp_model.py) computes exactly this, and every output of the RTL
and of every netlist must equal it.

2.1 Stripe geometry
-------------------

A stripe has W = 256 columns and H lines, where H is a multiple of 4 from 12
to 65,532. Pan pixel P(r, c) has line r in 0 to H-1 and column c in 0 to 255.
The MS image has M = H/4 rows and 64 columns, and MS pixel (m, n) of band b is
MS_b(m, n). Band b of an MS or output word occupies bits 12b+11 to 12b.

Level-1 sample (i, j) sits on pan pixel (2i, 2j), and level-2 sample (m, n)
and MS pixel (m, n) sit on pan pixel (4m, 4n).

Every filter, window and interpolation extends its data symmetrically about
the edge sample, at all four stripe edges. For an index x on an axis of N
samples the mirrored index is

.. code-block:: text

   mirror(x, N) = -x              for x < 0
                = 2(N - 1) - x    for x > N - 1
                = x               otherwise

No index reaches further than N - 1 beyond an edge, so one reflection always
suffices.

2.2 Pyramid
-----------

Both levels use the same symmetric 7-tap filter h(t), t = -3 to 3, with 10
fractional bits.

.. code-block:: text

   h(-3..3) = 7, 65, 247, 386, 247, 65, 7     (sum 1024)

The coefficients are the sampled Gaussian of standard deviation 1.06 input
samples, normalized to 1024 and rounded so that the sum is exact. Its response
is 0.25 at a quarter of the input sampling rate, which is the Nyquist
frequency of the decimated grid. That matches the stated pan MTF of 0.25 at
Nyquist for each factor-of-two step. Every coefficient is positive, so no
result leaves the 12-bit range.

Each level filters vertically first, keeps the full sum, filters horizontally
and rounds once, half up.

.. code-block:: text

   V1(i, c) = sum_t h(t) * P(mirror(2i + t, H), c)                  22 bits
   L1(i, j) = (sum_t h(t) * V1(i, mirror(2j + t, 256)) + 2^19) >> 20   12 bits
   V2(m, j) = sum_t h(t) * L1(mirror(2m + t, H/2), j)
   L2(m, n) = (sum_t h(t) * V2(m, mirror(2n + t, 128)) + 2^19) >> 20   12 bits

for i in 0 to H/2 - 1, j in 0 to 127, m in 0 to M - 1 and n in 0 to 63.

2.3 Regression
--------------

For MS pixel (m, n) the window is the 25 pixels (mirror(m + u, M),
mirror(n + v, 64)) for u and v in -2 to 2. Mirrored pixels count as often as
they appear. Over the window, with L = L2 and B = MS_b:

.. code-block:: text

   Sp    = sum L               17 bits
   Spp   = sum L * L           29 bits
   Sm_b  = sum B               17 bits
   Smp_b = sum B * L           29 bits
   var   = 25 * Spp - Sp^2          32 bits, unsigned
   cov_b = 25 * Smp_b - Sm_b * Sp   33 bits, two's complement

var and cov_b are 625 times the variance and the covariances. All sums are
exact integers. For 25 values in 0 to 4095, var is at most 625 * 4095^2 / 4,
which is below 2^32, and the magnitude of cov_b is no larger, which fits 33
signed bits.

2.4 Expansion
-------------

Output pixel (r, c) has m = r >> 2, k = r & 3, n = c >> 2 and j = c & 3. Its
neighbours are rows m and m1 = mirror(m + 1, M) and columns n and
n1 = mirror(n + 1, 64). Each quantity X among MS_b, L2, var and cov_b is
interpolated vertically, then horizontally, and kept at 16 times its scale.

.. code-block:: text

   Xv(x) = (4 - k) * X(m, x) + k * X(m1, x)       for x in n, n1
   Xe    = (4 - j) * Xv(n) + j * Xv(n1)

MSe_b and L2e are at most 16 bits, vare 36 bits and cove_b 37 signed bits.
Where k = 0 the row m1 takes no part, and the hardware reads row m alone.

2.5 Gain
--------

Three configuration values take part, as captured at the start of the stripe:
GAIN_LIMIT and DEFAULT_GAIN (16 bits, unsigned, 12 fractional bits) and
VAR_FLOOR (32 bits, in the units of var).

Where vare = 0 or vare < 16 * VAR_FLOOR, every band's gain is DEFAULT_GAIN, as
written and without the limit, whatever the sign of its covariance. The
comparison takes 36 bits, because 16 * VAR_FLOOR can exceed 32 bits. Otherwise
the variance is normalized and its reciprocal taken.

.. code-block:: text

   p     = index of the most significant one of vare          0 to 35
   s     = p - 15                                             -15 to 20
   v     = vare >> s  (s >= 0),  vare << -s  (s < 0)          2^15 <= v < 2^16
   y0    = SEED(v[14:8])                                      16 bits
   x     = v * y0                                             32 bits, unsigned
   d     = (2^31 - x) >>> 8                                   17 bits, signed
   y1    = y0 + ((y0 * d) >>> 23)
   recip = y1 clamped to 0 .. 65535

SEED(a) = floor(2^31 / (32768 + 256a + 128) + 1/2) for a in 0 to 127, so
SEED(0) = 65281 and SEED(127) = 32832. The shifts written >>> are arithmetic
(toward minus infinity). recip approximates 2^31 / v.

Each band's gain, unsigned with 12 fractional bits:

.. code-block:: text

   cove_b <= 0:   g_b = 0
   otherwise:     q   = cove_b >> (s + 4)  (s + 4 >= 0),  cove_b << -(s + 4)  (s + 4 < 0)
                  c_b = min(q, 65535)
                  g_b = min((c_b * recip) >> 15, GAIN_LIMIT)

A clamped c_b always gives a gain above 16, which the limit caps, because
recip is at least 32768. y1 always lies in 32768 to 65535, so the clamp of
recip never acts, and d fits 16 signed bits.

2.6 Injection
-------------

.. code-block:: text

   detail = 16 * P(r, c) - L2e                          17 bits, signed
   sum_b  = MSe_b * 4096 + g_b * detail                 scale 2^16
   out_b  = min(max((sum_b + 32768) >>> 16, 0), 4095)

The rounding is half up, toward plus infinity, for negative sums too.

2.7 Band lanes
--------------

The parameter LANES (2 or 4, default 4) sets how many bands the regression,
expansion, gain and injection units carry. With 4 every band is computed in
one pass. With 2 the engine expects every stripe twice. The first pass returns
bands 0 and 1 and the second bands 2 and 3, with the other two bands of
out_data at zero, so throughput halves. A core reset returns the engine to
the first pass. Sign-off runs LANES = 4. The testbench also runs LANES = 2
through a second top (``make bench-lanes2``, in CI), with every stripe
passing twice, and a core reset in the second pass returns it to the first.

3. Line timing
==============

3.1 Advances and positions
--------------------------

An advance is a cycle in which the whole pipeline moves. Advances are counted
from 0 at the start of each stripe. Advance F consumes pan pixel F, that is
pan pixel (F >> 8, F & 255), while F < 256 H. The engine then keeps advancing
with no pan input for the drain, and the lines r >= H that it then runs
through are called virtual lines. Front-end position (r, c) names advance
256 r + c, for virtual lines too, and a column c above 255 names column
c - 256 of line r + 1.

The back end runs 5,440 advances (21 lines and 64 columns) behind the front
end. Back-end position (r, c) is front-end position (r + 21, c + 64). The
alignment ring delays pan by exactly that much.

Output pixel (r, c) is written into the output buffer in advance
256 r + c + 5460, so every pixel has a latency of exactly 5,460 advances from
the advance that consumes its pan pixel. The stripe's last advance is
256 H + 5459. The next stripe starts only after it, so the fill and the drain
each take 5,460 advances and two stripes never share a unit.

When pan_valid and out_ready stay high and no MS row is late, pan pixel
p + 5463 and output pixel p are transferred in the same cycle, from the fourth
pan pixel of a stripe until its last. The three cycles above 5,460 are the two
entries that the pan buffer holds in steady state and the output register.

3.2 Look-ahead
--------------

Output line 4m + 1 needs the statistics of MS row m + 1, which need level-2
row m + 3, level-1 row 2m + 9 and pan line 4m + 21. The horizontal look-ahead
is 20 columns by the same count. The 21 lines and 64 columns of delay cover
both and leave the units their pipeline latencies.

3.3 Unit schedule
-----------------

Each unit produces its results in fixed advances, given below as front-end
positions. The stated advance is the one in which the value is held in the
unit's output register.

The table lists the unit outputs and when they are valid.

================================  ===============================================  ===========================
Output                            Valid in advance                                 Rows
================================  ===============================================  ===========================
level-1 sample L1(i, j)           (2i + 3, 2j + 3) + 6                             i = 0 to H/2 - 1
level-2 sample L2(m, n)           (4m + 9, 4n + 9) + 12                            m = 0 to M - 1
u_exp word 0 of row m             written within lines 4m + 14 to 4m + 16          m = 0 to M - 1
u_exp words 1 to 3 of row m       written from (4m + 17, 0) to (4m + 18, 40)       m = 0 to M - 1
u_exp reads of row m              from (4m + 18, 48) to (4m + 25, 63)              m = 0 to M - 1
delayed pan P(r, c)               (r + 21, c + 64) + 4                             r = 0 to H - 1
statistics operands of (r, c)     (r + 21, c + 64) + 7   (gain stage 0)            r = 0 to H - 1
output pixel (r, c)               (r + 21, c + 64) + 20  (output buffer write)     r = 0 to H - 1
================================  ===============================================  ===========================

The gain path runs from gain stage 0, which holds the registered statistics
read, to the output buffer write, in exactly 13 advances. The 40-advance
window for the statistics of row m + 1 after the last pan pixel of line
4m + 21 keeps the writer 8 advances ahead of the first read of that row.

3.4 Stalls
----------

The advance is a register. It is computed from the registered occupancy of
the pan buffer and of the output buffer, the MS row count and the stripe
state. The advance stops when

* the front end is on a real line and the pan buffer would be empty,
* the output buffer could overflow,
* the next advance is front-end position (4R + 9, 0) for R in 0 to M - 1 and
  MS row R is not yet fully written into u_win, or
* the stripe is starting and its configuration snapshot is not complete.

The pan buffer and the output buffer hold three entries each, two for the
handshake and one for the advance already committed, so neither stalls a
steady stream.

4. Memories
===========

Each memory is one RM_IHPSG13_1P_512x64_c2_bm_bist. A read issued in advance
n appears at the wrapper's registered output in advance n + 2 (section 5.4). The SRAM output is registered
directly at the macro pins, because its clock-to-output time is about 6.4 ns
at the slow corner.

The table gives each memory's content.

=================  ==============================================================
Instance           Content
=================  ==============================================================
u_ring0, u_ring1   pan alignment ring of 5,440 pixels, 16 pixels in 3 words
u_hist             level-1 history, eight lines of 128 samples, 4 samples a word
u_win              six rows of level-2 pan and MS, and column-sum word 0
u_csum             column-sum words 1 to 3
u_exp0 to u_exp2   one MS row each of MS, level-2 pan and statistics, 4 words a column
=================  ==============================================================

4.1 Alignment ring
------------------

Word w (0 to 47) of pan line L holds pixels 16(w div 3) to 16(w div 3) + 15
of that line, bits 64(w mod 3) + 63 to 64(w mod 3) of the group's 192-bit
vector, in which pixel x of the group occupies bits 12x + 11 to 12x. The word
is stored in u_ring((w + L) mod 2) at address (24 L + (w >> 1)) mod 512. The
ring holds 1,024 words, and the 5,440-pixel delay uses 1,020 of them.

4.2 Level-1 history
-------------------

Level-1 row i occupies slot i mod 8 of u_hist, word 32 (i mod 8) + (j >> 2),
sample j in bits 12 (j & 3) + 11 to 12 (j & 3).

4.3 Regression rows and column sums
-----------------------------------

MS row R and level-2 row R occupy slot R mod 6 of u_win, word 64 (R mod 6) + n,
with MS in bits 47 to 0 and level-2 pan in bits 59 to 48. The column sums of
the four rows before the row in the burst occupy word 384 + n of u_win and
words 64 (w - 1) + n of u_csum for w = 1 to 3.

4.4 Expansion rows
------------------

MS row m occupies u_exp(m mod 3). Word 4n holds MS and level-2 pan in the
layout of u_win. Words 4n + 1 to 4n + 3 hold the 164-bit vector
{cov_3, cov_2, cov_1, cov_0, var}, word 4n + w holding bits 64(w - 1) + 63 to
64(w - 1).

4.5 Schedules
-------------

Every SRAM access is decided one advance ahead from the position counters,
issued in an advance, and never collides with another access to the same
memory. Only the MS writer uses u_win outside advances, in stalls and in the
free slots below. Offsets are advances within the period given.

The table gives the ring schedule, by fe_col[3:0] in the 16-advance period of
one pixel group. Tap pairs are two lines of opposite parity, so each pair
uses both memories in one advance.

=======  ========================================================
Offset   Access
=======  ========================================================
0, 2, 3  tap word 2 of the current group, tap pairs (0, 1), (2, 3), (4, 5)
1        write of word 2 of the previous group
4 to 6   tap word 0 of the next group (the next line after group 15)
7        write of word 0
8        delayed-pan word 2
9 to 11  tap word 1 of the next group
12       write of word 1
13, 14   delayed-pan words 0 and 1 of the next group
15       free
=======  ========================================================

Each tap line keeps one 192-bit group buffer, because every word is read
between the last use of the old word and the first use of the new one. The
first write that can overwrite a group comes at least 15 advances after its
last delayed-pan read.

The table gives the u_hist schedule, by fe_col[2:0] in each 8-advance period.

=======  ========================================================
Offset   Access
=======  ========================================================
0        write of a completed 4-sample word
1        free
2 to 7   reads of taps 0 to 5, on lines 4m + 9 only
=======  ========================================================

The table gives the u_win, u_csum and u_exp schedule of the burst of
level-2 row R, by t mod 4, where t counts advances from (4R + 9, 0).

=======  ===================================  =================  ====================
t mod 4  u_win                                u_csum             u_exp
=======  ===================================  =================  ====================
0        column-sum word 0                    free               statistics word 2
1        free for MS                          column-sum word 2  statistics word 3
2        write of L2(R, n), bits 59 to 48     column-sum word 1  free
3        row R, or M - 2 or M - 3 at the      column-sum word 3  statistics word 1
         bottom edge
=======  ===================================  =================  ====================

The burst spans t = 19 to 275 on u_win and u_csum and t = 39 to 293 on
u_exp. The last statistics word of row m is written at (4m + 18, 37). The
rebuild of the column sums runs 8 advances a column from (4R + 10, 64) to
(4R + 12, 71): four row reads of u_win, the column-sum writes (word 0 to
u_win, words 1 to 3 to u_csum) and the copy of word 0 of row R - 1 to u_exp.

The expansion reader reads word w of column x of back-end line r at
front-end position (r + 21, 63 + 4x + w), from u_exp(m mod 3) and, on lines
with k > 0, from u_exp(m1 mod 3) as well.

The table gives the peak occupancy of each memory, as accesses over slots in
the busiest line of its schedule.

================  =========  ======================================
Memory            Occupancy  Line
================  =========  ======================================
u_ring0, u_ring1  75%        odd lines with level-1 taps
u_hist            88%        lines 4m + 9
u_win             75%        burst lines, plus MS writes in the rest
u_csum            75%        burst lines
u_exp0 to u_exp2  100%       every line, one word a cycle
================  =========  ======================================

5. Units
========

5.1 Hierarchy
-------------

The table lists the instances of the top level. Every unit is one module in
one file, named after the unit (u_regr is pansharp_regr in
rtl/pansharp_regr.sv).

==============  =====================  =====================================================
Instance        Module                 Function
==============  =====================  =====================================================
u_in            pansharp_in            pan buffer (3 entries), MS FIFO (4 entries)
u_seq           pansharp_seq           counters, advance, stripe state, markers, snapshot
                                       request, events; holds u_ring_ctrl
u_seq           pansharp_ring_ctrl     ring packing, addressing and schedule, level-1 taps,
.u_ring_ctrl                           delayed pan
u_pyr1          pansharp_pyr1          level-1 filter
u_pyr2          pansharp_pyr2          level-1 history schedule, level-2 filter
u_regr          pansharp_regr          MS writer, window rows, column sums, statistics,
                                       expansion row writes
u_expn          pansharp_expn          expansion reader and interpolation
u_gain          pansharp_gain          normalization, reciprocal, gains
u_inj           pansharp_inj           injection, rounding, saturation, output buffer
u_regs          pansharp_regs          APB registers, snapshot and event crossings
u_ring0 ...     pansharp_sram          SRAM wrapper around u_macro
u_exp2
==============  =====================  =====================================================

The wrappers pansharp_sram, pansharp_clock_gate, pansharp_sync and
pansharp_reset_sync hold every SRAM, clock gate and synchronizer. Registers
that move with the advance are written with the advance as their enable, and
synthesis turns each such enable into an sg13g2_slgcp_1 clock gate at the root
of its bank.

5.2 Sequencer outputs
---------------------

u_seq drives the signals below to every unit from registers. In a cycle with
advance high the position is the one consumed in that cycle. While advance is
low it is the position of the next advance.

==============  =====  ===================================================================
Signal          Width  Meaning
==============  =====  ===================================================================
advance         1      the pipeline moves in this cycle
fe_line         17     front-end line r, 0 to H + 21
fe_col          8      front-end column c
fe_real         1      r < H, so a pan pixel is consumed
stripe_start    1      high with the stripe's first advance
height_known    1      pan_eos has been consumed, so last_line is valid
last_line       16     H - 1
pan_pixel       12     the pan pixel consumed in this advance, valid with fe_real
==============  =====  ===================================================================

5.3 Unit interfaces
-------------------

The table lists the signals between units. Each is valid in the advance
given, as a front-end position plus a number of advances, and held by a
register through any stall.

===================  ============  ==========================================================
Signal               From, to      Valid
===================  ============  ==========================================================
column_taps[83:0]    ring, pyr1    (r, c) + 2 for odd r from 3 to H + 1: tap t (bits
column_taps_valid                  12t + 11 to 12t) is P(mirror(r - 6 + t, H), c)
l1_valid, l1_data    pyr1, pyr2    L1(i, j) in (2i + 3, 2j + 3) + 6
l2_valid, l2_data    pyr2, regr    L2(m, n) in (4m + 9, 4n + 9) + 12
exp_write,           regr, expn    one write of u_exp(exp_select) at exp_address in the
exp_select[1:0],                   advance where exp_write is high; section 3.3 bounds
exp_address[7:0],                  when each row is written
exp_data[63:0]
ms_rows[13:0]        regr, seq     MS rows of the stripe fully written into u_win
delayed_pan[11:0]    ring, inj     P(r, c) in (r + 21, c + 64) + 4
out_count[1:0]       inj, seq      entries in the output buffer, registered
===================  ============  ==========================================================

5.4 SRAM wrapper
----------------

pansharp_sram takes one access request per cycle (enable, write, address,
data, bit mask). Scheduled accesses are made only in advances. A read issued in
advance n is held in the wrapper's output register from advance n + 2 until
the end of the advance that follows the next read. The register loads
A_DOUT at the end of the first advance after the read, because the macro's
output holds only until its next access. Writes never change the output.
The MS writer is the one requester that writes outside advances.

6. Clocks, resets and modes
===========================

clk is the core clock, and pclk the APB clock, 20 ns, asynchronous to clk.
The functional constraints set clk to 8.00 ns from release 2.0 on, the
period of the 125 MHz grade, against the specification's longest period of
8.70 ns, which release 1.4 and earlier were built to. Both run at 40 ns in scan shift. Every
crossing between them is a two-flop synchronizer or data held stable under a
synchronized handshake, as listed in the sign-off configuration.

Registers that move with the advance load only in advances. Synthesis turns
each group of them into an sg13g2_slgcp_1 clock gate whose enable is the
advance or a qualified advance, so the advance reaches every register bank
through a clock gate. Each SRAM has its own gate in its wrapper, opened only
for an access. scan_en opens every gate.

Synthesis gives each enable one gate for each group of registers that it
builds, so many gates share one enable. From release 1.3 on, the layout
merges, after placement, the gates that share their enable, test enable and
clock into one gate for each cluster of at most 64 of their registers,
placed at the cluster's centre, and the clock tree builds a local tree
behind each (run record power-01, first change). The SRAM wrappers' gates
are kept as they are.

The reset synchronizers assert at once and release on the second clock
edge. They carry no scan bypass, because a port in every asynchronous clear
keeps synthesis from turning the enables into clock gates (run record
synth-01). Their four flops stay off the scan chains, and the reset pins are
held high in scan test.

The table gives the two modes.

=======  ====================  ==========================================
Mode     Clocks                Pins
=======  ====================  ==========================================
func     clk 8.00 ns,          test_mode 0, scan_en 0
         pclk 20 ns
shift    clk and pclk 40 ns    test_mode 1, scan_en 1, rst_n and presetn 1
=======  ====================  ==========================================

Eight scan chains run on clk and one on pclk, so no chain crosses a domain,
and no chain ends on the first stage of a synchronizer.

7. Floorplan
============

The SRAMs form four rows of two, in R0 or MX so that their Metal4 supply
pins stay upright and only Metal5 straps cross them. Every row faces its
pins, all on one long edge, to a logic band. Band A lies between the top row
and the upper middle row, and band B between the lower middle row and the
bottom row. The two middle rows stand back to back with a 2 um gap, and every
pin edge has a 10 um keep-out for the pin escapes.

The table gives the placement of the SRAMs.

========  ======  ============  ===========
Instance  Column  Row           Orientation
========  ======  ============  ===========
u_ring0   west    top           R0
u_ring1   west    upper middle  MX
u_hist    west    lower middle  R0
u_win     west    bottom        MX
u_exp0    east    top           R0
u_exp1    east    upper middle  MX
u_exp2    east    lower middle  R0
u_csum    east    bottom        MX
========  ======  ============  ===========

A 50 um channel at the west edge and a 60 um spine between the SRAM columns
are the only vertical passages through the SRAM rows, and carry routes, clock
trunk buffers and repeaters only. The east column holds u_gain, u_inj and
u_regs. Each unit has a placement region in the band of the SRAMs it uses,
and an SRAM wrapper is placed in the band that its pins face. Section 7.1
gives the region of every unit. Pan pins lie on the west edge beside band A
and MS pins beside band B, the output pins on the east edge, and the APB,
interrupt, clock and reset pins on the north edge, with clk at the spine.
Test pins lie on the south edge. From release 1.3 on, the floorplan then
puts every signal pin on the layer and rectangle that release 1.2's
abstract gives it (the pin table under tests/abstract), since the pin
placer alone moved 20 pins within their edges when the netlist changed
(run record power-02). The outline and the pins are therefore those of
release 1.2.

East of the SRAM columns no row walls the bands off, so the regions of band A
east and band B reach 250 um into the east column. With the regions as fences
the first global placement filled band A west to 65%, band B to 54% and band
A east to 53%, and bands A east and B were then extended into the east column
(run record place-01). The regions hold the units through the first global placement only,
because a region is closed to every other cell and the repair and clock-tree
buffers belong to none. Hard blockages keep the west channel and the spine
free of logic during legalization and are removed before the clock tree is
built. Port registers are placed first, at the edge of their band, within
100 um of their pins.

The power grid is Metal1 rails, Metal5 horizontal straps over the whole core,
which also feed the SRAMs, and TopMetal1 vertical straps, with the block's
supply pins on TopMetal1. Signals use Metal1 to Metal5. TopMetal2 belongs to
the chip top.

7.1 Placement of the units
--------------------------

The figures of this section come from the finished layout of release 2.2
(run release-2.2), the metal revision of release 2.1's placement, with its
spare groups drawn in their own colour, and its
tables from that of run route-04. ``make
layout-picture`` draws the figures from the final DEF and writes the
tables' figures to the report final_units.txt of the flow. Coordinates are
in um from the lower left corner of the core. A cell belongs to the unit that
its instance name begins with, and the cells that the layout tools add are
counted as clock tree or repair buffers. Fill cells are not counted.

.. figure:: figures/units.png
   :width: 100%

   Placed cells by unit, with the regions of the first global placement
   (dashed) and the pins (black), finished layout of run route-04.

.. figure:: figures/layout.png
   :width: 100%

   Finished layout of run route-04 without the supply nets and the fill
   cells.

The table gives the region, size and extent of every unit. The extent holds
every cell of the unit, so a few cells that repair moved can widen it, and
the median gives the centre of the unit.

==============  ========================  ======  ==========  ===========  ===========  ============
Unit            Region                    Cells   Area (um2)  x (um)       y (um)       Median x, y
==============  ========================  ======  ==========  ===========  ===========  ============
u_in            band_a_west, band_b (MS)  419     17,937      34-835       204-1,406    76, 542
u_seq           band_a_west               4,433   138,620     48-1,518     1,009-1,406  548, 1,223
u_ring0         band_a_west               300     6,122       44-841       1,017-1,421  457, 1,404
u_ring1         band_a_west               299     6,116       44-841       994-1,247    452, 1,011
u_pyr1          band_a_west               2,734   42,279      42-835       1,009-1,406  142, 1,155
u_hist          band_b                    293     5,104       38-843       548-616      436, 599
u_pyr2          band_b                    4,227   101,772     70-1,825     212-1,096    365, 369
u_win           band_b                    477     7,679       44-841       189-522      448, 244
u_regr          band_b                    14,911  250,289     623-1,898    204-1,089    1,267, 429
u_csum          band_b                    292     5,340       733-1,688    189-495      1,284, 206
u_exp0          band_a_east               323     6,314       889-1,686    1,009-1,421  1,274, 1,404
u_exp1          band_a_east               318     6,271       889-1,687    994-1,104    1,278, 1,011
u_exp2          band_b                    319     6,369       901-1,686    582-616      1,276, 599
u_expn          band_a_east               11,297  206,473     894-1,936    1,005-1,406  1,444, 1,208
u_gain          east_column               9,307   113,707     1,684-2,417  601-1,610    2,174, 1,366
u_inj           east_column               5,901   87,715      1,079-2,575  544-1,145    2,085, 951
u_regs          east_column               629     22,780      1,684-2,424  597-1,610    1,830, 1,525
Top level       band_a_west               550     5,020       140-2,197    374-1,512    779, 1,049
Clock tree      none                      3,478   42,107      52-2,575     204-1,610    1,096, 1,049
Repair buffers  none                      7,846   63,981      0-2,575      0-1,610      1,041, 1,004
==============  ========================  ======  ==========  ===========  ===========  ============

The zones below divide the core at the edges of the SRAM rows and columns and
at the east end of the band regions (x = 1,934 um). The reach is the part of
the east column that the band regions take. Density is the area of the cells
placed in a zone over the zone less its SRAMs, keep-outs included. The table
gives every zone of the bands and of the east column. The west channel and
the spine hold at most 11% in any zone.

============  ===========  ===========  ===========  ==========  ======  =======  ==============
Level         Column       x (um)       y (um)       Free (um2)  Cells   Density  Main units
============  ===========  ===========  ===========  ==========  ======  =======  ==============
Top SRAMs     reach        1,680-1,934  1,419-1,610  48,600      1,549   54.1%    u_gain, u_regs
Top SRAMs     east column  1,934-2,575  1,419-1,610  122,565     3,186   34.6%    u_gain, u_regs
Band A        west SRAMs   50-835       997-1,419    330,972     11,027  68.3%    u_seq, u_pyr1
Band A        east SRAMs   896-1,680    997-1,419    330,972     10,555  54.6%    u_expn, u_exp0
Band A        reach        1,680-1,934  997-1,419    107,163     3,375   53.6%    u_expn, u_gain
Band A        east column  1,934-2,575  997-1,419    270,252     8,145   35.7%    u_gain, u_inj
Middle SRAMs  reach        1,680-1,934  612-997      97,709      763     20.0%    u_inj, u_exp1
Middle SRAMs  east column  1,934-2,575  612-997      246,411     4,033   22.5%    u_inj
Band B        west SRAMs   50-835       191-612      330,282     9,518   53.7%    u_pyr2, u_regr
Band B        east SRAMs   896-1,680    191-612      330,282     13,399  64.3%    u_regr, u_exp2
Band B        reach        1,680-1,934  191-612      106,939     2,459   39.6%    u_regr, u_inj
Band B        east column  1,934-2,575  191-612      269,689     46      0.4%     u_inj
Bottom SRAMs  reach        1,680-1,934  0-191        48,600      14      0.3%     u_csum
Bottom SRAMs  east column  1,934-2,575  0-191        122,565     11      0.2%     repair buffers
============  ===========  ===========  ===========  ==========  ======  =======  ==============

Over the regions of the first global placement the finished layout reaches
71.7% in band_a_west, 56.7% in band_a_east, 59.1% in band_b and 19.7% in
east_column, against a placement target density of 62%. Two zones lie above
that target, band A west and the east half of band B, and the east half of
band B holds the worst setup endpoints (the u_regr products, +0.708 ns at
sign-off).

7.2 East column
---------------

The east column holds logic only north of y = 612 um. The part south of that
level and east of band B's region (x = 1,934 um), with the strip under the
reach of band B, covers 0.441 mm2 and holds no logic. That is 10.6% of the
core and 15% of the area that the SRAMs leave. It holds 71 cells, most of
them repair buffers, and the routes to the test pins on the south edge cross
it. The output pins reach down to y = 545 um, into its north end.

The area is left empty on purpose. Global placement sets u_gain, u_inj and
u_regs next to the logic and pins they connect to: u_expn in band A east, the
APB pins on the north edge and the output pins on the east edge between
y = 545 and 973 um. Nothing they connect to lies further south except the
test pins. The east_column region (1.233 mm2) holds them with 0.244 mm2 of
cells.

A trial layout gave band B the whole column below its top edge, so that
u_regr spread into the south-east corner. Registers then stood up to 3.3 mm
from the clk pin, against 2.8 mm before, and the table gives the result
against run route-04. The region boxes of route-04 stand.

=====================================  ==========  =====================
Figure                                 route-04    Band B to the corner
=====================================  ==========  =====================
clk insertion delay at slow            2.083 ns    2.463 ns
clk tree levels                        7 to 9      9 to 10
Setup slack at slow (flow)             +0.707 ns   +0.354 ns
Hold slack at fast (flow)              +0.075 ns   +0.051 ns
=====================================  ==========  =====================

The outline is frozen, so the area is spare room of the block rather than a
cost in size. Band A west, the densest zone, cannot use it, because the SRAM
rows and the spine enclose that band.

8. Sizes and margins
====================

The outline follows from the scan netlist at the start of placement. The
table gives the derivation for the synthesis of commit c5114f3, with flops
counted at the size of their scan twins.

=============================  =============
Quantity                       Value
=============================  =============
Standard cells                 56,716
Standard-cell area             1.035 mm2
SRAM area (8 x 150,102 um2)    1.201 mm2
Utilization target             54%
Core area                      4.146 mm2
Core (1.6 : 1)                 2,574.7 x 1,610.3 um
Logic band height (A and B)    about 422 um
East column width              about 895 um
=============================  =============

Utilization is counted as the layout tools and the sign-off command count it:
standard cells and SRAMs over the core. The SRAMs take 29% of the core, so the
standard cells fill about 35% of the area that the SRAMs leave.

The first size plan estimated 33,000 cells, and the synthesis holds 56,708
standard cells and the eight SRAMs. The table gives each unit against its
estimate. It is printed by ``make unit-sizes`` from the synthesized netlist
and the kit's slow Liberty, here for the synthesis of commit 52e4fd2, which
builds the frozen RTL of commit 5337ddb at LANES = 4. Registers are the flops,
clock gates the sg13g2_slgcp_1 cells, and the scan area counts every flop at
the size of its scan twin, as the outline does. The SRAM wrappers row holds
the eight pansharp_sram instances without their macros, and the top level
holds logic that synthesis moved across the unit borders.

===================  ========  ======  =========  ===========  =====================  ==========  ===============
Unit                 Estimate   Cells  Registers  Clock gates  Buffers and inverters  Area (um2)  Scan area (um2)
===================  ========  ======  =========  ===========  =====================  ==========  ===============
u_in                    1,000     393        245           41                     42      14,217           17,773
u_seq                   4,000   4,431      1,683          286                    575     114,610          139,090
u_pyr1                  3,000   2,746        276           46                    209      38,420           42,426
u_pyr2                  3,000   4,322      1,056          178                    391      87,185          102,513
u_regr                  6,500  15,204      1,841          311                  1,310     225,543          252,331
u_expn                  4,500  11,431      1,725          290                  1,526     182,503          207,563
u_gain                  6,500   9,579        472           64                  1,328     109,309          116,211
u_inj                   2,500   6,089        554           94                    836      80,871           88,919
u_regs                  1,000     626        294           43                     72      18,342           22,610
SRAM wrappers           1,000   1,209        488           90                    338      32,019           39,103
reset synchronizers         -       4          4            0                      0         196              254
top level                   -     674          0            0                    243       5,884            5,884
Standard cells         33,000  56,708      8,638        1,443                  6,870     909,099        1,034,677
SRAMs (8)                   -       -          -            -                      -   1,200,819        1,200,819
===================  ========  ======  =========  ===========  =====================  ==========  ===============

The plan priced the cells correctly and misjudged what the units hold. A scan
flop takes 63.5 um2 against the 64 um2 of the plan, and the other cells
average 10.1 um2 against 11 um2. The netlist has 8,638 flops instead of about
6,500, however, and 48,070 other cells instead of 26,500, so the scan area
came to 1.035 mm2 rather than 0.71 mm2.

Nearly all of the difference lies in the four units that the band lanes size.
u_regr, u_expn, u_gain and u_inj hold 42,303 cells against 20,000, which is 94%
of the 23,708 cells above the estimate. The two-lane synthesis of the same
commit (``make synth-lanes2``) has 41,606 standard cells, so each lane costs
about 7,550 cells. The estimate went wrong in each of these units as follows.

* u_regr carries three 17 x 17 multipliers, shared between the row products
  and the statistics, and the column sums of five columns for Sp, Spp and the
  four lanes of Sm_b and Smp_b (1,050 register bits). It also holds ten
  five-operand adders, which form the 230 bits of window sums afresh from
  the five columns, three 33-bit moment units (25 S less the product) and
  the packing of the sums into SRAM words.
* u_expn carries ten interpolators (MS and covariance of each lane, level-2
  pan and variance), each with a vertical and a horizontal weighted sum of up
  to 37 bits. Their operands, holds and results take 1,725 flops, because the
  covariances and the MS values are held back until the gain stages that use
  them (stages 7 and 11).
* u_gain carries six multipliers (the reciprocal's seed product and its
  refinement, and the four 16 x 16 gains), the seed table, the 36-bit
  normalizing shift and one 37-bit covariance shift for each lane.
* u_inj carries four signed 16 x 17 multipliers with their rounding and
  saturation, the pan detail delayed by eight stages and the three-entry
  output buffer.

The other units stay near their estimates. u_seq includes the ring
controller, whose six 192-bit group buffers of the level-1 taps take 1,152
flops, and u_pyr2 keeps a 576-bit row buffer for the history taps. The 1,443
clock gates and 6,870 buffers and inverters are 15% of the cells. The planned
size is therefore about 57,000 cells at LANES = 4, with nothing padded or
cut. LANES = 2 would come nearer the estimate but halves the throughput.

The timing budget of the SRAM read path is the one that binds the memories.
The table gives it at the slow corner.

===================================  =========
Item                                 Time (ns)
===================================  =========
Period                               8.70
Clock uncertainty                    0.26
SRAM clock to A_DOUT                 6.4 to 6.6
Setup of the read data register      about 0.3
SRAM clock early against the flops   about 0.4
Margin left                          about 1.5
===================================  =========

The insertion delay budget is 2.7 ns at the slow corner from the clk pin to
every flop and SRAM clock pin: trunk 1.2 ns, clock gate 0.3 ns, local tree
0.9 ns and 0.3 ns of margin. The static IR-drop budget is 3% of the supply on
each rail.

The table gives the final figure of each budget for the layout of run
route-04, from its sign-off run and from ``make insertion-delay`` and ``make
margins`` (run record route-04).

=========================================  ====================  ======================
Budget                                     Budget                route-04
=========================================  ====================  ======================
SRAM read path, setup slack at slow        about 1.5 ns          +1.131 ns
SRAM clock lead on the mean flop, slow     0.4 ns aimed          0.36 to 0.63 ns
SRAM address and data, hold at fast        at least 0            +0.123 ns
clk insertion delay at slow                at most 2.7 ns        2.083 ns (levels 7 to 9)
clk insertion delay at fast                reported only         0.951 ns
Static IR drop, VDD and VSS                at most 3%            0.042% and 0.042%
Setup slack at slow, whole block           at least 0            +0.708 ns
Hold slack at fast, whole block            at least 0            +0.075 ns
=========================================  ====================  ======================

The SRAM read path keeps 0.4 ns less than its budget, because the SRAM clock
to A_DOUT of the kit's model reaches 6.8 ns with the pin loads of the
layout. The hold figure already counts the 50 ps hold uncertainty.

At the grade's 8.00 ns the period is 0.70 ns shorter and every budget but
the read path's keeps its figure. The table gives the final figures of the
grade's layouts, run release-2.1 and run release-2.2, from their sign-off
timing and from ``make insertion-delay`` and ``make margins`` (run records
spare-01 and eco-03). Release 2.2 keeps release 2.1's placement and clock
tree, so only hold moves.

=========================================  ==================  ======================  ======================
Budget                                     Budget at 8.00 ns   release-2.1             release-2.2
=========================================  ==================  ======================  ======================
SRAM read path, setup slack at slow        about 0.8 ns        +0.541 ns               +0.541 ns
SRAM clock lead on the mean flop, slow     0.4 ns aimed        0.32 to 0.55 ns         0.32 to 0.55 ns
SRAM address and data, hold at fast        at least 0          +0.145 ns               +0.145 ns
clk insertion delay at slow                at most 2.7 ns      1.901 ns (levels 7-8)   1.901 ns (levels 7-8)
clk insertion delay at slow, with fill     at most 2.7 ns      2.011 ns                2.011 ns
clk insertion delay at fast                reported only       0.872 ns                0.872 ns
Setup slack at slow, whole block           at least 0          +0.541 ns               +0.541 ns
Setup slack at slow, with fill             at least 0          +0.498 ns               +0.498 ns
Hold slack at fast, whole block            at least 0          +0.035 ns               +0.038 ns
Hold slack at fast, with fill, 0.1.4       at least 0          -0.005 ns               +0.001 ns
=========================================  ==================  ======================  ======================

The read path binds the grade. The kit's SRAM clock to A_DOUT is 6.79 ns at
slow with the layout's loads, and no change of the design shortens it.

9. Verification and sign-off
============================

The reference model and the case files come first, and the testbench is
written from this specification and the interface specification. Every run
compares each output with the model bit for bit. The workload run streams two
64-line stripes with both inputs always valid and the sink always ready, and
prints FIGURE output_pixels_per_cycle over the span from the first to the
last output of a stripe. It also gives the activity for power.

Sign-off is the installed sign-off command on signoff/pansharp.toml, which
includes the locked limits. It runs DRC with the kit's main and extra rules,
and LVS, without the kit's density deck. The density rules are global
minimums of the whole chip, and one of them, TM2.c, is over TopMetal2, which
section 7 gives to the top, so the block alone can never meet it. From
release 1.4 on, the density deck runs on the block's filled GDS in a
configuration of its own, signoff/pansharp_density.toml, with the main
rules. Its TM2.c row stays pending there with the top as the owner of
TopMetal2, and any other density rule that fails there is a fault of the
block. The block is flat, so flat timing across a
hierarchy does not apply. Scan shift through every chain, the four-state
reset simulation, insertion delay, utilization and the floorplan checks are
the project's own scripts.

10. RTL freeze
==============

The RTL is frozen at commit 5337ddb, the last change to rtl/. The runs of
the first full pass called for no RTL change. The outline is fixed from the
freeze on: die 2,594.88 x 1,632.96 um, core 2,574.72 x 1,610.28 um at an
offset of (10.08, 11.34) um. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

Release 1.2 is the first such change. A testbench trial showed that
STRIPE_DONE was recorded while outputs of the stripe still waited for
out_ready, and the interface specification now places the event at the
acceptance of the last output (its section 6 gives the reason). It was made
as a functional ECO on the routed database of release 1.1 (run record
eco-01), from patches of rtl/ and tb/. It changes the logic in front of two
registers, u_seq.event_stripe_done and u_regs.busy_level, and adds none.
Commit b1491fe applied those patches to rtl/ and tb/, so that both hold
release 1.2's sources, and the testbench has been locked at that state
since.

Release 1.3 is a power recovery with the function, latency, throughput,
outline and pins of release 1.2. Its RTL changes follow run record power-01,
which measured release 1.2's power by group, unit, clock gate and register
bank and ranked the changes. Each change narrows the enable of register banks
that loaded in advances whose value no later stage reads; the banks then
hold, and synthesis gives each narrowed enable its own clock gates. No
register, lane, unit or SRAM is removed, and the gain path keeps its 13
advances and the output its bit-exact values.

* Level-1 taps (power-01, third change). The ring controller's column taps
  and live pixel load only in advances of a tap line (output_tap_line and
  current_tap_line), since u_pyr1 reads the taps only while
  column_taps_valid is set. In u_pyr1 the vertical weighted pairs load with
  advance and column_taps_valid; the seven-column window shifts through a
  tap line and the two columns after it, which the right mirror of the
  line's last sample reads, and holds between tap lines, where the mirrors
  never read a column of the line before; the horizontal weighted pairs load
  only for a sample (output_due). On the workload run the taps load in
  16,384 advances rather than 43,688, the window in 16,512 and the
  horizontal pairs in 8,192.
* Back-end window (power-01, fifth change). u_seq sets back_end_active at
  the advance of position (21, 62), one advance ahead of the stripe's first
  expansion read at (21, 63), and clears it at the stripe's last advance.
  The staged expansion words and the interpolators' data registers in
  u_expn, the gain stages 3 to 10 in u_gain, the pan and detail delays and
  the injection stages in u_inj and the ring controller's delayed pan load
  only in advances with back_end_active. Before it they loaded fill data
  that no output reads. The interpolators' line and column weights still
  follow every advance. On the workload run these banks load in 32,810
  advances rather than 43,688.

The synthesis of release 1.3 gives the 16 pclk bits of
u_regs.snapshot_count no clock gate, where release 1.2's synthesis had
three: they load through enable logic instead, as in release 1.1. The RTL
of u_regs did not change. The narrowed enables of u_pyr1's vertical pairs
or window make synthesis keep the count as one 16-bit enable register,
which it does not split into gated banks (run record timing-01). Release
1.2's layout, made on release 1.1's, never gated the count either. The
synthesized netlist has 8,349 of its 8,639 register bits behind a gate,
against 8,365 of 8,638 in release 1.2 (run record power-02). The layout
change that goes with the release, the clock gates merged after placement,
is in section 6. Smaller tree roots were tried and taken back (run record
power-02).

Release 1.4 changes no RTL, constraint or layout script, and its layout is
release 1.3's. Its hand-off views carry the GDS's metal fill (run record
views-04), and the block's sign-off leaves the density deck to a
configuration of its own (section 9).

Release 2.0, the 125 MHz grade, changes no RTL either. The trial of release
1.4's RTL and flow at 8.00 ns (run record grade-01) traced the worst path
of every endpoint class. The drive-limited classes, whose long nets leave
the sequencer with small drivers, fell short once the metal fill was
counted, and the logic-deep classes (multipliers, expansion, injection)
kept 0.8 ns or more, so no path called for retiming or restructuring. The
fix went to the layout's wire capacitance, which every estimate and repair
extraction now sets by corner with the fill at slow (run record grade-02).
The freeze therefore stands for the grade too, and the locked testbench,
the equivalence proofs and every unit and bench check run on the RTL of
release 1.4.

Release 2.1 lifts the freeze for one purpose: the ID register's revision
field becomes metal-programmable, so that a fix after tape-out can be
shipped as a metal-only change and still be told apart in software. ID
keeps its reset value 0x5053_0001. Its upper half is the constant
BLOCK_CODE, and its lower half REVISION now comes from u_regs.u_revision,
which holds one kit tie cell for each bit (the value is the compile-time
define PANSHARP_REVISION, 16'h0001 by default). Synthesis keeps each tie
cell and its net, so that the constant never passes into the read
multiplexer, and the layout places a tie cell of the other value beside
each (integration notes, section 15). No register, state or path of any
other unit changes. The sign-off function checks ran again on the changed
RTL: the locked testbench passes unchanged, line and branch coverage are
99.84% and 99.84%, and 96.7% of the mutants (90.0% of the control mutants)
are caught, with the three known survivors of earlier releases.

Release 2.2 lifts the freeze for three changes, all made as a metal-only
ECO on the layout of release 2.1 (interface specification, section 6).

* Error on a read-only write. A write to ID, STATUS, SNAPSHOT_COUNT,
  STRIPE_COUNT or ERROR_COUNT now completes with pslverr high and still
  changes nothing, because software had no way to learn that such a write
  had no effect (interface specification, section 4.1). The decode of
  u_regs.pslverr gains one term, pwrite with a read-only offset selected,
  and the register still loads in the setup phase and in wait states.
  read_select and its encoding are unchanged, so the patch is drawn from
  spare gates at that one register's D input.
* Revision 0x0002. PANSHARP_REVISION defaults to 16'h0002, so ID reads
  0x5053_0002, the value that the metal change of the revision tie cells
  gives the layout.
* One snapshot for two passes. With LANES = 2 the second pass requested a
  snapshot of its own, so presetn while the first pass's last output
  waited, or a commit during the first pass, gave bands 2 and 3 another set
  than bands 0 and 1. This broke the rule that a stripe in flight runs on
  its own snapshot (interface specification, section 3.2), and the stripe
  done case pass_apb_reset stood as a listed miss for it up to release 2.1.
  The second pass now neither requests nor waits for a snapshot. The change
  lies in the LANES = 2 branches of u_seq, and the LANES = 4 build keeps
  every register and its logic: synthesized alone at LANES = 4, the
  sequencer gives the same netlist as release 2.1's, proved equal register
  by register (``make seq-equivalence``), and the whole block synthesized
  at LANES = 4, with the revision of release 2.1 for the comparison,
  differs from release 2.1's at the D input of u_regs.pslverr alone.

The sign-off function checks ran again on the changed RTL with the
testbench of release 2.2, which expects the error response, ID from
PANSHARP_REVISION and one snapshot for a stripe of two passes. Every bench
run passes, line and branch coverage are 99.84% (1,246 of 1,248) and
99.84% (607 of 608), and 96.7% of the mutants (90.0% of the control
mutants) are caught, with the three known survivors of earlier releases.
The testbench of release 2.1 fails on this RTL only at the ID read and at
the error responses of its five writes to read-only registers.
