// Configuration, pass scheduling, band 0 slot issue and the status word.
module ssa_sequencer (
  input         clk,
  input         rst,
  input         stall,            // sequencer copy of stall_q
  input         cfg_load,
  input  [31:0] cfg_word,
  output [31:0] status_word,
  input  [9:0]  write_pointer,    // activation buffer
  input         write_pulse,
  output        read_bank,
  output        slot_valid,
  output        slot_start,
  output        slot_end,
  output [8:0]  slot_index,
  output [4:0]  tag,              // {last pass, first pass, end, start, valid}
  output        schedule_valid,
  output [2:0]  schedule_offset,
  output [3:0]  schedule_need,
  output        schedule_release,
  output        free_now,
  output [3:0]  free_count,
  output        pass_taken,
  input         loader_idle,
  input         load_start,
  input         set_ready,
  input         act_tlast_error,
  input         wgt_tlast_error,
  input         group_done
);

  // CONFIGURATION
  reg        active_valid_q;
  reg [7:0]  active_vectors_q;
  reg [15:0] active_passes_q;
  reg [3:0]  active_sets_q;
  reg        pending_valid_q;
  reg [7:0]  pending_vectors_q;
  reg [15:0] pending_passes_q;
  reg [3:0]  pending_sets_q;
  reg [3:0]  config_count_q;
  reg        config_error_q;

  wire [7:0]  word_vectors = cfg_word[7:0];
  wire [15:0] word_passes = cfg_word[23:8];
  wire [3:0]  word_sets = cfg_word[27:24];
  wire        word_good = (word_vectors >= 8'd32) & (word_vectors <= 8'd128) & (word_passes != 16'd0) & (word_sets <= 4'd8);

  // PASS SCHEDULE
  reg [15:0] scheduled_q;          // passes of the current group already loaded
  reg [2:0]  set_offset_q;
  reg [10:0] unclaimed_q;          // buffered vectors not yet given to a scheduled pass
  reg [6:0]  next_left_q;          // descriptor of the loaded pass, N - 1 vectors after its first
  reg        next_first_q;
  reg        next_last_q;

  wire group_boundary = ~active_valid_q | (scheduled_q == active_passes_q);
  wire use_pending = group_boundary & pending_valid_q;

  // A group under the old configuration starts only once its first vector is buffered. A host
  // that holds the activations at a group boundary can then still have an update applied to
  // the next group, and the update takes effect without waiting for activations.
  wire vectors_waiting = ~unclaimed_q[10] & (unclaimed_q != 11'd0);
  wire free_due = group_boundary & pending_valid_q & active_valid_q & (active_sets_q != 4'd0);
  wire may_schedule = ~free_due & (~group_boundary | pending_valid_q | (active_valid_q & vectors_waiting));

  wire [7:0]  pass_vectors = use_pending ? pending_vectors_q : active_vectors_q;
  wire [15:0] pass_count = use_pending ? pending_passes_q : active_passes_q;
  wire [3:0]  pass_sets = use_pending ? pending_sets_q : active_sets_q;
  wire [15:0] pass_number = group_boundary ? 16'd0 : scheduled_q;
  wire [2:0]  offset_step = set_offset_q + 3'd1;
  wire        offset_wrap = ({1'b0, offset_step} == active_sets_q);
  wire        offset_reset = group_boundary | offset_wrap | (pass_sets == 4'd0);
  wire [2:0]  pass_offset = offset_reset ? 3'd0 : offset_step;

  // The decision for the next pass is registered to keep the arithmetic off the loader's SRAM
  // address path. Every event that changes its inputs voids it for one cycle, so a stale
  // decision is never used.
  reg        decision_valid_q;
  reg        decision_pending_q;
  reg        decision_first_q;
  reg        decision_last_q;
  reg [7:0]  decision_vectors_q;
  reg [2:0]  decision_offset_q;
  reg [3:0]  decision_sets_q;

  wire decision_void = cfg_load | free_now | load_start;

  always @(posedge clk) begin
    if (rst) begin
      decision_valid_q <= 1'b0;
      decision_pending_q <= 1'b0;
      decision_first_q <= 1'b0;
      decision_last_q <= 1'b0;
      decision_vectors_q <= 8'd0;
      decision_offset_q <= 3'd0;
      decision_sets_q <= 4'd0;
    end else begin
      decision_valid_q <= may_schedule & ~decision_void;
      decision_pending_q <= use_pending;
      decision_first_q <= group_boundary;
      decision_last_q <= (pass_number + 16'd1 == pass_count);
      decision_vectors_q <= pass_vectors;
      decision_offset_q <= pass_offset;
      decision_sets_q <= pass_sets;
    end
  end

  assign schedule_valid = decision_valid_q;
  assign schedule_offset = decision_offset_q;
  assign schedule_need = decision_sets_q;
  assign schedule_release = (decision_sets_q == 4'd0);
  assign free_now = free_due & loader_idle & ~stall;
  assign free_count = active_sets_q;

  always @(posedge clk) begin
    if (rst) begin
      active_valid_q <= 1'b0;
      active_vectors_q <= 8'd0;
      active_passes_q <= 16'd0;
      active_sets_q <= 4'd0;
      pending_valid_q <= 1'b0;
      pending_vectors_q <= 8'd0;
      pending_passes_q <= 16'd0;
      pending_sets_q <= 4'd0;
      config_count_q <= 4'd0;
      config_error_q <= 1'b0;
    end else begin
      if (cfg_load & word_good) begin
        pending_valid_q <= 1'b1;
        pending_vectors_q <= word_vectors;
        pending_passes_q <= word_passes;
        pending_sets_q <= word_sets;
      end else if (load_start & decision_pending_q) begin
        pending_valid_q <= 1'b0;
      end
      if (cfg_load & ~word_good)
        config_error_q <= 1'b1;
      if (load_start & decision_pending_q) begin
        active_valid_q <= 1'b1;
        active_vectors_q <= pending_vectors_q;
        active_passes_q <= pending_passes_q;
        active_sets_q <= pending_sets_q;
        config_count_q <= config_count_q + 4'd1;
      end else if (free_now) begin
        active_sets_q <= 4'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      scheduled_q <= 16'd0;
      set_offset_q <= 3'd0;
      next_left_q <= 7'd0;
      next_first_q <= 1'b0;
      next_last_q <= 1'b0;
    end else if (load_start) begin
      scheduled_q <= decision_first_q ? 16'd1 : scheduled_q + 16'd1;
      set_offset_q <= decision_offset_q;
      next_left_q <= decision_vectors_q[6:0] - 7'd1;   // 127 for N = 128
      next_first_q <= decision_first_q;
      next_last_q <= decision_last_q;
    end
  end

  // The write side is never frozen, so the count follows every write.
  wire [10:0] claim = load_start ? {3'd0, decision_vectors_q} : 11'd0;

  always @(posedge clk) begin
    if (rst)
      unclaimed_q <= 11'd0;
    else
      unclaimed_q <= unclaimed_q + {10'd0, write_pulse} - claim;
  end

  // BAND 0 SLOTS
  reg       parity_q;
  reg [9:0] read_q;
  reg [6:0] left_q;           // vectors of the pass still to issue
  reg       in_pass_q;
  reg       pass_first_q;
  reg       pass_last_q;
  reg       slot_valid_q;
  reg       slot_start_q;
  reg       slot_end_q;
  reg       slot_first_q;
  reg       slot_last_q;
  reg [8:0] slot_index_q;

  // The slot register is loaded one cycle ahead, so band 0 checks the parity of the next cycle.
  wire available = (write_pointer != read_q) & (read_q[0] != parity_q);
  wire issue = available & (in_pass_q | set_ready);
  wire last_vector = in_pass_q & (left_q == 7'd1);

  assign pass_taken = issue & ~in_pass_q & ~stall;

  always @(posedge clk) begin
    if (rst) begin
      parity_q <= 1'b0;
      read_q <= 10'd0;
      left_q <= 7'd0;
      in_pass_q <= 1'b0;
      pass_first_q <= 1'b0;
      pass_last_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_start_q <= 1'b0;
      slot_end_q <= 1'b0;
      slot_first_q <= 1'b0;
      slot_last_q <= 1'b0;
      slot_index_q <= 9'd0;
    end else if (~stall) begin
      parity_q <= ~parity_q;
      slot_valid_q <= issue;
      slot_start_q <= issue & ~in_pass_q;
      slot_end_q <= issue & last_vector;
      slot_first_q <= issue & (in_pass_q ? pass_first_q : next_first_q);
      slot_last_q <= issue & (in_pass_q ? pass_last_q : next_last_q);
      slot_index_q <= read_q[8:0];
      if (issue) begin
        read_q <= read_q + 10'd1;
        left_q <= in_pass_q ? left_q - 7'd1 : next_left_q;
        in_pass_q <= ~last_vector;
      end
      if (pass_taken) begin
        pass_first_q <= next_first_q;
        pass_last_q <= next_last_q;
      end
    end
  end

  assign read_bank = parity_q;
  assign slot_valid = slot_valid_q;
  assign slot_start = slot_start_q;
  assign slot_end = slot_end_q;
  assign slot_index = slot_index_q;
  assign tag = {slot_last_q, slot_first_q, slot_end_q, slot_start_q, slot_valid_q};

  // STATUS
  reg act_error_q;
  reg wgt_error_q;
  reg [15:0] groups_done_q;
  reg [31:0] status_q;

  always @(posedge clk) begin
    if (rst) begin
      act_error_q <= 1'b0;
      wgt_error_q <= 1'b0;
      groups_done_q <= 16'd0;
      status_q <= 32'd0;
    end else begin
      if (act_tlast_error)
        act_error_q <= 1'b1;
      if (wgt_tlast_error)
        wgt_error_q <= 1'b1;
      if (group_done)
        groups_done_q <= groups_done_q + 16'd1;
      status_q <= {6'd0, groups_done_q, 1'b0, config_error_q, wgt_error_q, act_error_q, active_valid_q, pending_valid_q, config_count_q};
    end
  end

  assign status_word = status_q;

endmodule
