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

![Layout of pansharp](doc/figures/layout.png)

The finished block of run route-03 (commit 2caa19c), drawn by
`make layout-picture`: eight SRAMs in four rows of two with their pins facing
the two logic bands, the west channel and the spine between the columns, the
east column with the gain, injection and register units, and the Metal5 and
TopMetal1 power grid over the whole core.

The design is signed off: `make signoff` on a clean checkout gave SIGNOFF
PASS and the project's own checks passed. Section "Status" lists what was
not checked.

## Targets and results

The table gives each target of the specification against the result of run
route-03 (commit 2caa19c, sign-off run with --record), read from the sign-off
report and from the project's own checks. The run records in runs/ give the
history.

| Target | Specification | Result | Measured by |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV and 0.26 ns uncertainty | 8.70 ns (115 MHz) | worst slack +0.539 ns, total negative slack 0; +1.660 ns at fast | sign-off slack and corners |
| Hold at fast and slow, 50 ps uncertainty | no violation | worst slack +0.051 ns at fast, +0.195 ns at slow | sign-off slack and corners |
| APB clock pclk | 20 ns (50 MHz), asynchronous to clk | met; 8 of 8 crossing items pass | sign-off slack and crossings |
| Scan shift mode | 25 MHz on clk and pclk | met; 9 chains shift their patterns through on the final netlist | sign-off slack, `make final-scan-shift` |
| Full scan | every flop on a chain | 8,634 of 8,638 flops on 9 chains; the 4 reset synchronizer flops are off the chains (specification section 6) | floorplan check, scan shift |
| Clock gating | register banks and SRAMs behind gates | 1,443 sg13g2_slgcp_1 gates, 8 of them in the SRAM wrappers; 8,349 of 8,638 register bits behind a gate | synthesis netlist and log |
| Insertion delay at slow, clock pin to every flop and SRAM | at most 2.7 ns | clk 2.459 ns, pclk 1.065 ns | `make insertion-delay` |
| Input delay on pan and MS | 3.5 ns | met | sign-off slack |
| Output delay on the sharpened output | 4.3 ns | met | sign-off slack |
| APB input and output delay | 9 ns | met | sign-off slack |
| Outline | about 1.6 : 1 at 54% starting utilization | die 2,594.88 x 1,632.96 um, core aspect 1.60, 53.92% at the start of placement, 55.13% after it | floorplan and utilization checks |
| Pin sides | pan and MS west, output east, APB, interrupt and clocks north | 231 ports on their edges | floorplan check |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off routing and grid, floorplan check |
| Static IR drop | at most 3% per rail | VDD 0.084%, VSS 0.043% | sign-off ir |
| Gain-path latency | fixed, at most 13 cycles, equal in RTL and every netlist | 13 advances; the bench checks the pan-to-output latency exactly on the RTL and in gate simulation of the synthesized and final netlists | bench, sign-off gatesim |
| Throughput | one four-band pixel per cycle across a stripe | 1.0000 output pixels per cycle | bench workload run, sign-off goals |
| Size | about 33,000 cells (estimate), at most 66,000 | 56,708 cells after synthesis | sign-off size |
| DRC and LVS | clean, no waiver | no DRC marker with the kit's main and extra rules (density rules not run); LVS clean | sign-off drc and lvs |
| Power (no target) | | 65.91 mW at typical (1.20 V, 25 C), with the workload run's activity | sign-off power |

The flow's own timing after fill gives setup +0.173 ns at slow and hold
+0.045 ns at fast. The sign-off command extracts and times the block again
with its own settings, and its figures stand in the table.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test and the case check, the sign-off command's
function checks (lock, design, bench, coverage, mutants), the bench again
with the unit checks bound in, synthesis, the floorplan, scan replacement,
power grid and placement, the floorplan check, the early sign-off on the
placed DEF, the equivalence check of the placed netlist against the RTL, the
scan shift simulation through all nine chains, the four-state reset check of
the RTL and the utilization check. From an empty build folder it takes about
3.5 minutes on 8 threads.

`make signoff` rebuilds the block from a clean checkout to the hand-off views
and runs the sign-off command and the project's own checks: insertion delay,
floorplan, utilization, unit checks, and the scan shift and four-state reset
checks on the final netlist. It runs outside CI and takes about 50 minutes,
most of them in the DRC with the kit's extra rules. `make views` alone builds
the hand-off views in build/flow/views: GDS, abstract LEF, Liberty models at
the slow and fast corners, the netlist, SPEF at both corners and the SDC of
each mode.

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
| flow/         | layout scripts by stage |
| scripts/      | the project's own checks |
| tools/        | tool-specific make include, synthesis script and notes |
| signoff/      | sign-off configuration and locked limits |
| doc/          | specification, interface, integration notes, design review |
| runs/         | run table and run records |

## Status

The design is signed off. `make signoff` in a clean clone of commit
2053f7e rebuilt the block from an empty folder to the hand-off views in 47
minutes and ended in SIGNOFF PASS with all 30 checks that apply, the record
check among them, which holds the figures to runs/signoff.csv of run
route-03. The project's own checks of that target all passed: insertion
delay, floorplan, utilization, unit checks, and scan shift and four-state
reset on the final netlist. The rebuild reproduced the figures of route-03
exactly. The RTL is frozen at commit 5337ddb (specification section 10),
and no item is open, so signoff/ holds no pending list.

The points below were not checked, or hold with a limitation:

- The kit's density rules were not run, and the GDS carries no metal or
  Activ fill. The fill of the chip top must cover the block.
- The SRAMs are black boxes to DRC and LVS, and the power figure and the
  SRAM read timing rest on the kit's SRAM models as given.
- The sign-off rtl check left 782 of 28,282 compare points, all in the
  reciprocal correction of u_gain, to 20,000 random cycles rather than a
  proof. The project's own equivalence proofs, RTL to synthesis and
  synthesis to placement, left no point open.
- One mutant survives the sign-off mutant check: bit 1 of window_valid in
  u_pyr1 stuck at 1, which changes nothing at the ports. The unit checks of
  `make unit-checks` catch it (tb/README.rst, section 7).
- The synthesized block has 56,708 cells against the estimate of
  33,000 in the specification, within the limit of 66,000. LANES = 4 is
  built, because LANES = 2 (41,614 cells) halves the throughput.
- The clk insertion delay of 2.459 ns leaves 0.24 ns to the 2.7 ns budget.
- Scan covers 8,634 of 8,638 flops. The four reset synchronizer flops carry
  no scan bypass and are left off the chains (specification section 6).
