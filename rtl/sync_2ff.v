// Two-flop synchronizer for a single level signal.
module sync_2ff (
  input  clk,
  input  rst,  // synchronous clear in the destination domain, tie low when unused
  input  d,
  output q
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk) begin
    if (rst) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
