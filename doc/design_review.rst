.. ============================================================================
.. design_review.rst    faults found in the plan and where each is covered
.. ============================================================================

=======================
pansharp design review
=======================

1. Scope
========

The plan was reviewed against the requirements before design work started,
and a second set of cases was read from the plan later. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Testbench runs are named by their plusargs, and layout
runs by their record in runs/.

2. Findings
===========

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - In the burst of level-2 row R, u_win needs four accesses in four
       advances, which leaves no slot for MS writes, and a late MS row
       deadlocks the advance.
     - high
     - Word 0 of the expansion row is copied in the update lines, so the
       burst needs three accesses in four. MS row R must be offered before
       line 4R + 9, and the MS writer works in stalls.
     - bench runs test=workload and test=ms_timing; the schedule assertions
       in u_regr and pansharp_sram
   * - DR-02
     - The window of statistics row 0 (rows 2, 1, 0, 1, 2) cannot be formed
       from stored sums, because row 2 arrives only in its own burst.
     - high
     - The burst of row 2 uses the stored sum of rows 1, 0, 1 and adds the
       new row twice. The sums after it are rebuilt from u_win.
     - every bench run compares the top lines of every stripe; case edges
       has strong vertical structure in its first 24 lines
   * - DR-03
     - A core reset alone leaves MS out of line with pan, and the block
       takes the next pan pixel as (0, 0).
     - high
     - Both inputs restart at a stripe start after rst_n, both readies stay
       low until the synchronized release, and IRQ_STATUS.CORE_RESET
       records the reset.
     - bench runs test=core_reset and test=crossings (rst_n in every cycle
       of a stripe start)
   * - DR-04
     - A two-entry buffer behind a registered advance allows two advances
       in three.
     - medium
     - The pan and output buffers hold three entries.
     - bench run test=workload, FIGURE output_pixels_per_cycle
   * - DR-05
     - Toggle crossings invent events after a reset of one side.
     - medium
     - Events cross as level request and acknowledge pairs counted on a
       rising request, and a captured snapshot stays provisional until its
       acknowledge has held for three clk cycles.
     - bench runs test=core_reset, test=apb_reset and test=crossings (rst_n
       across the snapshot and the marker error request)
   * - DR-06
     - A stripe that starts between two configuration writes runs on a set
       that nobody wrote.
     - medium
     - Shadow registers with a commit, a snapshot per stripe and
       SNAPSHOT_COUNT.
     - bench runs test=config_race and test=crossings (a shadow write while
       a commit is pending)
   * - DR-07
     - Short or uneven stripes read rows that do not exist or offset MS.
     - medium
     - Heights are multiples of 4 from 12 to 65,532 lines. Misplaced
       markers are flagged and ignored.
     - bench runs test=markers and the 12-line and mixed-height cases, and
       make bench-line-limit (65,532 lines without pan_eos)
   * - DR-08
     - Band B was overfull, u_seq had no region, and MS crossed an SRAM row
       twice.
     - medium
     - A region for each unit, the MS FIFO in band B west, and the
       interpolation in band A east.
     - run record place-01 (band fill with the regions as fences, and the
       250 um extension) and the floorplan check, whose region, channel and
       port-register rules pass on every placed block
   * - DR-09
     - Back-to-back SRAMs abut and break Metal2 spacing and well rules.
     - medium
     - A gap of 2 um between back-to-back pairs, a keep-out of 10 um along
       every pin edge, and rows cut 4 um from the SRAM ends.
     - DRC of the sign-off command. The first complete run (run record
       route-02) found no marker at the gap or the pin edges, but NWell and
       nBuLay spacing markers at the SRAM ends, where the rows were cut
       only 1 um away. Run record route-03 gives the result with 4 um. The
       floorplan check holds the gap and the keep-outs.
   * - DR-10
     - The plan counted utilization over the core less the macros, while the
       tools count cells and macros over the core.
     - medium
     - Utilization is counted as the tools count it, 54% at the start of
       placement.
     - the utilization check, which holds the floorplan check's figure to
       the sign-off command's on the placed block (55.13% and 55.13%), and
       the floorplan check, 53.92% at the start of placement
   * - DR-11
     - A core reset alone cuts an output stripe that has no start marker,
       so a compressor that is not reset joins it to the next stripe, and
       out_valid falls asynchronously under a running compressor clock.
     - medium
     - The integration notes require the top to reset this engine's
       compressor channel with rst_n and to discard the partial stripe.
     - integration notes section 4; bench run test=core_reset checks that
       the output restarts at pixel (0, 0)
   * - DR-12
     - presetn just before the capture of a snapshot clears the committed
       set bit by bit, and the core still sees the old acknowledge for up to
       two edges, so it captures a torn set.
     - high
     - The core keeps a captured set as provisional until its synchronized
       acknowledge has stayed high for three more clk cycles, and captures
       again after a new acknowledge if it falls.
     - bench run test=apb_reset (presetn during a snapshot)
   * - DR-13
     - presetn while an event's acknowledge is still crossing clears the
       edge history, so the request that is still high counts a second
       time after the release.
     - medium
     - After presetn a request that is already high is acknowledged without
       being recorded, and counting resumes once the filled synchronizer
       has shown it low. The snapshot request is outside this rule.
     - bench run test=apb_reset (presetn at a stripe end)
