# pansharp

pansharp is the pan-sharpening engine of the Hudson-PSH payload image
processor: a flat hard macro on IHP SG13G2 that sharpens one 256-column stripe
of 12-bit pan pixels with the matching four-band MS image, at one four-band
output pixel per cycle of its 115 MHz clock. It low-passes and decimates pan
twice with an MTF-matched 7-tap filter, regresses each MS band on the
decimated pan over a 5 x 5 window, expands MS, low-pass pan and the statistics
back to the pan grid, and injects gain times pan detail into each band. Eight
512 x 64 SRAMs hold the 21-line pan alignment ring, the pyramid history, the
regression rows and the expansion rows.

![Layout of pansharp](doc/figures/layout_small.png)

The finished block of release 1.2 (run eco-01), drawn by `make eco-pictures`
from the ECO's final DEF, which holds no fill: eight
SRAMs in four rows of two with their pins facing the two logic bands, the
west channel and the spine between the columns, the east column with the
gain, injection and register units, and the Metal5 and TopMetal1 power grid
over the whole core. Larger pictures of the layout and of the cells by unit
are in the specification, section 7.1.

Release 1.2 is the current design. It records STRIPE_DONE when the
stripe's last output has been accepted, and was made as an ECO on the
layout of release 1.1. It is not signed off: its sign-off run ends in
SIGNOFF OPEN with one item pending, the kit's global TopMetal2 density
minimum, which the block cannot meet because TopMetal2 belongs to the top.
Every other check passes, the kit's density rules and the ECO's [frozen]
checks among them. Section "Releases" gives the commits and runs, and
section "Status" lists what was not checked.

## Targets and results

The table gives each target of the specification against the result of run
eco-01, read from the sign-off report of release 1.2 and from the project's
own checks. The run records in runs/ give the history.

| Target | Specification | Result | Measured by |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV and 0.26 ns uncertainty | 8.70 ns (115 MHz) | worst slack +0.708 ns, total negative slack 0; +1.663 ns at fast | sign-off slack and corners |
| Hold at fast and slow, 50 ps uncertainty | no violation | worst slack +0.075 ns at fast, +0.248 ns at slow | sign-off slack and corners |
| APB clock pclk | 20 ns (50 MHz), asynchronous to clk | met; 8 of 8 crossing items pass | sign-off slack and crossings |
| Scan shift mode | 25 MHz on clk and pclk | met; 9 chains shift their patterns through on the final netlist | sign-off slack, `make final-scan-shift` |
| Full scan | every flop on a chain | 8,634 of 8,638 flops on 9 chains; the 4 reset synchronizer flops are off the chains (specification section 6) | floorplan check, scan shift |
| Clock gating | register banks and SRAMs behind gates | 1,443 sg13g2_slgcp_1 gates, 8 of them in the SRAM wrappers; 8,349 of 8,638 register bits behind a gate | release 1.1 synthesis netlist and log, kept by the ECO |
| Insertion delay at slow, clock pin to every flop and SRAM | at most 2.7 ns | clk 2.083 ns (0.951 ns at fast), pclk 1.048 ns; clk tree 7 to 9 levels | `make insertion-delay` |
| Input delay on pan and MS | 3.5 ns | met | sign-off slack |
| Output delay on the sharpened output | 4.3 ns | met | sign-off slack |
| APB input and output delay | 9 ns | met | sign-off slack |
| Outline | about 1.6 : 1 at 54% starting utilization | die 2,594.88 x 1,632.96 um (4.237 mm2 against the goal of 4.238), core aspect 1.60, 53.92% at the start of placement, 55.06% after it | floorplan and utilization checks |
| Pin sides | pan and MS west, output east, APB, interrupt and clocks north | 231 ports on their edges | floorplan check |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off routing and grid, floorplan check |
| Static IR drop | at most 3% per rail | VDD 0.042%, VSS 0.042% | sign-off ir |
| Gain-path latency | fixed, at most 13 cycles, equal in RTL and every netlist | 13 advances; the bench checks the pan-to-output latency exactly on the RTL and in gate simulation of the synthesized and final netlists | bench, sign-off gatesim |
| Throughput | one four-band pixel per cycle across a stripe | 1.0000 output pixels per cycle | bench workload run, sign-off goals |
| Size | about 33,000 cells (estimate), at most 66,000 | 56,734 cells after synthesis of the patched RTL (56,708 in release 1.1) | sign-off size |
| DRC and LVS | clean, no waiver | no DRC marker with the kit's main and extra rules; LVS clean with the fill | sign-off drc and lvs |
| Density (kit's rules) | every rule met | all met but TM2.c: TopMetal2 is the top's and holds 0% against a global minimum of 25% (pending); Activ 38.9%, Metal1 to Metal5 41.7 to 53.1%, TopMetal1 33.8% | sign-off drc with density, `make density` |
| Power (no target) | | 65.37 mW at typical (1.20 V, 25 C), with the workload run's activity | sign-off power |
| Stripe done event and STATUS.BUSY | at the acceptance of the stripe's last output (interface specification, sections 2.4 and 4.4) | met: nothing recorded and BUSY high while the sink holds the last outputs 250 cycles, one event after the acceptance, on 12-line, line-limit and two-lane stripes | bench done_reset, sign-off gatesim, `make eco-bench-line-limit`, `make eco-bench-lanes2` |
| ECO on release 1.1 | ports, pins, outline, clock tree and placement kept | 7 cells added, 2 removed, none moved or resized, 15 nets rerouted; abstract identical to release 1.1's | sign-off frozen and goals, `make eco-compare-lef` |

The flow's own timing gives setup +0.707 ns at slow and hold +0.075 ns at
fast, within 1 ps of the sign-off command's, because the flow reads the same
cell library revision and extractor (run record route-04). Neither extraction
sees the GDS fill. Extracted apart with the metal fill taken as grounded, the
block keeps setup +0.579 ns at slow and hold +0.075 ns at fast, and with the
kit's own cell library revision 0.1.4 as well, +0.282 ns and +0.056 ns
(`make fill-timing`, run record route-05).

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test and the case check, the sign-off command's
function checks (lock, design, bench, coverage, mutants), the bench again
with the unit checks bound in, the two-lane bench runs, synthesis, the floorplan, scan replacement,
power grid and placement, the floorplan check, the early sign-off on the
placed DEF, the equivalence check of the placed netlist against the RTL, the
scan shift simulation through all nine chains, the four-state reset check of
the RTL and the utilization check. It then applies the ECO's patches to
copies of rtl/ and tb/ under build/eco and runs the same function checks on
the ECO's configuration, the unit checks, the two-lane runs and the
four-state reset check of the patched RTL. From an empty build folder it
takes about 8 minutes on 8 threads.

`make signoff` builds release 1.2 from a clean checkout: it rebuilds the
release 1.1 block from the frozen RTL, makes the ECO on its routed database,
builds the hand-off views from the ECO, and runs the sign-off command on the
ECO's configuration (signoff/pansharp_eco.toml) and the project's own
checks: insertion delay at slow and fast, floorplan and utilization (on the
release database, whose floorplan and placement the ECO keeps), unit checks,
the scan shift and four-state reset checks on the final netlist, the
abstract check, the comparison of each timing model with the flat block, the
line-limit and two-lane bench runs, the timing with fill, the density
report, the hand-off SDC against the sign-off run's slack, the equivalence
proof of the final netlist against the patched RTL and the comparison of the
abstract with release 1.1's. It then prints the worst endpoints by class
(`make margins`). It runs outside CI and takes about 85 minutes, most of
them in the DRC with the kit's extra and density rules. `make
signoff-frozen` does the same for release 1.1 alone, on its own
configuration (signoff/pansharp.toml). `make eco-equivalence-old-logic`
(about 7 minutes) shows that the proof fails on the release 1.1 netlist,
and `make bench-count-wrap` (65,538 stripes, about 90 minutes) runs outside
both.

`make eco-views` builds the hand-off views of release 1.2 in
build/eco/views, and `make views` those of release 1.1 in build/flow/views:
the GDS, the abstract LEF, Liberty models of the func and shift modes at the
slow and fast corners, the netlist, SPEF at both corners and the SDC of each
mode and corner. The integration notes (doc/integration.rst) describe them
and what the chip top needs.

The block is flat, so flat timing across a hierarchy does not apply.

The project needs the installed sign-off command `signoff`, which judges every
result, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD, KLayout, Magic, Netgen and Verilator.

## Layout of the repository

| Folder        | Content |
|---------------|---------|
| rtl/          | SystemVerilog RTL, one module per file |
| tb/           | self-checking top-level testbench, bound unit checks, scan shift and four-state reset benches |
| model/        | bit-exact reference model in Python |
| tests/cases/  | stimulus and expected outputs, generated by the model |
| constraints/  | SDC by mode (func, shift) |
| flow/         | layout scripts by stage, and the functional ECO stage |
| eco/          | the ECO's patches against rtl/ and tb/, its design file and its changed registers |
| scripts/      | the project's own checks |
| tools/        | tool-specific make include, synthesis script and notes |
| signoff/      | sign-off configuration and locked limits |
| doc/          | specification, interface, integration notes, design review |
| runs/         | run table and run records |

## Releases

Release 1.2 is the design of commit a135fae, tagged v1.2. It records
STRIPE_DONE, and drops STATUS.BUSY, only when the stripe's last output has
been accepted (interface specification, sections 2.4, 4.2, 4.4 and 6). The
change was made as a functional ECO on the routed database of release 1.1:
rtl/ and tb/ stay as they were, and eco/ holds the patches that make applies
to copies of them. The ECO added 7 cells and removed 2, moved and resized
none, and rerouted 15 nets. Ports, pins, outline, clock tree and the
abstract are those of release 1.1 (run record eco-01). `make signoff` in
a clean clone of that commit, on 2026-12-23, rebuilt release 1.1, made the
ECO and its views in 84 minutes, and the sign-off command on the ECO's
configuration ended in SIGNOFF OPEN: 31 checks passed, the frozen, goals,
faults and record checks among them, and the DRC is open on TM2.c alone,
which signoff/pending lists for the ECO's configuration too. Every own
check of that target passed. `signoff run --release` on the same build,
which allows nothing open, ended in SIGNOFF FAIL on that same item alone
(31 checks passed). Run record eco-01 gives excerpts of both reports. Later
commits change only documents.

Release 1.1 is the design of commit 0377321, tagged v1.1. It adds decap
cells in the rows and fill in the GDS, the kit's density rules in sign-off,
a hand-off SDC for each mode and corner with every value resolved, and three
core reset runs of the testbench. Later commits change only documents and
the density report script. `make signoff` in a clean clone of that commit,
on 2026-12-23, rebuilt the block from an empty folder to the hand-off views
in 75 minutes and ended in SIGNOFF OPEN: 29 checks passed, the record check
among them, and the DRC is open on TM2.c alone, which signoff/pending lists
with its figure and cause. Every own check of that target passed.
`signoff run --release` on the same build, which allows nothing open,
ended in SIGNOFF FAIL on that same item alone (29 checks passed). Run record
route-05 gives excerpts of both reports.

Release 1.0 is the design of commit 5221607, tagged v1.0, signed off with
SIGNOFF PASS before the density rules were run (run record route-04,
section 5).

The RTL is frozen at commit 5337ddb, and release 1.2 changes it only
through eco/rtl.patch (specification section 10). The hand-off views of
release 1.2 are built by `make eco-views` (section "Build and test"), and
the integration notes give their use at the chip top.

## Status

Closed in release 1.2: STRIPE_DONE and STATUS.BUSY at the acceptance of the
stripe's last output, in the sign-off bench on the patched RTL and on the
ECO's final netlist, and in the line-limit and two-lane runs (sections 2, 3
and 6 of the ECO's testbench README, which eco/tb.patch makes from
tb/README.rst in build/eco/tb), with the ECO's layout under every sign-off check.
Closed in release 1.1: the kit's density rules but TM2.c, the hand-off
SDC against sign-off within 1 ps (run record views-03), and the three core
reset cases of the testbench.
Closed in release 1.0: every target of the specification at sign-off, the
bit-exact output and latency on the final netlist, the clock tree depth and
its margin to the insertion budget (run record route-04), the agreement of
the flow's timing with sign-off's, and the timing models against the flat
block (run record views-02).

The points below were not checked, or hold with a limitation:

- The kit's global TopMetal2 density minimum (TM2.c, 25%) is not met and
  stands in signoff/pending, since the specification gives TopMetal2 to the
  top and the block holds none. The top's grid and fill must meet it over
  the block. Every other density rule passes at block level, but global
  density is a rule of the whole chip, so the top checks it again.
- The fill lives in the GDS alone. The sign-off extraction and the SPEF of
  the views do not see it, and its effect on timing was bounded by an
  extraction with the metal fill taken as grounded (run record route-05),
  not by one that models floating fill.
- The SRAMs are black boxes to DRC and LVS, and the power figure and the
  SRAM read timing rest on the kit's SRAM models as given.
- Sign-off, the flow and the views time the cells with the cell library
  revision that the sign-off command reads (0.1.3, in the flow platform).
  The kit's newer revision 0.1.4 gives larger pin capacitances. With it and
  with the fill, the worst setup slack is +0.282 ns at slow and the worst
  hold slack +0.056 ns at fast (run record route-05).
- The hand-off SDC comes as one file for each mode and corner, because no
  single pclk register stands within 1 ps of the mean arrival at both
  corners (run record views-03). There is no file for the typical corner,
  and nothing stops a top from reading a file with the other corner's
  parasitics.
- The sign-off rtl check left 782 of 28,282 compare points, all in the
  reciprocal correction of u_gain, to 20,000 random cycles rather than a
  proof. The project's own equivalence proofs, RTL to synthesis and
  synthesis to placement, left no point open.
- One mutant survives the sign-off mutant check: bit 1 of window_valid in
  u_pyr1 stuck at 1, which changes nothing at the ports. The unit checks of
  `make unit-checks` catch it (tb/README.rst, section 7).
- A core reset that meets a snapshot or an event in the cycles where the
  crossing decides its outcome is judged by the outcome that the bench
  reads back (SNAPSHOT_COUNT, STRIPE_COUNT, IRQ_STATUS, the output), and
  everything after it is held to that one.
- The ECO's tests leave some cases unsimulated: a core reset just after a
  held last output is accepted, presetn while the last output waits, a core
  reset while the first pass's last output waits with two lanes, and the
  cycle in which BUSY falls. The holds of the two-lane and line-limit
  stripes, and the only test that catches a stripe done condition without
  its pass term (a fault of the ECO's configuration), run outside the
  sign-off bench list, because that bench keeps four lanes and short runs.
  The count-wrap run was not repeated for release 1.2 (the ECO's testbench
  README, sections 2, 6 and 8).
- Release 1.1 records STRIPE_DONE one cycle after the last advance, while
  up to three outputs may still wait for out_ready. Tops that take release
  1.1 must wait for the output stream's out_eos instead (integration notes,
  section 4).
- The ECO's final netlist keeps the clock gates of the release's synthesis,
  so the project's own proof matches its registers by behaviour from reset
  rather than by name. The same proof on the release 1.1 netlist ends with
  no proof and names the two changed registers as the only points that
  differ, rather than with a counterexample (run record eco-01).
- The synthesized block has 56,708 cells against the estimate of 33,000 in
  the specification, within the limit of 66,000. The specification's sizes
  section explains the difference unit by unit. LANES = 4 is built, because
  LANES = 2 (41,606 cells) halves the throughput.
- The timing models carry no arc of scan_en or test_mode, which both modes
  hold constant, so a change of scan_en before capture is timed in no view,
  and capture is not timed as a mode of its own. The abstract has not been
  used in a chip top. The clock pins load the top's driver with 57 fF (clk)
  and 63 fF (pclk) at slow, because the roots of the trees stand 340 and
  380 um inside the block.
- Scan covers 8,634 of 8,638 flops. The four reset synchronizer flops carry
  no scan bypass and are left off the chains (specification section 6).
- The south-east corner of the core holds no logic (specification section
  7.2), because filling it made the clock tree later.
