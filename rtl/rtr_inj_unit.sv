// ============================================================================
// rtr_inj_unit.sv : injection port with map translation
// ============================================================================

module rtr_inj_unit
  import rtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        inj_valid,
  input  logic                        inj_head,
  input  logic                        inj_tail,
  input  logic [FLIT_W-1:0]           inj_flit,
  input  logic [VC_W-1:0]             inj_vc,
  output logic                        inj_credit,
  output logic [VC_W-1:0]             inj_credit_vc,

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
  output logic                        orphan_event,

  input  logic                        map_request,
  input  logic                        map_write,
  input  logic [1:0]                  map_select,
  input  logic [5:0]                  map_index,
  input  logic [27:0]                 map_write_data,
  output logic                        map_done,
  output logic [27:0]                 map_read_data
);

  localparam int SLOT_W    = $clog2(VC_DEPTH);
  localparam int ENTRIES   = NUM_CLASS * VC_DEPTH;
  localparam int ENTRY_W   = $clog2(ENTRIES);
  localparam int MAP_WAIT  = 16;
  localparam int WAIT_W    = $clog2(MAP_WAIT + 1);

  // ==========================================================================
  // IR stage
  // ==========================================================================

  logic              ir_valid;
  logic              ir_head;
  logic              ir_tail;
  logic              ir_class;
  logic [FLIT_W-1:0] ir_flit;
  logic              ir_clk;
  logic              sender_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= inj_valid;
    end
  end

  // Sender state, not ready while valid is low with VC 0. It is read only
  // out of reset, so it needs no reset of its own.
  always_ff @(posedge clk) begin
    sender_ready <= inj_valid | (inj_vc != '0);
  end

  rtr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (inj_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    if (!reset_n) begin
      ir_head  <= 1'b0;
      ir_tail  <= 1'b0;
      ir_class <= 1'b0;
      ir_flit  <= '0;
    end else begin
      ir_head  <= inj_head;
      ir_tail  <= inj_tail;
      ir_class <= inj_vc[0];
      ir_flit  <= inj_flit;
    end
  end

  // ==========================================================================
  // Unit gate
  // ==========================================================================

  // Every register gate and plain flop below, the queue's included, is
  // clocked from the unit gate. Its terms are all registered, so that no
  // grant and no pin reaches a gate this near the clock root.
  route_config_t route_copy;
  logic          mr_valid;
  logic          mx_valid;
  logic          busy;
  logic          launch_valid;
  logic          credit_active;
  logic          unit_enable;
  logic          unit_clk;

  assign unit_enable = ir_valid | mr_valid | mx_valid | busy | launch_valid | credit_active | route_update |
                       map_request | map_done | !reset_n;

  rtr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // MR stage
  // ==========================================================================

  // An AXI map access takes a cycle in which IR holds no head
  logic       head_read;
  logic       map_go;
  logic [2:0] map_enable;
  logic [2:0] map_write_enable;
  logic [5:0] map_address [3];
  logic [27:0] map_data [3];

  assign head_read = ir_valid & ir_head;
  assign map_go    = map_request & !map_done & !head_read;

  for (genvar m = 0; m < 3; m++) begin : g_map
    assign map_enable[m]       = head_read | (map_go & (map_select == 2'(m)));
    assign map_write_enable[m] = map_go & map_write & (map_select == 2'(m));
    assign map_address[m]      = head_read ? ir_flit[6*m +: 6] : map_index;
  end

  rtr_map_ram u_map_x (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (map_enable[0]),
    .write_enable (map_write_enable[0]),
    .address      (map_address[0]),
    .write_data   (map_write_data),
    .read_data    (map_data[0])
  );

  rtr_map_ram u_map_y (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (map_enable[1]),
    .write_enable (map_write_enable[1]),
    .address      (map_address[1]),
    .write_data   (map_write_data),
    .read_data    (map_data[1])
  );

  rtr_map_ram u_map_z (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (map_enable[2]),
    .write_enable (map_write_enable[2]),
    .address      (map_address[2]),
    .write_data   (map_write_data),
    .read_data    (map_data[2])
  );

  // MR register beside the map reads
  logic              mr_head;
  logic              mr_tail;
  logic              mr_class;
  logic [FLIT_W-1:0] mr_flit;
  logic              mr_clk;
  logic              mr_enable;

  assign mr_enable = ir_valid | !reset_n;

  rtr_clock_gate u_map_stage_gate (
    .clk         (unit_clk),
    .enable      (mr_enable),
    .test_enable (scan_en),
    .gated_clk   (mr_clk)
  );

  always_ff @(posedge mr_clk) begin
    if (!reset_n) begin
      mr_head  <= 1'b0;
      mr_tail  <= 1'b0;
      mr_class <= 1'b0;
      mr_flit  <= '0;
    end else begin
      mr_head  <= ir_head;
      mr_tail  <= ir_tail;
      mr_class <= ir_class;
      mr_flit  <= ir_flit;
    end
  end

  // ==========================================================================
  // MX stage
  // ==========================================================================

  // Hint is minus when twice the plus distance exceeds the ring size. Both
  // thresholds depend only on configuration, so the destination meets just
  // three comparators.
  function automatic logic minus_hint(
    input logic [4:0] target,
    input logic [4:0] own,
    input logic [5:0] size
  );
    logic [5:0] half_down;
    logic [5:0] half_up;
    logic [6:0] high;
    logic [5:0] low;
    logic       low_negative;
    half_down    = size >> 1;
    half_up      = (size >> 1) + 6'(size[0]);
    high         = 7'(own) + 7'(half_down);
    low          = 6'(own) - half_up;
    low_negative = half_up > 6'(own);
    return (7'(target) > high) | ((target < own) & (low_negative | (6'(target) > low)));
  endfunction

  logic [18:0]       destination;
  logic [3:0]        hints;
  logic [FLIT_W-1:0] translated;

  assign destination = map_data[0][18:0] | map_data[1][18:0] | map_data[2][18:0];

  assign hints[0] = minus_hint(destination[4:0], route_config.node_x, route_config.ring_x);
  assign hints[1] = minus_hint(destination[9:5], route_config.node_y, route_config.ring_y);
  assign hints[2] = minus_hint(destination[14:10], route_config.node_z, route_config.ring_z);
  assign hints[3] = minus_hint(5'(destination[17:16]), 5'(route_config.node_b), 6'(route_config.ring_b));

  assign translated = {mr_flit[FLIT_W-1:27], 3'b000, mr_class, hints, destination};

  logic              mx_head;
  logic              mx_tail;
  logic              mx_class;
  logic [FLIT_W-1:0] mx_flit;
  logic              mx_clk;
  logic              mx_enable;

  assign mx_enable = mr_valid | !reset_n;

  rtr_clock_gate u_merge_gate (
    .clk         (unit_clk),
    .enable      (mx_enable),
    .test_enable (scan_en),
    .gated_clk   (mx_clk)
  );

  always_ff @(posedge mx_clk) begin
    if (!reset_n) begin
      mx_head  <= 1'b0;
      mx_tail  <= 1'b0;
      mx_class <= 1'b0;
      mx_flit  <= '0;
    end else begin
      mx_head  <= mr_head;
      mx_tail  <= mr_tail;
      mx_class <= mr_class;
      mx_flit  <= mr_head ? translated : mr_flit;
    end
  end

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
    .PORT (PORT_LOCAL)
  ) u_route (
    .header       (mx_flit[26:0]),
    .route_config (route_copy),
    .route        (route)
  );

  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] sa_slot;
  logic              rd_valid;
  logic              rd_head;
  logic              rd_tail;
  logic [VC_W-1:0]   rd_vc;
  logic [2:0]        rd_state;
  logic [PORT_W-1:0] rd_port;
  logic              withhold;

  // The class FIFOs keep their data in flops and need no emptiness flags,
  // and their credits are returned inside the queue. A packet left open at
  // the interface's not-ready code gets its cut mark once the flits sent
  // before the code have passed MR and MX. No injected flit is a cut mark.
  /* verilator lint_off PINCONNECTEMPTY */
  rtr_vc_queue #(
    .QUEUES (NUM_CLASS)
  ) u_queue (
    .clk                  (unit_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .unit_enable          (unit_enable),
    .write_valid          (mx_valid),
    .write_queue          (mx_class),
    .write_head           (mx_head),
    .write_tail           (mx_tail),
    .write_cut            (1'b0),
    .write_route          (route),
    .write_slot           (write_slot),
    .queue_empty          (),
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
    .pop                  (),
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
    .sender_cut           (!sender_ready & !mr_valid & !mx_valid),
    .credit_withhold      (withhold),
    .credit               (inj_credit),
    .credit_vc            (inj_credit_vc),
    .credit_active        (credit_active)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Class FIFO data
  logic [ENTRIES-1:0][FLIT_W-1:0] fifo;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic              entry_clk;
    logic              entry_enable;
    logic [FLIT_W-1:0] stored;

    assign entry_enable = (mx_valid & ({mx_class, write_slot} == ENTRY_W'(e))) | !reset_n;

    rtr_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      entry_gate_covered: assert final (!entry_enable | unit_enable);
    end

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= mx_flit;
      end
    end

    assign fifo[e] = stored;

  end

  // ==========================================================================
  // Map access and credit withholding
  // ==========================================================================

  // An access that has waited MAP_WAIT cycles withholds every credit until
  // it is made. The withheld credits stay owed in the queue.
  logic               control_clk;
  logic               control_enable;
  logic [ENTRY_W-1:0] rd_entry;
  logic [1:0]         map_read_select;
  logic [WAIT_W-1:0]  map_wait;

  assign withhold = map_wait == WAIT_W'(MAP_WAIT);

  always_comb begin
    map_read_data = map_data[2];
    if (map_read_select == 2'd0) begin
      map_read_data = map_data[0];
    end else if (map_read_select == 2'd1) begin
      map_read_data = map_data[1];
    end
  end

  assign control_enable = ir_valid | mr_valid | mx_valid | busy | launch_valid | map_request | map_done | !reset_n;

  rtr_clock_gate u_control_gate (
    .clk         (unit_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      mr_valid        <= 1'b0;
      mx_valid        <= 1'b0;
      rd_entry        <= '0;
      launch_valid    <= 1'b0;
      launch_select   <= '0;
      map_done        <= 1'b0;
      map_read_select <= '0;
      map_wait        <= '0;
    end else begin
      mr_valid        <= ir_valid;
      mx_valid        <= mr_valid;
      rd_entry        <= {sa_input_vc[0], sa_slot};
      launch_valid    <= rd_valid;
      launch_select   <= rd_valid ? NUM_PORTS'(1) << rd_port : '0;
      map_done        <= map_go;
      map_read_select <= map_go ? map_select : map_read_select;
      if (map_go) begin
        map_wait <= '0;
      end else if (map_request & !map_done & !withhold) begin
        map_wait <= map_wait + WAIT_W'(1);
      end
    end
  end

  // ==========================================================================
  // RD stage
  // ==========================================================================

  // FIFO read as a decoded entry and one AND-OR per bit. An indexed read
  // of the array maps to a wider and slower shifter.
  logic [ENTRIES-1:0] entry_select;
  logic [FLIT_W-1:0]  fifo_read;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_select[e] = (rd_entry == ENTRY_W'(e));
    end
    for (int b = 0; b < FLIT_W; b++) begin
      logic [ENTRIES-1:0] column;
      for (int e = 0; e < ENTRIES; e++) begin
        column[e] = fifo[e][b];
      end
      fifo_read[b] = |(entry_select & column);
    end
  end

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
      launch_word.flit  <= fifo_read;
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
    map_stage_gate_covered: assert final (!mr_enable | unit_enable);
    merge_gate_covered:     assert final (!mx_enable | unit_enable);
    copy_gate_covered:      assert final (!copy_enable | unit_enable);
    control_gate_covered:   assert final (!control_enable | unit_enable);
    launch_gate_covered:    assert final (!launch_enable | unit_enable);
  end

endmodule
