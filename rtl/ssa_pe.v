// Processing element: channel select, Booth multiply and partial-sum add.
module ssa_pe (
  input             clk,
  input             shadow_clk,   // row gate, weight capture
  input             active_clk,   // row gate, pass start
  input             stall,
  input             scan_en,
  input      [31:0] act_data,
  input      [9:0]  wgt_field,    // {index, weight}
  input      [23:0] psum_above,
  output reg [23:0] psum_q
);

  // WEIGHT REGISTERS
  reg [9:0] shadow_q;
  reg [9:0] active_q;

  always @(posedge shadow_clk)
    shadow_q <= wgt_field;

  always @(posedge active_clk)
    active_q <= shadow_q;

  // OPERAND STAGE
  wire [1:0]  index = active_q[9:8];
  wire [7:0]  weight = active_q[7:0];
  // The select is a mux tree, not an indexed part-select, so that an empty slot reads as zero
  // in four-state simulation while the index is still unknown before the first pass.
  wire [7:0]  pair_low = index[0] ? act_data[15:8] : act_data[7:0];
  wire [7:0]  pair_high = index[0] ? act_data[31:24] : act_data[23:16];
  wire [7:0]  selected = index[1] ? pair_high : pair_low;
  wire        operand_zero = (selected == 8'd0) | (weight == 8'd0);
  wire [11:0] weight_code;

  booth_encode u_booth (
    .weight (weight),
    .code   (weight_code)
  );

  // Zero operands keep both multiplier inputs still, so the gate opens only for a real product.
  wire operand_enable = ~stall & ~operand_zero;
  wire operand_clk;

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  reg [7:0]  opa_q;
  reg [11:0] opw_q;

  always @(posedge operand_clk) begin
    opa_q <= selected;
    opw_q <= weight_code;
  end

  // PARTIAL PRODUCTS
  wire [63:0] partial;
  wire [15:0] increment;
  wire [8:0]  single = {opa_q[7], opa_q};
  wire [8:0]  double = {opa_q, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : gen_partial
      wire       one = opw_q[3*digit];
      wire       two = opw_q[3*digit+1];
      wire       negative = opw_q[3*digit+2];
      wire [8:0] magnitude = ({9{one}} & single) | ({9{two}} & double);
      wire [8:0] term = magnitude ^ {9{negative}};
      wire [15:0] extended = {{7{term[8]}}, term};

      assign partial[16*digit +: 16] = extended << (2*digit);
      assign increment[2*digit] = negative;
      assign increment[2*digit+1] = 1'b0;
    end
  endgenerate

  assign increment[15:8] = 8'd0;

  wire [15:0] product = partial[15:0] + partial[31:16] + partial[47:32] + partial[63:48] + increment;

  // PRODUCT AND SUM STAGES
  wire pipe_enable = ~stall;
  wire pipe_clk;

  clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  reg        zero_q;
  reg [15:0] prod_q;

  always @(posedge pipe_clk) begin
    zero_q <= operand_zero;
    prod_q <= zero_q ? 16'd0 : product;
    psum_q <= psum_above + {{8{prod_q[15]}}, prod_q};
  end

endmodule
