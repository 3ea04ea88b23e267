// Simulation model of the kit's single-port fakeram7_256x256 macro.
module fakeram7_256x256 (
  input            clk,
  input            ce_in,
  input            we_in,
  input      [7:0] addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:255];

  integer word;

  // A write returns the old word, and an edge without a read leaves the output unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} !== 1'bx)) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end
  end

endmodule
