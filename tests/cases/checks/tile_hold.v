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
 wire n5;

 HB1xp67_ASAP7_75t_L hold1 (.A(d),
    .Y(n1));
 HB1xp67_ASAP7_75t_L hold2 (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_L r1 (.CLK(clk),
    .QN(n3),
    .D(n2),
    .SE(scan_en),
    .SI(d));
 HB1xp67_ASAP7_75t_L hold3 (.A(n3),
    .Y(n4));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk),
    .QN(n5),
    .D(n4),
    .SE(scan_en),
    .SI(n3));
 INVx1_ASAP7_75t_L u1 (.A(n5),
    .Y(q));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
