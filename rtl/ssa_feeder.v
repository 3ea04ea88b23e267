// Activation buffer writer, band slot delay line and the four feeder bands.
module ssa_feeder (
  input           clk,
  input           rst,
  input           rst_n_raw,
  input  [3:0]    stall,          // one stall_q copy per band
  input  [1023:0] act_tdata,
  input           act_tvalid,
  input           act_tlast,
  output          act_tready,
  input           read_bank,      // bank the bands read in this cycle
  input           slot_valid,     // band 0 slot
  input           slot_start,
  input           slot_end,
  input  [8:0]    slot_index,
  output [9:0]    write_pointer,
  output          write_pulse,    // a vector enters the buffer on this edge
  output          tlast_error,
  output [1087:0] rows            // tile row k at [272*k +: 272]
);

  // INPUT BUFFER
  wire [1023:0] in_data;
  wire          in_last;
  wire          in_valid;
  wire          in_ready;

  stream_skid #(
    .WIDTH (1025)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .rst_n_raw (rst_n_raw),
    .in_data   ({act_tlast, act_tdata}),
    .in_valid  (act_tvalid),
    .in_ready  (act_tready),
    .out_data  ({in_last, in_data}),
    .out_valid (in_valid),
    .out_ready (in_ready)
  );

  // RING POINTERS
  reg  [9:0] write_q;
  reg  [9:0] held_q;          // slots written and not yet freed
  reg        full_q;
  wire [3:0] read_done;

  // The writer takes the bank that no band reads, or either bank while the bands are frozen.
  wire bank_free = (write_q[0] != read_bank) | stall[0];
  wire write = in_valid & ~full_q & bank_free & ~rst;

  assign in_ready = write;

  wire [9:0] held_next = held_q + {9'd0, write} - {9'd0, read_done[3]};

  always @(posedge clk) begin
    if (rst) begin
      write_q <= 10'd0;
      held_q <= 10'd0;
      full_q <= 1'b0;
    end else begin
      held_q <= held_next;
      full_q <= held_next[9];
      if (write)
        write_q <= write_q + 10'd1;
    end
  end

  assign write_pointer = write_q;
  assign write_pulse = write;

  wire [1:0] write_enable;

  assign write_enable[0] = write & ~write_q[0];
  assign write_enable[1] = write & write_q[0];

  // TLAST CHECK
  reg [511:0] last_q;
  reg         tlast_error_q;

  always @(posedge clk) begin
    if (write)
      last_q[write_q[8:0]] <= in_last;
  end

  always @(posedge clk) begin
    if (rst)
      tlast_error_q <= 1'b0;
    else
      tlast_error_q <= slot_valid & ~stall[0] & (last_q[slot_index] != slot_end);
  end

  assign tlast_error = tlast_error_q;

  // SLOT DELAY LINE
  // Band k reads band 0's slot 8k cycles later, so every band reads the bank of band 0's parity.
  wire [11*25-1:0] slot_line;   // stage m at [11*m +: 11], {valid, start, index}

  assign slot_line[10:0] = {slot_valid, slot_start, slot_index};

  genvar stage;
  generate
    for (stage = 1; stage <= 24; stage = stage + 1) begin : gen_stage
      reg [10:0] slot_q;
      wire       hold = stall[(stage + 7) / 8];

      always @(posedge clk) begin
        if (rst)
          slot_q <= 11'd0;
        else if (~hold)
          slot_q <= slot_line[11*(stage-1) +: 11];
      end

      assign slot_line[11*stage +: 11] = slot_q;
    end
  endgenerate

  // BANDS
  genvar band;
  generate
    for (band = 0; band < 4; band = band + 1) begin : gen_band
      wire [10:0] slot = slot_line[11*8*band +: 11];

      feeder_band u_band (
        .clk           (clk),
        .rst           (rst),
        .stall         (stall[band]),
        .slot_valid    (slot[10]),
        .slot_start    (slot[9]),
        .slot_index    (slot[8:0]),
        .write_enable  (write_enable),
        .read_bank     (read_bank),
        .write_address (write_q[8:1]),
        .write_data    (in_data[256*band +: 256]),
        .read_done     (read_done[band]),
        .rows          (rows[272*band +: 272])
      );
    end
  endgenerate

endmodule
