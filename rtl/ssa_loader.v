// Weight store writer and the loader that sends each pass's set into the array.
module ssa_loader #(
  parameter COLS = 6
) (
  input                clk,
  input                rst,
  input                rst_n_raw,
  input                stall,          // loader copy of stall_q
  input  [127:0]       wgt_tdata,
  input                wgt_tvalid,
  input                wgt_tlast,
  output               wgt_tready,
  input                schedule_valid, // a pass may be scheduled
  input  [2:0]         schedule_offset,// its set, counted from the head
  input  [3:0]         schedule_need,  // complete sets it needs from the head
  input                schedule_release,
  input                free_now,       // free the resident sets
  input  [3:0]         free_count,
  input                pass_taken,     // band 0 takes the loaded pass
  output               idle,
  output               load_start,     // word 0 leaves for the array in this cycle
  output               set_ready,      // every word of the loaded set has left
  output               tlast_error,
  output [COLS*10+5:0] wgt_west,
  output [COLS*10+5:0] wgt_east
);

  localparam FIELD_BITS = COLS * 10;
  localparam WORD_BITS = 2 * FIELD_BITS;

  localparam IDLE = 2'd0;
  localparam LOADING = 2'd1;
  localparam LOADED = 2'd2;

  // INPUT BUFFER
  wire [WORD_BITS-1:0] in_data;
  wire                 in_last;
  wire                 in_valid;
  wire                 in_ready;

  stream_skid #(
    .WIDTH (WORD_BITS + 1)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .rst_n_raw (rst_n_raw),
    .in_data   ({wgt_tlast, wgt_tdata[WORD_BITS-1:0]}),
    .in_valid  (wgt_tvalid),
    .in_ready  (wgt_tready),
    .out_data  ({in_last, in_data}),
    .out_valid (in_valid),
    .out_ready (in_ready)
  );

  // SET QUEUE
  // Pointers count sets modulo 16 so that a full queue of eight differs from an empty one.
  reg [3:0] tail_q;          // set being written
  reg [4:0] tail_word_q;     // next word of that set
  reg [3:0] head_q;          // first set the loader may use
  reg [3:0] free_q;          // oldest set still held

  wire [3:0] complete_sets = tail_q - head_q;
  wire [3:0] held_sets = tail_q - free_q;
  wire       slot_open = (tail_word_q != 5'd0) | (held_sets != 4'd8);

  // LOADER STATE
  reg [1:0] state_q;
  reg [3:0] load_set_q;
  reg [4:0] load_word_q;
  reg       release_q;

  wire [3:0] target_set = (state_q == IDLE) ? (head_q + {1'b0, schedule_offset}) : load_set_q;
  wire [4:0] target_word = (state_q == IDLE) ? 5'd0 : load_word_q;

  // A word is in the SRAM if its set is complete or the writer is past it, and it can be
  // forwarded if the writer is writing it in this cycle.
  wire target_complete = (target_set != tail_q);
  wire in_store = target_complete | (target_word < tail_word_q);
  wire at_writer = ~target_complete & (target_word == tail_word_q) & in_valid & slot_open;

  wire       sets_enough = ({1'b0, complete_sets} >= {1'b0, schedule_need});
  wire       target_exists = (complete_sets >= {1'b0, schedule_offset});
  wire       may_start = (state_q == IDLE) & schedule_valid & target_exists & sets_enough;
  wire       may_load = may_start | (state_q == LOADING);

  wire go = ~stall & may_load & (in_store | at_writer);
  wire forward = go & ~in_store;
  wire read = go & in_store;
  wire last_word = go & (target_word == 5'd31);

  assign idle = (state_q == IDLE);
  assign load_start = go & (state_q == IDLE);
  assign set_ready = (state_q == LOADED) | (last_word & (state_q == LOADING));

  always @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      load_set_q <= 4'd0;
      load_word_q <= 5'd0;
      release_q <= 1'b0;
    end else begin
      if (load_start) begin
        state_q <= LOADING;
        load_set_q <= target_set;
        load_word_q <= 5'd1;
        release_q <= schedule_release;
      end else if (last_word) begin
        state_q <= pass_taken ? IDLE : LOADED;
      end else if (go) begin
        load_word_q <= load_word_q + 5'd1;
      end else if ((state_q == LOADED) & pass_taken) begin
        state_q <= IDLE;
      end
    end
  end

  // WRITER
  wire write = in_valid & slot_open & ~read & ~rst;
  reg  tlast_error_q;

  assign in_ready = write;

  always @(posedge clk) begin
    if (rst) begin
      tail_q <= 4'd0;
      tail_word_q <= 5'd0;
      tlast_error_q <= 1'b0;
    end else begin
      tlast_error_q <= write & (in_last != (tail_word_q == 5'd31));
      if (write) begin
        tail_word_q <= tail_word_q + 5'd1;
        if (tail_word_q == 5'd31)
          tail_q <= tail_q + 4'd1;
      end
    end
  end

  assign tlast_error = tlast_error_q;

  // FREEING
  // A streamed set is freed on the edge that captures its last word, so the writer can
  // never overwrite a word whose read is still in flight.
  reg release_pending_q;     // not frozen

  always @(posedge clk) begin
    if (rst)
      release_pending_q <= 1'b0;
    else
      release_pending_q <= last_word & release_q;
  end

  wire [3:0] head_step = (free_now ? free_count : 4'd0) + {3'd0, last_word & release_q};
  wire [3:0] free_step = (free_now ? free_count : 4'd0) + {3'd0, release_pending_q};

  always @(posedge clk) begin
    if (rst) begin
      head_q <= 4'd0;
      free_q <= 4'd0;
    end else begin
      head_q <= head_q + head_step;
      free_q <= free_q + free_step;
    end
  end

  // WEIGHT SRAMS
  wire [7:0]   address = read ? {target_set[2:0], target_word} : {tail_q[2:0], tail_word_q};
  wire [127:0] write_word = {{(128-WORD_BITS){1'b0}}, in_data};
  wire [127:0] read_word;

  sram_wgt u_sram_low (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (address),
    .wdata (write_word[63:0]),
    .rdata (read_word[63:0])
  );

  sram_wgt u_sram_high (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (address),
    .wdata (write_word[127:64]),
    .rdata (read_word[127:64])
  );

  // READ CAPTURE
  // Back-to-back reads land in alternate registers. A word that arrives during the stall
  // waits in the other register and becomes current on the first free edge.
  reg                 pending_q;   // not frozen
  reg [WORD_BITS-1:0] capture_a_q;
  reg [WORD_BITS-1:0] capture_b_q;
  reg                 select_q;    // capture_b_q is current
  reg                 caught_q;

  always @(posedge clk) begin
    if (rst)
      pending_q <= 1'b0;
    else
      pending_q <= read;
  end

  always @(posedge clk) begin
    if (pending_q & select_q)
      capture_a_q <= read_word[WORD_BITS-1:0];
  end

  always @(posedge clk) begin
    if (pending_q & ~select_q)
      capture_b_q <= read_word[WORD_BITS-1:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      caught_q <= 1'b0;
    end else if ((pending_q | caught_q) & ~stall) begin
      select_q <= ~select_q;
      caught_q <= 1'b0;
    end else if (pending_q) begin
      caught_q <= 1'b1;
    end
  end

  wire [WORD_BITS-1:0] captured = select_q ? capture_b_q : capture_a_q;

  // OUTPUT PIPE
  reg [6:0]           tag_read_q;     // {valid, forwarded, word} while the SRAM reads
  reg [6:0]           tag_data_q;
  reg [WORD_BITS-1:0] forward_read_q;
  reg [WORD_BITS-1:0] forward_data_q;
  reg                 west_valid_q;
  reg [4:0]           west_word_q;
  reg [WORD_BITS-1:0] west_data_q;
  reg                 east_valid_q;
  reg [4:0]           east_word_q;
  reg [FIELD_BITS-1:0] east_data_q;

  always @(posedge clk) begin
    if (forward)
      forward_read_q <= in_data;
  end

  always @(posedge clk) begin
    if (~stall)
      forward_data_q <= forward_read_q;
  end

  always @(posedge clk) begin
    if (rst) begin
      tag_read_q <= 7'd0;
      tag_data_q <= 7'd0;
      west_valid_q <= 1'b0;
      west_word_q <= 5'd0;
      east_valid_q <= 1'b0;
      east_word_q <= 5'd0;
    end else if (~stall) begin
      tag_read_q <= {go, forward, target_word};
      tag_data_q <= tag_read_q;
      west_valid_q <= tag_data_q[6];
      west_word_q <= tag_data_q[4:0];
      east_valid_q <= west_valid_q;
      east_word_q <= west_word_q;
    end
  end

  always @(posedge clk) begin
    if (~stall) begin
      west_data_q <= tag_data_q[5] ? forward_data_q : captured;
      east_data_q <= west_data_q[WORD_BITS-1:FIELD_BITS];
    end
  end

  assign wgt_west = {west_valid_q, west_word_q, west_data_q[FIELD_BITS-1:0]};
  assign wgt_east = {east_valid_q, east_word_q, east_data_q};

endmodule
