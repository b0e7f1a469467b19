.. ============================================================================
.. synth-01-enable-muxes.rst    first synthesis, enables left as multiplexers
.. ============================================================================

=====================================================
synth-01: first synthesis keeps every enable as a mux
=====================================================

1. Run
======

The first synthesis of the full RTL at LANES = 4 (commit d3dbaf0, then
c5114f3 for the fix) used the project's synthesis script with clock gating
requested. The cell count came out at more than twice the plan's estimate.

The netlist had 74,103 cells and 8,744 registers, and synthesis reported 6
clock gates for 32 register bits, each of them still behind its enable
multiplexer. The log lines are kept with the synthesis excerpts in
tools/excerpts.rst, section 1.

The cell usage showed 13,051 sg13g2_a22oi_1 and 10,908 sg13g2_inv_1, the
multiplexer and inverter in front of every register that loads on the advance.

2. Diagnosis
============

Synthesis gates an enable only when the asynchronous clear of its registers
is a recognised reset timed to their clock. Each reset synchronizer ended in
a scan bypass multiplexer that selected the reset pin in test mode, so every
clear in the design was a mix of a port and a register. Trials on copies of
the RTL isolated the cause.

The table lists the trials, all with the same script and constraints.

===========================================  =======  ===========
Reset of the units                           Cells    Clock gates
===========================================  =======  ===========
synchronizer with scan bypass (as written)   73,802   6
same, test_mode named as a reset input       73,802   6
synchronizer ORed with test_mode             73,490   6
reset pin wired straight to the units        55,988   1,421
synchronizer without bypass                  56,716   1,435
===========================================  =======  ===========

3. Fix
======

The synchronizers lost their bypass. Their four flops stay off the scan
chains and the reset pins are held high in scan test, as the interface
specification states. The same synthesis then gives 56,716 cells and 1,435
clock gates, 23% fewer cells, and the enable multiplexers leave every
register path.

4. Size against the plan
========================

The plan estimated 33,000 cells. The table gives the count of this run for
both lane counts (synthesis of commit c5114f3, slow corner).

=======  =======  =========  ===================
LANES    Cells    Registers  Area with SRAMs
=======  =======  =========  ===================
4        56,716   8,638      2.110 mm2
2        41,614   7,213      1.906 mm2
=======  =======  =========  ===================

LANES = 2 comes nearer the estimate but halves the throughput, and the
locked throughput goal of one pixel per cycle needs LANES = 4, which stays
the setting. Both counts lie under the limits' ceiling of 66,000 cells. The
estimate was low in every arithmetic unit: the regression (15,500 cells
against 6,500) holds five 210-bit column-sum histories and ten window adders,
and the back end (26,900 against 13,500) holds ten multipliers.
