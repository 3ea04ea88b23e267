// Simulation model of the kit's two-port fakeregfile_128x64 macro.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  integer word;

  // READ PORT
  // A read of the word being written returns the old word, and an edge without a read leaves the output unknown.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in !== 1'bx))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // WRITE PORT
  // A preload request from the bench replaces words after the port's own write. The bench only
  // asks while the accumulator is idle, and the request reaches the model by its package, so it
  // works the same in the RTL and in a netlist, whatever the instance is called there.
  integer preload_done = 0;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in !== 1'bx)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
    end
    if (ssa_backdoor_pkg::acc_preload_request != preload_done) begin
      for (word = 0; word < ssa_backdoor_pkg::acc_preload_entries; word = word + 1)
        memory[word] <= ssa_backdoor_pkg::acc_preload_word[word];
      preload_done = ssa_backdoor_pkg::acc_preload_request;
    end
  end

endmodule
