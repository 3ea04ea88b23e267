module equiv_case (clk,
    a,
    b,
    scan_en,
    scan_in,
    scan_out,
    y);
 input clk;
 input a;
 input b;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire d;
 wire qn;

 OR2x2_ASAP7_75t_L gate (.A(a), .B(b), .Y(d));
 SDFHx1_ASAP7_75t_L \q$_DFF_P_  (.CLK(clk), .D(d), .QN(qn), .SE(scan_en), .SI(scan_in[0]));
 INVx1_ASAP7_75t_L out (.A(qn), .Y(y));
 BUFx2_ASAP7_75t_L scan_buffer (.A(qn), .Y(scan_out[0]));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
