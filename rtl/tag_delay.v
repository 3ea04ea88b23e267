// Delay line that carries each slot's tag to the accumulator with its sums.
module tag_delay #(
  parameter WIDTH = 5,
  parameter DEPTH = 39
) (
  input              clk,
  input              rst,
  input              stall,
  input  [WIDTH-1:0] tag_in,
  output [WIDTH-1:0] tag_out
);

  reg [WIDTH*DEPTH-1:0] line_q;   // oldest stage on top

  always @(posedge clk) begin
    if (rst)
      line_q <= {(WIDTH*DEPTH){1'b0}};
    else if (~stall)
      line_q <= {line_q[WIDTH*(DEPTH-1)-1:0], tag_in};
  end

  assign tag_out = line_q[WIDTH*DEPTH-1 -: WIDTH];

endmodule
