.. ============================================================================
.. views-04-fill.rst    hand-off views with the metal fill
.. ============================================================================

==========================================
views-04: hand-off views with the fill
==========================================

1. Run
======

The layout is that of release 1.3, from the clean-clone build of commit
48d9b0a. Its views were built again with commit d9ff25d (`make views`,
extraction and models on 8 threads, about 5 minutes), and checked with
`make compare-views` on 2 threads per session (16 sessions, 4 side by side),
`make fill-timing` and, with commit 4bb52d2, `make insertion-delay`. The
figures below come from that run. Section 6 gives the run of the release
build of release 1.4, which rebuilt the same layout from a clean checkout.

2. Cause
========

The GDS has carried metal fill since release 1.1, drawn into the GDS alone
by flow/fill.py. The extractor that sign-off and the flow run reads the DEF,
which holds no fill, so the SPEF and the Liberty models of release 1.3 had
none either. On release 1.3 the fill costs 264 ps of setup at slow
(+0.706 to +0.442 ns) and 17 ps of hold at fast (+0.060 to +0.043 ns), so a
top that timed the block from those views saw margins that the filled block
does not have.

3. Extraction model
===================

The metal fill of the GDS (1,023,429 shapes on Metal1 to Metal5 and
TopMetal1, listed by flow/fill.py) is added to a copy of the final database
as shapes of VSS and extracted with the same extractor and rules as sign-off
(OpenROAD's extract_parasitics with the kit's IHP_rcx_patterns.rules, at
nominal). The extractor has no model of floating fill: its options give
none, and it skips the database's own fill objects. The nominal SPEF is
scaled to each corner as the routed parasitics are (capacitance times 1.12
at slow and 0.88 at fast).

Grounded fill gives each net more capacitance than floating fill would,
because floating fill couples a net to its neighbours and to ground in
series. The filled SPEF therefore errs toward slower wires. For setup it
is pessimistic. For hold it is not a bound, since the clock nets gain
capacitance as well (6 of the 15 nets that grew most are clock nets), and
the unfilled figures of sign-off bound the other side. Over all 66,021
nets the total capacitance at nominal rises from 565.45 to 616.50 pF
(+9.0%).

4. Views
========

The SPEF of both corners and every Liberty model now rest on the filled
extraction. The four models of the cell library that sign-off reads
(revision 0.1.3, the copy in the flow platform) keep their names. A second
set of four is written with the kit's own revision 0.1.4 and carries
_cells0p1p4 in its name. Each model is written in a session that loads its
own corner and library alone. The hand-off SDC is unchanged and still rests
on the sign-off parasitics, because it is held to the sign-off run.

The table gives the worst slack of the flat block with the filled SPEF
(`make fill-timing`) for each set of models.

==================  ===========  ============  ============  ============  ============
Cell library        Fill         Setup, slow   Setup, fast   Hold, slow    Hold, fast
==================  ===========  ============  ============  ============  ============
0.1.3 (sign-off)    none         +0.705        +1.685        +0.217        +0.060
0.1.3 (sign-off)    grounded     +0.442        +1.602        +0.179        +0.043
0.1.4 (kit)         none         +0.429        +1.683        +0.165        +0.029
0.1.4 (kit)         grounded     +0.217        +1.599        +0.128        +0.013
==================  ===========  ============  ============  ============  ============

Slack is in ns, in mode func. Shift has more setup slack and the same hold.

5. Models against the flat block
================================

`make compare-views` now times each of the eight models as an instance and
the flat block with the same filled SPEF and the same cell library, so that
like is compared with like. All 200 figures lie within the 10 ps of run
record views-02.

===========  ==========  =======  ================================
Mode         Corner      Figures  Largest difference less drive (ps)
===========  ==========  =======  ================================
func         slow        32       4.5 (setup apb_out)
func         fast        32       1.5
func         slow 0.1.4  32       4.7 (setup apb_out)
func         fast 0.1.4  32       1.5
shift        slow        26       4.4 (setup apb_out)
shift        fast        26       1.5
shift        slow 0.1.4  26       4.5 (setup apb_out)
shift        fast 0.1.4  26       1.6
===========  ==========  =======  ================================

The fill moves the clock trees, which the models carry as arcs on clk and
pclk. The table gives the latest clock arrival at slow from
`make insertion-delay`, which now also times the block with the filled
SPEF and holds the limit of 2.7 ns there too, and the derated latest
latency of the flat block with 0.1.4 from the comparison.

======================================  ===========  ===========  ===========
Figure (ns)                             No fill      Fill         Fill, 0.1.4
======================================  ===========  ===========  ===========
clk, latest clock pin, slow             2.431        2.625        2.646
clk, mean flop arrival, slow            2.291        2.460        -
clk, latest clock pin, fast             0.994        1.079        1.092
pclk, latest flop, slow                 1.285        1.352        1.361
======================================  ===========  ===========  ===========

With the fill the clk tree stays 75 ps inside the 2.7 ns budget at slow,
and 54 ps with 0.1.4.

6. Release build
================

The release build is a clean clone of commit d9c998d (`make signoff
SIGNOFF_ARGS=--record`, on 2026-12-23). Its synthesized netlist and final
DEF equal those of release 1.3's release build byte for byte (same
SHA-256), and its views, fill timing, insertion delay, density report and
model comparison equal the figures of sections 3 to 5 line for line. Every
own check of the target passed: insertion delay with and without fill, the
floorplan and utilization checks, the 12 unit check runs, scan shift and
four-state reset on the final netlist, the abstract check and comparison,
the 200 model figures, the line-limit and two-lane bench runs, the timing
with fill, the bank hold check, the survivor check and the four stripe done
cases.

The block's sign-off run of that target was killed by the kernel's
out-of-memory handler 26 minutes in (signoff-full, "Killed"), because
`make signoff-release` had been started beside it by hand on the same
build, and three sign-off runs then shared 48 GB. It was run again alone
on the same build with `make signoff-full SIGNOFF_ARGS=--record`, and
`make check-handoff-sdc margins`, which the target had skipped after the
failure, ran after it. The three sign-off runs ended as follows.

.. code-block:: text

   signoff/pansharp.toml --record
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 293 s
   PASS  lvs          10 of 10 items passed, 1996 s
   PASS  drc          3 of 3 items passed, 5121 s
           pass deck ran 862 KLayout rules; markers in build/signoff/full/drc
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pansharp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff/pansharp_density.toml --only drc
   OPEN  drc          3 of 4 items passed, 2828 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (1297.44, 816.48) in pansharp [open: TopMetal2 holds no shape of the block ...]
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
           of over 10,000 cells
   SIGNOFF PARTIAL pansharp_density (not signed off): 0 passed; open: drc; not run: ...

   signoff/pansharp.toml --release
   PASS  drc          3 of 3 items passed, 3022 s
   PASS  lvs          10 of 10 items passed, 3649 s
   PASS  routing      6 of 6 items passed, 4939 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pansharp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra rules, as the sign-off command
does for a release of over 10,000 cells, and took 83 minutes on 8 jobs.
Its lock check passed against the locked files. The block run wrote
figures equal to release 1.3's, so runs/signoff.csv is unchanged. The
hand-off SDC check against the block run passed in all four sessions (21,
21, 12 and 12 port groups within 1 ps).

7. Not checked
==============

- No extractor here models floating fill, so no figure bounds the fill's
  effect on hold from both sides in one extraction.
- The hand-off SDC check compares the SDC with the sign-off run, which
  reads unfilled parasitics, so the SDC is not held to the filled SPEF.
- The models of revision 0.1.4 were timed against the flat block with the
  same revision, not against a sign-off run, which reads 0.1.3 alone.
- The views have not been read by a chip top.
