// The result FIFO's space flag is low from the second cycle of a reset
module space_low_reset_proof (
  input         clk,
  input         rst,
  input         out_reset,
  input         push,
  input  [384:0] push_data,
  input         out_ready
);

  wire [384:0] out_data;
  wire        out_valid;
  wire        space_low;

  // FIFO UNDER TEST
  // Sized as the accumulator instantiates it.
  result_fifo #(
    .WIDTH     (385),
    .DEPTH     (2),
    .THRESHOLD (1)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .out_reset (out_reset),
    .push      (push),
    .push_data (push_data),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .space_low (space_low)
  );

  // PROPERTY
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= rst;

  always @(*)
    if (reset_seen)
      assert (!space_low);

  // The flag does rise outside reset.
  always @(*)
    cover (space_low);

endmodule
