.. ============================================================================
.. runs.rst    table of the layout runs
.. ============================================================================

==============
pansharp runs
==============

The table lists every run that decided something, with the stage it
reached. Slack is at the slow corner in func, hold at the fast corner, and
area is the standard-cell area with flops at their scan size. A dash marks a
figure that the stage does not produce.

===================  ========  ==========  =========  =========  ========  ========  =====  ===========
Run                  Commit    Stage       WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Cell area
===================  ========  ==========  =========  =========  ========  ========  =====  ===========
synth-01 (before)    d3dbaf0   synthesis   -          -          -         -         -      1.032 mm2
synth-01 (after)     c5114f3   synthesis   -          -          -         -         -      0.909 mm2
place-01             c5114f3   placement   +0.087     0          -         7         -      1.035 mm2
route-01             80c170d   sign-off    +0.496     0          +0.046    n/r       n/f    n/r
route-02             21ac3ad   sign-off    +0.500     0          +0.064    0         666    1.147 mm2
route-03             2caa19c   sign-off    +0.173     0          +0.045    0         0      1.153 mm2
route-04             6290b57   sign-off    +0.707     0          +0.075    0         0      1.142 mm2
views-01             5a81f20   views       +0.173     0          +0.045    -         -      -
views-02             bef0e94   views       +0.707     0          +0.075    -         -      -
release-1.0          5221607   sign-off    +0.707     0          +0.075    0         0      1.142 mm2
views-03             a1cb900   views       +0.707     0          +0.075    -         -      -
route-05             b8b4c49   sign-off    +0.707     0          +0.075    0         1      1.142 mm2
release-1.1          0377321   sign-off    +0.707     0          +0.075    0         1      1.142 mm2
eco-01               dad13aa   sign-off    +0.707     0          +0.075    -         1      1.142 mm2
release-1.2          a135fae   sign-off    +0.707     0          +0.075    -         1      1.142 mm2
power-02 enables     63d51ba   finish      +0.511     0          +0.065    0         -      n/r
power-02 root8       b4baf3c   finish      +0.602     0          +0.064    0         -      n/r
release-1.3          48d9b0a   sign-off    +0.705     0          +0.060    0         1      1.091 mm2
timing-01            a135fae   finish      +0.707     0          +0.075    -         n/r    n/r
views-04             d9ff25d   views       +0.705     0          +0.060    -         -      -
release-1.4          d9c998d   sign-off    +0.705     0          +0.060    0         0      1.091 mm2
grade-01             34efa95   finish      +0.324     0          +0.032    0         n/r    n/r
grade-02             27ba06e   finish      +0.581     0          +0.051    0         n/r    n/r
release-2.0          8acb46e   sign-off    +0.581     0          +0.051    0         0      1.133 mm2
trace-01             8acb46e   route       -0.659     -16.118    +0.054    0         -      -
timing-02            54a0d2b   sign-off    +0.582     0          +0.051    -         -      -
spare-01             cce92aa   finish      +0.540     0          +0.035    0         n/r    n/r
release-2.1          e9b9b6d   sign-off    +0.540     0          +0.035    0         0      1.149 mm2
eco-02               db90335   sign-off    +0.540     0          +0.035    -         0      n/r
eco-03               7f90e8f   ECO         +0.540     0          +0.038    -         n/r    n/r
release-2.2          e94377d   sign-off    +0.540     0          +0.038    -         0      1.149 mm2
===================  ========  ==========  =========  =========  ========  ========  =====  ===========

From route-01 on, WNS, TNS and hold are the flow's own figures after fill,
overflow is that of the final global route, DRC counts the sign-off
command's markers, and area is its cell area. The sign-off command's own
timing gave setup +0.828 ns and hold +0.065 ns for route-02, and +0.539 ns
and +0.051 ns for route-03, and +0.708 ns and +0.075 ns for route-04. The
views runs time the layout of the route run before them and add no layout
figure. release-1.0 is the clean rebuild of route-04 that `make signoff`
made for the release (run record route-04, section 5). Route-05 is route-04
with decap cells and fill; its figures are timed without fill, as sign-off
times it, and its one DRC marker is the kit's TopMetal2 density minimum,
which stays pending. release-1.1 is the clean rebuild of route-05 that
`make signoff` made for the release (run record route-05, section 5).
eco-01 is the functional ECO of release 1.2 on the routed database of
release 1.1. It reroutes only the nets that it touched, incrementally, so
it has no overflow figure of its own. release-1.2 is the clean rebuild of
eco-01 that `make signoff` made for the release (run record eco-01, section
8). n/r marks a figure that was not recorded, and n/f a check that did not
finish.

The power-02 rows are the two trial layouts of release 1.3 that were
finished: enables, whose final DEF is the release's, and root8, with
smaller clock tree roots, which was not taken (run record power-02). Their
figures are the flow's after finish, without fill. release-1.3 is the
clean rebuild that `make signoff` made for the release (run record
power-02, section 4).

timing-01 is the rebuild of release 1.2 from a clean clone of commit
a135fae, release 1.1 from its RTL and then the ECO, made to count the
endpoints of both releases (run record timing-01). It changes no layout,
and its figures are the flow's after the ECO, as for eco-01.

views-04 builds the hand-off views of the release 1.3 layout again with
the metal fill in their SPEF and models (run record views-04). Its figures
are the flow's, without fill; with the fill the block keeps +0.442 ns of
setup and +0.043 ns of hold. release-1.4 is the clean rebuild that `make
signoff` made for the release, whose final DEF equals release 1.3's. Its
DRC figure is that of the block's configuration, which no longer runs the
density deck; the density configuration's one marker, TM2.c, stays pending
there (run record views-04, section 6).

grade-01 is release 1.4's RTL and flow with the core clock at 8.00 ns, the
trial of the 125 MHz grade (run record grade-01), and grade-02 the closure
with the wire capacitance of the filled block in every estimate and
repair extraction (run record grade-02). Their figures are the flow's after
finish, without fill, and equal sign-off's timing check of each layout;
with the fill, grade-01 misses setup by 0.020 ns and grade-02 keeps
+0.299 ns. Neither ran DRC in the flow's folder, and their cell areas were
not recorded. release-2.0 is the clean rebuild that `make signoff` made
for the release, at 8.00 ns, whose final DEF equals grade-02's (run record
grade-02, section 6).

trace-01 traces the global-route estimate and the clk tree of release 2.0's
databases and changes no layout (run record trace-01). Its figures are the
global-route estimate after repair that it reproduces from the route
database, 0.58 ns below that database's own extraction (-0.079 ns).

timing-02 times release 2.0's layout with scan_en free in the shift mode
and changes no layout (run record timing-02). Its figures are sign-off's
timing check of that layout, func at slow and hold at fast, which failed
only on the budget of scan_en that the locked limits lack.

spare-01 adds the spare cells and the revision partners and takes the
estimates' wire resistance from the extraction rules (run record
spare-01). release-2.1 is the clean rebuild of it at commit e9b9b6d, whose
final DEF equals spare-01's byte for byte (SHA-256 f42c332d...).

eco-02 is the trial of a metal-only change of the ID revision from 0x0001
to 0x0002 on a copy of the release 2.1 layout, and is not released
(run record eco-02). Its figures are the flow's after the change, equal to
the release's, and its DRC figure is sign-off's. It reroutes the two
revision nets incrementally, with one neighbour that the router moved, so
it has no overflow figure.

eco-03 is release 2.2's metal-only change (eco/release_2_2.txt) on the
rebuilt release 2.1 layout of the working build, and release-2.2 its clean
build at commit e94377d, whose base DEF equals release 2.1's and whose ECO
DEF equals eco-03's byte for byte (run record eco-03). Their WNS and hold are
the ECO stage's, and the DRC figure and area are sign-off's. The change
reroutes only its own nets, so neither has an overflow figure.

Records: synth-01-enable-muxes.rst, place-01-first-placement.rst,
route-01-first-full-flow.rst, route-02-well-spacing.rst,
route-03-sign-off.rst, route-04-clock-tree-correlation.rst,
views-01-model-comparison.rst, views-02-model-comparison.rst,
views-03-handoff-sdc.rst, route-05-fill.rst, eco-01-stripe-done.rst,
power-01-analysis.rst, power-02-recovery.rst, timing-01-endpoints.rst,
views-04-fill.rst, grade-01-trial.rst, grade-02-closure.rst,
trace-01-estimate-and-tree.rst, timing-02-scan-enable.rst,
spare-01-spares-and-revision.rst, eco-02-metal-revision.rst,
eco-03-metal-release-2-2.rst.

power-01 analyses the power of release 1.2 from its sign-off run and the
workload run of the bench, and changes no layout, so it has no row in the
table.
