// Registered AND of two inputs, the reference of the equivalence case.
module equiv_case (
  input        clk,
  input        a,
  input        b,
  input        scan_en,
  input  [0:0] scan_in,
  output [0:0] scan_out,
  output       y
);

  reg q;

  always @(posedge clk)
    q <= a & b;

  assign y = q;
  assign scan_out = 1'b0;

endmodule
