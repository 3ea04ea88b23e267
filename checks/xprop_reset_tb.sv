`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CLK_PERIOD = 0.709;
  localparam real RING_PERIOD = 5.0;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RUN_CYCLES = 400;     // covers the 12 ring_clk cycles of the status copy

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  wire          act_tready;
  wire          wgt_tready;
  wire [383:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire          ring_out;
  wire [47:0]   scan_out;

  // Every register starts unknown. Data and last flags stay unknown while no valid is offered,
  // so no control output may depend on them.
  ssa_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_tdata   ({1024{1'bx}}),
    .act_tvalid  (1'b0),
    .act_tlast   (1'bx),
    .act_tready  (act_tready),
    .wgt_tdata   ({128{1'bx}}),
    .wgt_tvalid  (1'b0),
    .wgt_tlast   (1'bx),
    .wgt_tready  (wgt_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (1'bx),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_in     (48'd0),
    .scan_out    (scan_out)
  );

  bit checking = 1'b0;
  int core_unknown = 0;
  int ring_unknown = 0;

  // RESETS
  // Both resets are held together for their minimum lengths, as at power-up.
  initial begin
    $timeformat(-9, 3, " ns", 10);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    checking = 1'b1;
  end

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking && $isunknown({act_tready, wgt_tready, res_tvalid, res_tlast})) begin
      if (core_unknown < 5)
        $display("xprop_reset: %t: act_tready %b wgt_tready %b res_tvalid %b res_tlast %b",
                 $realtime, act_tready, wgt_tready, res_tvalid, res_tlast);
      core_unknown++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out)) begin
      if (ring_unknown < 5)
        $display("xprop_reset: %t: ring_out %b", $realtime, ring_out);
      ring_unknown++;
    end
  end

  initial begin
    wait (checking);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xprop_reset: %0d clk cycles after both resets, %0d unknown on the core outputs, %0d on ring_out",
             RUN_CYCLES, core_unknown, ring_unknown);
    if (core_unknown != 0 || ring_unknown != 0) begin
      $display("xprop_reset: FAIL");
      $error("unknown control output after reset");
    end else
      $display("xprop_reset: PASS");
    $finish;
  end

endmodule
