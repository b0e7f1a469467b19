.. ============================================================================
.. trace-01-estimate-and-tree.rst    global-route estimate and clk tree traced
.. ============================================================================

========================================================
trace-01: global-route estimate and clk tree of grade-02
========================================================

1. Run
======

This run changes no layout. It reads the databases of release 2.0, whose
final DEF equals run grade-02's, and traces two figures of that run that were
left open: the global-route estimate, which read 0.58 ns below the routed
extraction (-0.659 against -0.079 ns, run record grade-02, section 2), and
the clk tree, which reaches the mean register 0.32 ns before release 1.4's.
The flow scripts and constraints were those of commit 8acb46e, and every
session ran on 4 threads.

``scripts/estimate_trace.tcl`` loads 6_route.odb with the global routes that
it keeps, which give the stage's estimate again exactly (-0.659 ns, TNS
-16.118 ns), and times the 60 worst paths of each group on that estimate and
then on exactly the same pins with the stage's own extraction (the
parasitics of 6_route, with the fill factor at slow, -0.079 ns). It writes the
estimate as SPEF, the global-route and routed length of every net by layer,
and, with ``TRACE_SWAP``, puts the extraction of one class of nets in place
of their estimate (``scripts/spef_subset.py``). ``TRACE_VARIANT`` changes an
estimate setting before the estimate is made. ``scripts/estimate_compare.py``
sets the two timings side by side. The same netlist carries both timings, so
every difference is one of parasitics.

``scripts/tree_dump.tcl`` walks the clk tree of a finished database with its
slow parasitics (those of 8_finish, scaled 1.12, no fill, as ``make
insertion-delay`` reads the sign-off parasitics), and
``scripts/tree_compare.py`` sets release 1.4's tree (the rebuild of commit
d9c998d) beside grade-02's.

2. Global-route estimate
========================

The estimate's 30 worst clk paths end in u_regr (exp_data, exp_address and a
clock gate), and 28 of them pass one net, _2346_, which remap19456 (an
sg13g2_inv_1 placed by repair at global route) drives from band A west to
five loads in band B beside the spine. Its global route runs 2,138 um, out
through the west channel and back, while the router drew it in 546 um
through the spine. The estimate gives it 323 fF and 2.4 kohm against the
extraction's 135 fF and 1.3 kohm, and its stage takes 2.17 ns instead of
1.10 ns. The lines below are from the estimate and the extraction of the
same path.

.. code-block:: text

   estimate     5   338.982    1.747    1.181    5.701 v remap19456/Y (sg13g2_inv_1)
                4    21.498    0.533    0.972    6.684 ^ rebuffer9031/Y (sg13g2_inv_1)
   extraction   5   151.081    0.778    0.624    4.750 v remap19456/Y (sg13g2_inv_1)
                4    17.665    0.290    0.462    5.216 ^ rebuffer9031/Y (sg13g2_inv_1)

The table gives the mean over these 30 paths of how much later the estimate
has each part (ns). The gap is the extraction's slack on the same pins less
the estimate's, and the detour column is the part of the data path on nets
whose global route is more than 1.5 times the routed length and 100 um
longer.

=====================================  ===========  ===========================
Part                                   Estimate's   Estimate's 30 worst, with
                                       30 worst     the extraction's resistance
=====================================  ===========  ===========================
Gap, slack on the same pins            1.678        1.449
Launch clock arrival                   0.224        0.090
Data path, cell delays                 1.279        1.364
Data path, wire delays                 0.336        0.106
Required time, later by                0.161        0.113
Data path on detoured nets             0.778        0.706
=====================================  ===========  ===========================

On the extraction's own 30 worst paths, none of which passes a detoured
net, the estimate reads a mean 0.12 ns below the extraction, and the worst
endpoint of the extraction, u_pyr2.clockgate$_14 at -0.079 ns, reads
+0.171 ns on the estimate.

Four parts of the estimate differ from the extraction, and the extraction of
each class of nets was put in place of its estimate to weigh them. The
table gives the estimate's worst slack, total negative slack and failing
endpoints (setup at slow) with each swap.

======================================================  ========  ========  =======
Estimate, with the extraction of                        WNS (ns)  TNS (ns)  Failing
======================================================  ========  ========  =======
no net (the flow's estimate)                            -0.659    -16.118   65
net _2346_ alone                                        -0.419    -1.063    7
32 signal nets whose global route is a detour           -0.309    -0.843    7
49,965 signal nets routed under 50 um                   -0.226    -0.978    11
2,552 clock nets                                        -0.597    -12.694   58
16,973 other signal nets                                -0.596    -8.724    32
detoured and short nets                                 +0.022    0.000     0
all but the detoured nets                               -0.084    -0.199    3
every net (the extraction)                              -0.079    -0.079    1
======================================================  ========  ========  =======

Detours. The global route of 32 signal nets is more than 1.5 times their
routed length. Thirteen of them cross both SRAM rows of the west column
(u_ring1 and u_hist, y 624 to 1008 um) from band A to band B, with pins
between x 415 and 965 um, most of them within 150 um of the spine (x 845 to
906 um), and most of the others run into the spine between the rows. The
global routes of the thirteen, 1.1 to 2.7 mm, go round through the west
channel or the east column, where the router drew 0.5 to 1.3 mm through
the spine. The global router found the
spine mouth full (its tightest area, 820.8 to 849.6 um by 892.8 to
921.6 um, at 121% of what detailed routing can fill), and the router found
room there. These nets alone hold the estimate's worst slack 0.35 ns down
and make almost all of its total negative slack. A full global route of the
same netlist, with every wire removed, gave -0.809 ns, so the detours are no
effect of the incremental route after repair.

Wire resistance. The estimate's resistance is 1.6 to 1.8 times the
extraction's at every net length (20.7 against 12.0 Mohm in all), because
the layer values of flow/settings.tcl give Metal2 2.54, Metal3 1.54, Metal4
0.63 and Metal5 0.68 ohm/um, where the extraction rules that sign-off uses
give 0.44 ohm/um on each (and the LEF 0.103 ohm/sq, 0.52 ohm/um at the
minimum width). Vias carry 20 ohm in both. Net _2564_ (2.35 mm in both
routes) shows it alone: 3.6 against 1.3 kohm, 0.52 ns on its stage.

Short nets. The estimate gives nets under 50 um 1.5 to 2.6 times the
extracted capacitance, because each pin is joined to its global-route cell
and every wire gains a cell of length, which is the estimate's treatment of
pins. Nets of 100 um and more whose global route is within 10% of the routed
length agree (estimate over extraction 0.80, 1.01 and 1.26 at the quartiles),
and long nets read 5 to 11% low, so the per-layer capacitance is not at
fault. The clock nets carry 47.3 pF against 31.7 pF and make the launch
clock 0.22 ns late on the worst paths, which the capture clock takes back to
within 0.06 ns.

The fill factor and the slow spread scale both sides alike (1.2208), and
the wires are on the same layers to within 20% of each layer's length
(global route against router: Metal2 641 against 802 mm, Metal3 1,360
against 1,411, Metal4 854 against 789, Metal5 907 against 837), so neither
the fill factor, coupling, nor the layer assignment makes the gap. The
global route has 430,189 vias against the router's 514,747.

3. Fix
======

The flow can correct the wire resistance. Setting the resistance column of
``layer_rc`` in flow/settings.tcl to the extraction rules' values (Metal1
6.875e-04, Metal2 to Metal5 4.4e-04 kohm/um, capacitances unchanged) was
measured on the grade-02 route database with ``TRACE_VARIANT``. The table
gives the estimate against the extraction.

======================================================  ========  ========  =======
Global-route estimate of 6_route                        WNS (ns)  TNS (ns)  Failing
======================================================  ========  ========  =======
layer resistance of flow/settings.tcl                   -0.659    -16.118   65
layer resistance times 0.6                              -0.511    -8.350    42
extraction rules' resistance                            -0.491    -7.294    35
extraction rules' resistance, detoured nets extracted   -0.086    -0.182    3
routed extraction                                       -0.079    -0.079    1
======================================================  ========  ========  =======

With the extraction's resistance the estimate stands 0.41 ns below the
extraction instead of 0.58 ns, and once the detours are taken out it comes
within 7 ps. The same values serve every estimate of the flow, so
placement, the tree builder and the repairs at each stage would change with
them. That was not measured and needs a rebuild to judge. The detours are a
question of the global router's capacity at the spine, which no estimate
setting reaches: ``set_global_route_estimate centers`` left the estimate
where it was (-0.659 ns), and the forecast from the extraction rules
(``set_extraction_rules_file``) gives nominal wires whatever the layer
values, and read 0.48 ns below a nominal extraction, like the layer values
(0.47 ns), because it follows the same detours. No change of the global
route was tried on a routed result.

4. Clk tree
===========

The table gives the two trees at slow with the finish parasitics, without
fill.

==========================================  ==============================  ==============================
Figure                                      Release 1.4                     Grade-02
==========================================  ==============================  ==============================
mean register arrival                       2.291 ns                        1.967 ns
earliest to latest register                 2.133 to 2.431 ns               1.816 to 2.084 ns
levels to a register                        8 to 11                         8 to 9
mean levels to a register                   9.44                            8.77
mean levels ahead of the clock gate         6.94                            6.08
mean arrival at the gate's clock pin        1.621 ns                        1.308 ns
mean from the gate's clock pin              0.670 ns                        0.661 ns
tree buffers                                2,093                           2,290
sg13g2_buf_16, buf_8, buf_4, buf_2          189, 207, 105, 1,592            228, 450, 359, 1,253
clock gates                                 201                             201
leaf nets                                   1,599                           1,691
mean sinks and length of a leaf net         5.3, 54 um                      5.0, 51 um
tree wire on Metal2 and Metal3              86 mm                           109 mm
tree wire on Metal4 and Metal5              131 mm                          108 mm
tree wire capacitance                       28.9 pF                         29.2 pF
SRAM clock pins                             1.802 to 1.931 ns               1.401 to 1.627 ns
tree builder's latency at build             1.949 to 2.147 ns               1.857 to 2.023 ns
==========================================  ==============================  ==============================

The whole 0.32 ns lies in the trunk ahead of the clock gates (0.313 ns),
and the local trees behind the gates are alike (0.670 and 0.661 ns, with
the same leaf clustering). Release 1.4's trunk is one level deeper: its
gates stand at levels 6 to 8 (42, 98 and 51 of them), grade-02's at level 6
(164). It is also weaker at the top, where release 1.4's second cell is an
sg13g2_buf_4 driving 1.4 mm (0.59 to 0.97 ns at level 3) and grade-02's an
sg13g2_buf_8 ahead of two sg13g2_buf_16 (0.50 to 0.79 ns). The tree wire is
217 mm in both. Release 1.4's tree rose 0.28 ns from the builder's own
figure to the extraction and grade-02's 0.06 ns, as the builder of release
1.4 timed nominal wires and grade-02's the filled slow wires, which are
above the extraction's. Release 1.4's flow at 8.00 ns gave 1.960 ns latest
without that change (run record grade-01), so the depth ahead of the gates,
which the builder chooses from the placement, makes most of the difference,
and the estimate the rest.

The insertion delay with the fill (2.282 ns) leaves 0.42 ns to the limit of
2.7 ns. Moves of the tree with the placement alone were 0.26 ns over three
seeds (run record route-04) and 0.35 ns between release 1.4 and grade-02,
whose RTL, floorplan and tree settings are the same, and release 1.4's tree
with the fill came to 2.625 ns. The limit can therefore be expected to hold
after the spare cells are added, but by less than the margin suggests: the
tree's depth ahead of the gates is the builder's choice from the placement,
and the 0.86 levels more of release 1.4 cost 0.31 ns, which would leave
about 0.1 ns. Spare cells that are registers add clock sinks
to the tree. ``make insertion-delay`` holds the limit with the fill on every
build, so a tree past it fails the build rather than the release.

5. Release 2.1
==============

The trace was repeated on the route database of release 2.1, which adds 83
spare cell groups and carries the extraction rules' layer resistance (commit
cce92aa). The inputs were copies of the release build's 6_route and 5_cts
databases and the parasitics of 6_route, and the flow scripts and
constraints were those of commit 9a27e20, unchanged for the route stage
since cce92aa. Every session ran on 4 threads.
``scripts/estimate_trace.tcl`` gives the stage's estimate after repair again
exactly (-0.523 ns, TNS -14.379 ns, 58 failing endpoints) and the extraction
with the fill factor at slow (+0.512 ns), so the estimate reads 1.035 ns
below the extraction at the worst endpoint. The route log's -0.600 ns before
repair is the first global route of the netlist before repair, which has no
extraction of its own. Its worst path (u_pyr2.horizontal_inner[28], 40
stages) passes no net over 300 fF, and it was not traced further.

The table sets the two releases side by side, with setup at slow and the
wire figures as the estimate against the extraction. Matched nets are those
of 100 um and more whose global route is within 10% of the routed length.

=======================================================  ==================  ==================
Figure                                                   Release 2.0         Release 2.1
=======================================================  ==================  ==================
worst slack, global-route estimate                       -0.659 ns           -0.523 ns
worst slack, routed extraction                           -0.079 ns           +0.512 ns
signal nets whose global route is a detour               32                  26
worst slack of the estimate, detoured nets extracted     -0.309 ns           +0.476 ns
wire resistance, all nets                                20.7 / 12.0 Mohm    15.8 / 12.2 Mohm
resistance ratio of matched nets (quartiles)             1.42, 1.57, 1.86    0.95, 1.07, 1.18
wire capacitance, all nets                               885 / 706 pF        897 / 725 pF
wire capacitance, clock nets                             47.3 / 31.7 pF      46.9 / 31.8 pF
=======================================================  ==================  ==================

Detours. Two nets carry almost the whole gap. All 30 worst clk paths of the
estimate run from u_seq.last_line[0] to u_regr's exp_data and exp_address
registers and a clock gate, and pass net _2356_, which _3024_
(sg13g2_nor2_2) drives from x 770, y 1022 um, just north of u_ring1, to
remap16713 at y 610 um, just south of u_hist. The estimate reads these paths
a mean 1.888 ns below the extraction, 1.065 ns of it on that one stage. Its
global route runs 2,009 um, out through the west channel (to x 36 um) and
back, where the router drew 662 um through the spine. The estimate gives it
366 fF and 1.31 kohm against the extraction's 153 fF and 1.02 kohm. The
lines below are from the estimate and the extraction of the worst path.

.. code-block:: text

   estimate     3   374.362    2.398    2.066    5.691 ^ _3024_/Y (sg13g2_nor2_2)
                               2.419    0.194    5.885 ^ remap16713/A2 (sg13g2_a21oi_1)
   extraction   3   161.681    1.087    1.117    4.520 ^ _3024_/Y (sg13g2_nor2_2)
                               1.095    0.078    4.598 ^ remap16713/A2 (sg13g2_a21oi_1)

With _2356_ extracted, the estimate's worst endpoint is u_in.ms_count[2]
(+0.012 ns, +1.138 ns extracted), behind net _1839_. Its driver, _2491_
(sg13g2_inv_1) at x 799, y 1026 um, has loads north of it and one in the
spine beside u_ring1 (rebuffer14727, x 859, y 883 um). Its global route runs
1,958 um round the west channel against the router's 360 um, and the stage
takes 1.628 ns at 258 fF instead of 0.940 ns at 96 fF.

Of the 26 detoured signal nets, 12 lie at the east end of the west column
and in the spine (x 648 to 893 um, y 569 to 1109 um) and cross or enter the
SRAM rows of u_ring1 and u_hist, with global routes of 259 to 2,009 um
against 130 to 987 um routed. The other 14 are local detours of 166 to 432
um against 63 to 233 um, spread over the block, and extracting them moves
neither the worst nor the total negative slack. One clock net
(clknet_0_u_inj__00062_, 288 against 186 um) also passes the criterion. The
global router's tightest area is again the spine mouth, 820.8 to 849.6 um by
864.0 to 892.8 um at 121% of what detailed routing can fill, one gcell south
of release 2.0's.

Both nets took their shape in repair. The first global route of 5_cts,
repeated on its own, gives -0.600 ns and TNS -16.819 ns as the log does.
There _2356_ is a 43 um net, and a buffer on it (rebuffer11697, 121 fF)
drives the branch across the SRAM rows to y 610 um, while _1839_ runs 785 um
to two loads of u_regr at y 603 um. Repair removed the buffer and rebuilt
the logic at the far end, and it put rebuffer14727 in the spine to drive
_1839_'s two far loads. The incremental route at the end of the repair
session then led both new branches round the west channel. Repair's last row
reads +0.505 ns before that route, and nothing in the flow times the
estimate after it but the log line.

The extraction of each class of nets was put in place of its estimate, as in
section 2. The table gives the estimate's worst slack, total negative slack
and failing endpoints (setup at slow) with each swap.

======================================================  ========  ========  =======
Estimate of release 2.1, with the extraction of         WNS (ns)  TNS (ns)  Failing
======================================================  ========  ========  =======
no net (the flow's estimate)                            -0.523    -14.379   58
net _2356_ alone                                        +0.012    0.000     0
nets _2356_ and _1839_                                  +0.476    0.000     0
26 signal nets whose global route is a detour           +0.476    0.000     0
50,538 signal nets routed under 50 um                   -0.312    -6.104    44
2,557 clock nets                                        -0.411    -8.449    50
16,655 other signal nets                                -0.276    -1.782    19
detoured and short nets                                 +0.542    0.000     0
all but the detoured nets                               +0.047    0.000     0
every net (the extraction)                              +0.512    0.000     0
======================================================  ========  ========  =======

Wire resistance. The fix shows. Over all nets the estimate's resistance is
1.30 times the extraction's instead of 1.73, and on matched nets its median
ratio is 1.07 instead of 1.57. By routed length the ratio now runs from 1.39
on nets under 10 um to 0.82 on nets of 1.6 mm and more, and follows the
global route's extra length (2.0 times the routed length under 10 um, 1.05
over 1.6 mm). The detoured nets are now slow for their capacitance alone
(_2356_ carries 3.0 times the routed length but 1.29 times the resistance),
and with them extracted the estimate comes within 36 ps of the extraction,
where release 2.0 stayed 0.23 ns below.

What is left. The 36 ps at the worst endpoint hides a spread pessimism that
lies on other paths. With the detours extracted, the estimate's worst
endpoint is u_pyr2.horizontal_inner[29] (+0.476 ns, +1.136 ns extracted),
and its 30 worst clk paths read a mean 0.645 ns below the extraction, in
cells (0.625 ns) spread over many stages of 0.17 ns or less. Nets under 50
um still carry 1.5 to 2.6 times the extracted capacitance, as in section 2,
and the clock nets 46.9 against 31.8 pF. Extracting the short nets with the
detours takes the estimate 30 ps above the extraction (+0.542 ns). On the
extraction's own 30 worst paths, which end at the data_out registers of
u_ring1, u_win, u_exp0 and u_exp1 and at two ring addresses of u_seq, and
pass no detour, the estimate reads a mean 18 ps above the extraction (-0.105
to +0.100 ns), and the worst endpoint, u_ring1.data_out[55] at +0.512 ns,
reads +0.575 ns.

Further fix. Two routes were tried on the estimate only with
``TRACE_VARIANT``, each after every wire was removed. A full global route of
the repaired netlist with the flow's settings gave -0.112 ns (TNS -0.251 ns,
4 failing). There _2356_ runs 756 um and _1839_ 324 um, but the route has 69
detoured nets of its own, among them the net of rebuffer11636/X (2,117
against 669 um, on 17 of its 30 worst paths). On release 2.0 the same route moved the other
way (-0.809 ns). A route without capacity limits (``global_route
-infinite_cap``) gave +0.138 ns with no detour, but it takes nets of 800 um
and more to 0.70 to 0.83 of their routed length and reads 1.24 times the
extracted capacitance at the median on nets whose length it matches, so it
forecasts no better. No further flow fix is justified by these figures. The
resistance fix has taken effect, and the remaining gap comes from two
branches that repair made and that the last incremental route detoured after
the last repair. No step times them again, the router did not follow them,
and the routed worst slack lies on paths where the estimate and the
extraction agree. The route log's figure after repair reads about 1 ns low
on this layout and does not forecast the extraction.

6. Not checked
==============

The resistance fix was measured on the estimate at global route only. Its
effect on placement, the tree builder, repair and the routed result was not
measured, and no layout was built with it. Why the global router finds the
spine full where the router has room was not traced (capacity by gcell,
halos and pin keep-outs). The trees were compared on the finish
parasitics without fill, and the spare cells' effect on the tree was not
built or timed. Grade-01's databases were deleted, so its tree could not be
set beside these two.

On release 2.1, the gap of the estimate before repair (-0.600 ns) was not
measured, because that netlist was never routed and extracted. Why the
incremental route at the end of repair detours the two branches where a full
route of the same netlist does not was not traced, nor whether repair saw
their global routes while it ran. The routes of section 5 were tried on the
estimate only, and the repair margin at global route (0.4 ns), which the
estimate's agreement on the extraction's worst paths bears on, was not
changed or rebuilt.
