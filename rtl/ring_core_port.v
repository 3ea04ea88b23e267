// Core clock side of the configuration ring.
module ring_core_port (
  input             clk,
  input             rst,             // registered reset, active high
  input             update_request,  // ring_clk domain
  input      [31:0] update_word,     // ring_clk domain, held while update_request is high
  output reg        update_ack,
  output reg        cfg_load,
  output reg [31:0] cfg_word,
  input      [31:0] status_word,
  output reg [24:0] status_hold,
  output reg        status_request,
  input             status_ack       // ring_clk domain
);

  // SYNCHRONIZERS
  wire update_request_sync;
  wire status_ack_sync;

  sync_2ff u_update_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (update_request),
    .q   (update_request_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // UPDATE CAPTURE
  // The acknowledge stays low through a core reset, so an update that arrives meanwhile is taken afterwards.
  wire update_take = update_request_sync & ~update_ack & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      update_ack <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      update_ack <= update_request_sync;
      cfg_load <= update_take;
    end
  end

  always @(posedge clk) begin
    if (update_take)
      cfg_word <= update_word;
  end

  // STATUS HOLD
  // The core reset clears the loop's core side so that no unknown word reaches the ring after power-up. A
  // ring copy that meets a core reset can take a mix of the old status and the reset status, which the
  // specification allows for a capture during a core reset.
  wire status_start = ~status_request & ~status_ack_sync;

  always @(posedge clk) begin
    if (rst)
      status_request <= 1'b0;
    else
      status_request <= ~status_ack_sync;
  end

  always @(posedge clk) begin
    if (rst)
      status_hold <= 25'd0;
    else if (status_start)
      status_hold <= {status_word[25:10], status_word[8:0]};
  end

endmodule
