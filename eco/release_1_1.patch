Release 1.1 against release 1.0.2: the sticky accumulator saturation flag in status word bit 26, with its reference model and testbench tests.

diff --git a/model/ssa_model_pkg.sv b/model/ssa_model_pkg.sv
index 4fd0539..d447c1a 100644
--- a/model/ssa_model_pkg.sv
+++ b/model/ssa_model_pkg.sv
@@ -107,6 +107,7 @@ package ssa_model_pkg;
     bit act_tlast_err;
     bit wgt_tlast_err;
     bit cfg_err;
+    bit acc_sat;
     int groups_done;
     int groups_planned;
     bit group_reporting;             // first result of a group taken, last not yet
@@ -115,6 +116,8 @@ package ssa_model_pkg;
     longint clamped_high;            // additions clamped to 2^31 - 1
     longint clamped_low;             // additions clamped to -2^31
     longint landed_on_limit;         // additions that end exactly on a limit unclamped
+    longint clamped_written;         // entries written back with a clamped column
+    longint clamped_pushed;          // entries pushed to the results with a clamped column
 
     function new();
       reset();
@@ -141,6 +144,7 @@ package ssa_model_pkg;
       act_tlast_err = 0;
       wgt_tlast_err = 0;
       cfg_err = 0;
+      acc_sat = 0;
       groups_done = 0;
       groups_planned = 0;
       group_reporting = 0;
@@ -149,6 +153,8 @@ package ssa_model_pkg;
       clamped_high = 0;
       clamped_low = 0;
       landed_on_limit = 0;
+      clamped_written = 0;
+      clamped_pushed = 0;
     endfunction
 
     // STREAM INPUTS
@@ -280,7 +286,7 @@ package ssa_model_pkg;
       last = vector_last.pop_front();
       if (last != (vector_index == n - 1))
         act_tlast_err = 1;
-      accumulate(vector, base, vector_index, pass_index == 0);
+      accumulate(vector, base, vector_index, pass_index == 0, pass_index == current.cfg.passes - 1);
       if (pass_index == current.cfg.passes - 1) begin
         result_t result;
         for (int c = 0; c < COLUMNS; c++)
@@ -306,10 +312,12 @@ package ssa_model_pkg;
       return 1;
     endfunction
 
-    // Column sums stay within 24 bits, so the first pass needs no clamp.
-    function void accumulate(vector_t vector, int base, int entry, bit first_pass);
+    // Column sums stay within 24 bits, so the first pass needs no clamp. An entry with any
+    // clamped column sets ACC_SAT, whether it is written back or pushed to the results.
+    function void accumulate(vector_t vector, int base, int entry, bit first_pass, bit last_pass);
       int channel_value[ROWS][CHANNELS];
       longint sums[COLUMNS];
+      bit clamped;
       for (int r = 0; r < ROWS; r++)
         for (int ch = 0; ch < CHANNELS; ch++)
           channel_value[r][ch] = activation(vector, r, ch);
@@ -321,9 +329,12 @@ package ssa_model_pkg;
         for (int c = 0; c < COLUMNS; c++)
           sums[c] += longint'(channel_value[r][index_of(word, c)] * weight_of(word, c));
       end
+      clamped = 0;
       for (int c = 0; c < COLUMNS; c++) begin
         longint total;
         total = acc[entry][c] + sums[c];
+        if (!first_pass && (total > INT32_MAX || total < INT32_MIN))
+          clamped = 1;
         if (!first_pass && total > INT32_MAX)
           clamped_high++;
         if (!first_pass && total < INT32_MIN)
@@ -332,6 +343,15 @@ package ssa_model_pkg;
           landed_on_limit++;
         acc[entry][c] = first_pass ? sums[c] : sat32(total);
       end
+
+      // saturation flag
+      if (clamped) begin
+        acc_sat = 1;
+        if (last_pass)
+          clamped_pushed++;
+        else
+          clamped_written++;
+      end
     endfunction
 
     // ACCUMULATOR PRELOAD
@@ -367,6 +387,7 @@ package ssa_model_pkg;
       word[8] = cfg_err;
       word[9] = ring_busy;
       word[25:10] = groups_done[15:0];
+      word[26] = acc_sat;
       return word;
     endfunction
 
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
 
diff --git a/tb/ssa_engine_tb.sv b/tb/ssa_engine_tb.sv
index dc51437..b89cff6 100644
--- a/tb/ssa_engine_tb.sv
+++ b/tb/ssa_engine_tb.sv
@@ -867,6 +867,7 @@ module ssa_engine_tb;
       "config": test_config();
       "throughput": test_throughput();
       "stored_sets": test_stored_sets();
+      "acc_sat": test_acc_sat();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
diff --git a/tb/ssa_engine_tests.svh b/tb/ssa_engine_tests.svh
index 238ecf4..c848228 100644
--- a/tb/ssa_engine_tests.svh
+++ b/tb/ssa_engine_tests.svh
@@ -273,6 +273,11 @@ task automatic test_saturate();
   if (model.clamped_high == 0 || model.clamped_low == 0 || model.landed_on_limit == 0)
     fail("saturate: a limit was not reached, or not met exactly");
 
+  // ACC_SAT from write-backs alone, since the last pass is back in range
+  if (model.clamped_written == 0 || model.clamped_pushed != 0)
+    fail("bench: saturate: no clamp written back, or a clamp pushed");
+  check_flag(1, "after the saturated group");
+
   // a short resident group after the long one
   wait_drained();
   configure(encode_config(64, 3, 2));
@@ -304,6 +309,9 @@ task automatic test_saturate_ports();
   wait_settled(2000);
   first = group_first_result;
   $display("saturated group: column 0 %0d, column 4 %0d", $signed(first[31:0]), $signed(first[159:128]));
+  if (model.clamped_written == 0 || model.clamped_pushed != 0)
+    fail("bench: saturate_ports: no clamp written back, or a clamp pushed");
+  check_flag(1, "after the saturated group");
 
   // a short resident group after the long one
   wait_drained();
@@ -800,3 +808,195 @@ task automatic test_config();
   wait_settled();
   check_status("end of configuration");
 endtask
+
+// ACCUMULATOR SATURATION FLAG
+// Resident groups of one full-scale set at N = 32. A pass with channel 0 at -128 adds
+// FULL_SCALE_UP to columns 0 to 3 and subtracts FULL_SCALE_DOWN from columns 4 to 7, and a pass
+// of zero vectors adds nothing. The first pass runs alone, and the bench then preloads the
+// entries that the second pass reads.
+localparam int ACC_SAT = 26;
+
+longint flag_even[32];
+longint flag_odd[32];
+
+function automatic void queue_flag_pass();
+  for (int v = 0; v < 32; v++)
+    queue_vector(stimulus.full_scale_vector(0), v == 31);
+endfunction
+
+function automatic void queue_zero_pass();
+  for (int v = 0; v < 32; v++)
+    queue_vector('0, v == 31);
+endfunction
+
+// The entries from first to first + count - 1 end the next pass offset above 2^31 - 1 in
+// columns 0 to 3 (high) or offset above -2^31 in columns 4 to 7. The others start from zero.
+function automatic void flag_entries(int first, int count, bit high, longint offset);
+  for (int v = first; v < first + count; v++) begin
+    flag_even[v] = high ? INT32_MAX - FULL_SCALE_UP + offset : INT32_MIN + FULL_SCALE_DOWN + offset;
+    flag_odd[v] = flag_even[v];
+  end
+endfunction
+
+function automatic void flag_clear();
+  foreach (flag_even[v]) begin
+    flag_even[v] = 0;
+    flag_odd[v] = 0;
+  end
+endfunction
+
+// The status read while the first pass drains into the accumulator takes 330 cycles, well
+// over the drain, and the flag must not have changed.
+task automatic flag_group(int passes, string where, bit flag_before = 0);
+  configure(encode_config(32, passes, 1), 0);
+  plan_groups(1);
+  queue_set(SET_FULL_SCALE);
+  queue_flag_pass();
+  wait_act_drained();
+  check_flag(flag_before, where, 0);
+  flag_clear();
+endtask
+
+function automatic void check_flag_bit(logic [31:0] got, bit want, string where);
+  if (got[ACC_SAT] !== want)
+    fail($sformatf("%s: status %h, ACC_SAT %b, expected %b", where, got, got[ACC_SAT], want));
+endfunction
+
+task automatic check_flag(bit want, string where, bit settled = 1);
+  logic [31:0] got;
+  ring_wait(12);
+  ring_read(got);
+  if (settled)
+    check_captured(got, where);
+  check_flag_bit(got, want, where);
+endtask
+
+// Shifts out the word captured on the first ring_clk edge at least the given number of ring
+// cycles after start.
+task automatic capture_after(realtime start, int ring_cycles, output logic [31:0] got);
+  ring_shift = 1'b0;
+  ring_update = 1'b0;
+  @(posedge ring_clk);
+  while ($realtime < start + ring_cycles * 2.0 * ring_half_ns)
+    @(posedge ring_clk);
+  @(negedge ring_clk);
+  ring_exchange(32'h0, got, 1);
+endtask
+
+// A clamp on one entry of the last pass with the drain held low, so that the group cannot
+// end. The entry is pushed on the edge at which res_tvalid rises (entry 0) or two edges later
+// (entry 2, taken on the last edge before the stall freezes the accumulator).
+task automatic flag_held_drain(int entry, output realtime pushed);
+  flag_entries(entry, 1, 1, 8);
+  preload_accumulator(flag_even, flag_odd);
+  ready_mode = READY_LOW;
+  queue_flag_pass();
+  while (res_tvalid !== 1'b1)
+    @(negedge clk);
+  wait_cycles(entry);
+  pushed = $realtime;
+endtask
+
+task automatic test_acc_sat();
+  logic [31:0] got;
+  realtime pushed;
+  realtime reset_end;
+  cycle_limit = 20000;
+  power_up_reset();
+
+  // sums that land exactly on both limits, written back and then pushed, under stall bursts
+  flag_group(3, "before sums on the limits");
+  flag_entries(0, 16, 1, 0);
+  flag_entries(16, 16, 0, 0);
+  preload_accumulator(flag_even, flag_odd);
+  ready_mode = READY_CHOP;
+  queue_flag_pass();
+  queue_zero_pass();
+  wait_settled();
+  ready_mode = READY_HIGH;
+  if (model.landed_on_limit < 128 || model.clamped_written + model.clamped_pushed != 0)
+    fail("bench: sums on the limits: no sum on a limit, or a clamp");
+  check_flag(0, "sums on the limits");
+
+  // a clamp on the last pass only
+  flag_group(2, "before a clamp on the last pass");
+  flag_entries(0, 16, 1, 8);
+  flag_entries(16, 16, 0, -8);
+  preload_accumulator(flag_even, flag_odd);
+  queue_flag_pass();
+  wait_settled();
+  if (model.clamped_pushed == 0 || model.clamped_written != 0)
+    fail("bench: clamp on the last pass: no clamp, or a clamp written back");
+  check_flag(1, "clamp on the last pass");
+
+  // ring_rst_n alone: zeros up to edge 4, then the first copy
+  ring_reset(4);
+  ring_wait(3);
+  ring_read(got);
+  if (got !== 32'h0)
+    fail($sformatf("capture on edge 4 after ring_rst_n alone: status %h, expected zeros", got));
+  ring_reset(4);
+  ring_wait(4);
+  ring_read(got);
+  check_captured(got, "capture on edge 5 after ring_rst_n alone");
+  check_flag_bit(got, 1, "capture on edge 5 after ring_rst_n alone");
+
+  // rst_n alone while clamped entries are pushed
+  flag_group(2, "before rst_n in mid-traffic", 1);
+  flag_entries(0, 16, 1, 8);
+  flag_entries(16, 16, 0, -8);
+  preload_accumulator(flag_even, flag_odd);
+  ready_mode = READY_RANDOM;
+  stall_percent = 20;
+  stall_max = 6;
+  queue_flag_pass();
+  while (res_tvalid !== 1'b1)
+    @(negedge clk);
+  wait_cycles(rand_range(4, 16));
+  core_reset();
+  reset_end = $realtime;
+  ready_mode = READY_HIGH;
+  capture_after(reset_end, 4, got);
+  check_captured(got, "capture 4 ring cycles after rst_n alone");
+  check_flag_bit(got, 0, "capture 4 ring cycles after rst_n alone");
+  check_flag(0, "after rst_n alone");
+
+  // lag from a clamp on entry 0 while the group cannot end
+  flag_group(2, "before the lag");
+  flag_held_drain(0, pushed);
+  capture_after(pushed, 12, got);
+  check_flag_bit(got, 1, "capture 12 ring cycles after a clamped push");
+  ready_mode = READY_HIGH;
+  wait_settled();
+  check_flag(1, "after the lag");
+
+  // entry 2 is taken on the edge before the stall, then stall bursts
+  core_reset();
+  flag_group(2, "before a clamp at a stall");
+  flag_held_drain(2, pushed);
+  wait_cycles(20);
+  ready_mode = READY_CHOP;
+  wait_settled();
+  ready_mode = READY_HIGH;
+  if (model.clamped_pushed != 1)
+    fail("bench: clamp at a stall: not exactly one clamped entry");
+  check_flag(1, "clamp at a stall");
+
+  // ring_rst_n held across a clamp, so that the first copy is older than the clamp
+  core_reset();
+  flag_group(2, "before a clamp in a ring reset");
+  flag_entries(0, 1, 1, 8);
+  preload_accumulator(flag_even, flag_odd);
+  @(negedge ring_clk);
+  ring_rst_n = 1'b0;
+  queue_flag_pass();
+  while (res_tvalid !== 1'b1)
+    @(negedge clk);
+  ring_wait(2);
+  ring_rst_n = 1'b1;
+  ring_wait(8);
+  ring_read(got);
+  check_flag_bit(got, 1, "capture on edge 9 after a ring reset across a clamp");
+  wait_settled();
+  check_flag(1, "after a ring reset across a clamp");
+endtask
