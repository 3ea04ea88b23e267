// Two-entry stream input buffer with a registered ready.
module stream_skid #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst,        // registered reset, active high
  input              rst_n_raw,  // port reset, drops ready on the edge that enters reset
  input  [WIDTH-1:0] in_data,
  input              in_valid,
  output             in_ready,
  output [WIDTH-1:0] out_data,
  output             out_valid,
  input              out_ready
);

  reg             ready_q;
  reg [WIDTH-1:0] head_q;
  reg             head_valid_q;
  reg [WIDTH-1:0] spare_q;
  reg             spare_valid_q;

  wire take = in_valid & ready_q;
  wire pop = head_valid_q & out_ready;

  // OCCUPANCY
  wire head_valid_next = spare_valid_q | take | (head_valid_q & ~pop);
  wire spare_valid_next = (spare_valid_q & ~pop) | (take & spare_valid_q) | (take & head_valid_q & ~pop);

  always @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // Ready only sees the buffer's own state, so a beat can always land in the entry it promised.
  always @(posedge clk) begin
    if (rst)
      ready_q <= rst_n_raw;
    else
      ready_q <= rst_n_raw & ~spare_valid_next;
  end

  // DATA
  // Data registers load from the bus whenever their entry is free to take a beat, so the
  // port's valid only reaches the valid bits.
  always @(posedge clk) begin
    if (pop | ~head_valid_q) begin
      if (spare_valid_q)
        head_q <= spare_q;
      else
        head_q <= in_data;
    end
  end

  always @(posedge clk) begin
    if (~spare_valid_q)
      spare_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_data = head_q;
  assign out_valid = head_valid_q;

endmodule
