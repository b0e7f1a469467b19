--- a/rtl/pansharp.sv
+++ b/rtl/pansharp.sv
@@ -211,6 +211,9 @@
     .pan_pop            (pan_pop),
     .out_count          (out_count),
     .ms_rows            (ms_rows),
+    .out_valid          (out_valid),
+    .out_ready          (out_ready),
+    .out_eos            (out_eos),
     .snapshot_request   (snapshot_request),
     .snapshot_done      (snapshot_done),
     .event_stripe_done  (event_stripe_done),
--- a/rtl/pansharp_seq.sv
+++ b/rtl/pansharp_seq.sv
@@ -19,6 +19,11 @@
   input  logic [1:0]  out_count,
   input  logic [13:0] ms_rows,
 
+  // sharpened output handshake, for the stripe done event
+  input  logic        out_valid,
+  input  logic        out_ready,
+  input  logic        out_eos,
+
   // snapshot and events
   output logic        snapshot_request,
   input  logic        snapshot_done,
@@ -114,7 +119,21 @@
   end
 
   assign snapshot_request = (state == SNAPSHOT);
-  assign core_busy = (state != IDLE);
+
+  // A stripe is done when its last output leaves the block: the output that
+  // carries out_eos is accepted, on the second pass with two lanes. Until
+  // then the stripe is busy, so that STATUS.BUSY falls with STRIPE_DONE.
+  logic last_pass;
+  logic last_output_taken;
+
+  if (LANES == 2) begin : g_two_pass_done
+    assign last_pass = !band_pass;
+  end else begin : g_one_pass_done
+    assign last_pass = 1'b1;
+  end
+
+  assign last_output_taken = out_valid && out_ready && out_eos && last_pass;
+  assign core_busy = (state != IDLE) || out_valid || !last_pass;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -199,7 +218,7 @@
       event_stripe_done <= 1'b0;
     end else begin
       event_marker_error <= pop_now && (eol_error || eos_error || forced_end);
-      event_stripe_done <= last_advance;
+      event_stripe_done <= last_output_taken;
     end
   end
 
