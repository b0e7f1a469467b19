.. ============================================================================
.. route-05-fill.rst    fill, density rules and timing with fill
.. ============================================================================

=====================================================
route-05: filled block under the kit's density rules
=====================================================

1. Run
======

The layout of route-04 was finished again with decap cells in the rows, and
its GDS was filled on Metal1 to Metal5, TopMetal1, Activ and GatPoly
(`make gds`, flow on 8 threads, fill 4.4 minutes). Placement, clock tree and
routing are those of route-04, and the final DEF differs only in the filler
cells. The sign-off command ran with the kit's density rules
(`[decks] density = true`) for the first time. The figures of sections 3 and
4 come from `make density` and `make fill-timing` on this layout, those of
section 5 from the sign-off runs.

2. Cause and fix
================

The kit's density deck was first run on the route-04 GDS as it stood, with
no fill. Measured over the die, Activ was 32.95% against the global minimum
of 35%, Metal1 26.9%, Metal2 to Metal5 15 to 18% against 35%, TopMetal1 13%
against 25%, and the windows of the east half held 1 to 4% of Metal2.
GatPoly (24%) met its minimum.

Activ and Metal1 could not be raised by fill, because the rows cover the
core and no device-layer fill may stand over a cell. The rows held plain
filler cells, whose Activ covers 37% of their area against 49% in an
sg13g2_decap_4, and whose Metal1 is the rails alone. The finish stage now
fills every gap of four sites or more with sg13g2_decap_4 (224,307 cells),
then runs the router's check and turns any decap that breaks spacing to a
routed wire back into sg13g2_fill_4. The check found no such decap. An
earlier note of the flow had barred decaps for rule M1.b, but that rule was
met by decaps placed after routing on this layout (section 5). With decaps
Activ reached 37.6% and Metal1 40.6%.

Metal fill is drawn into the GDS by flow/fill.py, as plain shapes in the
top cell on purpose 22. A first trial used 4 um squares at 1.2 um from each
other and 1.0 um from any drawn shape. It reached only 27.4% on Metal2,
29.7% on Metal3, 30.3% on Metal4 and 33.7% on Metal5, with a lowest Metal2
window of 16.8%, because nearly every cell pin carries a via pad and the
1 um keep-out around the pads left few places for a square in the logic.
The fill now places squares of 4, 2 and 1 um, each size on the space that
the larger ones left, 0.45 um from any drawn shape and 0.45 um apart (the
kit's minimum is 0.42 um for both). Metal1 to Metal4 stay off the SRAMs,
which use those layers, every layer keeps 3 um from the pins and 1 um from
the outline, and TopMetal1 takes 5 um squares 3 um apart and 3.5 um from
its grid. Activ and GatPoly fill stand only outside the cells, 1.1 um from
any cell's outline, in the margin of the core and the SRAM halos.

TopMetal2 belongs to the top and stays empty, so the kit's global minimum
of 25% on TopMetal2 (TM2.c) cannot be met by the block. It stands in
signoff/pending.

3. Density
==========

The table gives the density of each layer over the die of 2,594.88 x
1,632.96 um, drawn and fill shapes together, from `make density`. Windows
are 800 um squares stepped by 400 um, with one more row and column along the
upper and right edges (24 windows).

==========  ========  ========  ==============  ===============  ========
Layer       Global    Limits    Lowest window   Highest window   Limits
==========  ========  ========  ==============  ===============  ========
Activ       38.94%    35-55%    38.08%          40.88%           25-65%
GatPoly     24.15%    15%-      20.44%          33.64%           none
Metal1      42.25%    35-60%    40.08%          47.27%           25-75%
Metal2      41.90%    35-60%    33.24%          69.59%           25-75%
Metal3      41.69%    35-60%    32.22%          68.57%           25-75%
Metal4      48.66%    35-60%    41.29%          68.24%           25-75%
Metal5      53.06%    35-60%    48.11%          62.53%           25-75%
TopMetal1   33.80%    25-70%    33.59%          34.31%           none
TopMetal2   0.00%     25-70%    0.00%           0.00%            none
==========  ========  ========  ==============  ===============  ========

The global figures equal those that the kit's deck printed in sign-off to
0.01%. A first version of the report read Metal1 at 50.13%, because the area
of the merged shapes counted overlapping cell shapes twice; it now sums the
area tile by tile. The highest windows of Metal2 to Metal4 (68 to 70%) keep 5
points below the window maximum of 75%. Metal5 is 7 points under its global maximum of 60%.

4. Timing with fill
===================

OpenROAD's extractor, which sign-off runs, skips fill. Two extractions of
the route-04 DEF showed it: 21,280 fill boxes added to the database as
fill objects gave a SPEF equal to the one without them, while the same
boxes added as VSS shapes raised the total net capacitance by 1.59 pF.
Sign-off's timing therefore holds no fill, and the SPEF of the views holds
none either.

`make fill-timing` adds the 1,015,465 metal fill shapes of the GDS to a copy
of the database as VSS shapes, extracts it with the same rules, and times
the block with and without them, each corner in a session of its own. Fill
taken as grounded gives each net at least the capacitance of floating fill,
so the setup slack with fill is a lower bound of the real one. Hold, which
also depends on the clock arrivals, has no such bound. Total net
capacitance rose by 8.7%, from 590.1 to 641.3 pF at nominal.

The table gives the worst slack in ns. Without fill the figures equal
sign-off's (section 5) within 1 ps. TNS is zero in every row.

================================  ========  ========  ========  ========
Cell library, fill                Setup     Hold      Setup     Hold
                                  slow      slow      fast      fast
================================  ========  ========  ========  ========
0.1.3, no fill (func)             +0.707    +0.248    +1.662    +0.075
0.1.3, fill (func)                +0.579    +0.250    +1.611    +0.075
0.1.3, no fill (shift)            +3.482    +0.248    +7.596    +0.075
0.1.3, fill (shift)               +3.248    +0.250    +7.515    +0.075
0.1.4, no fill (func)             +0.372    +0.220    +1.639    +0.050
0.1.4, fill (func)                +0.282    +0.233    +1.586    +0.056
0.1.4, no fill (shift)            +3.405    +0.207    +7.523    +0.060
0.1.4, fill (shift)               +3.170    +0.237    +7.442    +0.059
================================  ========  ========  ========  ========

Fill costs func 128 ps of setup slack at slow and 52 ps at fast, and moves
hold by 2 ps or less. Revision 0.1.4 of the cell library, the kit's own,
takes a further 297 ps of setup slack at slow and 19 ps of hold at fast from
the filled block. Both stay positive.

The nets whose capacitance grew most are long nets of the band logic and
the clock tree. Two clock nets are among them, so fill also moves the clock
arrivals, which the hold figures above include.

=======================  ========  ========  ========
Net                      Without   With      Growth
=======================  ========  ========  ========
net123                   162.4 fF  250.2 fF  54.0%
net8251                  228.2 fF  306.7 fF  34.4%
clknet_1_0_0_clk         349.8 fF  426.5 fF  21.9%
clknet_4_6__f_clk        159.3 fF  233.5 fF  46.6%
net5637                  187.5 fF  253.7 fF  35.3%
net5629                  214.5 fF  278.6 fF  29.9%
sram_tap9141             98.9 fF   161.7 fF  63.5%
net4857                  309.6 fF  371.0 fF  19.8%
=======================  ========  ========  ========

5. Sign-off
===========

The decks, routing and antenna checks of the sign-off command first ran on
the filled layout of the working build, before the pending list held TM2.c
(`signoff run --only drc,lvs,routing,antenna`, DRC 55 minutes). The DRC ran
862 rules of the kit's main and extra decks and its density deck, and found
the one TopMetal2 marker alone. LVS read the filled GDS and found no open or
short.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 62 s
   PASS  lvs          10 of 10 items passed, 1167 s
   PASS  routing      6 of 6 items passed, 1540 s
   FAIL  drc          3 of 4 items passed, 3313 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp

The deck's own log gave the global figures of section 3, and its report held
no marker of rule M1.b, so the decaps placed after routing are clean here.

Release 1.1 then took a clean clone of commit 0377321, which adds the
pending row for TM2.c, through `make signoff` (75 minutes). The final DEF was
the same, byte for byte, as that of the working build, and the figures of
sections 3 and 4 came out the same. Every own check of the target passed:
insertion delay, floorplan (9 rules), utilization, the unit checks (12 runs),
the scan shift through 9 chains and the four-state reset check on the final
netlist, the abstract check, the model comparison (100 figures), the
line-limit bench run, the timing with fill and the hand-off SDC (4 sessions).
The sign-off command ended as below. The record check passed without a new
recording: only power moved, from 65.28 to 65.36 mW, because of the decaps.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 412 s
   PASS  lvs          10 of 10 items passed, 1036 s
   OPEN  drc          3 of 4 items passed, 2863 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN pansharp (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

`signoff run --release` on the same build (24 minutes) allows nothing open,
so the pending TM2.c row fails it. Its DRC left out the kit's extra rules,
which the run above had passed, and ran the density rules. Every other check
passed.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1257 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1297.44, 816.48) in pansharp [open: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1457 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pansharp (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

6. Not checked
==============

The fill's capacitance is bounded from below by grounded fill, but floating
fill was not extracted, since no extractor here models it. The fill shapes
are not in the database, so the sign-off routing check, which traces fill
for shorts, does not see them; DRC and LVS read them from the GDS. The SRAMs
stay black boxes to DRC and LVS, and their own density is counted as drawn.
