// ============================================================================
// rtr_grant_copy.sv : local copy of an input's switch and VA grants
// ============================================================================

// The allocators send each input its switch grant, hold and credit test
// and its unmasked VA winner. Each group of loads takes its own copy of the
// grants from these, so that no grant drives every select of its input.
// The module is kept, because synthesis would merge the copies.
(* keep_hierarchy *)
module rtr_grant_copy (
  input  logic reset_n,
  input  logic sa_granted,
  input  logic sa_held,
  input  logic sa_credit,
  input  logic sa_consume,
  input  logic va_winner,
  input  logic va_early,
  output logic sa_grant,
  output logic sa_hold,
  output logic sa_pop,
  output logic va_grant
);

  // Every grant is low in reset, so that a select in reset always takes
  // its no-grant choice and only that choice needs clearing
  assign sa_grant = reset_n & sa_granted;
  assign sa_hold  = reset_n & sa_held;

  // The switch pick pops on its grant or on a flit that is only consumed
  assign sa_pop = reset_n & (sa_consume | sa_granted);

  // An early request's winner counts only with its tail's credit
  assign va_grant = reset_n & va_winner & (!va_early | sa_credit);

endmodule
