// A pass start reaches the array rows only together with a valid vector
module row_start_valid_proof (
  input         clk,
  input         rst_n,
  input         stall_request,
  input         slot_valid,
  input         slot_start,
  input  [8:0]  slot_index,
  input  [1:0]  write_enable,
  input         read_bank,
  input  [7:0]  write_address,
  input  [255:0] write_data
);

  // RESET AND STALL
  // Registered as the engine registers them, with the stall copy masked by the reset.
  reg rst_q;
  reg stall_q;

  always @(posedge clk) begin
    rst_q <= ~rst_n;
    stall_q <= stall_request & ~rst_q;
  end

  // BAND UNDER TEST
  wire         read_done;
  wire [271:0] rows;

  feeder_band u_band (
    .clk           (clk),
    .rst           (rst_q),
    .stall         (stall_q),
    .slot_valid    (slot_valid),
    .slot_start    (slot_start),
    .slot_index    (slot_index),
    .write_enable  (write_enable),
    .read_bank     (read_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_done     (read_done),
    .rows          (rows)
  );

  // POWER-UP RESET
  // Every register but this counter starts at any value, and rst_n is held low for the
  // specification's 64 cycles. Later resets are free in time and length.
  reg [6:0] age = 7'd0;

  always @(posedge clk)
    if (age != 7'd127)
      age <= age + 7'd1;

  always @(*)
    if (age < 7'd64)
      assume (!rst_n);

  // PROPERTY
  // From the first cycle after the power-up reset, a row's start bit implies its valid bit.
  genvar row;
  generate
    for (row = 0; row < 8; row = row + 1) begin : gen_row
      always @(*)
        if (age >= 7'd65)
          assert (!rows[34*row+33] || rows[34*row+32]);
    end
  endgenerate

  // A start is seen on the last row after the reset, so the assumptions leave traffic possible.
  always @(*)
    if (age >= 7'd65)
      cover (rows[34*7+33]);

endmodule
