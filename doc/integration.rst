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
plane with margin for the overlap and the stripe gaps.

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
which costs throughput but never correctness. The engine takes MS row R no
earlier than the start of pan line 4R + 1. The reader may therefore send MS
up to eight pan lines ahead of its deadline, and must not make pan wait for
MS or MS wait for pan.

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

5. Stripe gap
=============

A new stripe is accepted only after the last output pixel of the previous
stripe has been written to the output buffer. Before its first pan pixel the
engine takes a snapshot of the committed configuration over the clock-domain
crossing, which takes a few cycles of each clock. A stripe of H lines
therefore occupies the engine for 256 H + 5,460 advances plus the snapshot,
and the reader may offer the next stripe's pixels at any time: they wait in
the pan buffer.

6. Configuration
================

Software writes the shadow registers and then CTRL.COMMIT. The committed set
applies from the next stripe start. SNAPSHOT_COUNT tells which stripes have
taken a snapshot, so software can match a stripe to its set.
