--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,40 +67,49 @@
 +test=crossings +case=race                                                                              385        rst_n in each of 32 cycles from the first pixel of a
                                                                                                                    stripe, across its snapshot and its marker error event,
                                                                                                                    then a shadow write while a commit is pending.
-+test=done_reset +case=short_stripe                                                                     569        One 12-line stripe seven times, each started by a core
-                                                                                                                   reset release. It runs whole, then rst_n cuts it four
-                                                                                                                   outputs before its end, then at cycles around the
-                                                                                                                   STRIPE_DONE crossing, and it runs whole again.
++test=done_reset +case=short_stripe                                                                     1,628      One 12-line stripe 20 times, each started by a core reset
+                                                                                                                   release. The sink holds its last two outputs and then
+                                                                                                                   its last one for 250 cycles each, first until it takes
+                                                                                                                   them, then until rst_n cuts the stripe. The stripe then
+                                                                                                                   runs whole, rst_n falls in each cycle from four outputs
+                                                                                                                   before its end to the cycle after irq rose, and it runs
+                                                                                                                   whole again.
 +test=commit_reset +case=race                                                                           243        Three 12-line stripes whose snapshot waits for pclk, each
                                                                                                                    with a commit inside the snapshot and rst_n after it, at
                                                                                                                    three points of the handshake. Each is followed by a
                                                                                                                    restart on the next stripe.
 ======================================================================================================  =========  =========================================================
 
-The runs take 4.5 ms of simulated time together. The sign-off command takes
-at most twelve runs, so the stall runs of the cases edges and mixed_heights
-share one entry, and so do the five cases of the cases test.
+The runs take 5.5 ms of simulated time together, and 3.3 to 4.0 s in the
+sign-off command's build of the bench. The sign-off command takes at most twelve
+runs, so the stall runs of the cases edges and mixed_heights share one
+entry, and so do the five cases of the cases test.
 
 The runs below are make targets outside the sign-off list, run in the
 simulator. The sign-off bench may not set LANES, and the other two runs are
 far longer than its time limit. The wall times are those of the build
-machine, with four simulator threads for the two-lane runs and one for the
-two long runs. All five passed. The two-lane and line-limit runs were made
-at commit 8772ff7. The count-wrap run was made at commit 7a1cf7f, with other
-jobs beside it, and was not repeated, because the later changes to the bench
-act only on a core reset after power-on, which that run does not assert.
+machine, with four simulator threads for the two-lane and line-limit runs
+and one for the count-wrap run. The two-lane and line-limit runs of release
+1.2 were made on the patched copies of the ECO (`make eco-bench-lanes2` and
+`make eco-bench-line-limit`), and passed. The count-wrap run passed at
+commit 7a1cf7f of release 1.1, with other jobs beside it, and was not
+repeated for release 1.2, so the wrap of STRIPE_COUNT has not been run with
+the event at the last acceptance.
 
 ==================  ==============================================================  ==========  ========  ======================================
 Target              Plusargs                                                        Time (us)   Wall      Stimulus
 ==================  ==============================================================  ==========  ========  ======================================
-bench-lanes2        +test=workload +case=workload                                   766         2 s       LANES = 2, both stripes passing twice,
+bench-lanes2        +test=workload +case=workload                                   766         1.9 s     LANES = 2, both stripes passing twice,
                                                                                                           two bands a pass
-bench-lanes2        +test=stalls +case=mixed_heights +seed=2                        941         1.4 s     LANES = 2, three stripes with stalls
-bench-lanes2        +test=pass_reset +case=short_stripe                             375         0.8 s     LANES = 2, rst_n twice in the second
+bench-lanes2        +test=stalls +case=mixed_heights +seed=2                        941         2.6 s     LANES = 2, three stripes with stalls
+bench-lanes2        +test=pass_reset +case=short_stripe                             382         0.7 s     LANES = 2, rst_n twice in the second
                                                                                                           pass of a 12-line stripe, each time
-                                                                                                          followed by a restart
-bench-line-limit    +test=line_limit +case=line_limit +timeout_us=200000            146,080     3.2 min   A 65,532-line stripe without pan_eos,
-                                                                                                          then a 12-line stripe
+                                                                                                          followed by a restart. The last
+                                                                                                          restart holds the last output of each
+                                                                                                          pass and pauses between the passes
+bench-line-limit    +test=line_limit +case=line_limit +timeout_us=200000            146,085     3.0 min   A 65,532-line stripe without pan_eos,
+                                                                                                          its last output held, then a 12-line
+                                                                                                          stripe
 bench-count-wrap    +test=count_wrap +case=short_stripe +timeout_us=6000000         4,874,732   86 min    65,538 stripes of 12 lines, each with
                                                                                                           two marker errors
 ==================  ==============================================================  ==========  ========  ======================================
@@ -133,6 +142,12 @@
 irq against IRQ_STATUS and IRQ_ENABLE in every pclk cycle  4.2
 STATUS bits, IRQ_STATUS and the three counts against the   4.2 to 4.4
 events the streams have caused
+STRIPE_DONE neither counted nor in IRQ_STATUS or irq       2.4, 4.4
+before the stripe's last output is accepted, and with
+LANES = 2 not before the last output of the second pass
+STATUS.BUSY high from output 32 of a stripe to the         4.2
+acceptance of its last output, and between the passes
+with LANES = 2
 No control output unknown                                  3.2
 =========================================================  ========================================
 
@@ -186,13 +201,18 @@
                 that left the snapshot counted or the error recorded must do the same. A shadow
                 write that reads back COMMIT_PENDING afterwards is copied by the pending commit,
                 so the next stripe runs on that set and not on the set at the commit.
-done_reset      The whole stripe records STRIPE_DONE once and raises irq. A reset four outputs
-                before the end records none. The cycles between that reset and the cycle in
-                which irq rose are halved until the first reset that leaves STRIPE_DONE recorded
-                is found. In every trial STRIPE_COUNT rises by at most one, IRQ_STATUS and irq
-                agree with it, and the outcome agrees with the step that the trials before it
-                show. The last stripe is counted once more, and every output up to each reset
-                is bit-exact.
+done_reset      While the sink holds the last two outputs and then the last one, with out_valid
+                high and out_eos on the last, IRQ_STATUS, STRIPE_COUNT and STATUS are read in
+                turn, 18 times in each 250-cycle hold. STRIPE_DONE, irq and the count show
+                nothing and BUSY reads 1. Once the sink takes the last output, STRIPE_COUNT rises
+                by exactly one and irq rises. A reset while the last output waits leaves the
+                stripe uncounted, and the next stripe is counted once. In each trial of the
+                sweep STRIPE_COUNT rises by at most one, IRQ_STATUS and irq agree with it, a
+                reset before the last output is taken records nothing, and the outcome changes
+                once, from not recorded to recorded, no later than the reset in the cycle after
+                irq rose.
+                The last stripe is counted once more, and every output up to each reset is
+                bit-exact.
 commit_reset    Each commit inside a snapshot reads back COMMIT_PENDING, which reads 0 in the
                 core reset that follows. A reset more than 10 cycles after the fourth pixel counts
                 the snapshot. A reset four cycles before the fourth pixel would be taken leaves
@@ -201,9 +221,16 @@
                 set and is counted once.
 pass_reset      With LANES = 2, rst_n while the second pass takes pan pixels and again while it
                 sends outputs. Each restart begins with a first pass (bands 0 and 1) and ends with
-                a second, bit-exact, and STRIPE_COUNT is left exact.
+                a second, bit-exact, and STRIPE_COUNT is left exact. In the last restart the
+                sink holds the last output of each pass for 250 cycles, and the second pass is
+                offered 250 cycles after the first has ended. Reads in all three spans show no
+                STRIPE_DONE, irq low and BUSY at 1, and STRIPE_COUNT rises by exactly one
+                after the second pass.
 line_limit      The first stripe ends after line 65,531 with out_eos on its last output, one
-                marker error is counted, and the next pixel starts the next stripe.
+                marker error is counted, and the next pixel starts the next stripe. The sink
+                holds that last output for 250 cycles, with the next stripe not yet offered,
+                while reads show no STRIPE_DONE and BUSY at 1. STRIPE_COUNT reads 1 after it
+                is taken.
 count_wrap      STRIPE_COUNT and SNAPSHOT_COUNT read 65,535, 0, 1 and 2 after stripes 65,535
                 to 65,538, and ERROR_COUNT stays at 65,535 from the 65,535th error on.
                 Background reads check every count in between.
@@ -252,7 +279,9 @@
 ================================
 
 Where the specification leaves a detail open, the bench takes the readings
-below.
+below. The cycle of STRIPE_DONE is not among them, because the interface
+specification, section 2.4, fixes it at the acceptance of the stripe's last
+output.
 
 =============================================================================  ==========================================
 Detail                                                                          Reading in the bench
@@ -280,10 +309,11 @@
                                                                                cycles of rst_n, so COMMIT_PENDING
                                                                                then reads 0 and the next stripe
                                                                                runs on the new set
-STRIPE_DONE of a stripe that rst_n cuts in its last three outputs              may be recorded, because the event may
-                                                                               be raised once the last output is in
-                                                                               the output buffer. A reset with four
-                                                                               or more outputs to go records none
+STATUS.BUSY at the start and the end of a stripe, seen through a synchronizer  either level from the first pixel
+                                                                               offered to output 32, and from the
+                                                                               acceptance of the last output until
+                                                                               the block is idle and its events have
+                                                                               settled
 Event of a stripe that rst_n abandons                                          recorded at most once, if the pclk
                                                                                side saw it (the event rule of the
                                                                                interface specification, section 4.4).
@@ -300,13 +330,31 @@
 of section 2 run them outside it, and CI runs only bench-lanes2 of them.
 The line-limit run uses a stripe with equal lines.
 
-The done_reset run places rst_n around the STRIPE_DONE crossing with
-out_ready always high. No run asserts rst_n while a stalled sink holds the
-last outputs of a stripe in the output buffer. A trial outside the bench
-list stalled the sink two outputs before the end of a 12-line stripe, and
-STRIPE_COUNT read 1 with irq high while those two outputs were still held,
-so a core reset at that point would cut outputs of a stripe that software
-has counted (section 5).
+Up to release 1.1 a trial outside the bench list showed that a sink
+stalled two outputs before the end of a 12-line stripe left STRIPE_COUNT at
+1 and irq high while those outputs were held. That trial is now the first
+hold of the done_reset run. `make eco-bench-frozen` runs done_reset of this
+bench in the simulator on the RTL of release 1.1, with +max_failures=12, and
+passes only if the run fails. It failed in the first hold, about 80 us into
+the run. Its first messages were these, with the repeated irq lines left
+out:
+
+::
+
+    BENCH FAIL: irq high while the sink holds the last 2 outputs of stripe 0 (at 77934.1 ns)
+    BENCH FAIL: irq high with IRQ_STATUS at most 100 and IRQ_ENABLE 001 (at 77953.1 ns)
+    BENCH FAIL: STRIPE_COUNT reads 1, expected the register value of 0 to 0 (at 77973.1 ns)
+    BENCH FAIL: STRIPE_COUNT reads 1 while the sink holds the last 2 outputs of stripe 0, expected 0 (at 77974.1 ns)
+    BENCH FAIL: STATUS.BUSY reads 0 while the sink holds the last 2 outputs of stripe 0 (at 78014.1 ns)
+
+The done_reset sweep places rst_n around the last output with out_ready
+always high, so a reset in the cycles just after a held last output is
+taken is not simulated. presetn while the last output waits is not
+simulated either. The bench holds STATUS.BUSY to 1 up to the acceptance of
+the last output and to 0 once the block is idle, so the cycle in which BUSY
+falls is not checked. With LANES = 2 no run asserts rst_n while the last
+output of the first pass waits, and the holds of the two-lane and
+line-limit stripes run only outside the sign-off bench.
 
 The snapshots of the commit_reset run are requested while pclk is stopped,
 as those of the configuration race are, so that the commit can be placed
@@ -319,10 +367,25 @@
 7. Surviving mutants
 ====================
 
-The sign-off mutant check (default seed) catches 29 of 30 mutants over all
-modules and 20 of 20 in control logic. One more mutant is set aside by the
-check's own rule as a change that shows only in scan mode, and is replaced in
-the draw. The table gives both, with the reason no port test can see them.
+`make eco-function` ran the sign-off command's lock, design, bench,
+coverage and mutant checks on the patched copies of release 1.2, with the
+default seed, and all five passed. The table gives the figures of that run.
+
+=====================  ========================================================
+Figure                 Result
+=====================  ========================================================
+Lines                  99.84% (1,239 of 1,241)
+Branches               99.83% (603 of 604)
+Mutants, all modules   29 of 30 caught, 1 set aside and redrawn
+Mutants, control       20 of 20 caught
+=====================  ========================================================
+
+The lines and the branch not reached are the default item of the state case
+in pansharp_seq.sv (lines 114 and 115), which no legal state code reaches.
+The draw is that of release 1.1, and none of its mutants lies in the lines
+that the ECO changed. The one survivor and the mutant set aside are those of
+release 1.1. The set-aside mutant shows only in scan mode, by the check's own
+rule. The table gives both, with the reason no port test can see them.
 
 ============================================  ===========  ==================================================
 Mutant                                        Verdict      Reason
@@ -338,9 +401,9 @@
 ============================================  ===========  ==================================================
 
 The bound checks of section 3 were written for these two mutants. They were
-run on copies of the RTL in a scratch folder that carry a mutant, first built
-with the sign-off command's bench options in Verilator, then with
-`make unit-checks UNIT_RTL_FILES=...` in the simulator. The table gives the
+run on release 1.1, on copies of the RTL in a scratch folder that carry a
+mutant, first built with the sign-off command's bench options in Verilator,
+then with `make unit-checks UNIT_RTL_FILES=...` in the simulator. The table gives the
 Verilator runs of the bench list that failed and the first message. In the
 simulator the first and third copies failed all 11 runs with the same
 messages.
@@ -377,3 +440,43 @@
 with the binds  29 of 30 caught, 1 set aside    20 of 20    fail, bench/inside at the two
                                                             bind statements
 ==============  ==============================  ==========  ================================
+
+8. Mutants of the ECO
+=====================
+
+Release 1.2 records STRIPE_DONE from one condition in pansharp_seq.sv,
+last_output_taken = out_valid && out_ready && out_eos && last_pass, which no
+drawn mutant reaches. `make eco-mutants` drops each term but out_valid in
+its own copy of the patched RTL under build/eco/mutants. The copies without
+out_ready and out_eos run the bench list with the unit checks bound, and the
+copy without last_pass runs bench-lanes2, because last_pass is a constant at
+the default LANES = 4. Each target passes only if a run fails, and
+bench-lanes2 stops at its first failed run, so its other two runs were
+repeated by hand on that copy. The table gives the failed runs and the first
+message of each copy, in the simulator.
+
+=====================  ===========  ==================  ================================================
+Mutated copy           Runs         Failed              First message
+=====================  ===========  ==================  ================================================
+out_ready dropped      bench list   1/12, done_reset    irq high while the sink holds the last output of
+                                                        stripe 0
+out_eos dropped        bench list   11/12, all but      irq high with IRQ_STATUS at most 000 and
+                                    registers           IRQ_ENABLE 111 (workload)
+last_pass dropped      two-lane     3/3                 irq high with IRQ_STATUS at most 000 and
+                                                        IRQ_ENABLE 111 (workload)
+=====================  ===========  ==================  ================================================
+
+The sign-off command's fault check planted the same three edits in a copy
+of the project, in a trial configuration, and ran the bench list in
+Verilator. It caught the first in done_reset and the second first in
+workload, with the same messages. The third passed every run of the bench
+list, so only bench-lanes2, outside the sign-off bench, catches a
+STRIPE_DONE at the end of the first pass.
+
+Two more copies were run once in the simulator with every failure printed.
+The RTL of release 1.1 failed pass_reset with LANES = 2 in all three spans
+of the last restart, BUSY among them between the passes. A copy of release
+1.1 that raises STRIPE_DONE 12 advances before the last advance failed the
+sweep of done_reset for the resets four, three and two outputs before the
+end. The checks that the held output stays offered and that no output is
+due between the passes were not seen to fail.
--- a/tb/pansharp_tb.sv
+++ b/tb/pansharp_tb.sv
@@ -28,6 +28,7 @@
   localparam int  STALL_LIMIT   = 40000;
   localparam int  COUNT_RANGE   = 65536;
   localparam int  MAX_LINES     = 65532;
+  localparam int  HOLD_CYCLES   = 250;
 
   // The pclk side ends a snapshot handshake within this many clk cycles
   // (four pclk cycles) after the stripe has started.
@@ -598,6 +599,11 @@
     return pan_base[stripe + 1] - pan_base[stripe];
   endfunction
 
+  // with two lanes a stripe is done at the end of its second pass
+  function automatic bit final_pass(int stripe);
+    return LANES != 2 || stripe % 2 == 1;
+  endfunction
+
   function automatic int pan_in_stripe(int stripe);
     int count = pan_taken - pan_base[stripe];
     return count < 0 ? 0 : count;
@@ -1133,6 +1139,10 @@
   int       out_block_left    = 0;
   bit       out_block         = 1'b0;
 
+  // the sink stops once hold_left outputs of stripe hold_stripe are left
+  int       hold_stripe       = -1;
+  int       hold_left         = 0;
+
   function automatic bit take_gap(inout int unsigned state, inout int left, input int percent);
     if (percent == 0)
       return 1'b0;
@@ -1407,11 +1417,13 @@
       close_window(1'b1);
     if (index == 32 && pixels > 128)
       busy_expect = HIGH;
-    if (index == pixels - 64)
+    if (index == pixels - 1 && final_pass(stripe))
       busy_expect = EITHER;
     stripe_out_count[stripe]++;
-    if (stripe_out_count[stripe] == pixels - 3)
+    if (stripe_out_count[stripe] == pixels && final_pass(stripe))
       expect_event(STRIPE_DONE);
+    if (stripe == hold_stripe && pixels - stripe_out_count[stripe] == hold_left)
+      out_block = 1'b1;
     out_index++;
     if (out_index == pixels)
       stripe_complete(stripe);
@@ -2473,21 +2485,78 @@
   endtask
 
   // ==========================================================================
-  // Test: core reset across the STRIPE_DONE crossing
+  // Held outputs
+  // ==========================================================================
+
+  // The sink stops with left outputs of the stripe still to go, fewer than
+  // it holds already.
+  task automatic hold_sink(int stripe, int left);
+    hold_stripe = stripe;
+    hold_left   = left;
+    out_block   = 1'b0;
+    while (!(out_block && stripe_pixels(stripe) - stripe_out_count[stripe] == left))
+      @(negedge clk);
+  endtask
+
+  task automatic release_sink();
+    hold_stripe = -1;
+    out_block   = 1'b0;
+  endtask
+
+  // IRQ_STATUS, STRIPE_COUNT and STATUS are read in turn for the given clk
+  // cycles while nothing of the stripe may be recorded. With offered set the
+  // sink holds an output, else no output is due. IRQ_ENABLE must enable
+  // STRIPE_DONE alone.
+  task automatic check_held(int stripe, int cycles, int count_before, bit offered);
+    logic [31:0] data;
+    int          start = clk_cycle;
+    int          reads = 0;
+    int          left  = stripe_pixels(stripe) - stripe_out_count[stripe];
+    string       where;
+
+    if (!offered)
+      where = $sformatf("between the passes of stripe %0d", stripe / 2);
+    else if (left == 1)
+      where = $sformatf("while the sink holds the last output of stripe %0d", stripe);
+    else
+      where = $sformatf("while the sink holds the last %0d outputs of stripe %0d", left, stripe);
+    while (clk_cycle < start + cycles) begin
+      read_register(IRQ_STATUS, data);
+      if (data[STRIPE_DONE])
+        fail($sformatf("IRQ_STATUS.STRIPE_DONE set %s", where));
+      if (irq)
+        fail($sformatf("irq high %s", where));
+      read_register(STRIPE_COUNT, data);
+      if (int'(data[15:0]) != count_before % COUNT_RANGE)
+        fail($sformatf("STRIPE_COUNT reads %0d %s, expected %0d", data[15:0], where,
+                       count_before % COUNT_RANGE));
+      read_register(STATUS, data);
+      if (!data[1])
+        fail($sformatf("STATUS.BUSY reads 0 %s", where));
+      if (offered && (!out_valid || out_ready || out_eos !== (left == 1)))
+        fail($sformatf("output not held %s", where));
+      if (!offered && out_valid)
+        fail($sformatf("out_valid high %s", where));
+      reads++;
+    end
+    $display("%0d reads of IRQ_STATUS, STRIPE_COUNT and STATUS in %0d cycles %s", reads, cycles, where);
+  endtask
+
+  // ==========================================================================
+  // Test: STRIPE_DONE at the acceptance of the last output
   // ==========================================================================
 
   // The only stripe of the case starts from the release of the core reset
   // before it. rst_n is asserted offset cycles after its first pixel is
   // taken, or, for a negative offset, once the stripe and its event are
   // done. The outputs are checked up to the reset, and STRIPE_COUNT then
-  // decides whether STRIPE_DONE was recorded. Cycles count from the first
-  // pixel.
+  // gives the number of STRIPE_DONE events recorded. Cycles count from the
+  // first pixel.
   task automatic done_trial(input int offset, output int last_output, output int irq_cycle,
-                            output bit recorded);
+                            output int counted);
     logic [31:0] data;
     int          first;
     int          count_before;
-    string       outcome;
 
     read_register(STRIPE_COUNT, data);
     count_before = int'(data[15:0]);
@@ -2514,23 +2583,60 @@
     irq_watch = 1'b0;
     irq_cycle = irq_seen_cycle >= 0 ? irq_seen_cycle - first : -1;
     read_register(STRIPE_COUNT, data);
-    recorded = (int'(data[15:0]) - count_before + COUNT_RANGE) % COUNT_RANGE != 0;
+    counted = (int'(data[15:0]) - count_before + COUNT_RANGE) % COUNT_RANGE;
     check_register(IRQ_STATUS);
     write_register(IRQ_STATUS, 32'h7);
-    outcome = recorded ? "recorded" : "not recorded";
-    $display("rst_n %0d cycles after the first pixel: %0d outputs, last output in cycle %0d, irq in cycle %0d, STRIPE_DONE %s",
-             offset, stripe_out_count[0], last_output, irq_cycle, outcome);
+    $display("rst_n %0d cycles after the first pixel: %0d outputs, last output in cycle %0d, irq in cycle %0d, STRIPE_COUNT up by %0d",
+             offset, stripe_out_count[0], last_output, irq_cycle, counted);
+  endtask
+
+  // The stripe starts from a core reset release. The sink holds its last two
+  // outputs, then its last one, while the registers are read. rst_n then
+  // cuts the stripe with its last output still held if cut is set, or else
+  // once the sink has taken it and the event is done.
+  task automatic stall_trial(input bit cut, output int counted);
+    logic [31:0] data;
+    int          count_before;
+    logic        irq_level;
+
+    read_register(STRIPE_COUNT, data);
+    count_before = int'(data[15:0]);
+    release_core_reset(0, 0);
+    hold_sink(0, 2);
+    check_held(0, HOLD_CYCLES, count_before, 1'b1);
+    hold_sink(0, 1);
+    check_held(0, HOLD_CYCLES, count_before, 1'b1);
+
+    if (!cut) begin
+      release_sink();
+      wait_stripe(0);
+      wait_events();
+    end
+    hold_core_reset();
+    release_sink();
+    wait_events();
+    pclk_wait(EVENT_PCLKS);
+    read_register(STRIPE_COUNT, data);
+    irq_level = irq;
+    counted = (int'(data[15:0]) - count_before + COUNT_RANGE) % COUNT_RANGE;
+    check_register(IRQ_STATUS);
+    if (irq_level !== (counted > 0))
+      fail($sformatf("irq %0b with STRIPE_COUNT up by %0d", irq_level, counted));
+    write_register(IRQ_STATUS, 32'h7);
+    if (cut)
+      $display("rst_n while the sink held the last output: STRIPE_COUNT up by %0d", counted);
+    else
+      $display("last output taken after the sink held it: STRIPE_COUNT up by %0d", counted);
   endtask
 
   task automatic test_done_reset();
     int last_output;
     int irq_cycle;
-    bit recorded;
+    int counted;
     int reference_last;
     int reference_irq;
-    int low;
-    int high;
-    bit high_seen = 1'b0;
+    int first_recorded = -1;
+    bit cut_seen       = 1'b0;
 
     load_case(case_list[0]);
     if (stripe_total != 1 || stripe_height[0] != 12) begin
@@ -2541,46 +2647,54 @@
     program_set(SET_A, 0);
     hold_core_reset();
 
-    // the whole stripe, for the cycles of its last output and of irq
-    done_trial(-1, reference_last, reference_irq, recorded);
-    if (!recorded || reference_last < 0 || reference_irq < 0) begin
-      fail($sformatf("the whole stripe gave last output in cycle %0d, irq in cycle %0d, STRIPE_DONE %0b",
-                     reference_last, reference_irq, recorded));
+    // the last outputs held by the sink, then taken
+    stall_trial(1'b0, counted);
+    if (counted != 1)
+      fail($sformatf("a stripe whose last outputs the sink held raised STRIPE_COUNT by %0d", counted));
+
+    // rst_n while the sink holds the last output
+    stall_trial(1'b1, counted);
+    if (counted != 0)
+      fail("STRIPE_DONE recorded for a stripe that rst_n cut while its last output waited");
+
+    // the next stripe whole, for the cycles of its last output and of irq
+    done_trial(-1, reference_last, reference_irq, counted);
+    if (counted != 1 || reference_last < 0 || reference_irq < 0) begin
+      fail($sformatf("the stripe after the cut one gave last output in cycle %0d, irq in cycle %0d, STRIPE_COUNT up by %0d",
+                     reference_last, reference_irq, counted));
       return;
     end
 
-    // rst_n while four outputs are still to leave, so that the last one has
-    // not reached the output buffer
-    low = reference_last - 4;
-    done_trial(low, last_output, irq_cycle, recorded);
-    if (recorded || irq_cycle >= 0)
-      fail("STRIPE_DONE recorded for a stripe that rst_n cut four outputs before its end");
-
-    // A reset in the cycle after irq rose repeats the whole stripe up to that
-    // cycle, so its STRIPE_DONE is recorded. The span between is halved until
-    // the first reset that leaves STRIPE_DONE recorded is found, and every
-    // trial must agree with the step that the trials before it show.
-    high = reference_irq + 1;
-    while (high - low > 1) begin
-      int middle = (low + high) / 2;
-      done_trial(middle, last_output, irq_cycle, recorded);
-      if (recorded != (irq_cycle >= 0))
-        fail($sformatf("rst_n %0d cycles after the first pixel: STRIPE_DONE recorded %0b, irq seen %0b",
-                       middle, recorded, irq_cycle >= 0));
-      if (recorded) begin
-        high      = middle;
-        high_seen = 1'b1;
-      end else begin
-        low = middle;
-      end
-    end
-    if (!high_seen) begin
-      done_trial(high, last_output, irq_cycle, recorded);
-      if (!recorded)
-        fail("rst_n in the cycle after irq rose for STRIPE_DONE, which was then not recorded");
-    end
+    // rst_n in every cycle from four outputs before the end to the cycle
+    // after irq rose. Each trial repeats the cycles of the one before up to
+    // its reset, so the outcome may change once, from not recorded to
+    // recorded, and never before the last output is taken.
+    for (int offset = reference_last - 4; offset <= reference_irq + 1; offset++) begin
+      done_trial(offset, last_output, irq_cycle, counted);
+      if (counted > 1)
+        fail($sformatf("rst_n %0d cycles after the first pixel: STRIPE_COUNT up by %0d", offset, counted));
+      if ((counted > 0) != (irq_cycle >= 0))
+        fail($sformatf("rst_n %0d cycles after the first pixel: STRIPE_COUNT up by %0d, irq seen %0b",
+                       offset, counted, irq_cycle >= 0));
+      if (last_output < 0 && counted > 0)
+        fail($sformatf("rst_n %0d cycles after the first pixel, before the last output was taken, and STRIPE_DONE was recorded",
+                       offset));
+      if (last_output >= 0 && last_output != reference_last)
+        fail($sformatf("rst_n %0d cycles after the first pixel: last output in cycle %0d, not %0d",
+                       offset, last_output, reference_last));
+      if (counted == 0 && first_recorded >= 0)
+        fail($sformatf("rst_n %0d cycles after the first pixel left STRIPE_DONE unrecorded, which rst_n %0d cycles after it recorded",
+                       offset, first_recorded));
+      if (counted > 0 && first_recorded < 0)
+        first_recorded = offset;
+      cut_seen |= last_output < 0;
+    end
+    if (!cut_seen)
+      fail("no reset trial came before the last output was taken");
+    if (first_recorded < 0)
+      fail("rst_n in the cycle after irq rose for STRIPE_DONE, which was then not recorded");
     $display("last output in cycle %0d, irq in cycle %0d, STRIPE_DONE recorded for rst_n from cycle %0d on",
-             reference_last, reference_irq, high);
+             reference_last, reference_irq, first_recorded);
 
     // a restart that runs to its end, counted once
     release_core_reset(0, 0);
@@ -2718,6 +2832,9 @@
   // ==========================================================================
 
   task automatic test_pass_reset();
+    logic [31:0] data;
+    int          count_before;
+
     load_case(case_list[0]);
     if (LANES != 2 || stripe_total != 2) begin
       fail("the pass reset run needs two lanes and a case of one stripe");
@@ -2743,12 +2860,32 @@
     $display("core reset at output %0d of the second pass", stripe_out_count[1]);
     hold_core_reset();
 
-    // both passes again, to the end
+    // both passes again, with the last output of each held and the second
+    // pass offered only after a pause, so that the stripe is busy and not
+    // yet done between them
     release_core_reset(0, 1);
+    pan_limit = pan_base[1];
+    write_register(IRQ_ENABLE, 32'h1);
+    write_register(IRQ_STATUS, 32'h7);
+    read_register(STRIPE_COUNT, data);
+    count_before = int'(data[15:0]);
+    hold_sink(0, 1);
+    check_held(0, HOLD_CYCLES, count_before, 1'b1);
+    release_sink();
+    wait_stripe(0);
+    check_held(0, HOLD_CYCLES, count_before, 1'b0);
+    pan_limit = pan_base[2];
+    hold_sink(1, 1);
+    check_held(1, HOLD_CYCLES, count_before, 1'b1);
+    release_sink();
     wait_stripe(1);
     check_settled();
     if (count_low[STRIPE_DONE] != count_high[STRIPE_DONE])
       fail("STRIPE_COUNT left open after the resets");
+    read_register(STRIPE_COUNT, data);
+    if (int'(data[15:0]) != (count_before + 1) % COUNT_RANGE)
+      fail($sformatf("STRIPE_COUNT %0d after both passes, expected %0d", data[15:0],
+                     (count_before + 1) % COUNT_RANGE));
   endtask
 
   // ==========================================================================
@@ -2768,11 +2905,25 @@
     end
     stretch(0, MAX_LINES, 1'b1);
     poll_on = 1'b1;
-    write_register(IRQ_ENABLE, 32'h7);
+    write_register(IRQ_ENABLE, 32'h1);
     open_stream(0, stripe_total - 1);
     pan_run = 1'b1;
     ms_run  = 1'b1;
-    run_stripes(0, stripe_total - 1);
+
+    // the long stripe alone, with its last output held
+    program_set(SET_A, 0);
+    pan_limit = pan_base[1];
+    hold_sink(0, 1);
+    check_held(0, HOLD_CYCLES, 0, 1'b1);
+    release_sink();
+    wait_stripe(0);
+    wait_events();
+    read_register(STRIPE_COUNT, data);
+    if (data[15:0] != 16'd1)
+      fail($sformatf("STRIPE_COUNT %0d after the line limit stripe, expected 1", data[15:0]));
+
+    write_register(IRQ_ENABLE, 32'h7);
+    run_stripes(1, stripe_total - 1);
     check_settled();
     read_register(ERROR_COUNT, data);
     if (data[15:0] != 16'd1)
