// Output accumulator with a saturating INT32 add across the passes of a group.
module ssa_accum #(
  parameter COLS = 6
) (
  input                 clk,
  input                 rst,         // registered reset, active high
  input                 rst_n_raw,   // port reset, drops res_tvalid on the edge that enters reset
  input                 stall,       // own copy of the registered stall
  input  [COLS*24-1:0]  sum_w,       // west tile column, one cycle ahead of sum_e
  input  [COLS*24-1:0]  sum_e,
  input  [4:0]          tag,         // {last_pass, first_pass, end, start, valid}, aligned with sum_e
  output [COLS*64-1:0]  res_tdata,
  output                res_tvalid,
  output                res_tlast,
  input                 res_tready,
  output                stall_next,
  output                group_done
);

  localparam COLUMNS = 2 * COLS;
  localparam SUM_BITS = 24 * COLUMNS;
  localparam ACC_BITS = 32 * COLUMNS;

  // TAG FIELDS
  wire tag_valid = tag[0];
  wire tag_start = tag[1];
  wire tag_end = tag[2];
  wire tag_first = tag[3];
  wire tag_last = tag[4];

  // WEST DESKEW
  reg [COLS*24-1:0] sum_w_q;

  always @(posedge clk) begin
    if (~stall)
      sum_w_q <= sum_w;
  end

  // ENTRY COUNTER
  reg  [6:0] entry_q;
  wire [6:0] read_addr = tag_start ? 7'd0 : entry_q;
  wire       read_en = tag_valid & ~tag_first & ~stall;

  always @(posedge clk) begin
    if (rst)
      entry_q <= 7'd0;
    else if (tag_valid & ~stall)
      entry_q <= read_addr + 7'd1;
  end

  // STAGE 1
  reg                stage1_valid;
  reg                stage1_end;
  reg                stage1_first;
  reg                stage1_last;
  reg [6:0]          stage1_addr;
  reg [SUM_BITS-1:0] stage1_sum;

  always @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else if (~stall)
      stage1_valid <= tag_valid;
  end

  always @(posedge clk) begin
    if (~stall) begin
      stage1_end <= tag_end;
      stage1_first <= tag_first;
      stage1_last <= tag_last;
      stage1_addr <= read_addr;
      stage1_sum <= {sum_e, sum_w_q};
    end
  end

  // READ CAPTURE
  // The register file drives X after an edge without a read, so read data that arrives in a stalled cycle
  // is parked in the catch register and moves on with the first edge that is not stalled.
  wire [ACC_BITS-1:0] read_data;
  reg                 read_pending_q;
  reg                 catch_full_q;
  reg  [ACC_BITS-1:0] catch_q;
  reg  [ACC_BITS-1:0] read_q;

  always @(posedge clk) begin
    if (rst)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= read_en;
  end

  always @(posedge clk) begin
    if (rst)
      catch_full_q <= 1'b0;
    else if (stall & read_pending_q)
      catch_full_q <= 1'b1;
    else if (~stall)
      catch_full_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (stall & read_pending_q)
      catch_q <= read_data;
  end

  // A first pass adds to zero, which is loaded here to keep the select off the adder path.
  always @(posedge clk) begin
    if (~stall) begin
      if (stage1_first)
        read_q <= {ACC_BITS{1'b0}};
      else if (catch_full_q)
        read_q <= catch_q;
      else if (read_pending_q)
        read_q <= read_data;
    end
  end

  // STAGE 2
  reg                stage2_valid;
  reg                stage2_end;
  reg                stage2_last;
  reg [6:0]          stage2_addr;
  reg [SUM_BITS-1:0] stage2_sum;

  always @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else if (~stall)
      stage2_valid <= stage1_valid;
  end

  always @(posedge clk) begin
    if (~stall) begin
      stage2_end <= stage1_end;
      stage2_last <= stage1_last;
      stage2_addr <= stage1_addr;
      stage2_sum <= stage1_sum;
    end
  end

  // ADD
  // The clamp is applied behind the stage 3 register, on the way to the SRAM and the FIFO, so that the
  // wide select is not on the adder path.
  wire [ACC_BITS-1:0] total_next;
  wire [COLUMNS-1:0]  overflow_next;

  genvar column;
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : add
      wire [31:0] base = read_q[32*column +: 32];
      wire [31:0] addend = {{8{stage2_sum[24*column+23]}}, stage2_sum[24*column +: 24]};
      wire [31:0] total = base + addend;
      assign total_next[32*column +: 32] = total;
      assign overflow_next[column] = (base[31] == addend[31]) & (total[31] != base[31]);
    end
  endgenerate

  // STAGE 3
  reg                stage3_valid;
  reg                stage3_end;
  reg                stage3_last;
  reg [6:0]          stage3_addr;
  reg [ACC_BITS-1:0] stage3_total;
  reg [COLUMNS-1:0]  stage3_overflow;

  always @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else if (~stall)
      stage3_valid <= stage2_valid;
  end

  always @(posedge clk) begin
    if (~stall) begin
      stage3_end <= stage2_end;
      stage3_last <= stage2_last;
      stage3_addr <= stage2_addr;
      stage3_total <= total_next;
      stage3_overflow <= overflow_next;
    end
  end

  // SATURATION
  wire [ACC_BITS-1:0] stage3_acc;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : clamp
      wire [31:0] total = stage3_total[32*column +: 32];
      wire [31:0] limit = {~total[31], {31{total[31]}}};
      assign stage3_acc[32*column +: 32] = stage3_overflow[column] ? limit : total;
    end
  endgenerate

  // WRITE BACK
  // The last pass of a group goes to the FIFO only, because the next group starts from zero.
  wire write_en = stage3_valid & ~stage3_last & ~stall;
  wire push = stage3_valid & stage3_last & ~stall;

  genvar bank;
  generate
    for (bank = 0; bank < COLS; bank = bank + 1) begin : bank_sram
      sram_acc u_sram (
        .clk   (clk),
        .ren   (read_en),
        .raddr (read_addr),
        .rdata (read_data[64*bank +: 64]),
        .wen   (write_en),
        .waddr (stage3_addr),
        .wdata (stage3_acc[64*bank +: 64])
      );
    end
  endgenerate

  // RESULT FIFO
  // Two entries behind the output register with a threshold of one. The space flag rises in the cycle after
  // an entry is first kept and the stall copies freeze the pipeline one edge later, so one more result can
  // still arrive, and the second entry holds it.
  wire [ACC_BITS:0] fifo_out;

  result_fifo #(
    .WIDTH     (ACC_BITS + 1),
    .DEPTH     (2),
    .THRESHOLD (1)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .out_reset (~rst_n_raw),
    .push      (push),
    .push_data ({stage3_end, stage3_acc}),
    .out_data  (fifo_out),
    .out_valid (res_tvalid),
    .out_ready (res_tready),
    .space_low (stall_next)
  );

  assign res_tdata = fifo_out[ACC_BITS-1:0];
  assign res_tlast = fifo_out[ACC_BITS];

  // GROUP DONE
  reg group_done_q;

  always @(posedge clk) begin
    if (rst)
      group_done_q <= 1'b0;
    else
      group_done_q <= res_tvalid & res_tready & res_tlast;
  end

  assign group_done = group_done_q;

endmodule
