// ============================================================================
// rtr_input_unit.sv : link input port with buffer and bypass
// ============================================================================

module rtr_input_unit
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        rx_valid,
  input  logic                        rx_head,
  input  logic                        rx_tail,
  input  logic [FLIT_W-1:0]           rx_flit,
  input  logic [VC_W-1:0]             rx_vc,
  output logic                        rx_credit,
  output logic [VC_W-1:0]             rx_credit_vc,

  input  route_config_t               route_config,
  input  logic                        route_update,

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

  output xbar_word_t                  launch_word,
  output logic [NUM_PORTS-1:0]        launch_select,

  output logic                        release_valid,
  output logic [PORT_W-1:0]           release_port,
  output logic [NUM_VC-1:0]           release_vc,

  output logic                        drop_event,
  output logic                        orphan_event
);

  localparam int SLOT_W = $clog2(VC_DEPTH);

  // ==========================================================================
  // IR stage
  // ==========================================================================

  logic              ir_valid;
  logic              ir_head;
  logic              ir_tail;
  logic [VC_W-1:0]   ir_vc;
  logic [FLIT_W-1:0] ir_flit;
  logic              ir_clk;
  logic              sender_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= rx_valid;
    end
  end

  // Sender state, not ready while valid is low with VC 0. It is read only
  // out of reset, so it needs no reset of its own.
  always_ff @(posedge clk) begin
    sender_ready <= rx_valid | (rx_vc != '0);
  end

  rtr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rx_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    if (!reset_n) begin
      ir_head <= 1'b0;
      ir_tail <= 1'b0;
      ir_vc   <= '0;
      ir_flit <= '0;
    end else begin
      ir_head <= rx_head;
      ir_tail <= rx_tail;
      ir_vc   <= rx_vc;
      ir_flit <= rx_flit;
    end
  end

  // ==========================================================================
  // Unit gate
  // ==========================================================================

  // Every register gate and plain flop below, the queue's included, is
  // clocked from the unit gate. Its terms are all registered, so that no
  // grant and no pin reaches a gate this near the clock root.
  route_config_t route_copy;
  logic          busy;
  logic          launch_valid;
  logic          credit_active;
  logic          unit_enable;
  logic          unit_clk;

  assign unit_enable = ir_valid | busy | launch_valid | credit_active | route_update | !reset_n;

  rtr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // RC stage
  // ==========================================================================

  // Route computation reads its own copy of the routing configuration,
  // one cycle behind the registers. This keeps the configuration fan-out
  // across the block off the RC stage.
  route_t        route;
  logic          copy_clk;
  logic          copy_enable;

  assign copy_enable = route_update | !reset_n;

  rtr_clock_gate u_copy_gate (
    .clk         (unit_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // Loaded during reset as well, so it needs no reset of its own
  always_ff @(posedge copy_clk) begin
    route_copy <= route_config;
  end

  // The configuration changes only in the cycle that route_update marks,
  // so outside it the copy must already hold the configuration.
  always_ff @(posedge clk) begin
    copy_current: assert (!reset_n || route_update || route_copy == route_config);
  end

  rtr_route #(
    .PORT (PORT)
  ) u_route (
    .header       (ir_flit[26:0]),
    .route_config (route_copy),
    .route        (route)
  );

  // A head with dt 1 and st 0 is a cut mark, which no router sends as a
  // head of a packet
  logic ir_cut;

  assign ir_cut = ir_head & ir_tail & ir_flit[25] & !ir_flit[26];

  // VC queues and allocation
  logic [SLOT_W-1:0] write_slot;
  logic [NUM_VC-1:0] queue_empty;
  logic [SLOT_W-1:0] sa_slot;
  logic              pop;
  logic              rd_valid;
  logic              rd_head;
  logic              rd_tail;
  logic [VC_W-1:0]   rd_vc;
  logic [2:0]        rd_state;
  logic [PORT_W-1:0] rd_port;

  rtr_vc_queue #(
    .QUEUES (NUM_VC)
  ) u_queue (
    .clk                  (unit_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .unit_enable          (unit_enable),
    .write_valid          (ir_valid),
    .write_queue          (ir_vc),
    .write_head           (ir_head),
    .write_tail           (ir_tail),
    .write_cut            (ir_cut),
    .write_route          (route),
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
    .sender_cut           (!sender_ready),
    .credit_withhold      (1'b0),
    .credit               (rx_credit),
    .credit_vc            (rx_credit_vc),
    .credit_active        (credit_active)
  );

  // Buffer or bypass register
  logic              bypass_valid;
  logic [VC_W-1:0]   bypass_vc;
  logic [FLIT_W-1:0] bypass_flit;
  logic              bypass_clk;
  logic              to_bypass;
  logic              from_bypass;
  logic              read_enable;
  logic [FLIT_W-1:0] buffer_data;

  assign to_bypass   = ir_valid & !bypass_valid & queue_empty[ir_vc];
  assign from_bypass = bypass_valid & (sa_input_vc == bypass_vc);
  assign read_enable = sa_request & !from_bypass;

  rtr_buffer_ram u_buffer (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (ir_valid & !to_bypass),
    .write_address ({ir_vc, write_slot}),
    .write_data    (ir_flit),
    .read_enable   (read_enable),
    .read_address  ({sa_input_vc, sa_slot}),
    .read_data     (buffer_data)
  );

  logic bypass_enable;

  assign bypass_enable = to_bypass | !reset_n;

  rtr_clock_gate u_bypass_gate (
    .clk         (unit_clk),
    .enable      (bypass_enable),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (!reset_n) begin
      bypass_flit <= '0;
    end else begin
      bypass_flit <= ir_flit;
    end
  end

  // ==========================================================================
  // Bypass state and launch valid
  // ==========================================================================

  // A bypassed flit is always the front of its VC, so the VC alone tells
  // whether a grant reads the bypass register. The register is refilled no
  // earlier than the RD edge of the flit it holds.
  logic control_clk;
  logic control_enable;
  logic rd_bypass;

  assign control_enable = ir_valid | busy | launch_valid | !reset_n;

  rtr_clock_gate u_control_gate (
    .clk         (unit_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      bypass_valid  <= 1'b0;
      bypass_vc     <= '0;
      rd_bypass     <= 1'b0;
      launch_valid  <= 1'b0;
      launch_select <= '0;
    end else begin
      bypass_valid  <= to_bypass | (bypass_valid & !(pop & from_bypass));
      bypass_vc     <= to_bypass ? ir_vc : bypass_vc;
      rd_bypass     <= from_bypass;
      launch_valid  <= rd_valid;
      launch_select <= rd_valid ? NUM_PORTS'(1) << rd_port : '0;
    end
  end

  // ==========================================================================
  // RD stage
  // ==========================================================================

  logic launch_clk;
  logic launch_enable;

  assign launch_enable = rd_valid | !reset_n;

  rtr_clock_gate u_launch_gate (
    .clk         (unit_clk),
    .enable      (launch_enable),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (!reset_n) begin
      launch_word <= '0;
    end else begin
      launch_word.flit  <= rd_bypass ? bypass_flit : buffer_data;
      launch_word.head  <= rd_head;
      launch_word.tail  <= rd_tail;
      launch_word.vc    <= rd_vc;
      launch_word.state <= rd_state;
    end
  end

  // ==========================================================================
  // Gate checks
  // ==========================================================================

  always_comb begin
    copy_gate_covered:    assert final (!copy_enable | unit_enable);
    bypass_gate_covered:  assert final (!bypass_enable | unit_enable);
    control_gate_covered: assert final (!control_enable | unit_enable);
    launch_gate_covered:  assert final (!launch_enable | unit_enable);
  end

endmodule
