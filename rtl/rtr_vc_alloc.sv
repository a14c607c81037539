// ============================================================================
// rtr_vc_alloc.sv : output VC arbiters and owner table
// ============================================================================

module rtr_vc_alloc
  import rtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic [NUM_PORTS-1:0]               va_request,
  input  logic [NUM_PORTS-1:0]               va_early,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]     va_input_vc,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   va_port,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]     va_vc,
  output logic [NUM_PORTS-1:0]               va_grant,

  input  logic [NUM_PORTS-1:0]               grant_valid,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]   grant_vc_onehot,
  input  logic [NUM_PORTS-1:0]               grant_tail
);

  localparam int NUM_OUT_VC = NUM_PORTS * NUM_VC;

  logic [NUM_OUT_VC-1:0][NUM_PORTS-1:0] vc_grant;

  // Grant back to inputs
  always_comb begin
    va_grant = '0;
    for (int o = 0; o < NUM_OUT_VC; o++) begin
      va_grant = va_grant | vc_grant[o];
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    localparam int PORT_VCS = (p == PORT_LOCAL) ? NUM_CLASS : NUM_VC;

    logic                port_request;
    logic                state_clk;
    logic [PORT_VCS-1:0] owner_valid;
    logic [PORT_VCS-1:0] owner_valid_next;
    logic [PORT_VCS-1:0] handed;
    logic [PORT_VCS-1:0] handed_next;

    // Port activity
    always_comb begin
      port_request = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        port_request = port_request | (va_request[i] & (va_port[i] == PORT_W'(p)));
      end
    end

    rtr_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (port_request | grant_valid[p] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // Busy and handed-over flags
    always_ff @(posedge state_clk) begin
      if (!reset_n) begin
        owner_valid <= '0;
        handed      <= '0;
      end else begin
        owner_valid <= owner_valid_next;
        handed      <= handed_next;
      end
    end

    for (genvar v = 0; v < PORT_VCS; v++) begin : g_vc

      logic [NUM_PORTS-1:0] request;
      logic [NUM_PORTS-1:0] free_request;
      logic [NUM_PORTS-1:0] rr_grant;
      logic [PORT_W-1:0]    rr_index;
      logic [NUM_PORTS-1:0] owner_onehot;
      logic [NUM_PORTS-1:0] owner_early;
      logic                 others;
      logic                 handoff;
      logic                 tail_grant;
      logic [VC_W-1:0]      granted_vc;
      logic                 owner_clk;
      logic [PORT_W-1:0]    owner_port;
      logic [VC_W-1:0]      owner_vc;

      // Requests for this output VC
      always_comb begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          request[i] = va_request[i] & (va_port[i] == PORT_W'(p)) & (va_vc[i] == VC_W'(v));
        end
      end

      // A busy VC shows its arbiter no request, so the round-robin grant and
      // the handoff grant never meet and are simply ORed.
      assign free_request = request & {NUM_PORTS{!owner_valid[v]}};

      // The owner port doubles as the round-robin pointer, because both
      // change only on a grant to a free VC and hold the granted port.
      rtr_rr_arbiter #(
        .N (NUM_PORTS)
      ) u_arbiter (
        .request     (free_request),
        .last        (owner_port),
        .grant       (rr_grant),
        .grant_index (rr_index)
      );

      // Self-handoff
      always_comb begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          owner_onehot[i] = (owner_port == PORT_W'(i));
          owner_early[i]  = request[i] & va_early[i] & owner_valid[v] & owner_onehot[i] & (va_input_vc[i] == owner_vc);
        end
      end

      assign others  = |(request & ~owner_onehot);
      assign handoff = (|owner_early) & !others;

      assign vc_grant[p*NUM_VC+v] = rr_grant | (owner_early & {NUM_PORTS{!others}});

      // Release at the tail
      assign tail_grant = grant_vc_onehot[p][v] & grant_tail[p];

      assign owner_valid_next[v] = owner_valid[v] ? !(tail_grant & !handed[v] & !handoff) : (|request);
      assign handed_next[v]      = owner_valid[v] & !tail_grant & (handed[v] | handoff);

      // Owner of a newly granted VC
      always_comb begin
        granted_vc = '0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          granted_vc = granted_vc | ({VC_W{rr_grant[i]}} & va_input_vc[i]);
        end
      end

      rtr_clock_gate u_owner_gate (
        .clk         (clk),
        .enable      ((|free_request) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (owner_clk)
      );

      always_ff @(posedge owner_clk) begin
        if (!reset_n) begin
          owner_port <= PORT_W'(NUM_PORTS - 1);
          owner_vc   <= '0;
        end else begin
          owner_port <= rr_index;
          owner_vc   <= granted_vc;
        end
      end

    end

    for (genvar v = PORT_VCS; v < NUM_VC; v++) begin : g_unused_vc
      assign vc_grant[p*NUM_VC+v] = '0;
    end

  end

endmodule
