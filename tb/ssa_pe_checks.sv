// Checks bound into every processing element
package ssa_pe_check_pkg;
  int holds_checked = 0;
  int elements_checked = 0;
endpackage

module ssa_pe_operand_check
  import ssa_pe_check_pkg::*;
(
  input        clk,
  input        scan_en,
  input [31:0] act_data,
  input [9:0]  active_q,
  input [7:0]  opa_q,
  input [11:0] opw_q
);

  // ZERO OPERAND
  // The condition is taken from the active weight and the row's activations, not from the PE's
  // own flag, so a flag that never rises is caught as well.
  wire [1:0] index = active_q[9:8];
  wire [7:0] weight = active_q[7:0];
  wire [7:0] selected = act_data[8*index +: 8];
  wire       zero = (weight == 8'd0) || (selected == 8'd0);

  // HOLD CHECK
  // Sampled on the falling edge, where the operands and their registers are settled, and
  // compared one cycle later across the rising edge that must not load them.
  logic        hold_due = 1'b0;
  logic [7:0]  opa_before = '0;
  logic [11:0] opw_before = '0;

  bit seen = 0;

  always @(negedge clk) begin
    if (hold_due && (opa_q !== opa_before || opw_q !== opw_before))
      $error("operand registers loaded on a zero operand: %h %h became %h %h", opa_before, opw_before, opa_q, opw_q);
    if (hold_due) begin
      holds_checked++;
      if (!seen)
        elements_checked++;
      seen = 1;
    end
    hold_due <= zero === 1'b1 && scan_en === 1'b0;
    opa_before <= opa_q;
    opw_before <= opw_q;
  end

endmodule

bind ssa_pe ssa_pe_operand_check u_operand_check (
  .clk      (clk),
  .scan_en  (scan_en),
  .act_data (act_data),
  .active_q (active_q),
  .opa_q    (opa_q),
  .opw_q    (opw_q)
);

// SUMMARY
module ssa_pe_check_summary;
  import ssa_pe_check_pkg::*;

  final
    $display("pe_operands: %0d zero-operand holds checked in %0d PEs", holds_checked, elements_checked);
endmodule

bind ssa_engine ssa_pe_check_summary u_pe_check_summary ();
