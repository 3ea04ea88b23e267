// Configuration ring with its two crossings into the core clock domain.
module ssa_ring (
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in,
  input         ring_shift,
  input         ring_update,
  output        ring_out,
  input         clk,
  input         rst,          // core registered reset, active high
  output        cfg_load,
  output [31:0] cfg_word,
  input  [31:0] status_word   // bit 9 is replaced by RING_BUSY on the ring side
);

  wire [31:0] update_word;
  wire        update_request;
  wire        update_ack;
  wire [24:0] status_hold;
  wire        status_request;
  wire        status_ack;

  ring_shifter u_shifter (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .update_word    (update_word),
    .update_request (update_request),
    .update_ack     (update_ack),
    .status_hold    (status_hold),
    .status_request (status_request),
    .status_ack     (status_ack)
  );

  ring_core_port u_core_port (
    .clk            (clk),
    .rst            (rst),
    .update_request (update_request),
    .update_word    (update_word),
    .update_ack     (update_ack),
    .cfg_load       (cfg_load),
    .cfg_word       (cfg_word),
    .status_word    (status_word),
    .status_hold    (status_hold),
    .status_request (status_request),
    .status_ack     (status_ack)
  );

endmodule
