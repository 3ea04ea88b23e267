module ssa_tile (clk, stall, act_in, act_out, wgt_in, wgt_out);
  input clk;
  input stall;
  input [0:0] act_in;
  output [0:0] act_out;
  input [0:0] wgt_in;
  output [0:0] wgt_out;
  wire clk_root;
  wire act_d;
  wire act_qn;
  wire wgt_qn;
  BUFx4_ASAP7_75t_L clk_buf (.A(clk), .Y(clk_root));
  AND2x2_ASAP7_75t_L act_gate (.A(act_in[0]), .B(stall), .Y(act_d));
  DFFHQNx1_ASAP7_75t_L act_q (.D(act_d), .CLK(clk_root), .QN(act_qn));
  INVx2_ASAP7_75t_L act_out_inv (.A(act_qn), .Y(act_out[0]));
  DFFHQNx1_ASAP7_75t_L wgt_q (.D(wgt_in[0]), .CLK(clk_root), .QN(wgt_qn));
  INVx2_ASAP7_75t_L wgt_out_inv (.A(wgt_qn), .Y(wgt_out[0]));
endmodule
