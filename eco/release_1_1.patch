Release 1.1 against release 1.0.2: the sticky accumulator saturation flag, status word bit 26.

diff --git a/rtl/ring_core_port.v b/rtl/ring_core_port.v
index 17c057b..113afe7 100644
--- a/rtl/ring_core_port.v
+++ b/rtl/ring_core_port.v
@@ -8,7 +8,7 @@ module ring_core_port (
   output reg        cfg_load,
   output reg [31:0] cfg_word,
   input      [31:0] status_word,
-  output reg [24:0] status_hold,
+  output reg [25:0] status_hold,
   output reg        status_request,
   input             status_ack       // ring_clk domain
 );
@@ -65,9 +65,9 @@ module ring_core_port (
 
   always @(posedge clk) begin
     if (rst)
-      status_hold <= 25'd0;
+      status_hold <= 26'd0;
     else if (status_start)
-      status_hold <= {status_word[25:10], status_word[8:0]};
+      status_hold <= {status_word[26:10], status_word[8:0]};
   end
 
 endmodule
diff --git a/rtl/ring_shifter.v b/rtl/ring_shifter.v
index e49feaa..099870f 100644
--- a/rtl/ring_shifter.v
+++ b/rtl/ring_shifter.v
@@ -9,14 +9,14 @@ module ring_shifter (
   output reg [31:0] update_word,     // held for the core, no reset
   output reg        update_request,
   input             update_ack,      // clk domain
-  input      [24:0] status_hold,     // clk domain, held while status_request is high
+  input      [25:0] status_hold,     // clk domain, held while status_request is high
   input             status_request,  // clk domain
   output            status_ack
 );
 
   reg        ring_rst_q;
   reg [31:0] shift_q;
-  reg [24:0] status_q;
+  reg [25:0] status_q;
 
   // RESET
   always @(posedge ring_clk) begin
@@ -66,14 +66,14 @@ module ring_shifter (
   // before the first copy arrives shows zeros rather than an unknown word.
   always @(posedge ring_clk) begin
     if (ring_rst_q)
-      status_q <= 25'd0;
+      status_q <= 26'd0;
     else if (status_request_sync)
       status_q <= status_hold;
   end
 
   assign status_ack = status_request_sync;
 
-  wire [31:0] status_word = {6'd0, status_q[24:9], ring_busy, status_q[8:0]};
+  wire [31:0] status_word = {5'd0, status_q[25:9], ring_busy, status_q[8:0]};
 
   // SHIFT REGISTER
   always @(posedge ring_clk) begin
diff --git a/rtl/ssa_accum.v b/rtl/ssa_accum.v
index 762e3b6..2052f4c 100644
--- a/rtl/ssa_accum.v
+++ b/rtl/ssa_accum.v
@@ -14,7 +14,8 @@ module ssa_accum #(
   output                res_tlast,
   input                 res_tready,
   output                stall_next,
-  output                group_done
+  output                group_done,
+  output                acc_sat      // sticky: a written or pushed entry had a clamped column sum
 );
 
   localparam COLUMNS = 2 * COLS;
@@ -211,6 +212,21 @@ module ssa_accum #(
     end
   endgenerate
 
+  // SATURATION FLAG
+  // Set on an edge that writes back or pushes an entry with any clamped column, which is a stage 3 entry
+  // that is valid in a cycle without stall. A stalled cycle writes nothing and sets nothing; the entry sets
+  // the flag on the edge that finally takes it. Only the core reset clears the flag.
+  reg acc_sat_q;
+
+  always @(posedge clk) begin
+    if (rst)
+      acc_sat_q <= 1'b0;
+    else if (stage3_valid & ~stall & (|stage3_overflow))
+      acc_sat_q <= 1'b1;
+  end
+
+  assign acc_sat = acc_sat_q;
+
   // RESULT FIFO
   // Two entries behind the output register with a threshold of one. The space flag rises in the cycle after
   // an entry is first kept and the stall copies freeze the pipeline one edge later, so one more result can
diff --git a/rtl/ssa_engine.v b/rtl/ssa_engine.v
index 5a71836..f8a3efa 100644
--- a/rtl/ssa_engine.v
+++ b/rtl/ssa_engine.v
@@ -99,6 +99,7 @@ module ssa_engine #(
   wire       act_tlast_error;
   wire       wgt_tlast_error;
   wire       group_done;
+  wire       acc_sat;
 
   ssa_sequencer u_sequencer (
     .clk              (clk),
@@ -127,7 +128,8 @@ module ssa_engine #(
     .set_ready        (set_ready),
     .act_tlast_error  (act_tlast_error),
     .wgt_tlast_error  (wgt_tlast_error),
-    .group_done       (group_done)
+    .group_done       (group_done),
+    .acc_sat          (acc_sat)
   );
 
   // FEEDER
@@ -252,7 +254,8 @@ module ssa_engine #(
     .res_tlast  (res_tlast),
     .res_tready (res_tready),
     .stall_next (stall_next),
-    .group_done (group_done)
+    .group_done (group_done),
+    .acc_sat    (acc_sat)
   );
 
 endmodule
diff --git a/rtl/ssa_ring.v b/rtl/ssa_ring.v
index 5be3160..c61d78d 100644
--- a/rtl/ssa_ring.v
+++ b/rtl/ssa_ring.v
@@ -10,13 +10,13 @@ module ssa_ring (
   input         rst,          // core registered reset, active high
   output        cfg_load,
   output [31:0] cfg_word,
-  input  [31:0] status_word   // bit 9 is replaced by RING_BUSY on the ring side
+  input  [31:0] status_word   // bit 9 is replaced by RING_BUSY on the ring side; bits 31:27 are zero
 );
 
   wire [31:0] update_word;
   wire        update_request;
   wire        update_ack;
-  wire [24:0] status_hold;
+  wire [25:0] status_hold;
   wire        status_request;
   wire        status_ack;
 
diff --git a/rtl/ssa_sequencer.v b/rtl/ssa_sequencer.v
index f547f33..41b2fbc 100644
--- a/rtl/ssa_sequencer.v
+++ b/rtl/ssa_sequencer.v
@@ -26,7 +26,8 @@ module ssa_sequencer (
   input         set_ready,
   input         act_tlast_error,
   input         wgt_tlast_error,
-  input         group_done
+  input         group_done,
+  input         acc_sat           // sticky accumulator saturation flag
 );
 
   // CONFIGURATION
@@ -255,7 +256,7 @@ module ssa_sequencer (
         wgt_error_q <= 1'b1;
       if (group_done)
         groups_done_q <= groups_done_q + 16'd1;
-      status_q <= {6'd0, groups_done_q, 1'b0, config_error_q, wgt_error_q, act_error_q, active_valid_q, pending_valid_q, config_count_q};
+      status_q <= {5'd0, acc_sat, groups_done_q, 1'b0, config_error_q, wgt_error_q, act_error_q, active_valid_q, pending_valid_q, config_count_q};
     end
   end
 
