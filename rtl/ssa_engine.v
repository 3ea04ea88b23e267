// Sparse INT8 systolic matrix engine: eight tiles, buffers, accumulator and configuration ring.
module ssa_engine #(
  parameter COLS = 6
) (
  input                clk,
  input                rst_n,
  input  [1023:0]      act_tdata,
  input                act_tvalid,
  input                act_tlast,
  output               act_tready,
  input  [127:0]       wgt_tdata,
  input                wgt_tvalid,
  input                wgt_tlast,
  output               wgt_tready,
  output [COLS*64-1:0] res_tdata,
  output               res_tvalid,
  output               res_tlast,
  input                res_tready,
  input                ring_clk,
  input                ring_rst_n,
  input                ring_in,
  input                ring_shift,
  input                ring_update,
  output               ring_out,
  input                scan_en,
  input  [47:0]        scan_in,
  output [47:0]        scan_out
);

  localparam WGT_BITS = COLS * 10 + 6;
  localparam SUM_BITS = COLS * 24;

  // Sums leave the east bottom tile 39 cycles after band 0 reads their vector. That is 3 cycles
  // to the top row's input, 1 into act_q, 31 rows, 3 PE stages and 1 for the east column.
  localparam TAG_DEPTH = 39;

  // RESET
  reg rst_q;

  always @(posedge clk)
    rst_q <= ~rst_n;

  // STALL COPIES
  // Each copy sits beside the group it freezes. They are equal by construction and must
  // not be merged in synthesis.
  wire       stall_next;
  reg  [7:0] stall_q_tile;
  reg  [3:0] stall_q_band;
  reg        stall_q_loader;
  reg        stall_q_sequencer;
  reg        stall_q_accum;

  always @(posedge clk) begin
    stall_q_tile <= {8{stall_next & ~rst_q}};
    stall_q_band <= {4{stall_next & ~rst_q}};
    stall_q_loader <= stall_next & ~rst_q;
    stall_q_sequencer <= stall_next & ~rst_q;
    stall_q_accum <= stall_next & ~rst_q;
  end

  // CONFIGURATION RING
  wire        cfg_load;
  wire [31:0] cfg_word;
  wire [31:0] status_word;

  ssa_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .clk         (clk),
    .rst         (rst_q),
    .cfg_load    (cfg_load),
    .cfg_word    (cfg_word),
    .status_word (status_word)
  );

  // SEQUENCER
  wire [9:0] write_pointer;
  wire       write_pulse;
  wire       read_bank;
  wire       slot_valid;
  wire       slot_start;
  wire       slot_end;
  wire [8:0] slot_index;
  wire [4:0] slot_tag;
  wire       schedule_valid;
  wire [2:0] schedule_offset;
  wire [3:0] schedule_need;
  wire       schedule_release;
  wire       free_now;
  wire [3:0] free_count;
  wire       pass_taken;
  wire       loader_idle;
  wire       load_start;
  wire       set_ready;
  wire       act_tlast_error;
  wire       wgt_tlast_error;
  wire       group_done;

  ssa_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst_q),
    .stall            (stall_q_sequencer),
    .cfg_load         (cfg_load),
    .cfg_word         (cfg_word),
    .status_word      (status_word),
    .write_pointer    (write_pointer),
    .write_pulse      (write_pulse),
    .read_bank        (read_bank),
    .slot_valid       (slot_valid),
    .slot_start       (slot_start),
    .slot_end         (slot_end),
    .slot_index       (slot_index),
    .tag              (slot_tag),
    .schedule_valid   (schedule_valid),
    .schedule_offset  (schedule_offset),
    .schedule_need    (schedule_need),
    .schedule_release (schedule_release),
    .free_now         (free_now),
    .free_count       (free_count),
    .pass_taken       (pass_taken),
    .loader_idle      (loader_idle),
    .load_start       (load_start),
    .set_ready        (set_ready),
    .act_tlast_error  (act_tlast_error),
    .wgt_tlast_error  (wgt_tlast_error),
    .group_done       (group_done)
  );

  // FEEDER
  wire [1087:0] act_rows;

  ssa_feeder u_feeder (
    .clk           (clk),
    .rst           (rst_q),
    .rst_n_raw     (rst_n),
    .stall         (stall_q_band),
    .act_tdata     (act_tdata),
    .act_tvalid    (act_tvalid),
    .act_tlast     (act_tlast),
    .act_tready    (act_tready),
    .read_bank     (read_bank),
    .slot_valid    (slot_valid),
    .slot_start    (slot_start),
    .slot_end      (slot_end),
    .slot_index    (slot_index),
    .write_pointer (write_pointer),
    .write_pulse   (write_pulse),
    .tlast_error   (act_tlast_error),
    .rows          (act_rows)
  );

  // WEIGHT LOADER
  wire [WGT_BITS-1:0] wgt_west;
  wire [WGT_BITS-1:0] wgt_east;

  ssa_loader #(
    .COLS (COLS)
  ) u_loader (
    .clk              (clk),
    .rst              (rst_q),
    .rst_n_raw        (rst_n),
    .stall            (stall_q_loader),
    .wgt_tdata        (wgt_tdata),
    .wgt_tvalid       (wgt_tvalid),
    .wgt_tlast        (wgt_tlast),
    .wgt_tready       (wgt_tready),
    .schedule_valid   (schedule_valid),
    .schedule_offset  (schedule_offset),
    .schedule_need    (schedule_need),
    .schedule_release (schedule_release),
    .free_now         (free_now),
    .free_count       (free_count),
    .pass_taken       (pass_taken),
    .idle             (loader_idle),
    .load_start       (load_start),
    .set_ready        (set_ready),
    .tlast_error      (wgt_tlast_error),
    .wgt_west         (wgt_west),
    .wgt_east         (wgt_east)
  );

  // TILE ARRAY
  // Tile (k, t) holds array rows 8k to 8k+7 and columns COLS*t to COLS*t+COLS-1. The east
  // column takes its activations from the west tile beside it.
  wire [SUM_BITS-1:0] psum_chain [0:4][0:1];
  wire [WGT_BITS-1:0] wgt_chain [0:4][0:1];
  wire [271:0]        act_chain [0:3][0:2];

  assign psum_chain[0][0] = {SUM_BITS{1'b0}};
  assign psum_chain[0][1] = {SUM_BITS{1'b0}};
  assign wgt_chain[0][0] = wgt_west;
  assign wgt_chain[0][1] = wgt_east;

  genvar row;
  genvar side;
  generate
    for (row = 0; row < 4; row = row + 1) begin : gen_row
      assign act_chain[row][0] = act_rows[272*row +: 272];

      for (side = 0; side < 2; side = side + 1) begin : gen_side
        ssa_tile u_tile (
          .clk      (clk),
          .stall    (stall_q_tile[2*row+side]),
          .scan_en  (scan_en),
          .scan_in  (scan_in[4*(2*row+side) +: 4]),
          .scan_out (scan_out[4*(2*row+side) +: 4]),
          .act_in   (act_chain[row][side]),
          .act_out  (act_chain[row][side+1]),
          .psum_in  (psum_chain[row][side]),
          .psum_out (psum_chain[row+1][side]),
          .wgt_in   (wgt_chain[row][side]),
          .wgt_out  (wgt_chain[row+1][side])
        );
      end
    end
  endgenerate

  // The top's own chains are stitched after placement.
  assign scan_out[47:32] = 16'd0;

  // TAG DELAY
  wire [4:0] sum_tag;

  tag_delay #(
    .WIDTH (5),
    .DEPTH (TAG_DEPTH)
  ) u_tag_delay (
    .clk     (clk),
    .rst     (rst_q),
    .stall   (stall_q_sequencer),
    .tag_in  (slot_tag),
    .tag_out (sum_tag)
  );

  // ACCUMULATOR
  ssa_accum #(
    .COLS (COLS)
  ) u_accum (
    .clk        (clk),
    .rst        (rst_q),
    .rst_n_raw  (rst_n),
    .stall      (stall_q_accum),
    .sum_w      (psum_chain[4][0]),
    .sum_e      (psum_chain[4][1]),
    .tag        (sum_tag),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .stall_next (stall_next),
    .group_done (group_done)
  );

endmodule
