// ============================================================================
// queue_check.sv : VC queue with its VA request ports made one-hot
// ============================================================================

// The ports are those of the current queue, with copies_equal added.
// OLD_RTL selects the queue before the one-hot request ports. Its one-hot
// ports are decoded from the request and port registers and their copies,
// its keep and waiting copies are the originals, and copies_equal compares
// each copy that it holds with its original. The current queue drives
// copies_equal high.
module queue_check
  import rtr_pkg::*;
#(
  parameter  int QUEUES  = NUM_VC,
  localparam int QUEUE_W = $clog2(QUEUES),
  localparam int SLOT_W  = $clog2(VC_DEPTH)
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        unit_enable,

  input  logic                        write_valid,
  input  logic [QUEUE_W-1:0]          write_queue,
  input  logic                        write_head,
  input  logic                        write_tail,
  input  logic                        write_cut,
  input  route_t                      write_route,
  output logic [SLOT_W-1:0]           write_slot,
  output logic [QUEUES-1:0]           queue_empty,
  output logic                        busy,

  output logic [NUM_PORTS-1:0]        va_port_request,
  output logic [NUM_VC-1:0]           va_vc,
  output logic                        va_keep,
  output logic                        va_early,
  output logic                        va_waiting,
  output logic                        va_more,
  output logic                        va_request_copy,
  output logic [NUM_PORTS-1:0]        va_port_request_copy,
  output logic [NUM_VC-1:0]           va_vc_copy,
  output logic                        va_keep_copy,
  output logic                        va_waiting_copy,
  input  logic                        va_winner,

  output logic                        sa_request,
  output logic [VC_W-1:0]             sa_input_vc,
  output logic [PORT_W-1:0]           sa_port,
  output logic [NUM_VC-1:0]           sa_vc,
  output logic                        sa_tail,
  input  logic                        sa_grant,
  input  logic                        sa_hold,
  input  logic                        sa_credit,
  input  logic [NUM_PORTS*NUM_VC-1:0] credit_flags,
  output logic [SLOT_W-1:0]           sa_slot,
  output logic                        pop,

  output logic                        rd_valid,
  output logic                        rd_head,
  output logic                        rd_tail,
  output logic [VC_W-1:0]             rd_vc,
  output logic [2:0]                  rd_state,
  output logic [PORT_W-1:0]           rd_port,

  output logic                        release_valid,
  output logic [PORT_W-1:0]           release_port,
  output logic [NUM_VC-1:0]           release_vc,

  output logic                        drop_event,
  output logic                        orphan_event,

  input  logic                        sender_ready,
  input  logic                        sender_cut,
  input  logic                        credit_withhold,
  output logic                        credit,
  output logic [VC_W-1:0]             credit_vc,
  output logic                        credit_active,
  output logic                        copies_equal
);

`ifdef OLD_RTL

  logic              va_request;
  logic [PORT_W-1:0] va_port;
  logic [PORT_W-1:0] va_port_copy;

  rtr_vc_queue #(
    .QUEUES (QUEUES)
  ) u_queue (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .unit_enable          (unit_enable),
    .write_valid          (write_valid),
    .write_queue          (write_queue),
    .write_head           (write_head),
    .write_tail           (write_tail),
    .write_cut            (write_cut),
    .write_route          (write_route),
    .write_slot           (write_slot),
    .queue_empty          (queue_empty),
    .busy                 (busy),
    .va_request           (va_request),
    .va_port              (va_port),
    .va_vc                (va_vc),
    .va_keep              (va_keep),
    .va_early             (va_early),
    .va_waiting           (va_waiting),
    .va_more              (va_more),
    .va_request_copy      (va_request_copy),
    .va_port_copy         (va_port_copy),
    .va_vc_copy           (va_vc_copy),
    .va_winner            (va_winner),
    .sa_request           (sa_request),
    .sa_input_vc          (sa_input_vc),
    .sa_port              (sa_port),
    .sa_vc                (sa_vc),
    .sa_tail              (sa_tail),
    .sa_grant             (sa_grant),
    .sa_hold              (sa_hold),
    .sa_credit            (sa_credit),
    .credit_flags         (credit_flags),
    .sa_slot              (sa_slot),
    .pop                  (pop),
    .rd_valid             (rd_valid),
    .rd_head              (rd_head),
    .rd_tail              (rd_tail),
    .rd_vc                (rd_vc),
    .rd_state             (rd_state),
    .rd_port              (rd_port),
    .release_valid        (release_valid),
    .release_port         (release_port),
    .release_vc           (release_vc),
    .drop_event           (drop_event),
    .orphan_event         (orphan_event),
    .sender_ready         (sender_ready),
    .sender_cut           (sender_cut),
    .credit_withhold      (credit_withhold),
    .credit               (credit),
    .credit_vc            (credit_vc),
    .credit_active        (credit_active)
  );

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      va_port_request[p]      = va_request & (va_port == PORT_W'(p));
      va_port_request_copy[p] = va_request_copy & (va_port_copy == PORT_W'(p));
    end
  end

  assign va_keep_copy    = va_keep;
  assign va_waiting_copy = va_waiting;
  assign copies_equal    = (va_request_copy == va_request) & (va_port_copy == va_port) & (va_vc_copy == va_vc);

`else

  rtr_vc_queue #(
    .QUEUES (QUEUES)
  ) u_queue (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .unit_enable          (unit_enable),
    .write_valid          (write_valid),
    .write_queue          (write_queue),
    .write_head           (write_head),
    .write_tail           (write_tail),
    .write_cut            (write_cut),
    .write_route          (write_route),
    .write_slot           (write_slot),
    .queue_empty          (queue_empty),
    .busy                 (busy),
    .va_port_request      (va_port_request),
    .va_vc                (va_vc),
    .va_keep              (va_keep),
    .va_early             (va_early),
    .va_waiting           (va_waiting),
    .va_more              (va_more),
    .va_request_copy      (va_request_copy),
    .va_port_request_copy (va_port_request_copy),
    .va_vc_copy           (va_vc_copy),
    .va_keep_copy         (va_keep_copy),
    .va_waiting_copy      (va_waiting_copy),
    .va_winner            (va_winner),
    .sa_request           (sa_request),
    .sa_input_vc          (sa_input_vc),
    .sa_port              (sa_port),
    .sa_vc                (sa_vc),
    .sa_tail              (sa_tail),
    .sa_grant             (sa_grant),
    .sa_hold              (sa_hold),
    .sa_credit            (sa_credit),
    .credit_flags         (credit_flags),
    .sa_slot              (sa_slot),
    .pop                  (pop),
    .rd_valid             (rd_valid),
    .rd_head              (rd_head),
    .rd_tail              (rd_tail),
    .rd_vc                (rd_vc),
    .rd_state             (rd_state),
    .rd_port              (rd_port),
    .release_valid        (release_valid),
    .release_port         (release_port),
    .release_vc           (release_vc),
    .drop_event           (drop_event),
    .orphan_event         (orphan_event),
    .sender_ready         (sender_ready),
    .sender_cut           (sender_cut),
    .credit_withhold      (credit_withhold),
    .credit               (credit),
    .credit_vc            (credit_vc),
    .credit_active        (credit_active)
  );

  assign copies_equal = 1'b1;

`endif

endmodule
