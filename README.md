# pansharp

pansharp is the pan-sharpening engine of the Hudson-PSH payload image
processor: a flat hard macro on IHP SG13G2 that sharpens one 256-column stripe
of 12-bit pan pixels with the matching four-band MS image, at one four-band
output pixel per cycle of its clock: 115 MHz in the specification, and
125 MHz in the speed grade of releases 2.0 to 2.2. It low-passes and decimates pan
twice with an MTF-matched 7-tap filter, regresses each MS band on the
decimated pan over a 5 x 5 window, expands MS, low-pass pan and the statistics
back to the pan grid, and injects gain times pan detail into each band. Eight
512 x 64 SRAMs hold the 21-line pan alignment ring, the pyramid history, the
regression rows and the expansion rows.

![Layout of pansharp](doc/figures/layout_small.png)

The finished block of release 2.2 (run release-2.2), drawn by `make
layout-picture` from the release build's final DEF, which holds no fill:
eight SRAMs in four rows of two with their pins facing the two logic bands,
the west channel and the spine between the columns, the east column with
the gain, injection and register units, and the Metal5 and TopMetal1 power
grid over the whole core. Larger pictures of the layout and of the cells by
unit, with the spare groups, are in the specification, section 7.1, and
doc/figures/eco_release_2_2.png marks the spares and nets of the metal
revision.

Release 2.2 is the current design and the tape-out candidate of the
125 MHz grade: the first metal revision of release 2.1, whose base layers
it keeps. `make signoff` rebuilds release 2.1's layout from its own RTL to
its released final DEF and changes metal and vias alone on it (run record
eco-03). Seven spare cells and two revision partners make three changes: a
write to a read-only register now completes with pslverr high and changes
nothing (interface specification, section 4.1), ID reads 0x5053_0002, and
two scan stitch paths gain a spare buffer, so hold with the fill meets 0 at
fast with both cell library revisions. Every base layer is equal to
release 2.1's by XOR, fill included, and the abstract byte for byte. The
RTL also gains a fix that runs both passes of a two-lane stripe on its one
snapshot, proved to leave the LANES = 4 build unchanged. The block's
sign-off at 8.00 ns ends in SIGNOFF PASS, with the [frozen] check among
its passes, and `make signoff-release` in SIGNOFF PASS. Release 2.1
(commit e9b9b6d), release 2.0 (commit 8acb46e) and release 1.4 (commit
d9c998d) stay buildable. Section "Releases" gives the commits and runs, and
section "Status" lists what was not checked.

## Targets and results

The table gives each target of the specification, the grade's own clock
and the release's goals against the result of run release-2.2, the clean
build of commit e94377d, read from its sign-off reports and from the
project's own checks. The last column names the run of each figure. The
run records in runs/ give the history.

| Target | Specification | Result | Measured by | Run |
|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV and 0.26 ns uncertainty | 8.70 ns (115 MHz) at most | met by the grade's 8.00 ns; release 1.4 at 8.70 ns: worst slack +0.706 ns | sign-off slack | release-1.4 |
| Core clock of the grade | 8.00 ns (125 MHz), the grade's own target | worst slack +0.541 ns, total negative slack 0; +1.349 ns at fast; the worst path is an SRAM read (release 2.1: +0.541 ns) | sign-off slack and corners | release-2.2 |
| Setup and hold with the GDS fill, grounded | at least 0 at 8.00 ns with both cell library revisions (release 2.2) | with 0.1.3, setup +0.498 ns at slow, hold +0.030 ns at fast; with 0.1.4, +0.473 ns and +0.001 ns (release 2.1: -0.005 ns) | `make fill-timing` | release-2.2 |
| Hold at fast and slow, 50 ps uncertainty | no violation | worst slack +0.038 ns at fast, +0.222 ns at slow | sign-off slack and corners | release-2.2 |
| APB clock pclk | 20 ns (50 MHz), asynchronous to clk | met; 11 of 11 crossing items pass | sign-off slack and crossings | release-2.2 |
| Read-only register write | pslverr high, nothing changed (release 2.2) | met on the RTL, the synthesized and the final netlist: bench and gate simulation 24 of 24 runs; the pslverr path keeps 6.893 ns of setup and 0.303 ns of hold | sign-off bench and gatesim, ECO stage | release-2.2 |
| ID | 0x5053_0002 (release 2.2) | bits 0 and 1 on their partner tie cells; the bench reads the define's value | sign-off bench and gatesim, `make spare-check` | release-2.2 |
| Metal-only change | every layer but metal and via equal to release 2.1's, abstract byte-equal | 11 base layers equal by XOR, fill included; abstract equal; frozen check 9 of 9 (2 cells added and 2 removed for the revision moves, none resized or moved, 24 nets rerouted) | `make eco-checks`, sign-off frozen and goals | release-2.2 |
| Scan shift mode | 25 MHz on clk and pclk | met; 9 chains shift their patterns through on the final netlist | sign-off slack, `make final-scan-shift` | release-2.2 |
| Scan enable and capture | timed in shift at both corners, scan_en 0 to 20 ns | sign-off sdc passes with the locked budget; scan_en setup +6.044 ns and hold +0.416 ns at its loads, slew 1.173 ns on its tree against 2.507 ns | sign-off sdc and slack, `make scan-enable` | release-2.2 |
| Full scan | every flop on a chain | 8,635 of 8,639 flops on 9 chains; the 4 reset synchronizer flops are off the chains (specification section 6); the 166 spare flops are tied off and off the chains | floorplan check, scan shift | release-2.2 |
| Spare cells | about 1% of the cells, at least 500, every logic cell within 200 um of each function (release 2.1) | 830 spare cells and 249 tie cells in 83 groups; 7 used by the change; the farthest logic cell lies 184.4 um from a free spare of its function (173.4 um for the buffer) | `make spare-check` | release-2.2 |
| Clock gating | register banks and SRAMs behind gates | synthesis: 1,444 sg13g2_slgcp_1 gates, 8 of them in the SRAM wrappers; layout: gates that share an enable merged into 213 gates (release 2.1's placement) | synthesis and final netlists | release-2.1 |
| Insertion delay at slow, clock pin to every flop and SRAM clock pin | at most 2.7 ns | clk 1.901 ns, pclk 1.191 ns; with the fill clk 2.011 ns and pclk 1.246 ns | `make insertion-delay` | release-2.2 |
| Input delay on pan and MS | 3.5 ns | met | sign-off slack | release-2.2 |
| Output delay on the sharpened output | 4.3 ns | met | sign-off slack | release-2.2 |
| APB input and output delay | 9 ns | met | sign-off slack | release-2.2 |
| Outline | about 1.6 : 1 at 54% starting utilization | die 2,594.88 x 1,632.96 um (4.237 mm2 against the goal of 4.238), core aspect 1.60, 54.00% at the start of placement, release 2.1's placement | floorplan and utilization checks, sign-off goals | release-2.2 |
| Pin sides | pan and MS west, output east, APB, interrupt and clocks north | 231 ports on their edges | floorplan check | release-2.2 |
| Abstract | outline and pins of release 1.2 | identical to release 1.2's pin table, and byte-equal to release 2.1's abstract | `make compare-lef`, `make eco-compare-abstract` | release-2.2 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off routing and grid, floorplan check | release-2.2 |
| Static IR drop | at most 3% per rail | VDD 0.064%, VSS 0.071% | sign-off ir | release-2.2 |
| Gain-path latency | fixed, at most 13 cycles, equal in RTL and every netlist | 13 advances, checked on the RTL and in gate simulation of the synthesized and final netlists | bench, sign-off gatesim | release-2.2 |
| Throughput | one four-band pixel per cycle across a stripe | 1.0000 output pixels per cycle | bench workload run, sign-off goals | release-2.2 |
| Size | about 33,000 cells (estimate), at most 66,000 | 57,110 cells after synthesis (57,065 in release 2.1); the layout adds the 830 spare cells, 249 spare tie cells and 16 revision partners | sign-off size, `make spare-check` | release-2.2 |
| DRC and LVS | clean, no waiver | no DRC marker with the kit's main and extra rules; LVS clean with the fill (324,086 instances, 70,806 nets, 233 ports) | sign-off drc and lvs | release-2.2 |
| Density (kit's rules) | every rule met | all met but TM2.c: TopMetal2 is the top's and holds 0% against a global minimum of 25% (pending in the density configuration) | sign-off drc of signoff/pansharp_density.toml | release-2.2 |
| Power, workload run, typical (1.20 V, 25 C) | at most 59.1 mW at 125 MHz, release 1.4's energy per pixel (0.4505 nJ) plus 5% | 58.65 mW, 9.50 mW of it in the clock network; 0.469 nJ per pixel | sign-off power and goals | release-2.2 |

The flow's own timing gives setup +0.540 ns at slow and hold +0.038 ns at
fast at 8.00 ns after the metal change. Neither the flow's nor sign-off's
extraction sees the GDS fill, so the views rest on an extraction of their
own with the metal fill taken as grounded, and the fill timing row above
comes from it. Energy per output pixel is the workload power over the pixel
rate: 0.4505 nJ for release 1.4 (51.81 mW at 115 Mpixel/s) and 0.469 nJ
for releases 2.1 and 2.2 (58.64 and 58.65 mW at 125 Mpixel/s).

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test and the case check, the sign-off command's
function checks (lock, design, bench, coverage, mutants), the check that
the base RTL is release 2.1's and its failure on a changed copy, the bench
again with the unit checks bound in, the two-lane bench runs, the bank hold
check with its eleven enable faults, the survivor check, the eight stripe
done cases, synthesis of the base RTL, the floorplan, scan replacement,
power grid and placement, the floorplan check, the early sign-off on the
placed DEF, the spare check on the placed DEF and its failure on a thinned
copy, the equivalence proofs of the synthesized netlist against the RTL and
of the placed netlist against the synthesized one, the scan shift
simulation through all nine chains, the four-state reset check of the RTL
and the utilization check. From an empty build folder it took 7.7
minutes on 8 threads (clean clone of commit c8c0df5, empty HOME, alone on
the machine).

`make signoff` builds the current release from a clean checkout in three
steps. It runs the flow from an empty folder on release 2.1's RTL
(designs/release_2_1.json) to the GDS and the abstract in build/flow, and
checks that the final DEF is release 2.1's (`make base-check`). It then
makes the metal-only change of eco/release_2_2.txt on that database in
build/eco (eco_metal.mk), streams and fills its GDS, writes the hand-off
views and synthesizes the project's RTL for the proofs. Last, it runs on
build/eco the sign-off command on signoff/pansharp.toml and after it the
kit's density deck on signoff/pansharp_density.toml (`--only drc`), each
with its peak memory recorded, and the project's own checks: insertion
delay at slow and fast, floorplan and utilization, unit checks, the scan
shift and four-state reset checks on the final netlist, the abstract check,
the comparison of the abstract with release 1.2's pin table, the comparison
of each timing model with the flat block, the line-limit and two-lane bench
runs, the timing with fill, the density report, the hand-off SDC against
the sign-off run's slack, the bank hold check, the survivor check, the
stripe done cases, the spare check on the final layout and its failure on
used spares, the scan enable and capture timing (`make scan-enable`), and
the ECO's comparisons with release 2.1 (`make eco-checks`: base layers by
XOR, abstract byte for byte, rerouted nets and fill changes, each
comparison with its fail-once run). It then prints the worst endpoints by
class (`make margins`), and `make class-paths` then gives the worst path of
each class. It runs outside CI. For release 2.2 it took 125
minutes, with the two sign-off runs one after the other: the block run
peaked at 31.0 GiB in its own processes and the density run at
13.5 GiB. `make signoff-release` then runs the release bars on the
same build (`signoff run --release`, 25 minutes), after make
signoff and never beside it. `make bench-count-wrap` (65,538 stripes,
about 90 minutes) runs outside both.

The power analysis runs on a sign-off folder (POWER_RUN) and its final
netlist (POWER_NETLIST): `make power-breakdown` splits the sign-off power
by group, unit, clock gate and register bank, `make sram-accesses` and
`make sram-power` count and price the SRAM accesses of the workload run,
and `make advance-use` and `make bank-loads` count the advances and bank
loads against the positions that reach an output. `make power-estimate
STAGE=5_cts` gives the flow's power of a layout stage at the workload run's
activity, with which changes are judged before routing (run record
power-02).

`make views FLOW_DIR=build/eco ECO_BASE=build/flow` builds the hand-off
views of release 2.2 in build/eco/views (and `make views` those of the
base layout in build/flow/views): the GDS, the
abstract LEF, the netlist, SPEF at both corners extracted with the metal
fill, Liberty models of the func and shift modes at the slow and fast
corners for the cell library revision that sign-off reads (0.1.3) and for
the kit's revision 0.1.4, and the SDC of each mode and corner. The
integration notes (doc/integration.rst) describe them and what the chip top
needs.

The block is flat, so flat timing across a hierarchy does not apply.

The project needs the installed sign-off command `signoff`, which judges every
result, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
together with OpenROAD, KLayout, Magic, Netgen and Verilator.

## Layout of the repository

| Folder        | Content |
|---------------|---------|
| rtl/          | SystemVerilog RTL, one module per file |
| tb/           | self-checking top-level testbench, bound unit checks, scan shift and four-state reset benches; tb/power holds the power probes and the bank hold check |
| model/        | bit-exact reference model in Python |
| tests/cases/  | stimulus and expected outputs, generated by the model |
| tests/abstract/ | pin table of release 1.2's abstract, with its generator named in its header |
| constraints/  | SDC by mode (func, shift) |
| flow/         | layout scripts by stage |
| scripts/      | the project's own checks and the power analysis |
| tools/        | tool-specific make include, synthesis script and notes |
| signoff/      | sign-off configuration, locked limits and pending items |
| designs/      | release 2.1's RTL of the base layers and its checksums |
| eco/          | change list of the metal revision |
| doc/          | specification, interface, integration notes, design review |
| runs/         | run table and run records |

## Releases

A clone of the repository carries no tags, so each release is named by its
commit. The tags v1.0 to v2.2 name the same commits where a repository has
them.

| Release | Design files at | Figures recorded at | Run records |
|---|---|---|---|
| 2.2 | e94377d | 1bfde29 | eco-03 |
| 2.1 | e9b9b6d | a94dc04 | spare-01, eco-02, trace-01, timing-02 |
| 2.0 | 8acb46e | a7ffac9 | grade-01, grade-02 |
| 1.4 | d9c998d | 7fe12e7 (the run recorded equal figures) | views-04, timing-01 |
| 1.3 | 48d9b0a | 7fe12e7 | power-01, power-02 |
| 1.2 | a135fae | a135fae | eco-01 |
| 1.1 | 0377321 | 0377321 | route-05 |
| 1.0 | 5221607 | 5221607 | route-04 |

Release 2.2 is the build of commit e94377d: the metal-only change of
eco/release_2_2.txt on release 2.1's layout, rebuilt from release 2.1's RTL
to its released final DEF (run record eco-03). `make signoff
SIGNOFF_ARGS=--record` in a clean clone of that commit, on 2026-12-24,
rebuilt release 2.1's layout, made the change, built the GDS and the views
and ran every own check, all of which passed, in 125 minutes. The
block's configuration ended in SIGNOFF PASS with 29 checks passed, the
[frozen] check among them, and the lock comparison not applicable, since
no locked copy stood beside the clone; the density configuration ended in
SIGNOFF PARTIAL with its drc open on TM2.c alone. The run recorded its
figures in runs/signoff.csv at commit 1bfde29. `make signoff-release` on the same
build then ended in SIGNOFF PASS with 31 checks passed, the lock and the
record among them, in 25 minutes; its first run there had no locked copy
beside the clone and passed 30 with the lock not applicable (run record
eco-03, section 10). A first clean build of commit fe0b56b had failed at
the used-spare fault alone, whose script was then mended; its sign-off runs
had passed. A second clean build of e94377d was cut off with its machine
before it ended.

Release 2.1 is the build of commit e9b9b6d: release 2.0's block at
8.00 ns with 83 spare cell groups, a metal-programmable ID revision,
scan_en timed in shift and the layout's estimates on the extraction's wire
resistance (run record spare-01). `make signoff SIGNOFF_ARGS=--record` in a
clean clone of that commit, on 2026-12-24, rebuilt the block to the GDS and
the views and ran every own check, all of which passed, in 106 minutes, with
the two sign-off runs one after the other: the block run peaked at 30.6 GiB
in its own processes and the density run at 13.5 GiB. Its final DEF equals
run spare-01's. The block's configuration ended in SIGNOFF OPEN with 27
checks passed and the sdc check open on scan_en's budget alone (section
"Status"), and the density configuration in SIGNOFF PARTIAL with its drc
open on TM2.c alone. The run recorded its figures in runs/signoff.csv at
commit a94dc04. `make signoff-release` then ran on the same build and ended in SIGNOFF FAIL with 29 checks passed, the lock and the record among them, and the sdc check failed on that same item, since the release bars allow nothing open (run record spare-01, section 7). The trial of a metal-only revision change
on a copy of this layout is in run record eco-02 and is not released.

Release 2.0 is the build of commit 8acb46e, the 125 MHz grade of release
1.4: the same RTL, outline and pins, with the functional clock at 8.00 ns
and the layout settings of run grade-02. `make signoff SIGNOFF_ARGS=--record`
in a clean clone of that commit, on 2026-12-23 and alone on the machine,
rebuilt the block to the GDS and the views and ran every own check, all of
which passed, in 76 minutes. Its final DEF equals that of run grade-02. The
block's configuration ended in SIGNOFF PASS with 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable), the density
configuration in SIGNOFF PARTIAL with its drc open on TM2.c alone, and the
hand-off SDC check passed in 4 of 4 sessions. The run recorded its figures
in runs/signoff.csv at commit a7ffac9. `make signoff-release` then ran
alone on the same build and ended in SIGNOFF PASS with 30 checks passed,
the lock among them (run record grade-02, section 6).

Release 1.4 is the build of commit d9c998d. Its RTL, constraints and
layout scripts are those of release 1.3, and its final DEF equals release
1.3's byte for byte (same SHA-256). It adds the views with the fill, the
density configuration and the checks of the release 1.3 review (run records
views-04 and timing-01). `make signoff` in a clean clone of that commit, on
2026-12-23, rebuilt the block to the GDS and the views in 25 minutes, and
every own check that it ran passed. Its block sign-off run was killed by
the kernel's out-of-memory handler 26 minutes in, because the release run
had been started beside it by hand and three sign-off runs shared the
machine's 48 GB. `make signoff-full SIGNOFF_ARGS=--record` then ran alone
on the same build, followed by `make check-handoff-sdc margins`, which
make signoff had skipped after the failure. The block's
configuration ended in SIGNOFF PASS with 29 checks passed, frozen,
rebuilt, levels, faults and record not applicable, and the hand-off SDC
check passed in all four sessions. The density
configuration ended in SIGNOFF PARTIAL, its drc open on TM2.c alone, and
`make signoff-release` on the same build in SIGNOFF PASS with 30 checks
passed (run record views-04, section 6). The run recorded its figures in
runs/signoff.csv, and they equal release 1.3's, so the file is unchanged.

Release 1.3 is the design of commit 48d9b0a: release 1.2's function,
latency, throughput, outline and pins at lower power (run records power-01
and power-02). Its RTL changes narrow the enables of register banks that
loaded in advances whose value no later stage reads: the level-1 taps and
the u_pyr1 banks load only on tap lines and for samples, and the back-end
banks of u_expn, u_gain and u_inj load only from the stripe's first
expansion read (specification, section 10). The layout merges the clock
gates that share an enable into one gate for each cluster of at most 64
registers (specification, section 6). `make signoff` in a clean clone of
that commit, on 2026-12-23, ended in SIGNOFF OPEN: 27 checks passed, the
power goal (51.806 mW against at most 58.8) among them, and the DRC was open
on TM2.c alone, since the block's configuration then ran the density deck.
Every own check of that target passed. The run recorded its
figures in runs/signoff.csv at commit 7fe12e7. Its `signoff run --release`
was started on the same build but was stopped before it ended, and its
result is not recorded (run record power-02, section 12).

Release 1.2 is the design of commit a135fae. It records STRIPE_DONE, and
drops STATUS.BUSY, only when the stripe's last output has been accepted
(interface specification, sections 2.4, 4.2, 4.4 and 6). The change was
made as a functional ECO on the routed database of release 1.1, from
patches of rtl/ and tb/ that were folded into them in commit b1491fe. The
ECO added 7 cells and removed 2, moved and resized none, and rerouted 15
nets. `make signoff` in a clean clone of that commit ended in SIGNOFF OPEN
on TM2.c alone, and `signoff run --release` in SIGNOFF FAIL on that same
item alone (run record eco-01).

Release 1.1 is the design of commit 0377321. It adds decap cells in the
rows and fill in the GDS, the kit's density rules in sign-off, a hand-off
SDC for each mode and corner with every value resolved, and three core
reset runs of the testbench. `make signoff` in a clean clone of that commit
ended in SIGNOFF OPEN on TM2.c alone, and `signoff run --release` in
SIGNOFF FAIL on that same item alone (run record route-05).

Release 1.0 is the design of commit 5221607, signed off with SIGNOFF PASS
before the density rules were run (run record route-04, section 5).

Each earlier release is rebuilt from its commit in a clean clone:

    git clone <repository> pansharp && cd pansharp
    git checkout d9c998d     # 1.4; 48d9b0a for 1.3, a135fae for 1.2, 0377321 for 1.1, 5221607 for 1.0
    make signoff

At a135fae this rebuilds release 1.1, makes the ECO on its routed database
and builds the views in build/eco/views (`make eco-views`); at the other
commits it builds the views in build/flow/views (`make views`). The README
of each commit gives its own targets and figures. These rebuilds were run
when each release was made. For release 2.0, release 1.4 was built again to
its final DEF from a clean clone of d9c998d, whose DEF equals the release
build's (SHA-256 671b6888...), and timed by sign-off (run record grade-02,
section 3); the others were not repeated.

## Status

Closed in release 2.2: the scan_en budget in the locked limits, so the
block's sign-off ends in SIGNOFF PASS and `make signoff-release` passes;
the error response to a write to a read-only register and ID revision
0x0002, made in metal with spare cells and the revision partners on release
2.1's base layers, equal by XOR, with the abstract byte-equal and the
[frozen] check passing; hold with the fill at least 0 at fast with both cell
library revisions (+0.001 ns with 0.1.4), now a failure of `make
fill-timing` when missed; the two-lane snapshot, with both passes of a
stripe on its one snapshot, the cases pass_apb_reset and pass_commit
passing, and the LANES = 4 sequencer proved unchanged; the spare check on a
used layout, with the free spares near the register unit listed and the
three groups with no logic within 200 um reported; the changes for the next
base-layer respin (integration notes, section 16).
Open in release 2.2, each written down in run record eco-03, section 10:
hold with the fill and 0.1.4 keeps only +0.001 ns, on a scan path that the
change did not touch; the router moved two neighbour nets by under 1 um;
the fill is drawn again over the whole GDS and differs in 62 of 1,716
squares of 50 um; the buffer of group g61 stands 463 um from its register,
and the dense units' farthest cell from a free buffer is now 165.5 um
against the 120 um aimed at; the frozen check counts the revision moves as
cells added and removed; the spares in use are simulated only without cell
delays and their leakage was not priced apart; the bench's ID check follows
the define, so it did not tell the releases apart on its own; the scan_en
tree is still the chain of 1,667 buffers that design repair builds; no
115 MHz power estimate and no new SRAM power shortfall measurement.
Closed in release 2.1: 830 spare cells in 83 groups within 200 um of every
logic cell for each function, tied off, fixed and held off the chains and
out of repair; the ID register's revision as one tie cell for each bit with
a partner of the other value, and a trial of a metal-only change of it
judged by sign-off with the base layers frozen (run record eco-02); scan_en
free in shift, with scan enable, shift and capture timed at both corners
and scan_en's arcs in the shift models and the hand-off SDC; the global-route
estimate's gap traced to detoured global routes and to the layer
resistances, which now come from the extraction rules (run record
trace-01); the grade's earlier clock arrival traced to a shallower trunk
ahead of the clock gates; the peak memory of each sign-off run alone; the
stripe done case of presetn while the last output of either pass waits with
two lanes, which fails on the RTL and stands as a listed miss.
Closed in release 2.0: the core clock at 8.00 ns (125 MHz) with the
outline, pins, function and latency of release 1.4, setup and hold at least
0 with the fill at 8.00 ns, the insertion delay limit with and without the
fill, the power goal of 59.1 mW at 125 MHz, and the views rebuilt for the
grade; two more stripe done cases (presetn while the last output waits with
the next stripe's pixels taken, and a core reset while the second pass's
last output waits with two lanes), each seen to fail on its faults; the
run records' literal blocks and tables, which now parse without a warning;
the peak memory of the sign-off runs of make signoff.
Closed in release 1.4: hand-off views that carry the metal fill at both
corners, with a second set of models for the kit's cell library revision
0.1.4, each compared with the flat block on the same filled parasitics;
sign-off of the block on its own rules, with the density deck in a
configuration of its own; the insertion delay limit held with the fill; the
survivor of release 1.1 tried on the current RTL; the bank hold check over
every bank whose enable release 1.3 narrowed; four stripe done cases that
no earlier run simulated.
Closed in release 1.3: a sign-off power of 51.81 mW at typical on the
workload run against the goal of 58.8 mW, with the function, latency,
throughput, outline and pins of release 1.2; the abstract compared pin by
pin with release 1.2's; the bank hold check, which catches the two enable
faults that the sign-off mutant check leaves alive.
Closed in release 1.2: STRIPE_DONE and STATUS.BUSY at the acceptance of the
stripe's last output.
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
  stands in signoff/pending under the density configuration
  (pansharp_density), since the specification gives TopMetal2 to the top,
  which owns the layer, and the block holds none. The top's grid and fill
  must meet it over the block. Every other density rule passes at block
  level, but global density is a rule of the whole chip, so the top checks
  it again. The density configuration runs the main rules with the density
  deck and leaves out the extra rules, which the block's configuration
  runs on the same GDS.
- The scan_en tree is the chain of 1,667 small buffers and inverters that
  design repair builds, 11.9 ns from the port to the farthest load at slow,
  inside the 20 ns budget. A balanced tree was not tried.
- In capture the functional inputs are listed as static crossings in
  shift: the tester sets them with each pattern and holds them through the
  capture cycle, which the sign-off crossings check takes on that reason
  and does not verify.
- With the fill and the kit's cell library 0.1.4, hold at fast reads
  +0.001 ns in release 2.2 on lane 1's u_cov.next[17], a scan path into an
  SCD pin that the metal change did not touch, and the next such paths keep
  3 to 10 ps. The two paths that missed in release 2.1 (-0.005 ns) now pass
  a spare buffer. The target of at least 0 is met with no margin.
- The global-route estimate of release 2.1 reads about 1.0 ns below the
  routed extraction, and all but 36 ps of it lie on two branches that
  repair made and the incremental global route led round the west channel,
  where the router took the spine. No further estimate setting forecast the
  extraction better (run record trace-01, section 5), so the route log's
  figure after repair is no forecast of the extraction.
- The spares that release 2.2 uses are simulated only by the sign-off
  command's gate simulation, which has no cell delays, and the free ones by
  none. Their leakage was not priced on its own. 28 groups stand 5 to 22 um
  from SRAM pin edges, where the read registers stand, and three have no
  logic within 200 um; both wait for a base-layer respin (integration
  notes, section 16).
- Release 2.0's power at 115 MHz (about 53.8 mW) is an estimate of the
  project's with sign-off's timer, and no figure at 115 MHz was made for
  releases 2.1 and 2.2.
- The power tool prices the SRAMs at 10.97 mW, while their reads and writes
  on the workload run, priced at the kit's typical Liberty energies, come to
  24.95 mW: the tool multiplies the clock rises by the static probabilities
  of A_MEN, A_REN and A_WEN as if they were independent (run record
  power-01, section 4). The sign-off figure therefore understates the
  block's power by about 14 mW, in releases 1.2 to 1.4 at 115 MHz, and it was not measured again for release 2.0. Holding A_REN
  and A_WEN low outside an access would lower the tool's figure by about
  5 mW without changing the circuit's energy, and was not made.
- The power figure uses activity from a simulation without cell delays, so
  glitch power is left out, and the flop clock pin share of the breakdown
  is an estimate at one clock transition (run record power-01, section 8).
- Two enable faults of release 1.3 survive the sign-off mutant check:
  back_end_active stuck at 1 in u_inj's back-end load, and the level-1
  load of u_pyr1 (advance with horizontal_valid) stuck at 1. Neither changes
  an output, only the power. The bank hold check (`make bank-holds`) catches
  both, and nine more enable faults (`make power-mutants`), outside the
  sign-off bench. A vertical-pair or l1_data load on every advance keeps
  their values and is not detected (tb/README.rst, section 11). The
  sign-off mutant check also keeps the survivor of release 1.1, bit 1 of
  window_valid in u_pyr1 stuck at 1. On the release 1.4 RTL the unit checks
  catch it in 12 of 12 runs and the bank hold check in 2 of 2
  (`make survivor-check`), neither of which the sign-off bench runs
  (tb/README.rst, section 9).
- Synthesis of release 1.3 leaves the 16 pclk bits of
  u_regs.snapshot_count without a clock gate, as did release 1.1's. Release
  1.2's synthesis gave them three, but release 1.2's layout, built on
  release 1.1's, had none. The narrowed enables of u_pyr1's vertical pairs
  or window make synthesis keep the count as one 16-bit enable register,
  which it then turns back into multiplexers; the rule inside synthesis that
  decides it was not found. Banks fixed at eight bits would gate it, but
  change every gate bank of the layout, and were not taken (run record
  timing-01).
- Sign-off's timed endpoints fell from 39,031 in release 1.2 to 36,571 in
  release 1.3. The figure counts each setup endpoint once in func and once
  in shift at slow. The gate merge removed the enables of 1,233 gates
  (2,466 endpoints), and u_seq.back_end_active added 6 (`make
  endpoint-kinds`, run record timing-01).
- The fill lives in the GDS alone, and the sign-off extraction does not
  see it. The SPEF and models of the views rest on an extraction with the
  metal fill taken as grounded, since no extractor here models floating
  fill. That errs toward slower wires: pessimistic for setup, and no bound
  for hold, because the clock nets slow down as well. With the fill the clk
  tree reaches 2.011 ns at slow, 0.69 ns inside the limit, in release 2.1
  (2.282 ns in release 2.0, 2.625 ns in release 1.4). The tree moved by
  0.26 ns across placement seeds and by 0.35 ns between releases 1.4 and
  2.0 (run record trace-01), so the margin with the fill is likely to hold
  but is not bound by the flow. The hand-off SDC check compares with the sign-off run, which
  has no fill.
- The SRAMs are black boxes to DRC and LVS, and the power figure and the
  SRAM read timing rest on the kit's SRAM models as given.
- Sign-off and the flow time the cells with the cell library revision that
  the sign-off command reads (0.1.3, in the flow platform). The kit's newer
  revision 0.1.4 gives larger pin capacitances; with it and with the fill,
  the worst setup slack of release 2.1 at 8.00 ns is +0.473 ns at slow and
  the worst hold slack -0.005 ns at fast (above), and the views carry a set
  of models for it, which no sign-off run reads.
- The hand-off SDC comes as one file for each mode and corner, because no
  single pclk register stands within 1 ps of the mean arrival at both
  corners (run record views-03). There is no file for the typical corner,
  and nothing stops a top from reading a file with the other corner's
  parasitics.
- The sign-off rtl check left 782 of 28,285 compare points, all in the reciprocal correction of u_gain, to 20,000 random cycles rather than a proof. The project's own equivalence proofs, RTL to synthesis and synthesis to placement, left no point open.
- The project's proof of the placed netlist takes each library clock gate
  as the enable of its flops, since the placement merges gates that share
  an enable and no gate of the placed netlist pairs with one of the
  synthesized netlist by name.
- A core reset that meets a snapshot or an event in the cycles where the
  crossing decides its outcome is judged by the outcome that the bench
  reads back (SNAPSHOT_COUNT, STRIPE_COUNT, IRQ_STATUS, the output), and
  everything after it is held to that one.
- Eight stripe done cases run in a bench of their own (`make
  stripe-done-cases`, tb/README.rst, section 10), outside the sign-off
  bench, and all pass on the release 2.2 RTL: a core reset just after a
  held last output is accepted, presetn while the last output waits,
  presetn while it waits with the next stripe's pixels already taken, a
  core reset while the first or the second pass's last output waits with
  two lanes, presetn while either pass's last output waits with two lanes
  (pass_apb_reset), a commit during the first pass with two lanes
  (pass_commit), and the pclk cycle in which BUSY falls. pass_apb_reset and
  pass_commit fail on the release 2.1 RTL, which took a snapshot for each
  pass. The others failed on release 1.1's RTL and on one-line faults
  (`make stripe-done-mutants`, which needs the history back to commit
  0377321). The BUSY case rests on the reading that BUSY falls one pclk
  cycle before STRIPE_DONE is set, stated in the interface specification
  (section 4.2), and the case with the next stripe's pixels taken on the
  reading written in tb/README.rst, which does not fix the clk edge at which
  the snapshot outcome changes.
  The count-wrap run (`make bench-count-wrap`, 65,538 stripes) passed on
  the release 1.3 RTL (BENCH PASS after 4,874,732 us simulated, 188
  minutes on one simulator thread beside other jobs), so the wrap of
  STRIPE_COUNT has now run with the event at the last acceptance.
- Release 1.1 records STRIPE_DONE one cycle after the last advance, while
  up to three outputs may still wait for out_ready. Tops that take release
  1.1 must wait for the output stream's out_eos instead (integration notes,
  section 4).
- The synthesized block of release 2.1 has 57,065 cells against the estimate of 33,000 in
  the specification, within the limit of 66,000. The specification's sizes
  section explains the difference unit by unit. LANES = 4 is built, because
  LANES = 2 halves the throughput.
- The timing models carry no arc of test_mode, which both modes hold
  constant. The func models carry no arc of scan_en, which func holds low,
  and capture is timed inside the shift mode, not as a mode of its own.
  The abstract has not been
  used in a chip top. The clock pins load the top's driver with 49 fF (clk) and 71 fF (pclk) at slow with the fill in release 2.0 (32 and 60 fF in release 1.4), because the roots of the trees stand inside the block.
- Scan covers 8,635 of 8,639 flops. The four reset synchronizer flops carry
  no scan bypass and are left off the chains (specification section 6).
  The 166 spare flops are tied off and are on no chain either.
- The south-east corner of the core holds no logic (specification section
  7.2), because filling it made the clock tree later.
