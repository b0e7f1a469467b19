.. ============================================================================
.. timing-02-scan-enable.rst    scan enable and capture timed in shift
.. ============================================================================

==============================================
timing-02: scan enable and capture in shift
==============================================

1. Change
=========

Release 2.0's shift constraints held scan_en high by case analysis, as the
func constraints hold it low. No path from scan_en was timed in either
mode, the capture cycles were timed only where the constant happened to
leave a functional path, and the Liberty models carried no arc on
scan_en. The shift constraints now leave scan_en free, with an input delay
of 0 ns min and 20 ns max on clk and, by -add_delay, on pclk, each counted
from the clock's mean register arrival like the scan ports. test_mode stays
held high. The constraints were run on a copy of the release 2.0 build
(final DEF and finish parasitics of run release-2.0), and only the two
shift models and the two shift hand-off SDC files of sign-off's cell
library were written again. The layout did not change.

2. Figures
==========

``make scan-enable`` times the finished layout in OpenROAD, one corner to a
session, with the finish stage's parasitics. It follows scan_en through
its buffers (1,679 on release 2.0) to 8,635 flop SE pins, 210 clock gate
test enables and two gates of the SRAM disable, and it times every flop D
pin, clock gate enable and SRAM input in shift. The table sets the figures
with the new constraints beside those with release 2.0's, in ns.

=====================================  ==============  ==============  ==============
Figure                                 Slow, 2.0 SDC   Slow            Fast
=====================================  ==============  ==============  ==============
scan_en setup at flop SE pins          untimed         +9.648          +15.987
scan_en hold at flop SE pins           untimed         +0.563          +0.180
scan_en setup at clock gate enables    untimed         +10.163         +16.188
scan_en hold at clock gate enables     untimed         +1.547          +0.561
Insertion delay, farthest load (late)  untimed         8.039           3.040
Insertion delay, nearest load (early)  untimed         0.528           0.197
Worst slew on the tree (limit 2.507)   -               0.988           0.337
Capture setup at flop D pins           -               +7.440          +8.950
Capture hold at flop D pins            -               +0.187          +0.051
Flop D pins without a setup check      486 (6 tied)    6 (all tied)    6 (all tied)
Clock gate enables without a check     8               0               0
SRAM inputs without a check            2,272           1,627           1,627
=====================================  ==============  ==============  ==============

The 480 untied D pins that release 2.0's constraints left untimed are the
SRAM read data registers, whose SRAMs the constant kept disabled. The
1,627 SRAM inputs still without a check were not traced pin by pin; the
check reports them and does not judge them. The worst setup of scan_en is the clk budget into a pclk flop
(u_regs.shadow_default_gain[8]), which only the 40 ns crossing bound holds.
Under its own clock the worst is +11.029 ns at slow, at u_gain.clockgate$_40.
The tree that design repair built is mostly a chain of sg13g2_buf_1, so the
farthest load is 8.039 ns from the port at slow. The figures equal the
sign-off run's for the same endpoints (9.647970 and 0.563086 ns at slow,
15.987007 and 0.179670 ns at fast, from its sta.tsv).

3. Sign-off
===========

``signoff run signoff/pansharp.toml --only timing -j 4`` on the copy of the
release 2.0 layout passed parasitics, electrical, corners, slack (42 of 42),
clocks, exceptions and constrained, and failed sdc on one item:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 319 s
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns against the mean clock arrival at slow_1p08V_125C)
   SIGNOFF FAIL pansharp (not signed off): 7 passed; failed: sdc

The locked limits give scan_en no budget, and they were not changed. The
port skew items of shift now cover 8,424 clk and 211 pclk port registers,
all within 0.15 ns of the mean (limit 1.2 ns), and port_buffers passed.
The run's figures changed against runs/signoff.csv: timed_endpoints rose
from 36,572 to 46,542 and excepted_endpoints from 845 to 18,583, since each
SE pin is reached from both clocks' budgets and the other clock's lies under
the crossing bound. The record check will flag both until the next release
run renews the file.

4. Views
========

The shift models of both corners now carry setup_rising and hold_rising
arcs of scan_en against clk and pclk, and the func models, with scan_en
held low, carry none. The hand-off SDC of shift writes the four input
delays with their reference pins. ``make check-handoff-sdc`` held the new
scan_enable group to the sign-off run above at both corners (+9.6480 and
+0.5631 ns at slow, +15.9870 and +0.1797 ns at fast, all within 0.01 ps).

The model comparison first failed the test_pins group by up to 0.89 ns.
In the model session the neighbour clocks launch scan_en into block clocks
of the other name, so the pclk budget was timed against the clk registers
as a same-clock path, and the flat block's worst setup is the crossing
bound, which ignores clock latency and which no arc can carry. scan_en is
now compared by launching clock, clk into clk and pclk into pclk. The shift
pairs of both corners and the func pair at slow then passed, 80 figures
within 10 ps, with scan_en's arcs within 5 ps of the flat block.

5. Bad inputs
=============

``make scan-enable`` failed on each of three bad inputs. Release 2.0's
shift constraints, with scan_en held high, failed 13 items at each corner:

.. code-block:: text

   FAIL  scan_en flop SE setup: no pin is timed
   FAIL  scan_en flop SE: 17270 checks untimed, first u_regr.product[1][31]$_DFFE_PP_/SCE
   FAIL  capture flop D: 486 pins without setup, 480 of them not tied, first u_csum.data_out[0]$_DFFE_PP_/D
   scan enable check slow: FAIL, 13 failed

A budget of 32 ns in place of 20 failed setup at slow and passed at fast:

.. code-block:: text

   FAIL  scan_en flop SE            setup slack   -2.352 ns at u_regs.shadow_default_gain[8]$_DFFE_PN0P_/SCE
   FAIL  scan_en clock gate TE      setup slack   -1.837 ns at u_regs.clockgate$_20/SCE
   scan enable check slow: FAIL, 2 failed

A missing parasitics folder stopped both sessions (missing .../slow.spef),
and the target failed. A copy of the shift hand-off SDC at slow with the
clk maximum at 20.005 ns failed the scan_enable setup group by 5.00 ps.

6. Not checked
==============

The models of the kit's cell library revision 0.1.4 and the func hand-off
SDC were not written again, and the func and 0.1.4 pairs of the model
comparison were not run on the new models. No slew check failed, so the
slew verdicts were not seen to fail. The typical corner is timed by
sign-off alone. The budget of 20 ns is the block's choice, and the top's
own tree and pad were not timed.
