// ============================================================================
// alloc_check.sv : VC allocator with the copies tied to their originals
// ============================================================================

// The ports are those of the allocator before the one-hot request port.
// OLD_RTL selects that allocator, which reads the copies as they are. The
// current allocator gets its one-hot ports decoded from the request and
// its port, and every copy equal to its original.
module alloc_check
  import rtr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic [NUM_PORTS-1:0]                  va_request,
  input  logic [NUM_PORTS-1:0]                  va_keep,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]      va_port,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      va_vc,
  input  logic [NUM_PORTS-1:0]                  va_early,
  input  logic [NUM_PORTS-1:0]                  va_waiting,
  input  logic [NUM_PORTS-1:0]                  va_more,
  output logic [NUM_PORTS-1:0]                  va_winner,

  input  logic [NUM_PORTS-1:0]                  release_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]      release_port,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      release_vc,

  input  logic [NUM_PORTS-1:0]                  sa_request,
  input  logic [NUM_PORTS-1:0]                  sa_tail,
  input  logic [NUM_PORTS-1:0]                  sa_credit,

  input  logic [NUM_PORTS-1:0]                  grant_valid,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      grant_vc_onehot,
  input  logic [NUM_PORTS-1:0]                  grant_tail
);

`ifdef OLD_RTL

  rtr_vc_alloc u_vc_alloc (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .va_request           (va_request),
    .va_keep              (va_keep),
    .va_port              (va_port),
    .va_vc                (va_vc),
    .va_early             (va_early),
    .va_waiting           (va_waiting),
    .va_more              (va_more),
    .va_request_copy      (va_request),
    .va_port_copy         (va_port),
    .va_vc_copy           (va_vc),
    .va_winner            (va_winner),
    .release_valid        (release_valid),
    .release_port         (release_port),
    .release_vc           (release_vc),
    .sa_request           (sa_request),
    .sa_tail              (sa_tail),
    .sa_credit            (sa_credit),
    .grant_valid          (grant_valid),
    .grant_vc_onehot      (grant_vc_onehot),
    .grant_tail           (grant_tail)
  );

`else

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_request;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_request[i][p] = va_request[i] & (va_port[i] == PORT_W'(p));
      end
    end
  end

  rtr_vc_alloc u_vc_alloc (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .va_port_request      (port_request),
    .va_keep              (va_keep),
    .va_vc                (va_vc),
    .va_waiting           (va_waiting),
    .va_request_copy      (va_request),
    .va_port_request_copy (port_request),
    .va_vc_copy           (va_vc),
    .va_keep_copy         (va_keep),
    .va_waiting_copy      (va_waiting),
    .va_early             (va_early),
    .va_more              (va_more),
    .va_winner            (va_winner),
    .release_valid        (release_valid),
    .release_port         (release_port),
    .release_vc           (release_vc),
    .sa_request           (sa_request),
    .sa_tail              (sa_tail),
    .sa_credit            (sa_credit),
    .grant_valid          (grant_valid),
    .grant_vc_onehot      (grant_vc_onehot),
    .grant_tail           (grant_tail)
  );

`endif

endmodule
