// Tile of eight array rows by COLS processing elements.
module ssa_tile #(
  parameter COLS = 6
) (
  input                 clk,
  input                 stall,
  input                 scan_en,
  input  [3:0]          scan_in,
  output [3:0]          scan_out,
  input  [8*34-1:0]     act_in,    // per row {start, valid, data}
  output [8*34-1:0]     act_out,
  input  [COLS*24-1:0]  psum_in,
  output [COLS*24-1:0]  psum_out,
  input  [COLS*10+5:0]  wgt_in,    // {valid, countdown, fields}
  output [COLS*10+5:0]  wgt_out
);

  localparam ROWS = 8;
  localparam FIELD_BITS = COLS * 10;
  localparam WGT_BITS = FIELD_BITS + 6;
  localparam SUM_BITS = COLS * 24;

  // Chains are stitched into the netlist after placement.
  assign scan_out = 4'd0;

  // ROW CHAINS
  wire [(ROWS+1)*WGT_BITS-1:0] wgt_chain;
  wire [(ROWS+1)*SUM_BITS-1:0] psum_chain;

  assign wgt_chain[WGT_BITS-1:0] = wgt_in;
  assign psum_chain[SUM_BITS-1:0] = psum_in;
  assign wgt_out = wgt_chain[ROWS*WGT_BITS +: WGT_BITS];
  assign psum_out = psum_chain[ROWS*SUM_BITS +: SUM_BITS];

  genvar row;
  genvar col;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : gen_row

      // ROW CONTROL
      wire [33:0]         act_enter = act_in[34*row +: 34];
      wire [WGT_BITS-1:0] wgt_enter = wgt_chain[WGT_BITS*row +: WGT_BITS];
      wire                wgt_valid = wgt_enter[WGT_BITS-1];
      wire [4:0]          countdown = wgt_enter[FIELD_BITS +: 5];
      wire                capture = wgt_valid & (countdown == row);
      wire                swap = act_enter[33] & act_enter[32];

      wire row_enable = ~stall;
      wire shadow_enable = ~stall & capture;
      wire active_enable = ~stall & swap;
      wire row_clk;
      wire shadow_clk;
      wire active_clk;

      clock_gate u_gate_row (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (shadow_enable),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      clock_gate u_gate_active (
        .clk         (clk),
        .enable      (active_enable),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
      );

      // ACTIVATION AND WEIGHT PIPES
      reg [33:0]         act_q;
      reg [WGT_BITS-1:0] wpipe_q;
      wire [4:0]         countdown_next;

      // The countdown is kept whole inside the tile and each row compares it with its own
      // number. The last row takes off eight for the tile below, so no input sees the decrement.
      if (row == ROWS - 1) begin : gen_last
        assign countdown_next = countdown - 5'd8;
      end else begin : gen_inner
        assign countdown_next = countdown;
      end

      always @(posedge row_clk) begin
        act_q <= act_enter;
        wpipe_q <= {wgt_valid, countdown_next, wgt_enter[FIELD_BITS-1:0]};
      end

      assign act_out[34*row +: 34] = act_q;
      assign wgt_chain[WGT_BITS*(row+1) +: WGT_BITS] = wpipe_q;

      // PROCESSING ELEMENTS
      for (col = 0; col < COLS; col = col + 1) begin : gen_col
        ssa_pe u_pe (
          .clk        (clk),
          .shadow_clk (shadow_clk),
          .active_clk (active_clk),
          .stall      (stall),
          .scan_en    (scan_en),
          .act_data   (act_q[31:0]),
          .wgt_field  (wgt_enter[10*col +: 10]),
          .psum_above (psum_chain[SUM_BITS*row + 24*col +: 24]),
          .psum_q     (psum_chain[SUM_BITS*(row+1) + 24*col +: 24])
        );
      end

    end
  endgenerate

endmodule
