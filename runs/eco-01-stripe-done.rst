.. ============================================================================
.. eco-01-stripe-done.rst    STRIPE_DONE ECO of release 1.2
.. ============================================================================

=====================================================
eco-01: STRIPE_DONE at the last output, as an ECO
=====================================================

1. Run
======

Release 1.2 changes the logic in front of two registers, and the change was
made as a functional ECO on the routed database of release 1.1. `make
eco-layout` rebuilt the release 1.1 database from the frozen RTL (identical
in content to the release, flow on 8 threads, 2 minutes), synthesized the
patched RTL (9 s), took the new fan-in cones of the two registers into the
database and routed them (30 s). `make eco-views` then streamed, filled,
extracted and wrote the hand-off views from the ECO's database, and `make
eco-signoff-checks` ran the sign-off command on signoff/pansharp_eco.toml
and every own check on the result. The figures of sections 3 to 6 come from
these runs in the working build, section 7 the tests and section 8 the
sign-off results.

The ECO's make targets, patches and configuration named in this record are
those of the tag v1.2. From release 1.3 on, rtl/ and tb/ hold the patched
sources, and the ECO's files are no longer on the main line.

2. Cause and fix
================

The design raised event_stripe_done one cycle after the last advance, when
the stripe's last pixel entered the pipeline. Up to three outputs could then
still wait in the output buffer for out_ready, so STRIPE_COUNT and irq
reported a stripe whose outputs had not left the block, and STATUS.BUSY had
already fallen. The interface specification did not say in which cycle the
event is recorded, and a testbench trial with a stalled sink showed the
early event. The specification now places it at the edge that ends the
cycle in which the stripe's last output is accepted (sections 2.4, 4.2, 4.4
and 6 of the interface specification).

out_eos marks the last output of every stripe. It is set from height_known
and the stripe's last line, and height_known is set both by a legal pan_eos
and by the forced end at line 65,531, so a stripe ended at the line limit
carries it too. With LANES = 2 each pass ends with out_eos, and band_pass
has already toggled when the last output of a pass is accepted, so the
second pass is the one accepted with band_pass low. The patch (eco/rtl.patch)
therefore sets the event register from that acceptance and holds BUSY until
it:

.. code-block:: text

   assign last_output_taken = out_valid && out_ready && out_eos && last_pass;
   assign core_busy = (state != IDLE) || out_valid || !last_pass;
   ...
   event_stripe_done <= last_output_taken;

last_pass is !band_pass with two lanes and 1 otherwise. The event register
u_seq.event_stripe_done and the BUSY register u_regs.busy_level keep their
names, places and places on their scan chains, and no register is added.
Synthesis of the patched RTL gives these registers the cones below, and the
rest of the netlist, resynthesized, keeps every register name.

====================================  ==========================================  ===========================
Register                              Cone in the patched RTL's netlist           Release 1.1 cone's last gate
====================================  ==========================================  ===========================
u_seq.event_stripe_done$_DFF_PN0_     nand2 of out_ready and out_valid, nor2b     max_cap7077, a buffer of the
                                      with out_eos                                last advance
u_regs.busy_level$_DFF_PN0_           or3 of the two state bits and out_valid     u_regs._0417_, an or2 of the
                                                                                  two state bits
====================================  ==========================================  ===========================

3. ECO
======

flow/eco_cones.py reads the patched RTL's netlist and writes the cone of
each register listed in eco/registers.txt, down to register, SRAM and clock
gate outputs and ports. flow/eco_function.tcl then works on the routed
release database:

* takes the fill and decap cells out and locks every other cell;
* disconnects each register's D pin and sweeps the gates that nothing reads
  any more (max_cap7077 and u_regs._0417_);
* creates the three new gates and connects them to the nets of the same
  registers' outputs in the database, and out_ready behind its port buffer;
* places each new gate at the median of the centres of its nets and
  legalizes it among the locked cells;
* feeds a new load that stands over 100 um from the driver of a start net
  through a buffer beside that driver, so that the start net keeps its
  length (three buffers, on the two state bits and on out_valid for BUSY);
* buffers the new nets for slew and load with every start cell and net held
  (one buf_4, on the 1.8 mm wire from the output corner to the event
  register);
* destroys the wires of the nets that gained or lost a pin, routes them
  again, puts back every fill and decap cell that no new cell covers, under
  its own name, and fills the 17 sites left over.

The table lists the cells that changed. The picture doc/figures/eco_cells.png
shows where they stand, and doc/figures/eco_area.png the output corner, where
the event gates stand beside out_valid and the out_eos register.

========================  ================  ==========================================
Cell                      Master            Role
========================  ================  ==========================================
eco__2831_                sg13g2_nand2_1    out_ready and out_valid
eco_u_seq._0344_          sg13g2_nor2b_1    and out_eos, the new event condition
load_slew11986            sg13g2_buf_4      drives the wire to the event register
eco_u_regs._0437_         sg13g2_or3_1      the new BUSY condition
eco_isolation_111983      sg13g2_buf_2      state bit 0 for the or3, at its register
eco_isolation_211984      sg13g2_buf_2      state bit 1 for the or3, at its register
eco_isolation_311985      sg13g2_buf_2      out_valid for the or3, at its register
max_cap7077 (removed)     sg13g2_buf_1      old event condition
u_regs._0417_ (removed)   sg13g2_or2_1      old BUSY condition
========================  ================  ==========================================

The sign-off command's [frozen] check compares the ECO's DEF with the
release 1.1 DEF. Ports, pins, pin order, outline, the clock tree and the
place of every start cell are unchanged, and the two removed gates are its
only listed exceptions. The goals on its figures were set from the patch
before the first sign-off run of the ECO, and the table gives them with the
figures.

================  =====  ======  ====================================================
Figure            Goal   Result  Goal's basis
================  =====  ======  ====================================================
cells_added       60     7       three gates, two buffers for each of five long
                                 wires, fill under at most 14 new cells
cells_removed     50     2       two gates, and fill
cells_resized     0      0       none
cells_moved       0      0       none
nets_rerouted     40     15      the nets that gain or lose a pin, and as many again
================  =====  ======  ====================================================

The check counts neither the 17 fill and decap cells that gave way nor the
17 fill cells that took the sites left over. No decap cell had to give way
to plain fill after routing.

4. Timing of the new paths
==========================

The flow's timing after the ECO, from its own extraction, gives these paths
through the new cells (eco_function_paths.txt of the stage's reports).

==================================================  ==========  ==========
Path                                                Setup slow  Hold fast
==================================================  ==========  ==========
out_ready port to u_seq.event_stripe_done           +2.451 ns   +0.252 ns
u_inj.out_valid to u_regs.busy_level                +6.241 ns   -
u_seq.state[1] to u_regs.busy_level                 -           +0.506 ns
==================================================  ==========  ==========

The out_ready port takes 4.3 ns of input delay from the mean register
arrival, and the new path from it crosses the block from the output corner
to the sequencer in band A. The worst setup and hold slack of the block,
and every other path, are those of release 1.1.

5. Before and after
===================

The table compares the ECO with release 1.1. Timing, cells, IR drop and
power come from the sign-off runs of the two configurations, insertion delay
from `make insertion-delay`, density from `make density` and the slack
with fill from `make fill-timing`. Total negative slack is zero in every mode
and corner of both.

===================================  ===============  ===============
Figure                               Release 1.1      Release 1.2
===================================  ===============  ===============
Setup WNS, func, slow                +0.708 ns        +0.708 ns
Setup WNS, func, typical             +1.398 ns        +1.398 ns
Setup WNS, func, fast                +1.663 ns        +1.663 ns
Setup WNS, shift, slow               +3.483 ns        +3.483 ns
Setup WNS, shift, fast               +7.596 ns        +7.596 ns
Hold WNS, func and shift, slow       +0.248 ns        +0.248 ns
Hold WNS, func and shift, fast       +0.075 ns        +0.075 ns
Setup WNS with fill, func, slow      +0.579 ns        +0.578 ns
Cells after synthesis                56,708           56,734
Placed cells, fill left out          68,356           68,361
Cell area                            1,142,011 um2    1,142,065 um2
Wire length                          3,869,789 um     3,872,658 um
Endpoints under an exception         886              887
Insertion delay clk, slow and fast   2.083, 0.951 ns  2.083, 0.951 ns
Insertion delay pclk, slow and fast  1.048, 0.443 ns  1.048, 0.443 ns
Static IR drop, worst rail           0.0445%          0.0445%
Power at typical, workload           65.364 mW        65.365 mW
Density Activ                        38.94%           38.94%
Density GatPoly                      24.15%           24.15%
Density Metal1                       42.25%           42.25%
Density Metal2                       41.90%           41.89%
Density Metal3                       41.69%           41.69%
Density Metal4                       48.66%           48.66%
Density Metal5                       53.06%           53.04%
Density TopMetal1                    33.80%           33.80%
Density TopMetal2                    0.00%            0.00%
===================================  ===============  ===============

The cells after synthesis are those of the patched RTL's netlist, which the
ECO's final netlist is proved against: its unchanged part is resynthesized
and differs in 26 cells, but only the two cones reach the layout. The one
more endpoint under an exception is u_seq.event_stripe_done, which out_ready
now reaches, under the shift mode's bound on the functional inputs. The
lowest and highest density windows of every layer are those of release 1.1.

6. Abstract and proofs
======================

`make eco-compare-lef` holds the ECO's abstract to that of release 1.1. The
two files are identical, byte for byte: 233 pins and the same obstructions
over the whole die, because the abstract blocks every used layer over the
outline. The comparison was seen to fail on a copy of the ECO's abstract
with the out_ready pin moved by one track (0.48 um).

.. code-block:: text

   lef comparison: 233 and 233 pins, 14 and 14 lines of obstructions and properties
   other lines: 0 only in the first, 0 only in the second
   lef comparison: pass, outline and every pin identical

The sign-off command's equiv check proved the ECO's final netlist equal to
the patched RTL's netlist (8,646 next states, 88 outputs, 2,272 macro
inputs). The project's own proof (`make eco-equivalence`) proves the patched
RTL equal to its netlist, then that netlist equal to the ECO's final one.
The second step matches registers by behaviour from reset, because the
final netlist keeps the clock gates of the release's synthesis, whose names
differ from those of the patched RTL's synthesis (three clock gates of
u_regs): matched one to one, it ended inconclusive on those registers.
`make eco-equivalence-old-logic` runs the same proof against release 1.1's
final netlist. It found no equivalence, and named the two changed registers
and no other as the points that differ:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (2):
     u_regs.busy_level$_DFF_PN0_:data, u_seq.event_stripe_done$_DFF_PN0_:data
   old logic: pass, the release 1.1 netlist differs from the patched RTL at the changed registers

7. Tests
========

The ECO's bench (eco/tb.patch) keeps the twelve entries of the sign-off
bench list and carries the new trials in done_reset, each on a 12-line
stripe started by a core reset release with an APB read in the first cycle
after it. The sink holds the last two outputs and then the last one for 250
cycles each, while IRQ_STATUS, STRIPE_COUNT and STATUS are read 18 times in
each hold: nothing is recorded, irq stays low and BUSY reads 1, and the
count rises by exactly one once the last output is taken. A core reset
while the last output waits leaves the stripe uncounted, and the next one
counts once. rst_n swept over every cycle from four outputs before the end
to the cycle after irq rose records nothing before the acceptance (cycle
8,548 of the run) and records the event from a reset in cycle 8,551 on, irq
having risen in cycle 8,558. The line-limit run holds the last output of its
65,532-line stripe, and the two-lane run holds the last output of each pass
and pauses between the passes; both record exactly one event, at the last
acceptance. The workload run still checks the output bit for bit, the
latency of 13 and one output per cycle.

Every run passed on the patched RTL: the sign-off bench, the unit checks,
`make eco-bench-lanes2` and `make eco-bench-line-limit`. The sign-off
command's gatesim check ran the bench list on the ECO's final netlist. `make
eco-bench-frozen` runs done_reset on the RTL of release 1.1 and passes only
if it fails. It failed in the first hold:

.. code-block:: text

   BENCH FAIL: irq high while the sink holds the last 2 outputs of stripe 0 (at 77934.1 ns)
   BENCH FAIL: STRIPE_COUNT reads 1 while the sink holds the last 2 outputs of stripe 0, expected 0 (at 77974.1 ns)
   BENCH FAIL: STATUS.BUSY reads 0 while the sink holds the last 2 outputs of stripe 0 (at 78014.1 ns)

`make eco-mutants` drops one term of the new condition in a copy of the
patched RTL. Without out_ready, done_reset fails ("irq high while the sink
holds the last output of stripe 0"), and so does the sign-off bench in the
fault of the ECO's configuration. Without out_eos, 11 of the 12 runs fail.
Without the pass term, the three two-lane runs fail and the sign-off bench,
which keeps four lanes, passes. The sign-off command's mutant check on the
patched RTL caught 29 of 30 mutants over all modules and 20 of 20 in control
logic, with the survivor of release 1.1, and its coverage check found 99.84%
of lines and 99.83% of branches.

8. Sign-off
===========

`make -k eco-signoff-checks SIGNOFF_ARGS=--record` ran the sign-off command
on signoff/pansharp_eco.toml, which includes the locked limits, in the
working build (62 minutes, DRC 48 of them), and every own check passed:
floorplan (9 rules) and utilization on the release database, insertion
delay, the unit checks (12 runs), the scan shift through 9 chains and the
four-state reset check on the ECO's final netlist, the abstract check, the
model comparison (100 figures), the line-limit and two-lane runs, the
timing with fill, the density report, the hand-off SDC (4 sessions), the
proof of the final netlist and the abstract comparison. The run recorded
the ECO's figures in runs/signoff.csv under the name pansharp-eco.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 864 s
   PASS  lvs          10 of 10 items passed, 1156 s
   PASS  routing      6 of 6 items passed, 1800 s
   OPEN  drc          3 of 4 items passed, 2856 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp [open: ...]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 74 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pansharp-eco (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

The frozen, goals and faults items were these (report.json of the run):

.. code-block:: text

   frozen  pass ports: 0 changes
   frozen  pass pins: 0 changes
   frozen  pass pin_order: 0 changes
   frozen  pass outline: 0 changes
   frozen  pass clock_tree: 0 changes
   frozen  pass placement: 0 changes
   frozen  pass listed: 0 frozen.except names that match no change
   goals   pass cells_added: 7 (at most 60)
   goals   pass cells_removed: 2 (at most 50)
   goals   pass cells_resized: 0 (at most 0)
   goals   pass cells_moved: 0 (at most 0)
   goals   pass nets_rerouted: 15 (at most 40)
   faults  pass stripe_done_on_first_pass: the command exited with 2 and printed 'BENCH FAIL'
   faults  pass stripe_done_without_out_ready: caught by bench:run/test=done_reset,case=short_stripe:
           BENCH FAIL: irq high while the sink holds the last output of stripe 0 (at 80134.1 ns)

Release 1.2 then took a clean clone of commit a135fae, which adds the
recorded figures, through `make signoff` (84 minutes on 8 flow threads and
14 sign-off jobs). The release 1.1 database and the ECO's final DEF were
the same, byte for byte, as those of the working build, and the [frozen]
figures came out the same. Every own check of the target passed, and the
sign-off command ended as below, the record check and the lock check
against the locked limits among the passes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 292 s
   PASS  gatesim      24 of 24 items passed, 354 s
   PASS  rtl          7 of 7 items passed, 720 s
   PASS  lvs          10 of 10 items passed, 1054 s
   PASS  routing      6 of 6 items passed, 1740 s
   OPEN  drc          3 of 4 items passed, 2840 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp [open: ...]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 68 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN pansharp-eco (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels

`signoff run --release` on the same build (31 minutes) allows nothing open,
so the pending TM2.c row fails it. Its DRC left out the kit's extra rules,
which the run above had passed, and ran the density rules. Every other
check passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 297 s
   PASS  lvs          10 of 10 items passed, 1062 s
   FAIL  drc          3 of 4 items passed, 1601 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp [open: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1769 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pansharp-eco (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

9. Not checked
==============

* The ECO's tests leave some cases unsimulated: a core reset just after a
  held last output is accepted, presetn while the last output waits, a core
  reset while the first pass's last output waits with two lanes, and the
  cycle in which BUSY falls (section 6 of the ECO's testbench README, which
  eco/tb.patch makes from tb/README.rst).
* The fault that drops the pass term from the stripe done condition shows
  only with two lanes. The sign-off bench keeps four lanes, so the fault's
  entry in the ECO's configuration uses `make eco-bench-lanes2` as its test.
* The count-wrap run was not repeated for release 1.2.
* The proof of the final netlist matches registers by behaviour from reset.
  On release 1.1's netlist it ends with no proof and names the two changed
  registers as the points that differ, but gives no counterexample.
* The timing of the new path from out_ready rests on the sign-off command's
  extraction, which does not see the fill. `make fill-timing` on the ECO's
  layout gives the block the same worst slack with fill as release 1.1
  (+0.578 ns at slow against +0.579 ns), and does not report this path
  alone.
* units.png, the picture of the cells by unit, was not drawn again: it
  needs the floorplan regions of the release build, and the ECO moved no
  cell of a unit.
