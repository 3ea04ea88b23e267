module ssa_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 SDFHx1_ASAP7_75t_L \chain0.flop0$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain0_q0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0.flop1$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain0_q1), .SE(scan_en), .SI(chain0_q0));
 SDFHx1_ASAP7_75t_L \chain0.flop2$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain0_q2), .SE(scan_en), .SI(chain0_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(chain0_q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain1.flop0$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain1_q0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1.flop1$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain1_q1), .SE(scan_en), .SI(chain1_q0));
 SDFHx1_ASAP7_75t_L \chain1.flop2$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain1_q2), .SE(scan_en), .SI(chain1_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer1 (.A(chain1_q2), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \chain2.flop0$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain2_q0), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2.flop1$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain2_q1), .SE(1'b0), .SI(chain2_q0));
 SDFHx1_ASAP7_75t_L \chain2.flop2$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain2_q2), .SE(scan_en), .SI(chain2_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer2 (.A(chain2_q2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \chain3.flop0$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain3_q0), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \chain3.flop1$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain3_q1), .SE(scan_en), .SI(chain3_q0));
 SDFHx1_ASAP7_75t_L \chain3.flop2$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(chain3_q2), .SE(scan_en), .SI(chain3_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer3 (.A(chain3_q2), .Y(scan_out[3]));
endmodule
