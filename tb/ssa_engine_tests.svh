// WORKLOAD
// Back-to-back passes at N = 32 with a new streamed set for every pass. The
// first part runs with every stream at full rate and gives the throughput
// figure, the second adds result stalls and input gaps.
task automatic test_workload();
  cycle_limit = 30000;
  power_up_reset();
  configure(encode_config(32, 1, 0), 0);

  // A stream that starts from idle may lose slots at its first group
  // boundary, so the window opens with the second group's results.
  stream_groups(24, 32, 1);
  wait_groups(groups_seen + 1);
  start_window();
  wait_settled();
  check_window("workload", 1);

  ready_mode = READY_RANDOM;
  stall_percent = 6;
  stall_max = 6;
  act_gap_percent = 4;
  wgt_gap_percent = 4;
  for (int chunk = 0; chunk < 8; chunk++) begin
    stream_groups(8, 32, 1);
    wait_queue_below(128);
  end
  wait_settled();
  ready_mode = READY_HIGH;
  act_gap_percent = 0;
  wgt_gap_percent = 0;
  check_status("end of workload");
endtask

// THROUGHPUT
// Each configuration is written while the engine is idle, and then both
// streams start at full rate with the drain at full rate: first a new set for
// every pass, then two resident sets that alternate over the passes, at
// N = 128. Then each set is stored before the stream starts.
task automatic test_throughput();
  cycle_limit = 20000;
  power_up_reset();

  configure(encode_config(128, 1, 0));
  start_stream();
  stream_groups(6, 128, 1);
  measure_stream("macs_per_cycle_n128_streamed", 128, 1, 6, 0);

  configure(encode_config(128, 2, 2));
  start_stream();
  resident_groups(128, 2, 2, 4, 0);
  measure_stream("macs_per_cycle_n128_resident", 128, 2, 4, 2);

  // sets stored before the first vector
  stored_stream("n128_streamed_stored", 128, 1, 0, 4, 8);
  stored_stream("n128_resident_stored", 128, 2, 2, 4, 64);
  stored_stream("n32_streamed_stored", 32, 1, 0, 6, 8);
  stored_stream("n32_resident_stored", 32, 3, 1, 4, 64);
  check_status("end of throughput");
endtask

// Every set of the stream is written into the store under a new configuration,
// and the first vector is taken lead cycles after the last word. Words are
// taken one a cycle, so for a lead under 2 the vectors are queued while the
// last words still wait.
task automatic stored_stream(string name, int n, int passes, int sets, int groups, int lead);
  configure(encode_config(n, passes, sets));
  plan_groups(groups);
  start_stream();
  queue_random_sets(sets > 0 ? sets : groups * passes);
  while (stimulus.wgt_queue.size() > (lead < 2 ? 2 - lead : 0) || (lead >= 2 && wgt_tvalid))
    @(negedge clk);
  wait_cycles(lead > 2 ? lead - 2 : 0);
  queue_passes(groups * passes, n);
  measure_stream(name, n, passes, groups, sets, 1, 0);
  if (first_vector_cycle - set_end_cycles[$] != lead)
    fail($sformatf("bench: %s: first vector taken %0d cycles after the last word", name,
                   first_vector_cycle - set_end_cycles[$]));
endtask

// A new streamed configuration whose first vector is taken offset cycles after
// the first word of its first set, with each set sent ahead of its pass.
task automatic arriving_stream(string name, int offset);
  configure(encode_config(32, 1, 0));
  plan_groups(4);
  start_stream();
  for (int p = 0; p < 4; p++) begin
    queue_set(SET_RANDOM, TLAST_GOOD, p == 0 && offset < 0 ? -offset : 0);
    for (int v = 0; v < 32; v++)
      queue_vector(stimulus.random_vector(), v == 31, p == 0 && v == 0 && offset > 0 ? offset : 0);
  end
  measure_stream(name, 32, 1, 4, 0, 1, 0);
  if (first_vector_cycle - (set_end_cycles[0] - (SET_WORDS - 1)) != offset)
    fail($sformatf("bench: %s: first vector taken %0d cycles after the first word", name,
                   first_vector_cycle - (set_end_cycles[0] - (SET_WORDS - 1))));
endtask

// STORED SETS AT EVERY LEAD
// Streamed and resident sets stored 0 to 32 cycles before the first vector,
// streamed sets that arrive with the vectors, and streams that resume under
// the configuration in effect.
task automatic test_stored_sets();
  cycle_limit = 80000;
  power_up_reset();
  for (int lead = 0; lead <= 32; lead++) begin
    stored_stream($sformatf("streamed, lead %0d", lead), 32, 1, 0, 3, lead);
    stored_stream($sformatf("resident, lead %0d", lead), 32, 1, 1, 3, lead);
  end

  // resident set kept from the last lead
  plan_groups(3);
  start_stream();
  queue_passes(3, 32);
  measure_stream("resident, resumed", 32, 1, 3, 1, 0, 0);

  for (int offset = -2; offset <= 2; offset++)
    arriving_stream($sformatf("streamed, first vector %0d cycles from the first word", offset), offset);

  // streamed configuration kept from the arriving streams
  plan_groups(3);
  start_stream();
  queue_random_sets(3);
  wait_cycles(140);
  queue_passes(3, 32);
  measure_stream("streamed, resumed with stored sets", 32, 1, 3, 0, 0, 0);
  plan_groups(3);
  start_stream();
  for (int p = 0; p < 3; p++) begin
    queue_set(SET_RANDOM);
    queue_pass(32);
  end
  measure_stream("streamed, resumed with arriving sets", 32, 1, 3, 0, 0, 0);

  // first vectors in bank 1
  stored_stream("streamed, N = 33, lead 8", 33, 1, 0, 3, 8);
  for (int lead = 1; lead <= 7; lead += 2)
    stored_stream($sformatf("resident, lead %0d, first vector in bank 1", lead), 32, 1, 1, 3, lead);

  // Odd leads give one of two counts, so both must have been seen.
  $display("odd leads with the first vector written at once %0d, a cycle late %0d",
           bank_wait_seen[0], bank_wait_seen[1]);
  if (bank_wait_seen[0] == 0 || bank_wait_seen[1] == 0)
    fail("stored sets: an odd lead was not seen with and without the first vector's bank wait");
  check_status("end of stored sets");
endtask

// PASS BOUNDARIES AND PASS LENGTHS
// Queues the groups of a resident configuration. With hold_last the last pass
// is held back, so that the next update arrives while the last group runs.
// That group must have started, which needs more than one pass.
task automatic resident_groups(int n, int passes, int sets, int groups, bit hold_last);
  if (hold_last && passes < 2)
    fail("bench: last pass held in a group of one pass");
  plan_groups(groups);
  for (int s = 0; s < sets; s++)
    queue_set(SET_RANDOM);
  for (int p = 0; p < groups * passes - (hold_last ? 1 : 0); p++)
    queue_pass(n);
endtask

task automatic test_boundaries();
  int held_n;
  cycle_limit = 40000;
  power_up_reset();

  // every index and weight changes at every pass boundary
  configure(encode_config(32, 4, 0), 0);
  plan_groups(4);
  for (int p = 0; p < 16; p++) begin
    queue_set(p == 0 ? SET_RANDOM : SET_DISTINCT);
    queue_pass(32);
  end
  wait_settled();

  // streamed sets at N = 48 (N = 128 is measured by the throughput run)
  configure(encode_config(48, 1, 0));
  stream_groups(12, 48, 1);
  wait_groups(groups_seen + 1);
  start_window();
  wait_settled();
  check_window("N=48 streamed");
  configure(encode_config(48, 3, 0));
  stream_groups(2, 48, 3);
  wait_settled();

  // resident sets at full rate, measured from the second group
  configure(encode_config(32, 1, 1), 1, 0, "after streamed groups");
  resident_groups(32, 1, 1, 12, 0);
  wait_groups(groups_seen + 1);
  start_window();
  wait_settled();
  check_window("N=32 resident");
  held_n = 0;

  // One to eight resident sets, reused across passes and groups. After a
  // group of several passes the last pass is held, so the next update
  // arrives mid-group and the streams run on across the boundary.
  for (int k = 1; k <= 8; k++) begin
    int n;
    int passes;
    int choice;
    choice = rand_range(0, 4);
    n = choice == 0 ? 32 : choice == 1 ? 40 : choice == 2 ? 64 : choice == 3 ? 96 : 128;
    passes = rand_range(k > 1 ? k - 1 : 1, k + 2);
    if (held_n > 0) begin
      configure(encode_config(n, passes, k));
      queue_pass(held_n);
      resident_groups(n, passes, k, 2, passes > 1);
    end else begin
      configure_next(encode_config(n, passes, k), 2, k);
      queue_passes(2 * passes - (passes > 1 ? 1 : 0), n);
    end
    wait_drained();
    held_n = passes > 1 ? n : 0;
  end
  if (held_n > 0) begin
    configure(encode_config(32, 1, 0));
    queue_pass(held_n);
    stream_groups(2, 32, 1);
  end else begin
    configure_next(encode_config(32, 1, 0), 2, 1);
    queue_pass(32);
    queue_set(SET_RANDOM);
    queue_pass(32);
  end
  wait_settled();
  check_status("after resident groups");
endtask

// SATURATION
// Seven passes at N = 32 with the full-scale set. After the first pass the
// accumulator is preloaded so that the second pass ends up to 8 above or below
// each limit, and the last three passes turn the sign of channel 0, so a clamp
// after every addition leaves those columns three passes off the limit.
localparam longint FULL_SCALE_UP = 524288;
localparam longint FULL_SCALE_DOWN = 520192;

task automatic test_saturate();
  localparam int PASSES = 7;
  longint even_value[32];
  longint odd_value[32];
  cycle_limit = 8000;
  power_up_reset();
  configure(encode_config(32, PASSES, 1), 0);
  plan_groups(1);
  queue_set(SET_FULL_SCALE);
  for (int v = 0; v < 32; v++)
    queue_vector(stimulus.full_scale_vector(0), v == 31);

  // The first pass reaches the accumulator well within 400 cycles of its last
  // vector. A preload that came too early would be overwritten, and the results
  // would then disagree with the model.
  wait_act_drained();
  wait_cycles(400);
  for (int v = 0; v < 32; v++) begin
    longint offset;
    offset = v % 16 - 8;
    if (v < 16) begin
      even_value[v] = INT32_MAX - FULL_SCALE_UP + offset;
      odd_value[v] = INT32_MAX - FULL_SCALE_UP - offset;
    end else begin
      even_value[v] = INT32_MIN + FULL_SCALE_DOWN + offset;
      odd_value[v] = INT32_MIN + FULL_SCALE_DOWN - offset;
    end
  end
  preload_accumulator(even_value, odd_value);

  for (int p = 1; p < PASSES; p++)
    for (int v = 0; v < 32; v++)
      queue_vector(stimulus.full_scale_vector(p >= PASSES - 3), v == 31);
  wait_settled(2000);
  $display("saturated group: %0d additions clamped high, %0d low, %0d exactly on a limit",
           model.clamped_high, model.clamped_low, model.landed_on_limit);
  if (model.clamped_high == 0 || model.clamped_low == 0 || model.landed_on_limit == 0)
    fail("saturate: a limit was not reached, or not met exactly");

  // a short resident group after the long one
  wait_drained();
  configure(encode_config(64, 3, 2));
  resident_groups(64, 3, 2, 1, 0);
  wait_settled();
  check_status("after saturation");
endtask

// SATURATION THROUGH THE PORTS
// 4,140 passes of full-scale products at N = 32 drive columns 0 to 3 past
// 2^31 - 1 and columns 4 to 7 past -2^31. The last six passes turn the sign
// of channel 0, so a clamp after every addition leaves those columns off the
// limit by six passes. The run takes about 134,000 cycles, so it is not in the
// sign-off bench, and the project's own checks run it.
task automatic test_saturate_ports();
  localparam int PASSES = 4140;
  result_t first;
  cycle_limit = 150000;
  power_up_reset();
  configure(encode_config(32, PASSES, 1), 0);
  plan_groups(1);
  queue_set(SET_FULL_SCALE);
  for (int p = 0; p < PASSES; p++) begin
    wait_queue_below(96);
    for (int v = 0; v < 32; v++)
      queue_vector(stimulus.full_scale_vector(p >= PASSES - 6), v == 31);
  end
  wait_act_drained();
  wait_settled(2000);
  first = group_first_result;
  $display("saturated group: column 0 %0d, column 4 %0d", $signed(first[31:0]), $signed(first[159:128]));

  // a short resident group after the long one
  wait_drained();
  configure(encode_config(64, 3, 2));
  resident_groups(64, 3, 2, 1, 0);
  wait_settled();
  check_status("after saturation");
endtask

// FRAMING AND TLAST
task automatic framing_group(int act_mode, int wgt_mode);
  plan_groups(1);
  queue_set(SET_RANDOM, wgt_mode);
  queue_pass(40, act_mode);
  queue_set(SET_RANDOM, wgt_mode == TLAST_NONE ? TLAST_LATE : TLAST_GOOD);
  queue_pass(40, act_mode == TLAST_NONE ? TLAST_LATE : TLAST_GOOD);
  wait_settled();
endtask

task automatic test_framing();
  int cases[5][2];
  cycle_limit = 30000;
  cases = '{'{TLAST_EARLY, TLAST_GOOD}, '{TLAST_NONE, TLAST_GOOD}, '{TLAST_ALL, TLAST_GOOD},
            '{TLAST_GOOD, TLAST_EARLY}, '{TLAST_GOOD, TLAST_NONE}};
  power_up_reset();
  configure(encode_config(40, 2, 0), 0);
  framing_group(TLAST_GOOD, TLAST_GOOD);
  check_status("clean framing");

  // each mismatch alone, then a core reset clears the sticky bits
  for (int i = 0; i < 5; i++) begin
    framing_group(cases[i][0], cases[i][1]);
    framing_group(TLAST_GOOD, TLAST_GOOD);
    check_status($sformatf("tlast case %0d", i));
    core_reset();
    configure(encode_config(40, 2, 0), 0, 0, $sformatf("reset after tlast case %0d", i));
  end

  // both kinds together, and the weight tlast on every word
  framing_group(TLAST_EARLY, TLAST_ALL);
  check_status("both tlast errors");
endtask

// DRAIN AND ACCEPTANCE RATE
task automatic test_drain();
  longint low_before;
  cycle_limit = 30000;
  power_up_reset();

  // a single pass followed by silence
  configure(encode_config(32, 1, 0), 0);
  stream_groups(1, 32, 1);
  wait_settled(1000);
  configure(encode_config(128, 2, 0));
  stream_groups(1, 128, 2);
  wait_settled(1500);

  // one-cycle gaps at pass boundaries and mid-pass, then two and three
  // cycles, with resident sets so that only the buffer sets the pace
  configure(encode_config(32, 1, 1), 1, 0, "after single groups");
  plan_groups(16);
  queue_set(SET_RANDOM);
  wait_cycles(100);
  low_before = act_low_cycles;
  for (int g = 0; g < 16; g++)
    for (int v = 0; v < 32; v++) begin
      int gap;
      gap = 0;
      if ((g == 3 || g == 8) && v == 0)
        gap = 1;
      if ((g == 5 || g == 11) && v == 16)
        gap = 1;
      if (g == 13 && v == 0)
        gap = 2;
      if (g == 14 && v == 7)
        gap = 3;
      queue_vector(stimulus.random_vector(), v == 31, gap);
    end
  wait_drained();
  $display("act_tready low on %0d cycles with a beat offered", act_low_cycles - low_before);
  if (act_low_cycles - low_before > 8)
    fail($sformatf("act_tready low on %0d cycles after single-cycle gaps", act_low_cycles - low_before));

  // a long group then silence, with the drain stalled at the end
  configure_next(encode_config(96, 2, 0), 1, 1);
  queue_pass(96);
  queue_set(SET_RANDOM);
  queue_pass(96);
  wait_act_drained();
  ready_mode = READY_CHOP;
  wait_settled();
  ready_mode = READY_HIGH;
  check_status("after drain");
endtask

// STALLS
task automatic test_stalls();
  longint waited;
  cycle_limit = 40000;
  power_up_reset();
  configure(encode_config(32, 2, 0), 0);

  // bursts of 1 to 5 cycles at every phase while both streams write
  ready_mode = READY_SWEEP;
  sweep_period = 35;
  stream_groups(36, 32, 2);
  wait_settled();

  // random bursts of up to 8 cycles with input gaps
  ready_mode = READY_RANDOM;
  stall_percent = 10;
  stall_max = 8;
  act_gap_percent = 3;
  wgt_gap_percent = 3;
  stream_groups(16, 32, 2);
  wait_settled();
  act_gap_percent = 0;
  wgt_gap_percent = 0;

  // fill the buffer with the drain held low
  ready_mode = READY_LOW;
  stream_groups(12, 32, 2);
  waited = 0;
  while (waited < 40) begin
    @(negedge clk);
    if (act_tvalid && !act_tready)
      waited++;
    else
      waited = 0;
    if (cycle > cycle_limit - 100)
      break;
  end
  $display("buffer full: %0d vectors taken, %0d groups returned", act_accepted, groups_seen);
  if (act_accepted - groups_seen * 64 < 512)
    fail($sformatf("act_tready low with fewer than 512 vectors held (%0d)", act_accepted - groups_seen * 64));

  // stalls of 2 to 4 cycles against a full buffer, which reuses slots as
  // soon as they are read
  ready_mode = READY_CHOP;
  stream_groups(12, 32, 2);
  wait_settled(30000);
  ready_mode = READY_HIGH;
  check_status("after stalls");
endtask

// RESETS
task automatic core_reset_begin();
  @(negedge clk);
  rst_n = 1'b0;
  @(posedge clk);
  @(negedge clk);
endtask

task automatic core_reset_end(int cycles = 64);
  repeat (cycles - 1)
    @(posedge clk);
  @(negedge clk);
  rst_n = 1'b1;
endtask

task automatic wait_offered_beat();
  longint start;
  start = cycle;
  while (!(act_tvalid && act_tready) && cycle - start < 2000)
    @(negedge clk);
  if (!(act_tvalid && act_tready))
    fail("no activation beat offered before the reset");
endtask

task automatic check_first_cycle(string which);
  wait_cycles(3);
  if (!first_cycle_act || !first_cycle_wgt)
    fail($sformatf("%s: no transfer in the first cycle after the reset", which));
  first_cycle_act = 0;
  first_cycle_wgt = 0;
endtask

task automatic test_resets();
  logic [31:0] zeros;
  logic [31:0] echo;
  logic [31:0] word;
  cycle_limit = 40000;

  // both resets at their minimum length from the start state, with beats
  // waiting for the first cycle after them
  fork
    power_up_reset();
    begin
      @(posedge clk);
      @(negedge clk);
      queue_random_sets(2);
      queue_passes(2, 40);
    end
  join
  check_first_cycle("power-up resets");
  check_status("after power-up resets");

  // rst_n alone in mid-traffic, a beat on the edge that enters reset. The
  // stream holds more vectors than the engine can take before the reset.
  configure(encode_config(40, 2, 0), 0);
  stream_groups(6, 40, 2);
  wait_cycles(rand_range(150, 400));
  ready_mode = READY_RANDOM;
  stall_percent = 20;
  stall_max = 6;
  wait_offered_beat();
  core_reset_begin();
  queue_set(SET_RANDOM);
  queue_set(SET_RANDOM);
  queue_passes(2, 40);
  core_reset_end();
  ready_mode = READY_HIGH;
  check_first_cycle("rst_n alone");
  wait_cycles(400);
  configure(encode_config(40, 1, 0), 0, 0, "after rst_n alone");
  plan_groups(2);
  wait_settled();

  // rst_n alone with the drain held low, so the array holds sums
  stream_groups(3, 40, 1);
  ready_mode = READY_LOW;
  wait_cycles(150);
  core_reset_begin();
  ready_mode = READY_HIGH;
  queue_random_sets(1);
  queue_passes(1, 40);
  core_reset_end();
  check_first_cycle("rst_n with a full array");
  wait_cycles(300);
  configure(encode_config(40, 1, 0), 0, 0, "after rst_n with a full array");
  plan_groups(1);
  wait_settled();

  // ring_rst_n alone in mid-traffic, then a shift in its first cycle
  stream_groups(6, 40, 1);
  wait_cycles(rand_range(60, 200));
  ring_reset(4);
  ring_wait(1);
  word = rand32();
  ring_exchange(word, zeros, 1);
  ring_exchange(32'h0, echo, 1);
  if (zeros !== 32'h0)
    fail($sformatf("shift register not cleared by the ring reset: %h", zeros));
  if (echo !== word)
    fail($sformatf("first shift after the ring reset lost: wrote %h, read %h", word, echo));
  wait_settled();
  check_status("after ring_rst_n alone");

  // both resets together in mid-traffic
  stream_groups(8, 40, 1);
  wait_cycles(rand_range(100, 250));
  fork
    begin
      core_reset_begin();
      queue_random_sets(1);
      queue_passes(1, 48);
      core_reset_end();
    end
    begin
      ring_wait(1);
      ring_reset(4);
    end
  join
  check_first_cycle("both resets");
  wait_cycles(200);
  configure(encode_config(48, 1, 0), 0, 0, "after both resets");
  plan_groups(1);
  wait_settled();

  // ring reset overlapping the end of a core reset
  stream_groups(3, 48, 1);
  wait_cycles(rand_range(50, 150));
  core_reset_begin();
  queue_random_sets(2);
  queue_passes(2, 32);
  fork
    core_reset_end();
    begin
      wait_cycles(50);
      ring_reset(4);
    end
  join
  check_first_cycle("overlapping resets");
  configure(encode_config(32, 1, 0), 0, 0, "after overlapping resets");
  plan_groups(2);
  wait_settled();
  check_status("end of resets");
endtask

// RING TRANSFERS UNDER RESET
// An update is written to an idle engine and a reset lands in one cycle of
// its transfer. The status then shows the word pending or nothing, and a
// group run afterwards shows which configuration the engine holds. The status
// leaves the ring while the next word goes in, and the group starts as soon as
// the pending bit is out. The update of the next word waits until the engine
// is idle again.
task automatic transfer_outcome(input logic [31:0] word, input logic [31:0] next_word,
                                input string where, output bit next_held);
  logic [31:0] got;
  logic [31:0] want;
  bit decided;
  ring_wait(20);
  ring_shift = 1'b0;
  ring_update = 1'b0;
  @(negedge ring_clk);
  decided = 0;
  for (int i = 0; i < ring_bits; i++) begin
    got[i] = ring_out;
    ring_shift = 1'b1;
    ring_in = next_word[i];
    @(negedge ring_clk);
    if (i == 4) begin
      if (got[4])
        void'(model.update(word));
      want = model.status(1'b0);
      if (model.active_valid || model.pending_valid) begin
        plan_groups(1);
        queue_set(SET_RANDOM);
        queue_pass(model.pending_valid ? model.pending.n : model.active.n);
        decided = 1;
      end
    end
  end
  ring_shift = 1'b0;
  ring_in = 1'b0;
  if ((got & 32'hffff_fdff) !== (want & 32'hffff_fdff))
    fail($sformatf("%s: status %h, expected %h (RING_BUSY not compared)", where, got, want));
  if (got[9])
    fail($sformatf("%s: RING_BUSY still high", where));
  next_held = decided;
  if (!decided) begin
    configure(encode_config(32, 1, 0), 0);
    plan_groups(1);
    queue_set(SET_RANDOM);
    queue_pass(32);
  end
endtask

task automatic update_when_idle(logic [31:0] word, bit held);
  logic [31:0] shifted;
  fork
    wait_settled();
    if (!held)
      ring_exchange(word, shifted);
  join
  ring_update = 1'b1;
endtask

function automatic logic [31:0] transfer_word(int step);
  return encode_config(36 + 4 * (step % 3), 1, 0);
endfunction

task automatic test_transfer();
  bit held;
  cycle_limit = 60000;
  power_up_reset();
  configure(encode_config(32, 1, 0), 0);
  stream_groups(1, 32, 1);
  held = 0;

  // ring reset in each ring cycle of the transfer, the update edge included
  for (int delay = -1; delay < 10; delay++) begin
    update_when_idle(transfer_word(delay + 1), held);
    if (delay < 0) begin
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_wait(3);
      ring_rst_n = 1'b1;
    end else begin
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_wait(delay);
      ring_rst_n = 1'b0;
      ring_wait(4);
      ring_rst_n = 1'b1;
    end
    transfer_outcome(transfer_word(delay + 1), transfer_word(delay < 9 ? delay + 2 : 0),
                     $sformatf("ring reset %0d cycles after the update", delay), held);
  end

  // core reset at steps of three core cycles through the transfer
  for (int delay = 0; delay < 45; delay += 3) begin
    update_when_idle(transfer_word(delay / 3), held);
    @(negedge ring_clk);
    ring_update = 1'b0;
    wait_cycles(delay);
    core_reset();
    transfer_outcome(transfer_word(delay / 3), transfer_word(delay / 3 + 1),
                     $sformatf("core reset %0d cycles after the update", delay), held);
  end
  wait_settled();
  check_status("end of transfers");
endtask

// CONFIGURATION UPDATES
task automatic test_config();
  logic [31:0] got;
  logic [31:0] shifted;
  longint words_before;
  cycle_limit = 60000;
  power_up_reset();

  // an update while idle, shown pending until its group starts
  configure(encode_config(32, 3, 0));
  stream_groups(1, 32, 3);
  wait_settled();
  check_status("first group");

  // an update in mid-group waits for the group boundary
  plan_groups(1);
  queue_set(SET_RANDOM);
  queue_pass(32);
  queue_set(SET_RANDOM);
  for (int v = 0; v < 10; v++)
    queue_vector(stimulus.random_vector(), 0);
  wait_drained();
  configure(encode_config(64, 2, 2));
  for (int v = 10; v < 32; v++)
    queue_vector(stimulus.random_vector(), v == 31);
  queue_set(SET_RANDOM);
  queue_pass(32);
  resident_groups(64, 2, 2, 2, 1);
  wait_drained();

  // a newer pending word replaces an older one, and the resident sets retire
  configure(encode_config(48, 1, 0), 0);
  configure(encode_config(100, 2, 3), 1, 0, "after update 48");
  queue_pass(64);
  resident_groups(100, 2, 3, 2, 1);
  wait_drained();

  // eight resident sets fill the store, so a further set waits
  configure(encode_config(32, 9, 8), 1, 0, "after the newer pending word");
  queue_pass(100);
  resident_groups(32, 9, 8, 1, 1);
  wait_drained();
  words_before = wgt_accepted;
  queue_set(SET_RANDOM);
  wait_cycles(200);
  if (wgt_accepted - words_before > 2)
    fail($sformatf("%0d words of a ninth set taken while eight are resident", wgt_accepted - words_before));
  configure(encode_config(32, 1, 0));
  queue_pass(32);
  plan_groups(1);
  queue_pass(32);
  wait_settled();
  check_status("after eight resident sets");

  // out-of-range words change nothing but CFG_ERR
  configure(encode_config(31, 1, 0), 0);
  configure(encode_config(129, 1, 0), 0, 0, "after rejected N = 31");
  configure(encode_config(64, 0, 0), 0, 0, "after rejected N = 129");
  configure(encode_config(64, 1, 9), 1, 0, "after rejected P = 0");

  // a rejected word leaves the pending one in place
  configure(encode_config(64, 2, 2), 0, 0, "after rejected words");
  configure(encode_config(255, 1, 0), 1, 0, "after update 64, 2, 2");
  queue_set(SET_RANDOM);
  queue_set(SET_RANDOM);
  wait_cycles(200);
  check_status("resident sets written, no vectors", 1);
  plan_groups(1);
  queue_pass(64);
  wait_drained();
  configure(encode_config(32, 2, 0) | 32'hf000_0000, 1, 0, "resident group started");
  queue_pass(64);
  stream_groups(1, 32, 2);
  wait_settled();
  check_status("after reserved bits");

  // RING_BUSY is high on the capture after an update, and an update on the
  // second edge after it is ignored
  ring_write(encode_config(40, 1, 0), shifted);
  ring_exchange(32'h0, got);
  if (!got[9])
    fail("RING_BUSY low on the capture after an update");
  void'(model.update(encode_config(40, 1, 0)));
  ring_wait(20);
  ring_exchange(encode_config(128, 2, 0), shifted);
  ring_update = 1'b1;
  @(negedge ring_clk);
  ring_update = 1'b0;
  ring_shift = 1'b1;
  ring_in = 1'b0;
  @(negedge ring_clk);
  ring_shift = 1'b0;
  ring_update = 1'b1;
  @(negedge ring_clk);
  ring_update = 1'b0;
  void'(model.update(encode_config(128, 2, 0)));
  check_status("after an update during RING_BUSY");
  stream_groups(1, 128, 2);
  wait_settled();
  check_status("end of configuration");
endtask
