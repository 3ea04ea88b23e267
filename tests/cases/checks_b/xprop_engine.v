// Engine stand-in whose result valid comes from a register without reset.
module ssa_engine (
  input            clk,
  input            rst_n,
  input  [1023:0]  act_tdata,
  input            act_tvalid,
  input            act_tlast,
  output           act_tready,
  input  [127:0]   wgt_tdata,
  input            wgt_tvalid,
  input            wgt_tlast,
  output           wgt_tready,
  output [383:0]   res_tdata,
  output           res_tvalid,
  output           res_tlast,
  input            res_tready,
  input            ring_clk,
  input            ring_rst_n,
  input            ring_in,
  input            ring_shift,
  input            ring_update,
  output           ring_out,
  input            scan_en,
  input  [47:0]    scan_in,
  output [47:0]    scan_out
);

  reg ready_q;
  reg valid_q;
  reg ring_q;

  always @(posedge clk) begin
    ready_q <= rst_n;
    if (res_tready)
      valid_q <= valid_q;
  end

  always @(posedge ring_clk)
    ring_q <= ring_rst_n & ring_q;

  assign act_tready = ready_q;
  assign wgt_tready = ready_q;
  assign res_tdata = 384'd0;
  assign res_tvalid = valid_q;
  assign res_tlast = 1'b0;
  assign ring_out = ring_q;
  assign scan_out = 48'd0;

endmodule
