.. ============================================================================
.. interface.rst    pansharp ports, protocols and registers
.. ============================================================================

===========================
pansharp interface
===========================

1. Ports
========

The table lists every port of the pansharp macro. Input and output delays are
counted from the mean clock arrival at the port registers.

=============  =====  =====  ======  =====================================================
Port           Dir    Width  Clock   Function
=============  =====  =====  ======  =====================================================
clk            in     1              core clock, 8.70 ns
pclk           in     1              APB clock, 20 ns, asynchronous to clk
rst_n          in     1              core reset, asserted low, asynchronous
presetn        in     1              APB reset, asserted low, asynchronous
pan_valid      in     1      clk     pan pixel offered
pan_ready      out    1      clk     pan pixel accepted when both are high
pan_data       in     12     clk     pan pixel, unsigned
pan_eol        in     1      clk     last pixel of a line
pan_eos        in     1      clk     last pixel of the stripe
ms_valid       in     1      clk     MS pixel offered
ms_ready       out    1      clk     MS pixel accepted when both are high
ms_data        in     48     clk     four bands, band b in bits 12b + 11 to 12b
out_valid      out    1      clk     sharpened pixel offered
out_ready      in     1      clk     sharpened pixel taken when both are high
out_data       out    48     clk     four bands, band b in bits 12b + 11 to 12b
out_eol        out    1      clk     last pixel of an output line
out_eos        out    1      clk     last pixel of the output stripe
paddr          in     12     pclk    APB address, byte offset
psel           in     1      pclk    APB select
penable        in     1      pclk    APB access phase
pwrite         in     1      pclk    APB write
pwdata         in     32     pclk    APB write data
pstrb          in     4      pclk    APB byte strobes
pprot          in     3      pclk    APB protection, ignored
prdata         out    32     pclk    APB read data
pready         out    1      pclk    APB ready
pslverr        out    1      pclk    APB error
irq            out    1      pclk    interrupt, asserted high, level
test_mode      in     1              held low in operation, high in scan test
scan_en        in     1              scan shift enable, low in operation
scan_in        in     9              scan chain inputs, chains 0 to 7 on clk, 8 on pclk
scan_out       out    9              scan chain outputs
=============  =====  =====  ======  =====================================================

2. Streams
==========

2.1 Handshake
-------------

All three streams transfer a word in every clk cycle in which valid and ready
are both high. A source must hold its word and valid until the transfer. The
engine may lower a ready at any time. pan and MS are independent: neither
source may wait for the other's transfer.

2.2 Pan input
-------------

Pan pixels arrive in raster order, line after line, 256 to a line. pan_eol is
high on column 255 of every line and pan_eos on the last pixel of the stripe.
The engine counts lines and columns itself and checks the markers against its
counts. A stripe is 256 columns wide and H lines high, where H is a multiple of
4 from 12 to 65,532.

The table gives the outcome of each marker case. Every error case raises a
marker error event (section 4.4), which sets MARKER_ERROR in IRQ_STATUS and
increments ERROR_COUNT. Errors merged into one event (section 4.4) count once.

=======================================================  =========================================
Case                                                     Outcome
=======================================================  =========================================
pan_eol high on column 255                               normal
pan_eol low on column 255, or high on another column     error, the marker is ignored
pan_eos high on column 255 of line H - 1 with H legal    the stripe ends after this pixel
pan_eos high on column 255 of a line that makes H        error, the marker is ignored and the
illegal (not a multiple of 4, or below 12)               stripe goes on
pan_eos high on another column                           error, the marker is ignored
line 65,531 ends without pan_eos                         error, the stripe ends there
=======================================================  =========================================

The engine takes a snapshot of the committed configuration (section 4.3) as
soon as the first pixel of a stripe is in the pan buffer and the last output
pixel of the previous stripe has been written to the output buffer, and the
pixel enters the pipeline once the snapshot is complete, with its set final
(section 4.3). With LANES = 2 the snapshot is taken before the first pass,
and the first pixel of the second pass enters the pipeline without one.
Until the first pixel enters, up to three pixels of the new stripe wait in
the pan buffer, so pan_ready can stay high for the first three pixels of a
stripe while the previous one drains.

2.3 MS input
------------

MS pixels arrive in raster order, 64 to a row and M = H/4 rows to a stripe,
with no markers. The engine counts them. MS row R of a stripe must be offered
in full before the engine reaches pan line 4R + 9 of that stripe, or the
engine stalls until it is. The engine stores MS row R once the last pixel of
pan line 4R has entered the pipeline, and MS pixels of the next stripe only
after the next stripe has started. Its MS FIFO holds four pixels, so at most
the first four pixels of a row, or of the next stripe, are accepted ahead of
those points. Within those bounds MS may run ahead of pan or lag behind it.

2.4 Sharpened output
--------------------

Output pixels leave in raster order, one for every pan pixel, with out_eol on
column 255 of every line and out_eos on the last pixel of the stripe. The
first output pixel of a stripe leaves after the fill. With pan_valid and
out_ready held high and MS on time, output pixel p of a stripe is transferred
in the same cycle as pan pixel p + 5463, and outputs leave one per cycle from
the first to the last of the stripe.

out_eos marks the last output of every stripe, one that pan_eos ends and one
that ends at the line limit alike, and with LANES = 2 the last output of each
of the two passes. A stripe is done in the clk cycle in which its last output
is accepted, with out_valid and out_ready both high; with LANES = 2 that is
the last output of the second pass. The stripe done event of section 4.4 is
raised by the rising clk edge that ends that cycle, and never earlier,
however long the sink holds out_ready low.

3. Clocks and resets
====================

3.1 Clocks
----------

clk runs the pixel pipeline and pclk the APB registers. They are
asynchronous. All crossings use two-flop synchronizers or data held stable by a
synchronized handshake.

3.2 Resets
----------

rst_n and presetn are asserted asynchronously and released through two-stage
synchronizers in their own domains. The synchronizers have no scan bypass, and
their four flops are the only ones outside the scan chains. In scan test both
reset pins are held high, so the resets stay released through shift and
capture.

The table gives what each reset does.

================  ====================================================================
Event             Outcome
================  ====================================================================
rst_n asserted    The pipeline empties and every stripe, buffer and counter of the
                  clk domain returns to reset. pan_ready and ms_ready fall with the
                  reset and rise on the third rising clk edge after rst_n rises.
                  out_valid falls with the reset. A partly sent stripe is abandoned,
                  and both sources must restart at a stripe start. The pclk side
                  sets CORE_RESET in IRQ_STATUS and holds STATUS.CORE_IN_RESET
                  while the core is in reset. No stripe event is reported for the
                  abandoned stripe. A marker error that the core raised before the
                  reset is recorded at most once, as section 4.4 gives.
presetn asserted  Every APB register returns to its default, the committed set too.
                  pready is low until the third rising pclk edge after presetn
                  rises, on which it rises. A stripe in
                  flight runs on, on its own snapshot. With LANES = 2 both passes
                  of a stripe run on the stripe's one snapshot, also when the second
                  pass starts after the release. A snapshot that was being taken
                  is taken again after the release, from the default set, and counted
                  then. An event whose request is raised when presetn is released is
                  acknowledged after the release without being recorded, so no event
                  is recorded twice. An event that the core holds behind an answered
                  request (section 4.4) is recorded at most once.
================  ====================================================================

4. Registers
============

4.1 Access
----------

Registers are 32 bits wide at byte offsets that are multiples of 4. Every
access completes in the access phase with pready high, without wait states.
pstrb selects the bytes that a write changes. pprot is ignored. pslverr is
high in the access phase of the accesses that the table lists as errors and
low in every other one. An access with pslverr high changes no register.

The table gives the outcome of each kind of access.

=====================================================  =======  ===========================================
Access                                                 pslverr  Outcome
=====================================================  =======  ===========================================
read of a listed offset                                0        the register's value (section 4.2)
write to a read-write, write-only or W1C register      0        the bytes that pstrb selects change as
                                                                section 4.2 gives
write to a read-only register (ID, STATUS,             1        nothing changes, whatever pstrb holds
SNAPSHOT_COUNT, STRIPE_COUNT, ERROR_COUNT)                      (0000 to 1111), and a later read returns
                                                                what it would have returned without the
                                                                write
read of an offset that the map does not list, or of    1        returns 0
an offset with paddr[1:0] non-zero
write to an offset that the map does not list, or to   1        nothing changes
an offset with paddr[1:0] non-zero
=====================================================  =======  ===========================================

The error of a write to a read-only register depends on paddr and pwrite
alone. It is the same for every pstrb value, none included, and for every
pwdata. A write with pstrb 0000 to any other register completes with
pslverr low and changes nothing.

presetn holds pready and pslverr low. An access that is in its setup or
access phase while presetn is asserted, or in the two pclk cycles after its
release, waits with pready low and completes in the cycle in which pready
rises (section 3.2), with pslverr as the table gives. A write to a
read-only register in these cycles therefore completes with pslverr high
and changes nothing, and so does one whose setup phase is in the first
cycle with pready high.

4.2 Map
-------

The table lists the registers.

======  ==================  ======  ============  ==================================================
Offset  Name                Access  Reset         Function
======  ==================  ======  ============  ==================================================
0x000   ID                  RO      0x5053_0002   bits 31 to 16 BLOCK_CODE (0x5053), bits 15 to 0
                                                  REVISION (0x0002)
0x004   CTRL                WO      0x0000_0000   bit 0 COMMIT: copy the shadow set to the
                                                  committed set; reads return 0
0x008   STATUS              RO      0x0000_0000   bit 0 CORE_IN_RESET, bit 1 BUSY (a stripe is
                                                  in flight), bit 2 COMMIT_PENDING
0x00C   IRQ_STATUS          W1C     0x0000_0000   bit 0 STRIPE_DONE, bit 1 MARKER_ERROR,
                                                  bit 2 CORE_RESET
0x010   IRQ_ENABLE          RW      0x0000_0000   bits 2 to 0 enable the bits of IRQ_STATUS
0x014   GAIN_LIMIT          RW      0x0000_4000   bits 15 to 0, shadow, gain limit (4.0)
0x018   VAR_FLOOR           RW      0x0000_0040   bits 31 to 0, shadow, variance floor
0x01C   DEFAULT_GAIN        RW      0x0000_1000   bits 15 to 0, shadow, gain below the floor (1.0)
0x020   SNAPSHOT_COUNT      RO      0x0000_0000   bits 15 to 0, snapshots taken, wraps
0x024   STRIPE_COUNT        RO      0x0000_0000   bits 15 to 0, stripes completed, wraps
0x028   ERROR_COUNT         RO      0x0000_0000   bits 15 to 0, marker errors, saturates at 65,535
======  ==================  ======  ============  ==================================================

ID.BLOCK_CODE names the block and never changes. ID.REVISION counts metal
revisions of the layout. Each of its bits comes from a tie cell of its own
with a tie cell of the other value beside it, so that a metal-only change
can give any revision without a base-layer respin (integration notes,
section 15). Software identifies the block by BLOCK_CODE and treats
REVISION as a number that only grows.

irq is high while any bit of IRQ_STATUS is set together with its bit of
IRQ_ENABLE, in the same pclk cycle. Reads of the shadow registers return the
shadow values, and bits that the map does not name read 0 and ignore writes.
STATUS.BUSY is high from the snapshot request of a stripe to the cycle in
which its last output is accepted (section 2.4), seen through a synchronizer.
BUSY falls on the second or third rising edge of pclk after the clk edge that
accepts the last output, as the phase of the two clocks falls, and
STRIPE_DONE is set in IRQ_STATUS on the next rising edge of pclk. Where the
next stripe's snapshot is requested before that output is accepted, BUSY
stays high. With LANES = 2 it stays high between the two passes of a stripe.
IRQ_STATUS.CORE_RESET is set once for each core reset that the pclk side sees
while presetn is released. A core reset at power-up, or one already in
progress when presetn is released, is not recorded.

4.3 Configuration and snapshot
------------------------------

Software writes GAIN_LIMIT, VAR_FLOOR and DEFAULT_GAIN, which are shadow
registers, and then writes CTRL.COMMIT. The commit copies all three at once
into the committed set. Before the first pan pixel of each stripe enters the
pipeline the core takes a snapshot of the committed set through a request and
acknowledge handshake, and the stripe runs on that snapshot. Each snapshot
increments SNAPSHOT_COUNT, but for the rst_n cases below. With LANES = 2 a
stripe takes one snapshot, before its first pass, and both passes run on it,
so a commit during the first pass takes effect from the next stripe.

The table gives the outcome where requests meet on one resource.

===========================================================  =================================================
Case                                                         Outcome
===========================================================  =================================================
COMMIT while no snapshot is being taken                      the committed set changes at once
COMMIT while a snapshot is being taken                       COMMIT_PENDING is set; the commit takes effect
                                                             when the snapshot's handshake completes, so that
                                                             stripe runs on the set committed before
shadow write during a snapshot                               the shadow changes; the snapshot is not affected,
                                                             but a pending commit copies the shadow as it
                                                             stands when the handshake ends, so software
                                                             waits for COMMIT_PENDING to clear before
                                                             writing the next set
presetn during a snapshot                                    the core discards what it captured and takes the
                                                             snapshot again after the release
rst_n during a snapshot                                      the snapshot is abandoned and not counted
stripe start while pclk is stopped                           the engine waits for the snapshot
===========================================================  =================================================

The core keeps a captured set as provisional until its synchronized
acknowledge has stayed high for three more clk cycles. If the acknowledge
falls first, the set is discarded and captured again after a new acknowledge.
A snapshot that rst_n meets while its set is still provisional is abandoned
and not counted. A snapshot whose set is final counts, except that rst_n
asserted before the fourth rising edge of pclk after the stripe's first
pixel enters the pipeline can leave it uncounted.

4.4 Events
----------

The stripe done event is raised by the clk edge that ends the cycle in which
the stripe's last output is accepted (section 2.4), once for each stripe.
The marker error event is raised by the edge at which the pixel that carries
the error enters the pipeline.

Each event of the core (stripe done, marker error) is passed to the pclk side
as a level request answered by a level acknowledge, and counts when the pclk
side sees its request rise. An event merges into a raised request of its
kind whose acknowledge the core has not yet seen. One that comes after that
acknowledge is held until the acknowledge has fallen and is then raised as
an event of its own, and events held together are raised as one. IRQ_STATUS
bits are set by events and cleared by writing 1.

The table gives the outcome where an event meets a register access or a reset.

===========================================================  =================================================
Case                                                         Outcome
===========================================================  =================================================
event and a W1C clear of its bit in the same pclk cycle       the bit stays set
W1C of a bit that is not set                                  no effect
rst_n while the stripe's last output waits for out_ready      the output is lost and the stripe is not counted:
                                                              no stripe done event is raised for it
rst_n in the clk cycles after the acceptance of the last      the event is outstanding, and the row below
output                                                        applies to it
rst_n while an event is outstanding                           the request falls; the event is recorded at most
                                                              once, and only if the pclk side had seen it
presetn while an event is outstanding                         after the release the request is acknowledged
                                                              and not recorded; counting resumes once the
                                                              synchronizer, filled for two pclk cycles, has
                                                              shown the request low; an event held behind an
                                                              answered request is recorded at most once
===========================================================  =================================================

5. Test
=======

Every flip-flop but the four of the reset synchronizers is on a scan chain.
Chains 0 to 7 run on clk and chain 8 on pclk, so no chain crosses a clock
domain. scan_en high shifts every chain and opens every clock gate. test_mode
high holds the SRAMs disabled while scan_en is high, so shift patterns never
write them. rst_n and presetn must be high throughout scan test. In operation
test_mode and scan_en must be low.

The table lists the pin settings of the two modes.

=========  =========  =======  =====  =======
Mode       test_mode  scan_en  rst_n  presetn
=========  =========  =======  =====  =======
func       0          0        any    any
shift      1          1        1      1
=========  =========  =======  =====  =======

6. Releases
===========

The table gives each release of the macro and what it changed at this
interface.

=======  ===================================================  =================================================
Release  Change                                               Reason
=======  ===================================================  =================================================
1.0      first release                                        -
1.1      none at the interface (decap cells, fill, hand-off   the kit's density rules, and constraints that
         constraints for each mode and corner)                the top reads without the sign-off helper
1.2      the stripe done event is raised at the end of the    up to 1.1 the event was raised one cycle after
         cycle in which the stripe's last output is           the last advance, while up to three outputs could
         accepted, and STATUS.BUSY stays high until then      still wait in the output buffer for out_ready.
         (sections 2.4, 4.2 and 4.4); made as an ECO on the   Software that reset the core or handed the output
         layout of release 1.1                                channel on at the event lost those outputs
1.3      none at the interface: the same function, latency,   power recovery: register banks that loaded values
         throughput, outline and pins, at lower power         that no later stage reads hold instead, and clock
         (implementation specification, section 10)           gates that share an enable are merged
1.4      none at the interface: the layout of release 1.3,    the top times the block with views that carry
         with the metal fill in the SPEF and the timing       the fill; the pclk cycle in which STATUS.BUSY
         models; section 4.2 now gives the cycle in which     falls was measured by the stripe done cases and
         STATUS.BUSY falls                                    is stated, with no change of the RTL
2.0      none at the interface: the block of release 1.4      the speed grade of the block
         at a clk period of 8.00 ns (125 MHz)
2.1      ID holds BLOCK_CODE and REVISION (section 4.2),      a metal-only change can move the revision
         with the same value
2.2      writes to read-only registers complete with          software is told of a write that had no effect.
         pslverr high (section 4.1), ID.REVISION is           The second pass took a snapshot of its own, so
         0x0002, and with LANES = 2 both passes of a          presetn or a commit during the first pass gave
         stripe run on its one snapshot (sections 3.2 and     bands 2 and 3 another set than bands 0 and 1
         4.3); made as a metal-only ECO on the layout of
         release 2.1
=======  ===================================================  =================================================
