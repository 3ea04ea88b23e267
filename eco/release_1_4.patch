# Release 1.4: per-flag clears of the four sticky status flags from configuration word bits 31:28.
# Applied in release 1.4's copy on top of eco/release_1_1.patch.
--- a/model/ssa_model_pkg.sv
+++ b/model/ssa_model_pkg.sv
@@ -46,6 +46,16 @@
     return word;
   endfunction
 
+  // Bits 31:28 name ACT_TLAST_ERR, WGT_TLAST_ERR, CFG_ERR and ACC_SAT in that order. A word with
+  // N zero that names a flag only clears.
+  function automatic logic [31:0] encode_clear(logic [3:0] clears, logic [31:0] word = '0);
+    return {clears, word[27:0]};
+  endfunction
+
+  function automatic bit clear_only(logic [31:0] word);
+    return word[7:0] == 8'd0 && word[31:28] != 4'd0;
+  endfunction
+
   function automatic bit config_in_range(logic [31:0] word);
     config_t cfg;
     cfg = decode_config(word);
@@ -182,8 +192,12 @@
 
     // RING UPDATE
     // A rejected word only sets the sticky error, and a newer valid word
-    // replaces a pending one.
+    // replaces a pending one. The clear bits act first, so CFG_ERR set by a
+    // rejected word stays set even when the word clears it.
     function bit update(logic [31:0] word);
+      clear_flags(word[31:28]);
+      if (clear_only(word))
+        return 0;
       if (!config_in_range(word)) begin
         cfg_err = 1;
         return 0;
@@ -193,6 +207,17 @@
       return 1;
     endfunction
 
+    function void clear_flags(logic [3:0] clears);
+      if (clears[0])
+        act_tlast_err = 0;
+      if (clears[1])
+        wgt_tlast_err = 0;
+      if (clears[2])
+        cfg_err = 0;
+      if (clears[3])
+        acc_sat = 0;
+    endfunction
+
     // GROUP SCHEDULE
     // The caller states where a pending configuration takes effect by the
     // order of its update and begin_group calls.
--- a/rtl/ssa_accum.v
+++ b/rtl/ssa_accum.v
@@ -15,7 +15,8 @@
   input                 res_tready,
   output                stall_next,
   output                group_done,
-  output                acc_sat      // sticky: a written or pushed entry had a clamped column sum
+  output                acc_sat,     // sticky: a written or pushed entry had a clamped column sum
+  input                 acc_sat_clear // a configuration word with its ACC_SAT clear bit is applied
 );
 
   localparam COLUMNS = 2 * COLS;
@@ -215,7 +216,8 @@
   // SATURATION FLAG
   // Set on an edge that writes back or pushes an entry with any clamped column, which is a stage 3 entry
   // that is valid in a cycle without stall. A stalled cycle writes nothing and sets nothing; the entry sets
-  // the flag on the edge that finally takes it. Only the core reset clears the flag.
+  // the flag on the edge that finally takes it. The core reset and the ring's clear bit clear the flag, and a
+  // set on the edge of a clear wins over the clear.
   reg acc_sat_q;
 
   always @(posedge clk) begin
@@ -223,6 +225,8 @@
       acc_sat_q <= 1'b0;
     else if (stage3_valid & ~stall & (|stage3_overflow))
       acc_sat_q <= 1'b1;
+    else if (acc_sat_clear)
+      acc_sat_q <= 1'b0;
   end
 
   assign acc_sat = acc_sat_q;
--- a/rtl/ssa_engine.v
+++ b/rtl/ssa_engine.v
@@ -100,6 +100,7 @@
   wire       wgt_tlast_error;
   wire       group_done;
   wire       acc_sat;
+  wire       acc_sat_clear;
 
   ssa_sequencer u_sequencer (
     .clk              (clk),
@@ -129,7 +130,8 @@
     .act_tlast_error  (act_tlast_error),
     .wgt_tlast_error  (wgt_tlast_error),
     .group_done       (group_done),
-    .acc_sat          (acc_sat)
+    .acc_sat          (acc_sat),
+    .acc_sat_clear    (acc_sat_clear)
   );
 
   // FEEDER
@@ -255,7 +257,8 @@
     .res_tready (res_tready),
     .stall_next (stall_next),
     .group_done (group_done),
-    .acc_sat    (acc_sat)
+    .acc_sat    (acc_sat),
+    .acc_sat_clear (acc_sat_clear)
   );
 
 endmodule
--- a/rtl/ssa_sequencer.v
+++ b/rtl/ssa_sequencer.v
@@ -27,7 +27,8 @@
   input         act_tlast_error,
   input         wgt_tlast_error,
   input         group_done,
-  input         acc_sat           // sticky accumulator saturation flag
+  input         acc_sat,          // sticky accumulator saturation flag
+  output        acc_sat_clear     // the applied word clears ACC_SAT
 );
 
   // CONFIGURATION
@@ -47,6 +48,16 @@
   wire [3:0]  word_sets = cfg_word[27:24];
   wire        word_good = (word_vectors >= 8'd32) & (word_vectors <= 8'd128) & (word_passes != 16'd0) & (word_sets <= 4'd8);
 
+  // CLEAR BITS
+  // Bits 31:28 clear ACC_SAT, CFG_ERR, WGT_TLAST_ERR and ACT_TLAST_ERR. A word with N zero and a clear bit set
+  // only clears: N zero is never a good configuration, so it leaves both configurations as they are, and it
+  // does not set CFG_ERR. Any other word clears the flags that it names and is judged as a configuration.
+  // A set on the edge of a clear wins over the clear.
+  wire [3:0]  word_clear = cfg_word[31:28];
+  wire        word_clear_only = (word_vectors == 8'd0) & (|word_clear);
+  wire        config_reject = cfg_load & ~word_good & ~word_clear_only;
+  assign acc_sat_clear = cfg_load & word_clear[3];
+
   // PASS SCHEDULE
   reg [15:0] scheduled_q;          // passes of the current group already loaded
   reg [2:0]  set_offset_q;
@@ -135,8 +146,10 @@
       end else if (load_start & decision_pending_q) begin
         pending_valid_q <= 1'b0;
       end
-      if (cfg_load & ~word_good)
+      if (config_reject)
         config_error_q <= 1'b1;
+      else if (cfg_load & word_clear[2])
+        config_error_q <= 1'b0;
       if (load_start & decision_pending_q) begin
         active_valid_q <= 1'b1;
         active_vectors_q <= pending_vectors_q;
@@ -252,8 +265,12 @@
     end else begin
       if (act_tlast_error)
         act_error_q <= 1'b1;
+      else if (cfg_load & word_clear[0])
+        act_error_q <= 1'b0;
       if (wgt_tlast_error)
         wgt_error_q <= 1'b1;
+      else if (cfg_load & word_clear[1])
+        wgt_error_q <= 1'b0;
       if (group_done)
         groups_done_q <= groups_done_q + 16'd1;
       status_q <= {5'd0, acc_sat, groups_done_q, 1'b0, config_error_q, wgt_error_q, act_error_q, active_valid_q, pending_valid_q, config_count_q};
--- a/tb/ssa_engine_tb.sv
+++ b/tb/ssa_engine_tb.sv
@@ -868,6 +868,13 @@
       "throughput": test_throughput();
       "stored_sets": test_stored_sets();
       "acc_sat": test_acc_sat();
+      "clear_flags": test_clear_flags();
+      "clear_words": test_clear_words();
+      "clear_edge": test_clear_edge();
+      "clear_stall": test_clear_stall();
+      "clear_resets": test_clear_resets();
+      "clear_ring": test_clear_ring();
+      "clear": test_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
--- a/tb/ssa_engine_tests.svh
+++ b/tb/ssa_engine_tests.svh
@@ -1000,3 +1000,616 @@
   wait_settled();
   check_flag(1, "after a ring reset across a clamp");
 endtask
+
+// STICKY FLAG CLEARS
+// Clear bit i of a word (bit 28 + i) names flag_bits[i]. The tlast flags are raised under a
+// streamed configuration of one pass, and raise_acc_sat leaves its own resident one in effect.
+localparam int ACT_TLAST_ERR = 6;
+localparam int WGT_TLAST_ERR = 7;
+localparam int CFG_ERR = 8;
+
+int flag_bits[4] = '{ACT_TLAST_ERR, WGT_TLAST_ERR, CFG_ERR, ACC_SAT};
+string flag_names[4] = '{"ACT_TLAST_ERR", "WGT_TLAST_ERR", "CFG_ERR", "ACC_SAT"};
+
+task automatic raise_tlast_flags(bit act, bit wgt);
+  config_t cfg;
+  cfg = model.pending_valid ? model.pending : model.active;
+  if (cfg.sets != 0 || cfg.passes != 1)
+    fail("bench: tlast flags raised under a resident or multi-pass configuration");
+  plan_groups(1);
+  queue_set(SET_RANDOM, wgt ? TLAST_NONE : TLAST_GOOD);
+  queue_pass(cfg.n, act ? TLAST_EARLY : TLAST_GOOD);
+  wait_settled();
+endtask
+
+task automatic raise_cfg_err();
+  configure(encode_config(31, 1, 0), 0);
+endtask
+
+// A clamp on entry 0 of the second pass of a resident group, as the saturation runs make it.
+task automatic raise_acc_sat();
+  configure(encode_config(32, 2, 1), 0);
+  plan_groups(1);
+  queue_set(SET_FULL_SCALE);
+  queue_flag_pass();
+  wait_act_drained();
+  wait_cycles(400);
+  flag_clear();
+  flag_entries(0, 1, 1, 8);
+  preload_accumulator(flag_even, flag_odd);
+  queue_flag_pass();
+  wait_settled();
+  if (!model.acc_sat)
+    fail("bench: no clamp in the group that raises ACC_SAT");
+endtask
+
+task automatic raise_flag(int index);
+  case (index)
+    0: raise_tlast_flags(1, 0);
+    1: raise_tlast_flags(0, 1);
+    2: raise_cfg_err();
+    default: begin
+      raise_acc_sat();
+      configure(encode_config(32, 1, 0), 0);
+    end
+  endcase
+endtask
+
+task automatic raise_all_flags(string where);
+  raise_acc_sat();
+  configure(encode_config(32, 1, 0), 0);
+  raise_tlast_flags(1, 1);
+  raise_cfg_err();
+  if (!(model.act_tlast_err && model.wgt_tlast_err && model.cfg_err && model.acc_sat))
+    fail($sformatf("bench: %s: a flag was not raised", where));
+  check_status(where);
+endtask
+
+// Sends one word and compares the capture taken 14 ring cycles after its update edge with the
+// model, which is the earliest capture that must show the word's clears.
+task automatic send_word(logic [31:0] word, string where);
+  logic [31:0] shifted;
+  logic [31:0] got;
+  ring_write(word, shifted);
+  void'(model.update(word));
+  ring_wait(13);
+  ring_read(got);
+  check_captured(got, where);
+endtask
+
+// EACH FLAG, ALL FOUR AND CLEAR-ONLY WORDS
+task automatic test_clear_flags();
+  cycle_limit = cycle + 40000;
+  power_up_reset();
+  raise_all_flags("all flags raised");
+
+  // each flag alone, the other three seen still set
+  for (int i = 0; i < 4; i++) begin
+    send_word(encode_clear(4'(1 << i)), $sformatf("clear of %s alone", flag_names[i]));
+    raise_flag(i);
+    check_status($sformatf("%s raised again", flag_names[i]));
+  end
+
+  // all four together, with bits 27:8 of the word ignored
+  send_word(encode_clear(4'hf), "clear of all four flags");
+  raise_all_flags("all flags raised again");
+  send_word(encode_clear(4'hf, 32'h0ab5_6700), "clear-only word with bits 27:8 set");
+
+  // a pending configuration survives a clear-only word and is the one that takes effect
+  raise_tlast_flags(1, 1);
+  raise_cfg_err();
+  configure(encode_config(48, 2, 0));
+  send_word(encode_clear(4'b0101, 32'h0fff_ff00), "clear-only word with a configuration pending");
+  stream_groups(1, 48, 2);
+  wait_settled();
+  check_status("group after a clear-only word with a configuration pending");
+
+  // the configuration in effect stays, and CFG_COUNT does not move
+  send_word(encode_clear(4'b0010), "clear-only word with a configuration in effect");
+  stream_groups(2, 48, 2);
+  wait_settled();
+  check_status("groups after a clear-only word with a configuration in effect");
+endtask
+
+// CLEARS IN CONFIGURATION WORDS AND IN REJECTED WORDS
+task automatic test_clear_words();
+  cycle_limit = cycle + 40000;
+  power_up_reset();
+  raise_all_flags("all flags raised");
+
+  // clear and configure: the word waits as pending, then takes effect
+  send_word(encode_clear(4'b1001, encode_config(64, 2, 0)), "clear and configure, pending");
+  stream_groups(1, 64, 2);
+  wait_settled();
+  check_status("group after a clear and configure");
+
+  // rejected words clear the flags that they name, and CFG_ERR stays set
+  raise_acc_sat();
+  configure(encode_config(32, 1, 0), 0);
+  raise_tlast_flags(1, 1);
+  configure(encode_config(40, 1, 0));
+  send_word(encode_clear(4'hf, encode_config(200, 1, 0)), "clear in a rejected word (N = 200)");
+
+  // the pending word survives, and takes effect
+  plan_groups(1);
+  queue_set(SET_RANDOM);
+  queue_pass(40);
+  wait_settled();
+  check_status("group after a clear in a rejected word");
+  raise_tlast_flags(1, 1);
+  send_word(encode_clear(4'b0011, encode_config(64, 0, 0)), "clear in a rejected word (P = 0)");
+  raise_tlast_flags(1, 1);
+  send_word(encode_clear(4'b0111, encode_config(64, 1, 9)), "clear in a rejected word (SETS = 9)");
+
+  // a rejected word that clears CFG_ERR sets it on the same edge, and the set wins
+  send_word(encode_clear(4'b0100), "clear of CFG_ERR before a rejected word");
+  send_word(encode_clear(4'b0100, encode_config(31, 1, 0)), "rejected word with its own CFG_ERR clear");
+  send_word(encode_clear(4'b0100), "clear of CFG_ERR after a rejected word");
+
+  // the configuration in effect is still the one before the rejected words
+  plan_groups(1);
+  queue_set(SET_RANDOM);
+  queue_pass(40);
+  wait_settled();
+  check_status("group after rejected words with clears");
+
+  // Words of earlier hosts have zeros in bits 31:28. A good one changes no flag, and one with N
+  // zero is rejected as before.
+  raise_all_flags("all flags raised for an earlier host");
+  send_word(encode_config(32, 1, 0), "earlier host's configuration");
+  send_word(encode_clear(4'b0100), "clear of CFG_ERR before an earlier host's zero word");
+  send_word(32'h0, "earlier host's all-zero word");
+  send_word(encode_clear(4'b0100), "clear of CFG_ERR before an earlier host's word with N zero");
+  send_word(32'h0345_6700, "earlier host's word with N zero and bits 27:8 set");
+  stream_groups(1, 32, 1);
+  wait_settled();
+  check_status("group after an earlier host's words");
+endtask
+
+// SET ON THE EDGE OF ITS CLEAR
+// The clear edge and the edge that sets a flag both lie a fixed number of core cycles from port
+// events (the update edge, and the beat that carries the tlast error or ends the clamped entry),
+// so neither is seen at the ports. The sweep moves the beat in single core cycles across the
+// update edge. Each point starts with the flag set, so the flag must read clear where the set
+// came before the clear and set from some offset on, and a set that is lost shows as a clear
+// reading after a set one. The point where the two edges meet is among those swept.
+// A vector is read only in a cycle of its bank, so the set edge also depends on the parity of the
+// update edge's cycle. Points are judged apart by that parity.
+longint edge_offsets[$];
+bit edge_results[$];
+bit edge_parities[$];
+
+// One point: the beat that sets the flag is held, and released delay core cycles after the
+// capture edge that starts the clear word's exchange. The offset is counted in core edges from
+// the update edge to the beat's acceptance.
+task automatic edge_point(int index, int delay, output longint offset, output bit result, output bit parity);
+  act_beat_t held_vector;
+  wgt_beat_t held_word;
+  longint update_cycle;
+  longint accept_cycle;
+  logic [31:0] word;
+  logic [31:0] shifted;
+  logic [31:0] got;
+  logic [31:0] want;
+  logic [31:0] mask;
+
+  // the beat before its release
+  case (index)
+    0: begin
+      plan_groups(1);
+      queue_set(SET_RANDOM);
+      queue_pass(32, TLAST_LATE);
+      held_vector = stimulus.act_queue.pop_back();
+      wait_act_drained();
+    end
+    1: begin
+      queue_set(SET_RANDOM, TLAST_LATE);
+      held_word = stimulus.wgt_queue.pop_back();
+      while (stimulus.wgt_queue.size() != 0 || wgt_tvalid)
+        @(negedge clk);
+    end
+    default: begin
+      plan_groups(1);
+      queue_flag_pass();
+      wait_act_drained();
+      wait_cycles(400);
+      flag_clear();
+      flag_entries(0, 1, 1, 8);
+      flag_entries(31, 1, 1, 8);
+      preload_accumulator(flag_even, flag_odd);
+      queue_flag_pass();
+      held_vector = stimulus.act_queue.pop_back();
+      wait_act_drained();
+    end
+  endcase
+  wait_cycles(100);
+  if (!(index == 0 ? model.act_tlast_err : index == 1 ? model.wgt_tlast_err : model.acc_sat))
+    fail($sformatf("bench: %s not set before the clear", flag_names[index]));
+
+  // clear word and the timed release
+  word = encode_clear(4'(1 << index));
+  fork
+    begin
+      ring_exchange(word, shifted);
+      ring_update = 1'b1;
+      @(posedge ring_clk);
+      update_cycle = cycle;
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+    end
+    begin
+      wait_cycles(delay);
+      if (index == 1)
+        stimulus.wgt_queue.push_back(held_word);
+      else
+        stimulus.act_queue.push_back(held_vector);
+      @(negedge clk);
+      while (!(index == 1 ? wgt_tvalid && wgt_tready : act_tvalid && act_tready))
+        @(negedge clk);
+      accept_cycle = cycle + 1;
+    end
+  join
+  offset = accept_cycle - update_cycle;
+  parity = update_cycle[0];
+
+  // the rest of the group, then the flag
+  if (index == 1) begin
+    plan_groups(1);
+    queue_pass(32);
+  end
+  wait_settled();
+  ring_wait(14);
+  ring_read(got);
+  void'(model.update(word));
+  result = got[flag_bits[index]];
+  want = model.status(1'b0);
+  mask = 32'hffff_fdff;
+  mask[flag_bits[index]] = 1'b0;
+  if ((got & mask) !== (want & mask))
+    fail($sformatf("%s set on the edge of its clear, offset %0d: status %h, expected %h apart from the flag",
+                   flag_names[index], offset, got, want));
+  case (index)
+    0: model.act_tlast_err = result;
+    1: model.wgt_tlast_err = result;
+    default: model.acc_sat = result;
+  endcase
+endtask
+
+// Steps of eight find the change from clear to set, and single steps then cover it.
+task automatic edge_sweep(int index);
+  longint offset;
+  bit result;
+  bit parity;
+  int last_clear;
+  int first_set;
+  int sets_seen;
+  bit set_seen;
+  longint change;
+  edge_offsets.delete();
+  edge_results.delete();
+  edge_parities.delete();
+  last_clear = -1;
+  first_set = -1;
+  sets_seen = 0;
+  for (int delay = 0; delay <= 320 && sets_seen < 3; delay += 8) begin
+    edge_point(index, delay, offset, result, parity);
+    edge_offsets.push_back(offset);
+    edge_results.push_back(result);
+    edge_parities.push_back(parity);
+    if (result) begin
+      sets_seen++;
+      if (first_set < 0)
+        first_set = delay;
+    end else begin
+      last_clear = delay;
+    end
+  end
+  if (last_clear < 0 || first_set < 0) begin
+    fail($sformatf("%s set on the edge of its clear: the sweep did not cross the clear (cleared up to delay %0d, set from %0d)",
+                   flag_names[index], last_clear, first_set));
+    return;
+  end
+  for (int delay = last_clear - 2; delay <= first_set + 2; delay++) begin
+    if (delay % 8 == 0)
+      continue;
+    edge_point(index, delay, offset, result, parity);
+    edge_offsets.push_back(offset);
+    edge_results.push_back(result);
+    edge_parities.push_back(parity);
+  end
+
+  // every offset past the change reads set
+  for (int p = 0; p < 2; p++) begin
+    set_seen = 0;
+    change = 0;
+    foreach (edge_offsets[i])
+      if (edge_parities[i] == p && edge_results[i] && (!set_seen || edge_offsets[i] < change)) begin
+        set_seen = 1;
+        change = edge_offsets[i];
+      end
+    if (!set_seen)
+      continue;
+    foreach (edge_offsets[i])
+      if (edge_parities[i] == p && !edge_results[i] && edge_offsets[i] >= change)
+        fail($sformatf("%s set on the edge of its clear lost: clear at offset %0d, set at offset %0d, update edge in a cycle of parity %0d",
+                       flag_names[index], edge_offsets[i], change, p));
+    $display("%s, update edge in a cycle of parity %0d: set from offset %0d of the beat after the update edge",
+             flag_names[index], p, change);
+  end
+endtask
+
+task automatic test_clear_edge();
+  cycle_limit = cycle + 160000;
+  power_up_reset();
+  configure(encode_config(32, 1, 0), 0);
+  raise_tlast_flags(1, 1);
+  edge_sweep(0);
+  edge_sweep(1);
+  configure(encode_config(32, 2, 1), 0);
+  queue_set(SET_FULL_SCALE);
+  edge_sweep(3);
+  check_status("end of the sweeps");
+
+  // a rejected word that clears CFG_ERR meets its own set on one edge
+  send_word(encode_clear(4'b0100), "clear of CFG_ERR before a rejected word");
+  send_word(encode_clear(4'b1111, encode_config(129, 1, 0)), "rejected word that clears every flag");
+endtask
+
+// CLEAR WHILE THE STALL HOLDS
+// Every entry of the last pass clamps, and the drain is held low, so the stall freezes the
+// accumulator with clamped entries not yet taken. The clear shows while the stall holds, and the
+// first entry taken after the drain resumes sets ACC_SAT again.
+task automatic test_clear_stall();
+  logic [31:0] got;
+  longint results_before;
+  cycle_limit = cycle + 20000;
+  power_up_reset();
+  raise_acc_sat();
+  check_status("ACC_SAT raised");
+
+  plan_groups(1);
+  queue_flag_pass();
+  wait_act_drained();
+  wait_cycles(400);
+  flag_clear();
+  flag_entries(0, 16, 1, 8);
+  flag_entries(16, 16, 0, -8);
+  preload_accumulator(flag_even, flag_odd);
+  ready_mode = READY_LOW;
+  queue_flag_pass();
+  wait_act_drained();
+  while (res_tvalid !== 1'b1)
+    @(negedge clk);
+  wait_cycles(100);
+
+  results_before = results_accepted;
+  send_word(encode_clear(4'b1000), "clear of ACC_SAT while the stall holds");
+  ring_read(got);
+  check_flag_bit(got, 0, "second capture while the stall holds");
+  if (results_accepted != results_before || res_tvalid !== 1'b1)
+    fail("bench: clear while the stall holds: the drain moved");
+
+  // The model took every clamp when the vectors were accepted, before the clear. Entries were
+  // still held, so the flag is set again once they are taken.
+  ready_mode = READY_HIGH;
+  wait_settled();
+  model.acc_sat = 1;
+  check_flag(1, "entries taken after a clear while the stall held them");
+endtask
+
+// CLEARS AND RESETS
+// A clear and configure word meets a core reset at offsets of -4 to 12 core cycles from its update
+// edge. The reset wins, so every flag reads clear, and the word is pending or lost.
+int core_pending = 0;
+int core_lost = 0;
+
+task automatic reset_point(int delay, int step);
+  logic [31:0] word;
+  logic [31:0] shifted;
+  logic [31:0] got;
+  longint update_cycle;
+  longint reset_cycle;
+  string where;
+  configure(encode_config(32, 1, 0), 0);
+  raise_tlast_flags(1, 1);
+  raise_cfg_err();
+  check_status($sformatf("flags raised before core reset point %0d", delay));
+  word = encode_clear(4'hf, encode_config(36 + 4 * (step % 3), 1, 0));
+  fork
+    begin
+      ring_write(word, shifted);
+    end
+    begin
+      @(negedge ring_clk);
+      repeat (32)
+        @(negedge ring_clk);
+      @(posedge ring_clk);
+      update_cycle = cycle;
+    end
+    begin
+      @(negedge ring_clk);
+      repeat (31)
+        @(negedge ring_clk);
+      @(posedge ring_clk);
+      wait_cycles(7 + delay);
+      reset_cycle = cycle + 1;
+      core_reset();
+    end
+  join
+  where = $sformatf("clear at a core reset %0d cycles from the update edge", reset_cycle - update_cycle);
+  ring_wait(20);
+  ring_read(got);
+  if (got[4])
+    void'(model.update(word));
+  check_captured(got, where);
+  if (got[ACT_TLAST_ERR] || got[WGT_TLAST_ERR] || got[CFG_ERR] || got[ACC_SAT])
+    fail($sformatf("%s: a flag survived the reset, status %h", where, got));
+  if (got[4])
+    core_pending++;
+  else
+    core_lost++;
+  if (got[4]) begin
+    plan_groups(1);
+    queue_set(SET_RANDOM);
+    queue_pass(model.pending.n);
+    wait_settled();
+  end
+endtask
+
+// A clear-only word meets a ring reset. The word reaches the core whole or not at all, a flag
+// that it does not name stays set, and a word that was lost is sent again.
+int ring_dropped = 0;
+int ring_applied = 0;
+
+task automatic ring_reset_point(int delay);
+  logic [31:0] word;
+  logic [31:0] shifted;
+  logic [31:0] got;
+  string where;
+  raise_tlast_flags(1, 1);
+  raise_cfg_err();
+  check_status($sformatf("flags raised before ring reset point %0d", delay));
+  word = encode_clear(4'b0101);
+  where = delay == -2 ? "clear in an update during the ring reset"
+                      : $sformatf("clear at a ring reset %0d ring cycles after the update edge", delay);
+  ring_exchange(word, shifted);
+  ring_update = 1'b1;
+  if (delay == -2) begin
+    // The registered ring reset is asserted on the update edge, so the update is ignored.
+    ring_update = 1'b0;
+    ring_rst_n = 1'b0;
+    @(negedge ring_clk);
+    ring_update = 1'b1;
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+    ring_wait(3);
+    ring_rst_n = 1'b1;
+  end else if (delay == -1) begin
+    ring_rst_n = 1'b0;
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+    ring_wait(3);
+    ring_rst_n = 1'b1;
+  end else begin
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+    ring_wait(delay);
+    ring_rst_n = 1'b0;
+    ring_wait(4);
+    ring_rst_n = 1'b1;
+  end
+  ring_wait(20);
+  ring_read(got);
+  if (got[ACT_TLAST_ERR] !== got[CFG_ERR])
+    fail($sformatf("%s: one named flag cleared and the other not, status %h", where, got));
+  if (!got[ACT_TLAST_ERR]) begin
+    void'(model.update(word));
+    ring_applied++;
+  end else begin
+    ring_dropped++;
+  end
+  if (delay == -2 && !got[ACT_TLAST_ERR])
+    fail($sformatf("%s: the update was taken", where));
+  check_captured(got, where);
+  if (got[ACT_TLAST_ERR])
+    send_word(word, $sformatf("clear sent again after a ring reset %0d ring cycles after the update edge", delay));
+endtask
+
+task automatic test_clear_resets();
+  cycle_limit = cycle + 80000;
+  power_up_reset();
+  for (int delay = -4; delay <= 12; delay++)
+    reset_point(delay, delay + 4);
+  $display("clears at a core reset: %0d pending after the reset, %0d lost", core_pending, core_lost);
+
+  configure(encode_config(32, 1, 0), 0);
+  for (int delay = -2; delay < 10; delay++)
+    ring_reset_point(delay);
+  $display("clears at a ring reset: %0d taken, %0d lost and sent again", ring_applied, ring_dropped);
+
+  // a ring reset long after a clear keeps the flags as they are
+  raise_tlast_flags(1, 1);
+  send_word(encode_clear(4'b0001), "clear of ACT_TLAST_ERR before a ring reset");
+  ring_reset(4);
+  ring_wait(12);
+  check_status("ring reset after a clear");
+endtask
+
+// RING_BUSY AND THE LAG
+task automatic test_clear_ring();
+  logic [31:0] got;
+  logic [31:0] shifted;
+  realtime update_time;
+  cycle_limit = cycle + 30000;
+  power_up_reset();
+  raise_all_flags("all flags raised");
+
+  // A second update while RING_BUSY is high is ignored. After one more shift with ring_in high
+  // the register holds the first word shifted down, which names ACT_TLAST_ERR and ACC_SAT.
+  ring_exchange(encode_clear(4'b0010), shifted);
+  ring_update = 1'b1;
+  @(negedge ring_clk);
+  ring_update = 1'b0;
+  ring_shift = 1'b1;
+  ring_in = 1'b1;
+  @(negedge ring_clk);
+  ring_shift = 1'b0;
+  ring_in = 1'b0;
+  ring_update = 1'b1;
+  @(negedge ring_clk);
+  ring_update = 1'b0;
+  void'(model.update(encode_clear(4'b0010)));
+  ring_wait(13);
+  ring_read(got);
+  check_captured(got, "clear in a second update while RING_BUSY is high");
+
+  // the same with a clear and configure word first
+  raise_tlast_flags(0, 1);
+  ring_exchange(encode_clear(4'b0100, encode_config(64, 1, 0)), shifted);
+  ring_update = 1'b1;
+  @(negedge ring_clk);
+  ring_update = 1'b0;
+  ring_shift = 1'b1;
+  ring_in = 1'b1;
+  @(negedge ring_clk);
+  ring_shift = 1'b0;
+  ring_in = 1'b0;
+  ring_update = 1'b1;
+  @(negedge ring_clk);
+  ring_update = 1'b0;
+  void'(model.update(encode_clear(4'b0100, encode_config(64, 1, 0))));
+  ring_wait(13);
+  ring_read(got);
+  check_captured(got, "clear and configure with a second update while RING_BUSY is high");
+  stream_groups(1, 64, 1);
+  wait_settled();
+
+  // Lag: the first capture at least 14 ring cycles after the update edge shows each clear, and
+  // a flag set again after its clear reads set.
+  raise_all_flags("all flags raised for the lag");
+  for (int i = 0; i < 4; i++) begin
+    ring_exchange(encode_clear(4'(1 << i)), shifted);
+    ring_update = 1'b1;
+    @(posedge ring_clk);
+    update_time = $realtime;
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+    void'(model.update(encode_clear(4'(1 << i))));
+    capture_after(update_time, 14, got);
+    check_captured(got, $sformatf("capture 14 ring cycles after the update that clears %s", flag_names[i]));
+  end
+  configure(encode_config(32, 1, 0), 0);
+  ring_write(encode_clear(4'b0011), shifted);
+  void'(model.update(encode_clear(4'b0011)));
+  raise_tlast_flags(1, 0);
+  check_status("ACT_TLAST_ERR set again after its clear");
+endtask
+
+// The sign-off bench runs the short cases, within its time for all runs together. The reset and
+// edge sweeps run on their own, on the RTL and on the final netlists.
+task automatic test_clear();
+  test_clear_flags();
+  test_clear_words();
+  test_clear_stall();
+  test_clear_ring();
+endtask
