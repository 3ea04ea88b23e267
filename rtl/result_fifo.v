// Result FIFO with a registered output stage and an early space flag.
module result_fifo #(
  parameter WIDTH     = 385,
  parameter DEPTH     = 2,
  parameter THRESHOLD = 1
) (
  input              clk,
  input              rst,        // registered reset, active high
  input              out_reset,  // port reset, drops valid on the edge that enters reset
  input              push,
  input  [WIDTH-1:0] push_data,
  output [WIDTH-1:0] out_data,
  output             out_valid,
  input              out_ready,
  output             space_low   // registered, high while THRESHOLD or more entries wait
);

  localparam POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam [POINTER_BITS-1:0] LAST = DEPTH[POINTER_BITS-1:0] - 1'b1;
  localparam [POINTER_BITS:0] LIMIT = THRESHOLD[POINTER_BITS:0];

  reg [WIDTH-1:0]        entry [0:DEPTH-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS:0]   count;
  reg [WIDTH-1:0]        out_q;
  reg                    out_valid_q;
  reg                    space_low_q;

  // MOVES
  wire out_free = ~out_valid_q | out_ready;
  wire stored = (count != 0);
  wire bypass = push & out_free & ~stored;
  wire pop = out_free & stored;
  wire keep = push & ~bypass;

  wire [POINTER_BITS:0] count_next = count + {{POINTER_BITS{1'b0}}, keep} - {{POINTER_BITS{1'b0}}, pop};

  // STORAGE
  // Every push writes the slot under the write pointer, so the entries' enables never depend on out_ready.
  // A bypassed beat leaves the pointer where it is and the slot free.
  always @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      count <= {(POINTER_BITS + 1){1'b0}};
      space_low_q <= 1'b0;
    end else begin
      if (keep)
        write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
      count <= count_next;
      space_low_q <= (count_next >= LIMIT);
    end
  end

  // OUTPUT REGISTER
  // The top bit is a flag (tlast) and is cleared by the reset, so that no control output is
  // unknown after reset. The data bits need no reset.
  always @(posedge clk) begin
    if (pop)
      out_q[WIDTH-2:0] <= entry[read_pointer][WIDTH-2:0];
    else if (bypass)
      out_q[WIDTH-2:0] <= push_data[WIDTH-2:0];
  end

  always @(posedge clk) begin
    if (rst)
      out_q[WIDTH-1] <= 1'b0;
    else if (pop)
      out_q[WIDTH-1] <= entry[read_pointer][WIDTH-1];
    else if (bypass)
      out_q[WIDTH-1] <= push_data[WIDTH-1];
  end

  always @(posedge clk) begin
    if (rst | out_reset)
      out_valid_q <= 1'b0;
    else if (out_free)
      out_valid_q <= stored | push;
  end

  assign out_data = out_q;
  assign out_valid = out_valid_q;
  assign space_low = space_low_q;

endmodule
