// ============================================================================
// rtr_rr_arbiter.sv : round-robin arbiter, pointer held outside
// ============================================================================

module rtr_rr_arbiter #(
  parameter  int N = 11,
  localparam int W = $clog2(N)
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] last,
  output logic [N-1:0] grant,
  output logic [W-1:0] grant_index
);

  logic [N-1:0] above;
  logic [N-1:0] upper;
  logic [N-1:0] first_upper;
  logic [N-1:0] first_any;

  // Priority starts after the last grant
  always_comb begin
    for (int i = 0; i < N; i++) begin
      above[i] = (W'(i) > last);
    end
  end

  assign upper = request & above;

  // First request from the pointer, and from zero
  always_comb begin
    for (int i = 0; i < N; i++) begin
      first_upper[i] = upper[i] & ~|(upper & N'((1 << i) - 1));
      first_any[i]   = request[i] & ~|(request & N'((1 << i) - 1));
    end
  end

  assign grant = (|upper) ? first_upper : first_any;

  // Index of the grant
  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      grant_index = grant_index | ({W{grant[i]}} & W'(i));
    end
  end

endmodule
