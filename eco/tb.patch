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
