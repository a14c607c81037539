// ============================================================================
// rtr_switch_select.sv : late select of the switch pick registers
// ============================================================================

// Kept for the same reason as rtr_grant_select. A switch grant and a hold
// never come together, so the select has six choices, not eight.
(* keep_hierarchy *)
module rtr_switch_select #(
  parameter int WIDTH = 1
) (
  input  logic                  sa_grant,
  input  logic                  sa_hold,
  input  logic                  va_grant,
  input  logic [5:0][WIDTH-1:0] choice,
  output logic [WIDTH-1:0]      selected
);

  // Choices by {switch grant, hold, VA grant}: 0 and 1 neither, 2 and 3
  // held, 4 and 5 granted
  assign selected = sa_grant ? choice[{2'b10, va_grant}] : choice[{1'b0, sa_hold, va_grant}];

endmodule
