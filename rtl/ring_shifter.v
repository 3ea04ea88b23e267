// Ring clock side of the configuration ring.
module ring_shifter (
  input             ring_clk,
  input             ring_rst_n,
  input             ring_in,
  input             ring_shift,
  input             ring_update,
  output            ring_out,
  output reg [31:0] update_word,     // held for the core, no reset
  output reg        update_request,
  input             update_ack,      // clk domain
  input      [24:0] status_hold,     // clk domain, held while status_request is high
  input             status_request,  // clk domain
  output            status_ack
);

  reg        ring_rst_q;
  reg [31:0] shift_q;
  reg [24:0] status_q;

  // RESET
  always @(posedge ring_clk) begin
    ring_rst_q <= ~ring_rst_n;
  end

  // SYNCHRONIZERS
  wire update_ack_sync;
  wire status_request_sync;

  sync_2ff u_update_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (update_ack),
    .q   (update_ack_sync)
  );

  // The ring reset clears this synchronizer because it is the only reset of the status loop.
  sync_2ff u_status_request_sync (
    .clk (ring_clk),
    .rst (ring_rst_q),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // UPDATE HANDSHAKE
  wire ring_busy = update_request | update_ack_sync;
  wire update_start = ~ring_rst_q & ~ring_shift & ring_update & ~ring_busy;

  always @(posedge ring_clk) begin
    if (ring_rst_q)
      update_request <= 1'b0;
    else if (update_start)
      update_request <= 1'b1;
    else if (update_ack_sync)
      update_request <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (update_start)
      update_word <= shift_q;
  end

  // STATUS COPY
  // The synchronized request is also the acknowledge, and the copy repeats while it is high because the core
  // holds status_hold until it sees the acknowledge fall. The ring reset clears the copy, so that a capture
  // before the first copy arrives shows zeros rather than an unknown word.
  always @(posedge ring_clk) begin
    if (ring_rst_q)
      status_q <= 25'd0;
    else if (status_request_sync)
      status_q <= status_hold;
  end

  assign status_ack = status_request_sync;

  wire [31:0] status_word = {6'd0, status_q[24:9], ring_busy, status_q[8:0]};

  // SHIFT REGISTER
  always @(posedge ring_clk) begin
    if (ring_rst_q)
      shift_q <= 32'd0;
    else if (ring_shift)
      shift_q <= {ring_in, shift_q[31:1]};
    else if (~ring_update)
      shift_q <= status_word;
  end

  assign ring_out = shift_q[0];

endmodule
