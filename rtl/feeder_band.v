// One feeder band: an SRAM pair, read capture and row skew for eight array rows.
module feeder_band (
  input          clk,
  input          rst,
  input          stall,          // this band's copy of stall_q
  input          slot_valid,     // read slot in this cycle
  input          slot_start,
  input  [8:0]   slot_index,     // ring slot, bit 0 selects the bank
  input  [1:0]   write_enable,   // one per bank
  input          read_bank,      // bank read in this cycle unless stalled
  input  [7:0]   write_address,
  input  [255:0] write_data,
  output         read_done,      // a read of this band was captured on this edge
  output [271:0] rows            // row j {start, valid, data} at [34*j +: 34]
);

  // SRAM PAIR
  wire [1:0]   read_enable;
  wire [511:0] read_data;

  assign read_enable[0] = slot_valid & ~stall & ~slot_index[0];
  assign read_enable[1] = slot_valid & ~stall & slot_index[0];

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
      // The read address is chosen from registers alone. A bank that is not being read takes
      // the write address whether or not a write happens.
      wire       read_side = (read_bank == bank) & ~stall;
      wire [7:0] address = read_side ? slot_index[8:1] : write_address;

      sram_act u_sram (
        .clk   (clk),
        .ce    (read_enable[bank] | write_enable[bank]),
        .we    (write_enable[bank]),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[256*bank +: 256])
      );
    end
  endgenerate

  // READ CAPTURE
  // The SRAM output is only good for the cycle after the read, so each bank's word is taken
  // into its own register on that edge even while the stall holds the rest of the band.
  // Reads alternate banks, so the two registers act as a capture and a catch register.
  reg [1:0]   pending_q;      // not frozen
  reg [255:0] capture_q [0:1];
  reg         select_q;       // bank whose word is current
  reg         caught_q;       // a word arrived during the stall
  reg         caught_bank_q;

  always @(posedge clk) begin
    if (rst)
      pending_q <= 2'b00;
    else
      pending_q <= read_enable;
  end

  always @(posedge clk) begin
    if (pending_q[0])
      capture_q[0] <= read_data[255:0];
  end

  always @(posedge clk) begin
    if (pending_q[1])
      capture_q[1] <= read_data[511:256];
  end

  wire arrived = pending_q[0] | pending_q[1];

  always @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      caught_q <= 1'b0;
      caught_bank_q <= 1'b0;
    end else if (arrived & ~stall) begin
      select_q <= pending_q[1];
      caught_q <= 1'b0;
    end else if (arrived) begin
      caught_q <= 1'b1;
      caught_bank_q <= pending_q[1];
    end else if (caught_q & ~stall) begin
      select_q <= caught_bank_q;
      caught_q <= 1'b0;
    end
  end

  assign read_done = arrived;

  // SLOT TAGS
  reg [1:0] tag_read_q;       // {start, valid} while the SRAM reads
  reg [1:0] tag_data_q;       // {start, valid} of the captured word

  always @(posedge clk) begin
    if (rst) begin
      tag_read_q <= 2'b00;
      tag_data_q <= 2'b00;
    end else if (~stall) begin
      tag_read_q <= {slot_start & slot_valid, slot_valid};
      tag_data_q <= tag_read_q;
    end
  end

  // Empty slots carry zero data, so nothing unknown from an idle SRAM reaches the array.
  wire [255:0] word = select_q ? capture_q[1] : capture_q[0];
  wire [255:0] word_gated = word & {256{tag_data_q[0]}};

  // ROW SKEW
  genvar row;
  generate
    for (row = 0; row < 8; row = row + 1) begin : gen_row
      wire [33:0] entry = {tag_data_q, word_gated[32*row +: 32]};
      reg  [34*(row+1)-1:0] skew_q;   // oldest stage on top

      if (row == 0) begin : gen_first
        always @(posedge clk) begin
          if (~stall)
            skew_q <= entry;
        end
      end else begin : gen_later
        always @(posedge clk) begin
          if (~stall)
            skew_q <= {skew_q[34*row-1:0], entry};
        end
      end

      assign rows[34*row +: 34] = skew_q[34*(row+1)-1 -: 34];
    end
  endgenerate

endmodule
