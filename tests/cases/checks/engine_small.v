module ssa_engine (clk,
    scan_en,
    d,
    q);
 input clk;
 input scan_en;
 input d;
 output q;

 wire [8:0] link;
 wire n1;

 SDFHx1_ASAP7_75t_L r1 (.CLK(clk),
    .QN(n1),
    .D(d),
    .SE(scan_en),
    .SI(d));
 INVx1_ASAP7_75t_L u1 (.A(n1),
    .Y(link[0]));
 ssa_tile \gen_row[0].gen_side[0].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[0]), .q(link[1]));
 ssa_tile \gen_row[0].gen_side[1].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[1]), .q(link[2]));
 ssa_tile \gen_row[1].gen_side[0].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[2]), .q(link[3]));
 ssa_tile \gen_row[1].gen_side[1].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[3]), .q(link[4]));
 ssa_tile \gen_row[2].gen_side[0].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[4]), .q(link[5]));
 ssa_tile \gen_row[2].gen_side[1].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[5]), .q(link[6]));
 ssa_tile \gen_row[3].gen_side[0].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[6]), .q(link[7]));
 ssa_tile \gen_row[3].gen_side[1].u_tile  (.clk(clk), .scan_en(scan_en), .d(link[7]), .q(q));
endmodule
