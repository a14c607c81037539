// ============================================================================
// rtr_sw_alloc.sv : switch allocator, one arbiter per output
// ============================================================================

module rtr_sw_alloc
  import rtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic [NUM_PORTS-1:0]               sa_request,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   sa_port,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]   sa_vc,
  input  logic [NUM_PORTS-1:0]               sa_tail,
  output logic [NUM_PORTS-1:0]               sa_grant,
  output logic [NUM_PORTS-1:0]               sa_hold,
  output logic [NUM_PORTS-1:0]               sa_credit,

  input  logic [NUM_PORTS*NUM_VC-1:0]        credit_available,

  output logic [NUM_PORTS-1:0]               grant_valid,
  output logic [NUM_PORTS-1:0][NUM_VC-1:0]   grant_vc_onehot,
  output logic [NUM_PORTS-1:0]               grant_tail
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_grant;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic unit_clk;
  logic unit_enable;

  assign unit_enable = (|sa_request) | !reset_n;

  rtr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Grants back to the inputs
  // --------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]                asking;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_match;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      asking[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_match[i][p] = (sa_port[i] == PORT_W'(p));
        if (port_match[i][p]) begin
          asking[i] = sa_request[i] & (|(credit_available[p*NUM_VC +: NUM_VC] & sa_vc[i]));
        end
      end
    end
  end

  // The credit test of each request, for the inputs and the VC allocator
  assign sa_credit = asking;

  // Every input asks for one output, so its grant is the grant of the
  // arbiter of that output, picked with the decoded port. A request with a
  // credit that loses is held by its input.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      sa_grant[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        sa_grant[i] = sa_grant[i] | (port_match[i][p] & port_grant[p][i]);
      end
      sa_hold[i] = asking[i] & !sa_grant[i];
    end
  end

  // --------------------------------------------------------------------------
  // Arbiters per output
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] after;
    logic [NUM_PORTS-1:0] after_seen;
    logic [NUM_PORTS-1:0] any_seen;
    logic [PORT_W-1:0]    grant_index;
    logic                 pointer_clk;
    logic [PORT_W-1:0]    last;

    // A request takes part only while its output VC has a credit
    always_comb begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        request[i] = asking[i] & (sa_port[i] == PORT_W'(p));
      end
    end

    // The first request after the pointer wins, or the first request of
    // all when none follows the pointer
    always_comb begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        after[i]      = request[i] & (PORT_W'(i) > last);
        after_seen[i] = |(after & ((NUM_PORTS'(1) << i) - 1'b1));
        any_seen[i]   = |(request & ((NUM_PORTS'(1) << i) - 1'b1));
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        port_grant[p][i] = (|after) ? (after[i] & !after_seen[i]) : (request[i] & !any_seen[i]);
      end
    end

    // Every request is granted, so the output sees a grant whenever any
    // input asks for it. This keeps the valid off the arbiter path.
    assign grant_valid[p] = |request;

    // Granted flit to the output unit
    always_comb begin
      grant_vc_onehot[p] = '0;
      grant_tail[p]      = 1'b0;
      grant_index        = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        grant_vc_onehot[p] = grant_vc_onehot[p] | ({NUM_VC{port_grant[p][i]}} & sa_vc[i]);
        grant_tail[p]      = grant_tail[p] | (port_grant[p][i] & sa_tail[i]);
        grant_index        = grant_index | ({PORT_W{port_grant[p][i]}} & PORT_W'(i));
      end
    end

    // Priority pointer
    logic pointer_enable;

    assign pointer_enable = grant_valid[p] | !reset_n;

    rtr_clock_gate u_pointer_gate (
      .clk         (unit_clk),
      .enable      (pointer_enable),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge clk) begin
      pointer_under_unit: assert (!pointer_enable || unit_enable);
    end

    always_ff @(posedge pointer_clk) begin
      if (!reset_n) begin
        last <= PORT_W'(NUM_PORTS - 1);
      end else begin
        last <= grant_index;
      end
    end

  end

endmodule
