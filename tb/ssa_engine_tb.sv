module ssa_engine_tb;

  import ssa_model_pkg::*;
  import ssa_stimulus_pkg::*;

  // CLOCKS
  real period_ns = 0.709;
  real clk_high_ns = 0.354;
  real clk_low_ns = 0.355;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // The ring clock keeps its own period from an offset that no multiple of the core
  // period matches, so its edges walk across the core cycle. Each ring edge is moved to the
  // falling core edge between the two rising core edges around it. Both domains act on
  // rising edges, so the design sees the same order of events, and the ring edge shares a
  // time step with the core instead of costing the simulator an evaluation of the array.
  real ring_half_ns = 2.5;
  real ring_edge_ns = 1.313;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      if (ring_edge_ns < $realtime + clk_low_ns) begin
        ring_clk = ~ring_clk;
        ring_edge_ns = ring_edge_ns + ring_half_ns;
      end
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1023:0] act_tdata = '0;
  logic act_tvalid = 1'b0;
  logic act_tlast = 1'b0;
  logic act_tready;
  logic [127:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  logic wgt_tready;
  logic [383:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  ssa_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_tdata   (act_tdata),
    .act_tvalid  (act_tvalid),
    .act_tlast   (act_tlast),
    .act_tready  (act_tready),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tlast   (wgt_tlast),
    .wgt_tready  (wgt_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RANDOM NUMBERS
  ssa_stimulus stimulus = new(1);

  function automatic logic [31:0] rand32();
    return stimulus.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  // CHECKING
  ssa_model model = new();
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  string test_name = "workload";

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
    if (errors >= 12)
      finish_bench();
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling these
  // loops at every call site.
  int ring_bits = 32;
  int poll_limit = 6;
  int set_size = SET_WORDS;

  // STREAM SOURCES
  int act_gap_percent = 0;
  int wgt_gap_percent = 0;
  int act_gap_left = 0;
  int wgt_gap_left = 0;

  // RESULT DRAIN
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SWEEP = 3;
  localparam int READY_CHOP = 4;
  int ready_mode = READY_HIGH;
  int stall_percent = 0;
  int stall_max = 1;
  int stall_left = 0;
  int ready_left = 0;
  int sweep_period = 35;
  int sweep_count = 0;
  int sweep_burst = 0;

  // COUNTERS
  longint act_accepted = 0;
  longint wgt_accepted = 0;
  longint results_accepted = 0;
  longint groups_seen = 0;
  bit group_open = 0;
  result_t group_first_result = '0;
  longint core_resets = 0;
  longint reset_end_cycle = -1;    // edge that first samples rst_n high
  longint vectors_since_reset = 0;
  bit result_waited = 0;           // res_tvalid high with res_tready low since the reset
  longint last_act_cycle = 0;
  bit measure = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_beats = 0;
  longint window_cycles[$];
  longint act_low_cycles = 0;
  longint wgt_low_cycles = 0;
  longint fill_checks = 0;

  // STREAM STARTUP
  longint set_end_cycles[$];       // last word of each set since start_stream
  longint stream_words = 0;
  longint first_vector_cycle = -1;
  bit vector_follows = 0;          // the second vector was taken in the next cycle
  int bank_wait = -1;              // act_tready low two cycles after the first vector
  int bank_wait_expected = -1;     // from the first vector's cycle and index since the reset
  longint first_vector_after_reset = -1;
  longint first_vector_index = -1;
  longint startup_lead = 0;
  longint bank_wait_seen[2] = '{0, 0};

  // HANDSHAKE HISTORY
  bit reset_prev = 0;
  bit reset_prev2 = 0;
  bit res_wait_prev = 0;
  logic [383:0] res_data_prev = '0;
  bit res_last_prev = 0;
  bit first_cycle_act = 0;
  bit first_cycle_wgt = 0;

  // ENGINE-SIDE PROCESS
  always @(posedge clk) begin
    bit reset_edge;
    bit act_fire;
    bit wgt_fire;
    result_t expected_data;
    bit expected_last;
    cycle = cycle + 1;
    reset_edge = !rst_n;
    act_fire = act_tvalid && act_tready;
    wgt_fire = wgt_tvalid && wgt_tready;

    // outputs while the registered reset is asserted
    if (reset_prev) begin
      if (act_tready !== 1'b0)
        fail("act_tready high while the registered reset is asserted");
      if (wgt_tready !== 1'b0)
        fail("wgt_tready high while the registered reset is asserted");
      if (res_tvalid !== 1'b0)
        fail("res_tvalid high while the registered reset is asserted");
    end

    // first cycle after the reset ends
    if (reset_prev && !reset_edge) begin
      reset_end_cycle = cycle;
      vectors_since_reset = 0;
      result_waited = 0;
    end
    if (reset_prev2 && !reset_prev && !reset_edge) begin
      if (act_tready !== 1'b1 || wgt_tready !== 1'b1)
        fail("act_tready or wgt_tready low in the first cycle after reset");
      first_cycle_act = act_fire;
      first_cycle_wgt = wgt_fire;
    end

    // result stability under back-pressure
    if (res_wait_prev && !reset_prev) begin
      if (res_tvalid !== 1'b1)
        fail("res_tvalid fell before the beat was taken");
      else if (res_tdata !== res_data_prev || res_tlast !== res_last_prev)
        fail("res_tdata or res_tlast changed while the beat waited");
    end
    res_wait_prev = res_tvalid === 1'b1 && res_tready === 1'b0;
    if (res_wait_prev && !reset_prev && !reset_edge)
      result_waited = 1;
    res_data_prev = res_tdata;
    res_last_prev = res_tlast;

    // result beat
    if (res_tvalid === 1'b1 && res_tready) begin
      if (!model.next_result(expected_data, expected_last)) begin
        fail($sformatf("result beat %0d with no result expected (%0d vectors taken, %0d waiting in the model, %0d groups planned)",
                       results_accepted, act_accepted, model.vectors.size(), model.planned_groups()));
      end else begin
        if (res_tdata !== expected_data)
          fail($sformatf("result %0d data mismatch: got %h expected %h",
                         results_accepted, res_tdata, expected_data));
        if (res_tlast !== expected_last)
          fail($sformatf("result %0d tlast %b, expected %b", results_accepted, res_tlast, expected_last));
      end
      results_accepted++;
      if (!group_open)
        group_first_result = res_tdata;
      group_open = !res_tlast;
      if (res_tlast)
        groups_seen++;
      if (measure) begin
        if (measure_first >= 0 && cycle - measure_last > 1)
          $display("result gap of %0d cycles before beat %0d of the window", cycle - measure_last - 1, measure_beats);
        if (measure_first < 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_beats++;
        window_cycles.push_back(cycle);
      end
    end else if (res_tvalid !== 1'b0 && res_tvalid !== 1'b1 && !reset_edge && !reset_prev) begin
      fail("res_tvalid unknown");
    end

    // input beats, discarded on the edge that enters reset
    if (act_fire) begin
      if (!reset_edge) begin
        model.push_vector(act_tdata, act_tlast);
        act_accepted++;
        last_act_cycle = cycle;
      end
      void'(stimulus.act_queue.pop_front());
    end
    if (wgt_fire) begin
      if (!reset_edge) begin
        model.push_word(wgt_tdata, wgt_tlast);
        wgt_accepted++;
      end
      void'(stimulus.wgt_queue.pop_front());
    end
    if (act_tvalid && !act_tready && !reset_edge)
      act_low_cycles++;
    if (wgt_tvalid && !wgt_tready && !reset_edge)
      wgt_low_cycles++;

    // stream startup
    if (wgt_fire && !reset_edge) begin
      stream_words++;
      if (stream_words % SET_WORDS == 0)
        set_end_cycles.push_back(cycle);
    end
    if (act_fire && !reset_edge) begin
      if (first_vector_cycle < 0) begin
        first_vector_cycle = cycle;
        first_vector_after_reset = cycle - reset_end_cycle - 1;
        first_vector_index = vectors_since_reset;
        if (reset_end_cycle < 0 || result_waited)
          bank_wait_expected = -1;
        else
          bank_wait_expected = int'((first_vector_after_reset + first_vector_index) % 2);
      end else if (cycle == first_vector_cycle + 1) begin
        vector_follows = 1;
      end
      vectors_since_reset++;
    end
    if (first_vector_cycle >= 0 && cycle == first_vector_cycle + 2 && vector_follows)
      bank_wait = !act_tready;

    if (reset_edge && !reset_prev) begin
      model.reset();
      stimulus.flush();
      group_open = 0;
      act_gap_left = 0;
      wgt_gap_left = 0;
      core_resets++;
    end

    // next activation beat
    if (reset_edge) begin
      act_tvalid <= 1'b0;
    end else if (!(act_tvalid && !act_tready)) begin
      if (act_gap_left > 0) begin
        act_gap_left--;
        act_tvalid <= 1'b0;
      end else if (stimulus.act_queue.size() == 0) begin
        act_tvalid <= 1'b0;
      end else if (stimulus.act_queue[0].gap > 0) begin
        act_gap_left = stimulus.act_queue[0].gap - 1;
        stimulus.act_queue[0].gap = 0;
        act_tvalid <= 1'b0;
      end else if (act_gap_percent > 0 && rand_range(0, 99) < act_gap_percent) begin
        act_gap_left = rand_range(0, 3);
        act_tvalid <= 1'b0;
      end else begin
        act_tvalid <= 1'b1;
        act_tdata <= stimulus.act_queue[0].data;
        act_tlast <= stimulus.act_queue[0].last;
      end
    end

    // next weight beat
    if (reset_edge) begin
      wgt_tvalid <= 1'b0;
    end else if (!(wgt_tvalid && !wgt_tready)) begin
      if (wgt_gap_left > 0) begin
        wgt_gap_left--;
        wgt_tvalid <= 1'b0;
      end else if (stimulus.wgt_queue.size() == 0) begin
        wgt_tvalid <= 1'b0;
      end else if (stimulus.wgt_queue[0].gap > 0) begin
        wgt_gap_left = stimulus.wgt_queue[0].gap - 1;
        stimulus.wgt_queue[0].gap = 0;
        wgt_tvalid <= 1'b0;
      end else if (wgt_gap_percent > 0 && rand_range(0, 99) < wgt_gap_percent) begin
        wgt_gap_left = rand_range(0, 3);
        wgt_tvalid <= 1'b0;
      end else begin
        wgt_tvalid <= 1'b1;
        wgt_tdata <= stimulus.wgt_queue[0].data;
        wgt_tlast <= stimulus.wgt_queue[0].last;
      end
    end

    // drain pattern
    case (ready_mode)
      READY_HIGH: res_tready <= 1'b1;
      READY_LOW: res_tready <= 1'b0;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          res_tready <= 1'b0;
        end else if (rand_range(0, 99) < stall_percent) begin
          stall_left = rand_range(0, stall_max - 1);
          res_tready <= 1'b0;
        end else begin
          res_tready <= 1'b1;
        end
      end
      READY_SWEEP: begin
        // Bursts of 1 to 5 cycles every sweep_period cycles, so the burst
        // start walks through every phase of a pass.
        sweep_count++;
        if (sweep_count >= sweep_period) begin
          sweep_count = 0;
          sweep_burst = sweep_burst % 5 + 1;
          stall_left = sweep_burst;
        end
        if (stall_left > 0) begin
          stall_left--;
          res_tready <= 1'b0;
        end else begin
          res_tready <= 1'b1;
        end
      end
      READY_CHOP: begin
        if (stall_left > 0) begin
          stall_left--;
          res_tready <= 1'b0;
        end else if (ready_left > 0) begin
          ready_left--;
          res_tready <= 1'b1;
        end else begin
          stall_left = rand_range(1, 4);
          ready_left = rand_range(0, 2);
          res_tready <= 1'b0;
        end
      end
      default: res_tready <= 1'b1;
    endcase

    reset_prev2 = reset_prev;
    reset_prev = reset_edge;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // QUEUEING
  function automatic void queue_set(int kind, int tlast_mode = TLAST_GOOD, int gap = 0);
    stimulus.queue_set(kind, tlast_mode, gap);
  endfunction

  function automatic void queue_vector(vector_t data, bit last, int gap = 0);
    stimulus.queue_vector(data, last, gap);
  endfunction

  function automatic void queue_pass(int n, int tlast_mode = TLAST_GOOD);
    stimulus.queue_pass(n, tlast_mode);
  endfunction

  function automatic void queue_random_sets(int count);
    repeat (count)
      queue_set(SET_RANDOM);
  endfunction

  function automatic void queue_passes(int count, int n);
    repeat (count)
      queue_pass(n);
  endfunction

  function automatic void plan_groups(int count);
    repeat (count)
      if (!model.begin_group())
        fail("bench: group planned with no configuration");
  endfunction

  // Streamed groups with one new set per pass.
  function automatic void stream_groups(int count, int n, int passes);
    plan_groups(count);
    repeat (count * passes) begin
      queue_set(SET_RANDOM);
      queue_pass(n);
    end
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_act_drained();
    while (stimulus.act_queue.size() != 0 || act_tvalid)
      @(negedge clk);
  endtask

  task automatic wait_settled(int limit = 20000);
    longint start;
    start = cycle;
    while (!(model.settled() && stimulus.act_queue.size() == 0 && stimulus.wgt_queue.size() == 0
             && !act_tvalid && !wgt_tvalid)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("results missing after %0d cycles: %0d planned groups, %0d expected beats queued",
                       limit, model.planned_groups(), model.expected.size()));
        finish_bench();
      end
    end
  endtask

  // Input beats held back until the engine has had time to take every
  // buffered vector and return every finished group.
  task automatic wait_drained(int extra = 160);
    wait_act_drained();
    while (model.expected.size() != 0)
      @(negedge clk);
    wait_cycles(extra);
  endtask

  task automatic wait_groups(longint count);
    while (groups_seen < count)
      @(negedge clk);
  endtask

  task automatic wait_queue_below(int beats);
    while (stimulus.act_queue.size() >= beats)
      @(negedge clk);
  endtask

  // RESETS
  task automatic core_reset(int cycles = 64);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles = 4);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      if (i >= 2 && ring_out !== 1'b0)
        fail("ring_out not low during the ring reset");
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(64);
      ring_reset(4);
    join
  endtask

  // RING
  // Shifts one word in, least significant bit first, and returns the word
  // that came out. Without skip_capture the shift follows a capture edge, so
  // the word out is the status.
  task automatic ring_exchange(input logic [31:0] word_in, output logic [31:0] word_out,
                               input bit skip_capture = 0);
    if (!skip_capture) begin
      ring_shift = 1'b0;
      ring_update = 1'b0;
      @(negedge ring_clk);
    end
    for (int i = 0; i < ring_bits; i++) begin
      word_out[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = word_in[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_write(input logic [31:0] word, output logic [31:0] status, input bit skip_capture = 0);
    ring_exchange(word, status, skip_capture);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_read(output logic [31:0] status);
    ring_exchange(32'h0, status);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // STATUS
  // The expected word comes from the model. With may_take set, a pending
  // configuration may already have taken effect, because the engine can
  // schedule a group as soon as its set is present.
  function automatic void check_status_word(logic [31:0] got, string where, bit may_take = 0);
    logic [31:0] want;
    logic [31:0] taken;
    logic [31:0] mask;
    want = model.status(1'b0);
    mask = 32'hffff_fdff;
    taken = want;
    if (may_take && model.pending_valid) begin
      taken[4] = 1'b0;
      taken[5] = 1'b1;
      taken[3:0] = want[3:0] + 4'd1;
    end
    if ((got & mask) !== (want & mask) && (got & mask) !== (taken & mask))
      fail($sformatf("%s: status %h, expected %h (RING_BUSY not compared)", where, got, want));
  endfunction

  function automatic void check_captured(logic [31:0] got, string where, bit may_take = 0);
    check_status_word(got, where, may_take);
    if (got[9])
      fail($sformatf("%s: RING_BUSY high with no update in progress", where));
  endfunction

  task automatic check_status(string where, bit may_take = 0);
    logic [31:0] got;
    ring_wait(14);
    ring_read(got);
    check_captured(got, where, may_take);
  endtask

  // Writes a configuration and, unless told not to, waits until the status
  // shows that the core holds it. A check named by check_where is made on the
  // status that leaves the ring while the word goes in, as check_status would
  // make it, so that it needs no read of its own.
  task automatic configure(logic [31:0] word, bit wait_shown = 1, bit may_take = 0, string check_where = "");
    logic [31:0] shifted;
    logic [31:0] got;
    bit accepted;
    int old_count;
    if (check_where != "")
      ring_wait(14);
    old_count = model.cfg_count;
    ring_write(word, shifted);
    if (check_where != "")
      check_captured(shifted, check_where);
    accepted = model.update(word);
    if (!wait_shown)
      return;
    for (int attempt = 0; attempt < poll_limit; attempt++) begin
      ring_wait(13);
      ring_read(got);
      if (!accepted && got[8])
        break;
      if (accepted && (got[4] || got[3:0] != 4'(old_count)))
        break;
    end
    check_status_word(got, $sformatf("after update %h", word), may_take);
  endtask

  // Host procedure for an update that must apply to a known group. The
  // update goes out once the last planned group has sent results, the new
  // groups and their sets are queued, and their vectors wait until CFG_COUNT
  // shows the configuration in effect.
  task automatic configure_next(logic [31:0] word, int groups, int sets);
    logic [31:0] got;
    longint start;
    start = cycle;
    while (!model.last_group_reporting()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("no results from the last planned group");
        finish_bench();
      end
    end
    configure(word, 0);
    plan_groups(groups);
    queue_random_sets(sets);
    for (int attempt = 0; attempt < poll_limit; attempt++) begin
      ring_wait(13);
      ring_read(got);
      if (got[3:0] == 4'(model.cfg_count))
        break;
    end
    check_status_word(got, $sformatf("update %h taken", word));
  endtask

  task automatic power_up_reset();
    fork
      begin
        rst_n = 1'b0;
        repeat (64)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        repeat (4)
          @(posedge ring_clk);
        @(negedge ring_clk);
        if (ring_out !== 1'b0)
          fail("ring_out not low during the ring reset");
        ring_rst_n = 1'b1;
      end
    join
    res_tready = 1'b1;
    ready_mode = READY_HIGH;
    wait_cycles(4);
  endtask

  // THROUGHPUT
  function automatic real rate_of_window();
    if (measure_beats < 2 || measure_last <= measure_first)
      return 0.0;
    return 384.0 * real'(measure_beats - 1) / real'(measure_last - measure_first);
  endfunction

  task automatic start_window();
    window_cycles.delete();
    measure_first = -1;
    measure_last = -1;
    measure_beats = 0;
    measure = 1;
  endtask

  task automatic check_window(string what, bit print_figure = 0);
    real rate;
    measure = 0;
    rate = rate_of_window();
    if (print_figure)
      $display("FIGURE macs_per_cycle %0.2f", rate);
    else
      $display("rate %s: %0.2f MACs per cycle over %0d result beats", what, rate, measure_beats);
    if (measure_last - measure_first != measure_beats - 1)
      fail($sformatf("%s: %0d result beats over %0d cycles, below one per cycle",
                     what, measure_beats, measure_last - measure_first + 1));
  endtask

  // The stream's sets and vectors are queued after this call, while the weight
  // stream is idle.
  function automatic void start_stream();
    set_end_cycles.delete();
    stream_words = 0;
    first_vector_cycle = -1;
    vector_follows = 0;
    bank_wait = -1;
    bank_wait_expected = -1;
  endfunction

  // Until a result has waited at the port the engine has not stalled, so the first vector's bank
  // wait follows from its cycle and its index since the reset. The figure then rests on that
  // prediction, and a wait seen at act_tready must agree with it. Streams are measured only
  // with the drain at full rate, so a missing prediction is an error of the bench.
  function automatic void check_bank_wait(string figure);
    if (first_vector_cycle < 0)
      return;
    if (bank_wait_expected < 0) begin
      fail($sformatf("bench: %s: a result waited since the reset, so the first vector's bank wait was not predicted", figure));
      return;
    end
    if (bank_wait >= 0 && bank_wait != bank_wait_expected)
      fail($sformatf("%s: first vector %0d since the reset, taken in cycle %0d after it, waited %0d cycle for its bank, %0d expected",
                     figure, first_vector_index, first_vector_after_reset, bank_wait, bank_wait_expected));
  endfunction

  // Empty slots at the first group boundary of a stream that starts under a new
  // configuration, for a lead in cycles from the last word of the set to the
  // first vector, and a first vector that waited for its bank or not.
  function automatic int startup_slots(int sets, longint lead, int waited);
    longint slots;
    slots = lead + (sets == 0 ? 34 : 2) + waited;
    if (slots <= 0)
      return 0;
    slots = slots - slots % 2;
    return slots > 32 ? 32 : int'(slots);
  endfunction

  // The lead counts from the first set of a streamed configuration and from the
  // last of the resident sets. A stream under the configuration in effect loses
  // no slot.
  function automatic int expected_startup(string figure, int sets, bit update);
    int set_index;
    int low;
    int high;
    int waited;
    startup_lead = 0;
    if (!update)
      return 0;
    set_index = sets == 0 ? 0 : sets - 1;
    if (first_vector_cycle < 0 || set_end_cycles.size() <= set_index) begin
      fail($sformatf("bench: %s: no set or no vector seen since start_stream", figure));
      return -1;
    end
    startup_lead = first_vector_cycle - set_end_cycles[set_index];
    low = startup_slots(sets, startup_lead, 0);
    high = startup_slots(sets, startup_lead, 1);
    if (low == high)
      return low;
    waited = bank_wait_expected >= 0 ? bank_wait_expected : bank_wait;
    if (waited < 0) begin
      fail($sformatf("bench: %s: the figure depends on the first vector's bank wait, which was neither seen nor predicted", figure));
      return -1;
    end
    bank_wait_seen[waited]++;
    return waited ? high : low;
  endfunction

  // A stream that starts from idle runs at one vector per cycle, less the startup
  // cost at its first group boundary. The rate counts the vectors consumed from
  // the first result of the stream to its last, so that boundary is in it.
  task automatic measure_stream(string figure, int n, int passes, int groups, int sets,
                                bit update = 1, bit figure_line = 1);
    longint consumed;
    longint span;
    longint lost;
    longint first_lost;
    int expected;
    string start_text;
    real rate;
    start_window();
    wait_settled();
    measure = 0;
    check_bank_wait(figure);
    expected = expected_startup(figure, sets, update);
    start_text = update ? $sformatf("lead %0d, bank wait %0d, predicted %0d", startup_lead, bank_wait, bank_wait_expected)
                        : "no update";
    if (window_cycles.size() != n * groups) begin
      fail($sformatf("%s: %0d result beats, expected %0d", figure, window_cycles.size(), n * groups));
      return;
    end
    first_lost = 0;
    for (int g = 0; g < groups; g++) begin
      for (int i = 1; i < n; i++)
        if (window_cycles[g * n + i] != window_cycles[g * n + i - 1] + 1)
          fail($sformatf("%s: gap before result %0d of group %0d", figure, i, g));
      if (g == 0)
        continue;
      lost = window_cycles[g * n] - window_cycles[g * n - 1] - 1 - (passes - 1) * n;
      if (g == 1)
        first_lost = lost;
      if (g == 1 && lost != expected)
        fail($sformatf("%s: %0d empty slots at the first group boundary, %0d expected (%s)",
                       figure, lost, expected, start_text));
      if (g > 1 && lost != 0)
        fail($sformatf("%s: %0d empty slots before group %0d", figure, lost, g));
    end
    consumed = n + (groups - 1) * passes * n;
    span = window_cycles[n * groups - 1] - window_cycles[0] + 1;
    rate = 384.0 * real'(consumed) / real'(span);
    if (figure_line)
      $display("FIGURE %s %0.2f", figure, rate);
    $display("%s: %0d vectors over %0d cycles, %0d empty slots at the first group boundary, %0d expected (%s)",
             figure, consumed, span, first_lost, expected, start_text);
  endtask

  // ACCUMULATOR BACKDOOR
  // Entry v of every accumulator SRAM takes {odd_value[v], even_value[v]}, and SRAM j holds
  // columns 2j and 2j + 1, so every even column of the entry gets even_value[v] and every odd
  // column odd_value[v]. The accumulator must be idle, between two passes of a group.
  task automatic preload_accumulator(longint even_value[], longint odd_value[]);
    @(negedge clk);
    foreach (even_value[v]) begin
      ssa_backdoor_pkg::acc_preload_word[v] = {odd_value[v][31:0], even_value[v][31:0]};
      for (int c = 0; c < COLUMNS; c++)
        model.preload(v, c, c % 2 == 0 ? even_value[v] : odd_value[v]);
    end
    ssa_backdoor_pkg::acc_preload_entries = even_value.size();
    ssa_backdoor_pkg::acc_preload_request++;
    @(negedge clk);
  endtask

  // TESTS
  `include "ssa_engine_tests.svh"

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      stimulus = new(64'(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "boundaries": test_boundaries();
      "saturate": test_saturate();
      "saturate_ports": test_saturate_ports();
      "framing": test_framing();
      "drain": test_drain();
      "stalls": test_stalls();
      "resets": test_resets();
      "transfer": test_transfer();
      "config": test_config();
      "throughput": test_throughput();
      "stored_sets": test_stored_sets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (!model.settled())
      fail("results still expected at the end of the run");
    $display("cycles %0d, vectors %0d, words %0d, results %0d, groups %0d",
             cycle, act_accepted, wgt_accepted, results_accepted, groups_seen);
    finish_bench();
  end

endmodule
