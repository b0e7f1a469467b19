.. ============================================================================
.. timing-01-endpoints.rst    endpoint count and ungated snapshot count
.. ============================================================================

=====================================================================
timing-01: endpoints of releases 1.2 and 1.3, ungated snapshot count
=====================================================================

1. Run
======

The sign-off run of release 1.3 reports 36,571 timed endpoints, against
39,031 for release 1.2 (runs/signoff.csv), and the synthesis of release
1.3 gives the 16 pclk bits of u_regs.snapshot_count no clock gate, although
u_regs did not change. Both were traced on the finished layouts and the
synthesized netlists of the two releases. The RTL, constraints and layout
stay as they are, and no sign-off figure changes.

The endpoints were counted with ``make endpoint-kinds`` (scripts/
endpoint_kinds.tcl), which reads a final DEF with the slow Liberty views in
OpenROAD, the timer of the sign-off command, and the SDC of each mode. A pin
is a setup endpoint where the timer finds a setup or recovery check with a
finite slack there, and a hold endpoint likewise for hold or removal. Every
data, scan and clear pin of the flops, both pins of the clock gates, every
SRAM input but the clock and every output port is listed, also where it
carries no check, as constant (case analysis or a tie cell) or unclocked,
together with any other pin that the timer keeps as an endpoint.

Release 1.3 was counted on the final DEF of the clean-clone build of commit
48d9b0a, the release build of run record power-02, whose SHA-256 equals
the one that its sign-off report records. Release 1.2 was rebuilt for this
run (section 2).

2. Release 1.2's database
=========================

Release 1.2 is the functional ECO of commit a135fae on the routed database
of release 1.1, so its final database is the ECO's, not that of the main
flow. Three earlier build folders on the build machine were examined and
none of them holds it. Two carry a synthesized netlist identical, byte for
byte, to that of release 1.3's release build (56,755 cells and 8,639
registers in the synthesis log). The third carries a synthesized netlist
identical to that of release 1.2's RTL, as the ECO synthesizes it (56,742
cells, 56,734 without the SRAMs as sign-off counts them), but it is a
layout of the main flow, not the ECO on release 1.1's layout, and stops
after the clock tree.

Release 1.2 was therefore rebuilt in a clean clone of commit a135fae with
``make eco-layout`` on 4 flow threads, which rebuilt release 1.1 from its
RTL and made the ECO on its routed database (7 minutes). The rebuild
agrees with the recorded figures of release 1.2 (run records eco-01 and
power-02):

==========================================  ===========  ============
Figure                                      Recorded     Rebuild
==========================================  ===========  ============
Placed cells without fill, decap and SRAMs  68,361       68,361
Clock gates in the final layout             1,443        1,443
Setup slack at slow, flow after the ECO     +0.707 ns    +0.707 ns
Hold slack at fast, flow after the ECO      +0.075 ns    +0.075 ns
==========================================  ===========  ============

3. Endpoints by kind
====================

The table gives the pins of each kind in the func mode at slow and how
many of them are setup and hold endpoints, for both releases. The SRAM
BIST pins and A_DLY are tied off in both modes and never carry a check.

==================================  =======  ======  ======  =======  ======  ======
Kind                                Pins     Setup   Hold    Pins     Setup   Hold
                                    1.2      1.2     1.2     1.3      1.3     1.3
==================================  =======  ======  ======  =======  ======  ======
register data (D)                   8,638    8,632   8,558   8,639    8,633   8,559
register scan data (SCD)            8,634    8,634   8,625   8,635    8,635   8,626
register scan enable (SCE)          8,634    0       0       8,635    0       0
register clear (RESET_B)            8,638    637     633     8,639    638     634
clock gate enable (GATE)            1,443    1,443   1,443   210      210     210
clock gate test enable (SCE)        1,443    0       0       210      0       0
SRAM A_ADDR, A_DIN, A_BM            1,096    613     613     1,096    613     613
SRAM A_MEN, A_WEN, A_REN            24       24      24      24       24      24
SRAM BIST pins and A_DLY            1,144    0       0       1,144    0       0
output ports but scan_out           88       88      88      88       88      88
scan_out ports                      9        9       0       9        9       0
other (unread SRAM read data,       35       0       0       34       0       0
antenna diodes, a buffer with
no load)
total                               39,826   20,080  19,984  37,363   18,850  18,754
==================================  =======  ======  ======  =======  ======  ======

The scan enable pins of the flops and the test enable pins of the gates
follow scan_en, which the func SDC holds at 0, so none of them is an
endpoint. 8,001 clear pins are tied high (registers without a reset), and
of the rest the four reset synchronizer flops have recovery but no removal,
because their clears come from rst_n and presetn, whose hold is false. The
nine SCD pins without a hold check are the chain heads, fed from scan_in,
which the SDC bounds by a maximum delay alone. Of the SRAM pins, 3 address
bits, 448 mask bits and 32 data bits are constant.

In the shift mode the same count gives the setup and hold endpoints below.
The SRAM inputs are unclocked or constant there, since the memories are
held off in shift, and so are 480 D pins fed from SRAM read data. The gates
of the eight SRAM wrappers are held constant too.

================================  ===============  ===============
Kind                              Setup, hold 1.2  Setup, hold 1.3
================================  ===============  ===============
register data (D)                 8,152, 7,835     8,153, 7,836
register scan data (SCD)          8,634, 8,634     8,635, 8,635
register clear (RESET_B)          633, 633         634, 634
clock gate enable (GATE)          1,435, 1,435     202, 202
output ports but scan_out         88, 0            88, 0
scan_out ports                    9, 9             9, 9
total                             18,951, 18,546   17,721, 17,316
================================  ===============  ===============

4. The sign-off figure
======================

``signoff help timing`` lists the checks that the timing is judged by
(setup, hold, recovery, removal, gating and pulse width, for each mode and
corner) but does not define the figure timed_endpoints. The count of
section 3 relates to it as follows, in both releases:

=========================================  ===========  ===========
Count                                      Release 1.2  Release 1.3
=========================================  ===========  ===========
setup endpoints, func at slow              20,080       18,850
setup endpoints, shift at slow             18,951       17,721
sum of the two                             39,031       36,571
sign-off timed_endpoints                   39,031       36,571
=========================================  ===========  ===========

The func count alone lies below the sign-off figure by the shift mode's
setup endpoints (18,951 and 17,721). The sum of both modes equals the
sign-off figure exactly in both releases, which is read here as the figure
counting each setup endpoint once for each mode, with no hold endpoint in
it. The endpoints under an exception (887 and 844 in sign-off) were not
counted here.

5. Cause of the fall
====================

The fall of 2,460 comes from the clock gate merge and the one register
that release 1.3 added, and from nothing else. ``make endpoint-kinds`` with
release 1.2's count as reference gives, in each mode:

.. code-block:: text

   kind                               setup old setup new    change  hold old  hold new    change
   clock gate enable (GATE)                1443       210     -1233      1443       210     -1233
   register clear (RESET_B)                 637       638        +1       633       634        +1
   register data (D)                       8632      8633        +1      8558      8559        +1
   register scan data (SCD)                8634      8635        +1      8625      8626        +1
   total                                  20080     18850     -1230     19984     18754     -1230
   differs  register clear (RESET_B)     u_seq.back_end_active$_DFFE_PN0P_/RESET_B    setup 0 to 1, hold 0 to 1
   differs  register data (D)            u_seq.back_end_active$_DFFE_PN0P_/D          setup 0 to 1, hold 0 to 1
   differs  register scan data (SCD)     u_seq.back_end_active$_DFFE_PN0P_/SCD        setup 0 to 1, hold 0 to 1

(func, rows without a change and the chain heads of the paragraph below
left out; shift gives the same changes, with 1,435 and 202 gate enables.)

* Release 1.2's layout has 1,443 gates, the 1,435 register gates of
  release 1.1's synthesis, on whose layout the ECO was made, and the 8 of
  the SRAM wrappers. Release 1.3's has 210, the 202 merged register gates
  and the same 8. The enable pins of the 1,233 gates that are gone are
  setup endpoints in both modes, which makes 2,466 fewer.
* The test enable pins of the gates are no endpoints in either mode,
  because the SDC holds scan_en at 0 in func and at 1 in shift. An
  estimate of about 2,468 from the enable and test enable pins of 1,234
  gates therefore does not hold. 1,234 is release 1.3's own merge (1,436
  register gates from synthesis became 202), and the gates that left the
  endpoint count are the enables of 1,233, once in each mode.
* The remainder is 6 endpoints more in release 1.3, traced to the one
  register it added, u_seq.back_end_active (the back-end window of
  specification section 10): its D, SCD and RESET_B pins, once in each
  mode. No other pin of a register, SRAM or port changed its count.

In func, nine SCD pins lost their hold check and nine others gained one,
because the chains were stitched anew and their heads, which take scan_in,
changed. This leaves the totals as they were.

6. The snapshot count
=====================

u_regs.snapshot_count loads on snapshot_counted, the AND of
snapshot_closed[1] and the inverted reset_request_seen, and this logic is
the same in the synthesis of releases 1.2 and 1.3. Synthesis turns the
enables of register banks into clock gates and splits each enable register
into banks of at most eight bits, one gate each. In release 1.2 the count
was split into banks of 6, 5 and 5 bits behind three gates. In releases
1.1 and 1.3 it stays a single 16-bit register at that step, the only
enable register wider than eight bits (1 of 1,644 in release 1.3), and the
step after it turns the enable back into a multiplexer in front of each
bit, so the bits get no gate. The synthesis log lines and stage files are
quoted in tools/excerpts.rst, section 4.

The change that decides it lies outside u_regs. Trials synthesized the RTL
of release 1.2 with one part of release 1.3's RTL change each, with the
project's synthesis script (``make synth`` with FLOW_DIR and RTL_FILES in a
build folder of their own). The table gives the clock gates that synthesis
inferred, the bits behind them, the bits with an enable that it left
without a gate, and the gates of the count.

=====================================================  =====  =====  =========  ==========
RTL                                                    Gates  Bits   No gate    Count
=====================================================  =====  =====  =========  ==========
release 1.1 (commit a135fae, rtl/)                     1,435  8,349  53         none
release 1.2 (commit a135fae, rtl/ with the ECO patch)  1,438  8,365  37         3 gates
release 1.3 (commit 48d9b0a)                           1,436  8,349  54         none
1.2 with the level-1 change (commit dc9baaf)           1,436  8,349  53         none
1.2 with u_ring_ctrl's live pixel and tap loads        1,438  8,365  37         3 gates
1.2 with u_pyr1's three loads                          1,436  8,349  53         none
1.2 with u_pyr1's vertical_load alone                  1,435  8,349  53         none
1.2 with u_pyr1's window_load alone                    1,436  8,349  53         none
1.2 with u_pyr1's horizontal_load alone                1,439  8,365  37         3 gates
=====================================================  =====  =====  =========  ==========

Either of the narrowed enables of u_pyr1's vertical pairs and window,
alone, leaves the count without a gate, while the horizontal pairs and the
ring's taps do not. The 54 bits without a gate in release 1.3 are release
1.2's 37, the 16 of the count and u_seq.back_end_active. Seeds 1, 2 and 3
of synthesis gave the same result as the default for both releases, so it
does not rest on the draw. The choice of bank sizes is left to synthesis,
which weighs cost and drive over the whole design, and the rule by which
it keeps this one register whole was not found.

Release 1.2's layout did not gate the count either. Its final DEF clocks
u_regs.snapshot_count[0] from the pclk tree (clknet_leaf_16_pclk, root
pclk), while u_regs.stripe_count[0] sits behind u_regs.clockgate$_8,
because the ECO kept release 1.1's netlist and took only the cones of two
registers from the synthesis of release 1.2. The three gates of release
1.2 existed only in its synthesized netlist, so no layout of any release
has gated the count, and the endpoint counts of section 5 do not depend on
it.

A trial that fixed the largest bank at eight bits in the synthesis script
gated the count on the release 1.3 RTL, but gave 1,086 gates in place of
1,436 and 56,217 cells in place of 56,755, which would change the layout.
It was not taken, and release 1.4 keeps the ungated count, whose 16 flops
take every pclk edge and hold their value through their data path.

7. Commands
===========

The runs were made in build folders outside the repository, here named
``$BUILD``, from clean clones of the repository.

.. code-block:: text

   # release 1.2 database (clone at a135fae, build/ linked into $BUILD)
   make eco-layout FLOW_THREADS=4
   # release 1.3 synthesis (clone at 48d9b0a)
   make synth FLOW_DIR=$BUILD/r13-synth FLOW_THREADS=4
   # trials: RTL of commit b1491fe with one file or one enable of 1.3
   make synth FLOW_DIR=$BUILD/trials/NAME/flow FLOW_THREADS=4 RTL_FILES="..."
   # seed and bank size trials: a copy of the synthesis script with that
   # one setting changed, run as the make target runs it
   # endpoint counts (main line, commit of the count script)
   make endpoint-kinds FLOW_DIR=$BUILD/flow FLOW_THREADS=4 \
       ENDPOINT_DEF=$BUILD/r12/build/eco/final/pansharp.def ENDPOINT_DIR=$BUILD/count/release-1.2
   make endpoint-kinds FLOW_DIR=$BUILD/flow FLOW_THREADS=4 \
       ENDPOINT_DEF=<release 1.3 build>/flow/final/pansharp.def ENDPOINT_DIR=$BUILD/count/release-1.3 \
       ENDPOINT_REFERENCE=$BUILD/count/release-1.2

Each count took 1.5 minutes for both modes, each synthesis 17 to 30
seconds. The last count ended as below:

.. code-block:: text

   setup endpoints 18850, hold endpoints 18754
   setup endpoints 17721, hold endpoints 17316
   setup endpoints of func and shift: 36571

Given an empty DEF, ``make endpoint-kinds`` stops with the timer's DEF
error and make exits 2.

8. Not checked
==============

* The sign-off command's own reckoning of timed_endpoints was not read.
  The relation of section 4 rests on the sum matching it exactly in two
  releases.
* The endpoints were counted at slow only. The fast corner reads the same
  netlist and SDC, but was not counted.
* The endpoints under an exception (sign-off's excepted_endpoints) were not
  counted.
* The rule inside synthesis that keeps the snapshot count whole in releases
  1.1 and 1.3 was not found. The trials change one enable at a time on the
  release 1.2 RTL and were not combined in other ways.
* The power of the ungated count was not measured. The bank size trial was
  not taken through layout or sign-off.
* The rebuilt database of release 1.2 agrees with run record eco-01 in the
  figures of section 2. It was not compared byte for byte with the
  database of release 1.2's own sign-off run, which is no longer kept.
