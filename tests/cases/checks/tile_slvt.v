module ssa_tile (clk,
    scan_en,
    d,
    q);
 input clk;
 input scan_en;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 SDFHx1_ASAP7_75t_L r1 (.CLK(clk),
    .QN(n1),
    .D(d),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk),
    .QN(n4),
    .D(n3),
    .SE(scan_en),
    .SI(n1));
 INVx1_ASAP7_75t_SL u1 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_SL u2 (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_SL u3 (.A(n4),
    .Y(q));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_L FILLER_0 ();
 FILLER_ASAP7_75t_L FILLER_1 ();
endmodule
