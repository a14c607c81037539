// ============================================================================
// denmark_rtr.sv : Denmark-RTR router, top level
// ============================================================================

module denmark_rtr
  import rtr_pkg::*;
(
  // Link X+
  input  logic         xp_rx_valid,
  input  logic         xp_rx_head,
  input  logic         xp_rx_tail,
  input  logic [63:0]  xp_rx_flit,
  input  logic [2:0]   xp_rx_vc,
  output logic         xp_rx_credit,
  output logic [2:0]   xp_rx_credit_vc,
  output logic         xp_tx_valid,
  output logic         xp_tx_head,
  output logic         xp_tx_tail,
  output logic [63:0]  xp_tx_flit,
  output logic [2:0]   xp_tx_vc,
  input  logic         xp_tx_credit,
  input  logic [2:0]   xp_tx_credit_vc,

  // Link X-
  input  logic         xn_rx_valid,
  input  logic         xn_rx_head,
  input  logic         xn_rx_tail,
  input  logic [63:0]  xn_rx_flit,
  input  logic [2:0]   xn_rx_vc,
  output logic         xn_rx_credit,
  output logic [2:0]   xn_rx_credit_vc,
  output logic         xn_tx_valid,
  output logic         xn_tx_head,
  output logic         xn_tx_tail,
  output logic [63:0]  xn_tx_flit,
  output logic [2:0]   xn_tx_vc,
  input  logic         xn_tx_credit,
  input  logic [2:0]   xn_tx_credit_vc,

  // Link Y+
  input  logic         yp_rx_valid,
  input  logic         yp_rx_head,
  input  logic         yp_rx_tail,
  input  logic [63:0]  yp_rx_flit,
  input  logic [2:0]   yp_rx_vc,
  output logic         yp_rx_credit,
  output logic [2:0]   yp_rx_credit_vc,
  output logic         yp_tx_valid,
  output logic         yp_tx_head,
  output logic         yp_tx_tail,
  output logic [63:0]  yp_tx_flit,
  output logic [2:0]   yp_tx_vc,
  input  logic         yp_tx_credit,
  input  logic [2:0]   yp_tx_credit_vc,

  // Link Y-
  input  logic         yn_rx_valid,
  input  logic         yn_rx_head,
  input  logic         yn_rx_tail,
  input  logic [63:0]  yn_rx_flit,
  input  logic [2:0]   yn_rx_vc,
  output logic         yn_rx_credit,
  output logic [2:0]   yn_rx_credit_vc,
  output logic         yn_tx_valid,
  output logic         yn_tx_head,
  output logic         yn_tx_tail,
  output logic [63:0]  yn_tx_flit,
  output logic [2:0]   yn_tx_vc,
  input  logic         yn_tx_credit,
  input  logic [2:0]   yn_tx_credit_vc,

  // Link Z+
  input  logic         zp_rx_valid,
  input  logic         zp_rx_head,
  input  logic         zp_rx_tail,
  input  logic [63:0]  zp_rx_flit,
  input  logic [2:0]   zp_rx_vc,
  output logic         zp_rx_credit,
  output logic [2:0]   zp_rx_credit_vc,
  output logic         zp_tx_valid,
  output logic         zp_tx_head,
  output logic         zp_tx_tail,
  output logic [63:0]  zp_tx_flit,
  output logic [2:0]   zp_tx_vc,
  input  logic         zp_tx_credit,
  input  logic [2:0]   zp_tx_credit_vc,

  // Link Z-
  input  logic         zn_rx_valid,
  input  logic         zn_rx_head,
  input  logic         zn_rx_tail,
  input  logic [63:0]  zn_rx_flit,
  input  logic [2:0]   zn_rx_vc,
  output logic         zn_rx_credit,
  output logic [2:0]   zn_rx_credit_vc,
  output logic         zn_tx_valid,
  output logic         zn_tx_head,
  output logic         zn_tx_tail,
  output logic [63:0]  zn_tx_flit,
  output logic [2:0]   zn_tx_vc,
  input  logic         zn_tx_credit,
  input  logic [2:0]   zn_tx_credit_vc,

  // Link A
  input  logic         a_rx_valid,
  input  logic         a_rx_head,
  input  logic         a_rx_tail,
  input  logic [63:0]  a_rx_flit,
  input  logic [2:0]   a_rx_vc,
  output logic         a_rx_credit,
  output logic [2:0]   a_rx_credit_vc,
  output logic         a_tx_valid,
  output logic         a_tx_head,
  output logic         a_tx_tail,
  output logic [63:0]  a_tx_flit,
  output logic [2:0]   a_tx_vc,
  input  logic         a_tx_credit,
  input  logic [2:0]   a_tx_credit_vc,

  // Link B+
  input  logic         bp_rx_valid,
  input  logic         bp_rx_head,
  input  logic         bp_rx_tail,
  input  logic [63:0]  bp_rx_flit,
  input  logic [2:0]   bp_rx_vc,
  output logic         bp_rx_credit,
  output logic [2:0]   bp_rx_credit_vc,
  output logic         bp_tx_valid,
  output logic         bp_tx_head,
  output logic         bp_tx_tail,
  output logic [63:0]  bp_tx_flit,
  output logic [2:0]   bp_tx_vc,
  input  logic         bp_tx_credit,
  input  logic [2:0]   bp_tx_credit_vc,

  // Link B-
  input  logic         bn_rx_valid,
  input  logic         bn_rx_head,
  input  logic         bn_rx_tail,
  input  logic [63:0]  bn_rx_flit,
  input  logic [2:0]   bn_rx_vc,
  output logic         bn_rx_credit,
  output logic [2:0]   bn_rx_credit_vc,
  output logic         bn_tx_valid,
  output logic         bn_tx_head,
  output logic         bn_tx_tail,
  output logic [63:0]  bn_tx_flit,
  output logic [2:0]   bn_tx_vc,
  input  logic         bn_tx_credit,
  input  logic [2:0]   bn_tx_credit_vc,

  // Link C
  input  logic         c_rx_valid,
  input  logic         c_rx_head,
  input  logic         c_rx_tail,
  input  logic [63:0]  c_rx_flit,
  input  logic [2:0]   c_rx_vc,
  output logic         c_rx_credit,
  output logic [2:0]   c_rx_credit_vc,
  output logic         c_tx_valid,
  output logic         c_tx_head,
  output logic         c_tx_tail,
  output logic [63:0]  c_tx_flit,
  output logic [2:0]   c_tx_vc,
  input  logic         c_tx_credit,
  input  logic [2:0]   c_tx_credit_vc,

  // Injection
  input  logic         inj_valid,
  input  logic         inj_head,
  input  logic         inj_tail,
  input  logic [63:0]  inj_flit,
  input  logic [2:0]   inj_vc,
  output logic         inj_credit,
  output logic [2:0]   inj_credit_vc,

  // Ejection
  output logic         ej_valid,
  output logic         ej_head,
  output logic         ej_tail,
  output logic [63:0]  ej_flit,
  output logic [2:0]   ej_vc,
  input  logic         ej_credit,
  input  logic [2:0]   ej_credit_vc,

  // AXI4-Lite slave
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         axi_clk,
  // The AXI slave also samples this pin through its own synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic         core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         axi_rst_n,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Connected by scan insertion after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Resets
  logic                                  core_reset_n;
  logic                                  axi_reset_n;

  // Input sides to the centre
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   va_port_request;
  logic [NUM_PORTS-1:0]                  va_keep;
  logic [NUM_PORTS-1:0]                  va_winner;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]      va_vc;
  logic [NUM_PORTS-1:0]                  va_early;
  logic [NUM_PORTS-1:0]                  va_waiting;
  logic [NUM_PORTS-1:0]                  va_more;
  logic [NUM_PORTS-1:0]                  va_request_copy;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   va_port_request_copy;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]      va_vc_copy;
  logic [NUM_PORTS-1:0]                  va_keep_copy;
  logic [NUM_PORTS-1:0]                  va_waiting_copy;
  logic [NUM_PORTS-1:0]                  sa_request;
  logic [NUM_PORTS-1:0]                  release_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]      release_port;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]      release_vc;
  logic [NUM_PORTS-1:0]                  sa_tail;
  logic [NUM_PORTS-1:0]                  sa_grant;
  logic [NUM_PORTS-1:0]                  sa_hold;
  logic [NUM_PORTS-1:0]                  sa_credit;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]      sa_vc;
  logic [NUM_PORTS-1:0][PORT_W-1:0]      sa_port;
  logic [NUM_PORTS*NUM_VC-1:0]           credit_available;
  logic [NUM_PORTS-1:0][WORD_W-1:0]      launch_word;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   launch_select;
  logic [NUM_PORTS-1:0]                  drop_event;
  logic [NUM_PORTS-1:0]                  orphan_event;

  // Centre to the output units
  logic [NUM_PORTS-1:0]                  grant_valid;
  logic [NUM_PORTS-1:0]                  grant_tail;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]      grant_vc_onehot;
  logic [NUM_PORTS-1:0]                  xbar_valid;
  logic [NUM_PORTS-1:0][WORD_W-1:0]      xbar_word;
  logic [NUM_PORTS-1:0]                  flit_sent;

  // Configuration
  route_config_t                         route_config;
  logic                                  route_update;
  logic                                  request;
  logic                                  request_write;
  logic [15:0]                           request_address;
  logic [31:0]                           request_write_data;
  logic [3:0]                            request_strobe;
  logic                                  acknowledge;
  logic [31:0]                           acknowledge_read_data;
  logic [1:0]                            acknowledge_response;
  logic                                  map_request;
  logic                                  map_write;
  logic [1:0]                            map_select;
  logic [5:0]                            map_index;
  logic [27:0]                           map_write_data;
  logic                                  map_done;
  logic [27:0]                           map_read_data;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  rtr_reset_sync u_core_reset_sync (
    .clk                    (core_clk),
    .async_rst_n            (core_rst_n),
    .test_mode              (test_mode),
    .sync_rst_n             (core_reset_n)
  );

  rtr_reset_sync u_axi_reset_sync (
    .clk                    (axi_clk),
    .async_rst_n            (axi_rst_n),
    .test_mode              (test_mode),
    .sync_rst_n             (axi_reset_n)
  );

  // --------------------------------------------------------------------------
  // Input units
  // --------------------------------------------------------------------------

  // The centre has no use for the input VC of a switch request.
  // verilator lint_off PINCONNECTEMPTY

  rtr_input_unit #(
    .PORT                   (0)
  ) u_input_xp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (xp_rx_valid),
    .rx_head                (xp_rx_head),
    .rx_tail                (xp_rx_tail),
    .rx_flit                (xp_rx_flit),
    .rx_vc                  (xp_rx_vc),
    .rx_credit              (xp_rx_credit),
    .rx_credit_vc           (xp_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[0]),
    .va_vc                  (va_vc[0]),
    .va_keep                (va_keep[0]),
    .va_early               (va_early[0]),
    .va_waiting             (va_waiting[0]),
    .va_more                (va_more[0]),
    .va_request_copy        (va_request_copy[0]),
    .va_port_request_copy   (va_port_request_copy[0]),
    .va_vc_copy             (va_vc_copy[0]),
    .va_keep_copy           (va_keep_copy[0]),
    .va_waiting_copy        (va_waiting_copy[0]),
    .va_winner              (va_winner[0]),
    .sa_request             (sa_request[0]),
    .sa_input_vc            (),
    .sa_port                (sa_port[0]),
    .sa_vc                  (sa_vc[0]),
    .sa_tail                (sa_tail[0]),
    .sa_credit              (sa_credit[0]),
    .sa_grant               (sa_grant[0]),
    .sa_hold                (sa_hold[0]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[0]),
    .launch_select          (launch_select[0]),
    .release_valid          (release_valid[0]),
    .release_port           (release_port[0]),
    .release_vc             (release_vc[0]),
    .drop_event             (drop_event[0]),
    .orphan_event           (orphan_event[0])
  );

  rtr_input_unit #(
    .PORT                   (1)
  ) u_input_xn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (xn_rx_valid),
    .rx_head                (xn_rx_head),
    .rx_tail                (xn_rx_tail),
    .rx_flit                (xn_rx_flit),
    .rx_vc                  (xn_rx_vc),
    .rx_credit              (xn_rx_credit),
    .rx_credit_vc           (xn_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[1]),
    .va_vc                  (va_vc[1]),
    .va_keep                (va_keep[1]),
    .va_early               (va_early[1]),
    .va_waiting             (va_waiting[1]),
    .va_more                (va_more[1]),
    .va_request_copy        (va_request_copy[1]),
    .va_port_request_copy   (va_port_request_copy[1]),
    .va_vc_copy             (va_vc_copy[1]),
    .va_keep_copy           (va_keep_copy[1]),
    .va_waiting_copy        (va_waiting_copy[1]),
    .va_winner              (va_winner[1]),
    .sa_request             (sa_request[1]),
    .sa_input_vc            (),
    .sa_port                (sa_port[1]),
    .sa_vc                  (sa_vc[1]),
    .sa_tail                (sa_tail[1]),
    .sa_credit              (sa_credit[1]),
    .sa_grant               (sa_grant[1]),
    .sa_hold                (sa_hold[1]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[1]),
    .launch_select          (launch_select[1]),
    .release_valid          (release_valid[1]),
    .release_port           (release_port[1]),
    .release_vc             (release_vc[1]),
    .drop_event             (drop_event[1]),
    .orphan_event           (orphan_event[1])
  );

  rtr_input_unit #(
    .PORT                   (2)
  ) u_input_yp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (yp_rx_valid),
    .rx_head                (yp_rx_head),
    .rx_tail                (yp_rx_tail),
    .rx_flit                (yp_rx_flit),
    .rx_vc                  (yp_rx_vc),
    .rx_credit              (yp_rx_credit),
    .rx_credit_vc           (yp_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[2]),
    .va_vc                  (va_vc[2]),
    .va_keep                (va_keep[2]),
    .va_early               (va_early[2]),
    .va_waiting             (va_waiting[2]),
    .va_more                (va_more[2]),
    .va_request_copy        (va_request_copy[2]),
    .va_port_request_copy   (va_port_request_copy[2]),
    .va_vc_copy             (va_vc_copy[2]),
    .va_keep_copy           (va_keep_copy[2]),
    .va_waiting_copy        (va_waiting_copy[2]),
    .va_winner              (va_winner[2]),
    .sa_request             (sa_request[2]),
    .sa_input_vc            (),
    .sa_port                (sa_port[2]),
    .sa_vc                  (sa_vc[2]),
    .sa_tail                (sa_tail[2]),
    .sa_credit              (sa_credit[2]),
    .sa_grant               (sa_grant[2]),
    .sa_hold                (sa_hold[2]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[2]),
    .launch_select          (launch_select[2]),
    .release_valid          (release_valid[2]),
    .release_port           (release_port[2]),
    .release_vc             (release_vc[2]),
    .drop_event             (drop_event[2]),
    .orphan_event           (orphan_event[2])
  );

  rtr_input_unit #(
    .PORT                   (3)
  ) u_input_yn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (yn_rx_valid),
    .rx_head                (yn_rx_head),
    .rx_tail                (yn_rx_tail),
    .rx_flit                (yn_rx_flit),
    .rx_vc                  (yn_rx_vc),
    .rx_credit              (yn_rx_credit),
    .rx_credit_vc           (yn_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[3]),
    .va_vc                  (va_vc[3]),
    .va_keep                (va_keep[3]),
    .va_early               (va_early[3]),
    .va_waiting             (va_waiting[3]),
    .va_more                (va_more[3]),
    .va_request_copy        (va_request_copy[3]),
    .va_port_request_copy   (va_port_request_copy[3]),
    .va_vc_copy             (va_vc_copy[3]),
    .va_keep_copy           (va_keep_copy[3]),
    .va_waiting_copy        (va_waiting_copy[3]),
    .va_winner              (va_winner[3]),
    .sa_request             (sa_request[3]),
    .sa_input_vc            (),
    .sa_port                (sa_port[3]),
    .sa_vc                  (sa_vc[3]),
    .sa_tail                (sa_tail[3]),
    .sa_credit              (sa_credit[3]),
    .sa_grant               (sa_grant[3]),
    .sa_hold                (sa_hold[3]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[3]),
    .launch_select          (launch_select[3]),
    .release_valid          (release_valid[3]),
    .release_port           (release_port[3]),
    .release_vc             (release_vc[3]),
    .drop_event             (drop_event[3]),
    .orphan_event           (orphan_event[3])
  );

  rtr_input_unit #(
    .PORT                   (4)
  ) u_input_zp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (zp_rx_valid),
    .rx_head                (zp_rx_head),
    .rx_tail                (zp_rx_tail),
    .rx_flit                (zp_rx_flit),
    .rx_vc                  (zp_rx_vc),
    .rx_credit              (zp_rx_credit),
    .rx_credit_vc           (zp_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[4]),
    .va_vc                  (va_vc[4]),
    .va_keep                (va_keep[4]),
    .va_early               (va_early[4]),
    .va_waiting             (va_waiting[4]),
    .va_more                (va_more[4]),
    .va_request_copy        (va_request_copy[4]),
    .va_port_request_copy   (va_port_request_copy[4]),
    .va_vc_copy             (va_vc_copy[4]),
    .va_keep_copy           (va_keep_copy[4]),
    .va_waiting_copy        (va_waiting_copy[4]),
    .va_winner              (va_winner[4]),
    .sa_request             (sa_request[4]),
    .sa_input_vc            (),
    .sa_port                (sa_port[4]),
    .sa_vc                  (sa_vc[4]),
    .sa_tail                (sa_tail[4]),
    .sa_credit              (sa_credit[4]),
    .sa_grant               (sa_grant[4]),
    .sa_hold                (sa_hold[4]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[4]),
    .launch_select          (launch_select[4]),
    .release_valid          (release_valid[4]),
    .release_port           (release_port[4]),
    .release_vc             (release_vc[4]),
    .drop_event             (drop_event[4]),
    .orphan_event           (orphan_event[4])
  );

  rtr_input_unit #(
    .PORT                   (5)
  ) u_input_zn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (zn_rx_valid),
    .rx_head                (zn_rx_head),
    .rx_tail                (zn_rx_tail),
    .rx_flit                (zn_rx_flit),
    .rx_vc                  (zn_rx_vc),
    .rx_credit              (zn_rx_credit),
    .rx_credit_vc           (zn_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[5]),
    .va_vc                  (va_vc[5]),
    .va_keep                (va_keep[5]),
    .va_early               (va_early[5]),
    .va_waiting             (va_waiting[5]),
    .va_more                (va_more[5]),
    .va_request_copy        (va_request_copy[5]),
    .va_port_request_copy   (va_port_request_copy[5]),
    .va_vc_copy             (va_vc_copy[5]),
    .va_keep_copy           (va_keep_copy[5]),
    .va_waiting_copy        (va_waiting_copy[5]),
    .va_winner              (va_winner[5]),
    .sa_request             (sa_request[5]),
    .sa_input_vc            (),
    .sa_port                (sa_port[5]),
    .sa_vc                  (sa_vc[5]),
    .sa_tail                (sa_tail[5]),
    .sa_credit              (sa_credit[5]),
    .sa_grant               (sa_grant[5]),
    .sa_hold                (sa_hold[5]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[5]),
    .launch_select          (launch_select[5]),
    .release_valid          (release_valid[5]),
    .release_port           (release_port[5]),
    .release_vc             (release_vc[5]),
    .drop_event             (drop_event[5]),
    .orphan_event           (orphan_event[5])
  );

  rtr_input_unit #(
    .PORT                   (6)
  ) u_input_a (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (a_rx_valid),
    .rx_head                (a_rx_head),
    .rx_tail                (a_rx_tail),
    .rx_flit                (a_rx_flit),
    .rx_vc                  (a_rx_vc),
    .rx_credit              (a_rx_credit),
    .rx_credit_vc           (a_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[6]),
    .va_vc                  (va_vc[6]),
    .va_keep                (va_keep[6]),
    .va_early               (va_early[6]),
    .va_waiting             (va_waiting[6]),
    .va_more                (va_more[6]),
    .va_request_copy        (va_request_copy[6]),
    .va_port_request_copy   (va_port_request_copy[6]),
    .va_vc_copy             (va_vc_copy[6]),
    .va_keep_copy           (va_keep_copy[6]),
    .va_waiting_copy        (va_waiting_copy[6]),
    .va_winner              (va_winner[6]),
    .sa_request             (sa_request[6]),
    .sa_input_vc            (),
    .sa_port                (sa_port[6]),
    .sa_vc                  (sa_vc[6]),
    .sa_tail                (sa_tail[6]),
    .sa_credit              (sa_credit[6]),
    .sa_grant               (sa_grant[6]),
    .sa_hold                (sa_hold[6]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[6]),
    .launch_select          (launch_select[6]),
    .release_valid          (release_valid[6]),
    .release_port           (release_port[6]),
    .release_vc             (release_vc[6]),
    .drop_event             (drop_event[6]),
    .orphan_event           (orphan_event[6])
  );

  rtr_input_unit #(
    .PORT                   (7)
  ) u_input_bp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (bp_rx_valid),
    .rx_head                (bp_rx_head),
    .rx_tail                (bp_rx_tail),
    .rx_flit                (bp_rx_flit),
    .rx_vc                  (bp_rx_vc),
    .rx_credit              (bp_rx_credit),
    .rx_credit_vc           (bp_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[7]),
    .va_vc                  (va_vc[7]),
    .va_keep                (va_keep[7]),
    .va_early               (va_early[7]),
    .va_waiting             (va_waiting[7]),
    .va_more                (va_more[7]),
    .va_request_copy        (va_request_copy[7]),
    .va_port_request_copy   (va_port_request_copy[7]),
    .va_vc_copy             (va_vc_copy[7]),
    .va_keep_copy           (va_keep_copy[7]),
    .va_waiting_copy        (va_waiting_copy[7]),
    .va_winner              (va_winner[7]),
    .sa_request             (sa_request[7]),
    .sa_input_vc            (),
    .sa_port                (sa_port[7]),
    .sa_vc                  (sa_vc[7]),
    .sa_tail                (sa_tail[7]),
    .sa_credit              (sa_credit[7]),
    .sa_grant               (sa_grant[7]),
    .sa_hold                (sa_hold[7]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[7]),
    .launch_select          (launch_select[7]),
    .release_valid          (release_valid[7]),
    .release_port           (release_port[7]),
    .release_vc             (release_vc[7]),
    .drop_event             (drop_event[7]),
    .orphan_event           (orphan_event[7])
  );

  rtr_input_unit #(
    .PORT                   (8)
  ) u_input_bn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (bn_rx_valid),
    .rx_head                (bn_rx_head),
    .rx_tail                (bn_rx_tail),
    .rx_flit                (bn_rx_flit),
    .rx_vc                  (bn_rx_vc),
    .rx_credit              (bn_rx_credit),
    .rx_credit_vc           (bn_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[8]),
    .va_vc                  (va_vc[8]),
    .va_keep                (va_keep[8]),
    .va_early               (va_early[8]),
    .va_waiting             (va_waiting[8]),
    .va_more                (va_more[8]),
    .va_request_copy        (va_request_copy[8]),
    .va_port_request_copy   (va_port_request_copy[8]),
    .va_vc_copy             (va_vc_copy[8]),
    .va_keep_copy           (va_keep_copy[8]),
    .va_waiting_copy        (va_waiting_copy[8]),
    .va_winner              (va_winner[8]),
    .sa_request             (sa_request[8]),
    .sa_input_vc            (),
    .sa_port                (sa_port[8]),
    .sa_vc                  (sa_vc[8]),
    .sa_tail                (sa_tail[8]),
    .sa_credit              (sa_credit[8]),
    .sa_grant               (sa_grant[8]),
    .sa_hold                (sa_hold[8]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[8]),
    .launch_select          (launch_select[8]),
    .release_valid          (release_valid[8]),
    .release_port           (release_port[8]),
    .release_vc             (release_vc[8]),
    .drop_event             (drop_event[8]),
    .orphan_event           (orphan_event[8])
  );

  rtr_input_unit #(
    .PORT                   (9)
  ) u_input_c (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .rx_valid               (c_rx_valid),
    .rx_head                (c_rx_head),
    .rx_tail                (c_rx_tail),
    .rx_flit                (c_rx_flit),
    .rx_vc                  (c_rx_vc),
    .rx_credit              (c_rx_credit),
    .rx_credit_vc           (c_rx_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[9]),
    .va_vc                  (va_vc[9]),
    .va_keep                (va_keep[9]),
    .va_early               (va_early[9]),
    .va_waiting             (va_waiting[9]),
    .va_more                (va_more[9]),
    .va_request_copy        (va_request_copy[9]),
    .va_port_request_copy   (va_port_request_copy[9]),
    .va_vc_copy             (va_vc_copy[9]),
    .va_keep_copy           (va_keep_copy[9]),
    .va_waiting_copy        (va_waiting_copy[9]),
    .va_winner              (va_winner[9]),
    .sa_request             (sa_request[9]),
    .sa_input_vc            (),
    .sa_port                (sa_port[9]),
    .sa_vc                  (sa_vc[9]),
    .sa_tail                (sa_tail[9]),
    .sa_credit              (sa_credit[9]),
    .sa_grant               (sa_grant[9]),
    .sa_hold                (sa_hold[9]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[9]),
    .launch_select          (launch_select[9]),
    .release_valid          (release_valid[9]),
    .release_port           (release_port[9]),
    .release_vc             (release_vc[9]),
    .drop_event             (drop_event[9]),
    .orphan_event           (orphan_event[9])
  );

  rtr_inj_unit u_inj (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .inj_valid              (inj_valid),
    .inj_head               (inj_head),
    .inj_tail               (inj_tail),
    .inj_flit               (inj_flit),
    .inj_vc                 (inj_vc),
    .inj_credit             (inj_credit),
    .inj_credit_vc          (inj_credit_vc),

    .route_config           (route_config),
    .route_update           (route_update),

    .va_port_request        (va_port_request[10]),
    .va_vc                  (va_vc[10]),
    .va_keep                (va_keep[10]),
    .va_early               (va_early[10]),
    .va_waiting             (va_waiting[10]),
    .va_more                (va_more[10]),
    .va_request_copy        (va_request_copy[10]),
    .va_port_request_copy   (va_port_request_copy[10]),
    .va_vc_copy             (va_vc_copy[10]),
    .va_keep_copy           (va_keep_copy[10]),
    .va_waiting_copy        (va_waiting_copy[10]),
    .va_winner              (va_winner[10]),
    .sa_request             (sa_request[10]),
    .sa_input_vc            (),
    .sa_port                (sa_port[10]),
    .sa_vc                  (sa_vc[10]),
    .sa_tail                (sa_tail[10]),
    .sa_credit              (sa_credit[10]),
    .sa_grant               (sa_grant[10]),
    .sa_hold                (sa_hold[10]),
    .credit_flags           (credit_available),
    .launch_word            (launch_word[10]),
    .launch_select          (launch_select[10]),
    .release_valid          (release_valid[10]),
    .release_port           (release_port[10]),
    .release_vc             (release_vc[10]),
    .drop_event             (drop_event[10]),
    .orphan_event           (orphan_event[10]),

    .map_request            (map_request),
    .map_write              (map_write),
    .map_select             (map_select),
    .map_index              (map_index),
    .map_write_data         (map_write_data),
    .map_done               (map_done),
    .map_read_data          (map_read_data)
  );

  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Allocators and crossbar
  // --------------------------------------------------------------------------

  rtr_vc_alloc u_vc_alloc (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .va_port_request        (va_port_request),
    .va_keep                (va_keep),
    .va_vc                  (va_vc),
    .va_waiting             (va_waiting),
    .va_request_copy        (va_request_copy),
    .va_port_request_copy   (va_port_request_copy),
    .va_vc_copy             (va_vc_copy),
    .va_keep_copy           (va_keep_copy),
    .va_waiting_copy        (va_waiting_copy),
    .va_early               (va_early),
    .va_more                (va_more),
    .va_winner              (va_winner),

    .release_valid          (release_valid),
    .release_port           (release_port),
    .release_vc             (release_vc),

    .sa_request             (sa_request),
    .sa_tail                (sa_tail),
    .sa_credit              (sa_credit),

    .grant_valid            (grant_valid),
    .grant_vc_onehot        (grant_vc_onehot),
    .grant_tail             (grant_tail)
  );

  rtr_sw_alloc u_sw_alloc (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .sa_request             (sa_request),
    .sa_port                (sa_port),
    .sa_vc                  (sa_vc),
    .sa_tail                (sa_tail),
    .sa_grant               (sa_grant),
    .sa_hold                (sa_hold),
    .sa_credit              (sa_credit),

    .credit_available       (credit_available),

    .grant_valid            (grant_valid),
    .grant_vc_onehot        (grant_vc_onehot),
    .grant_tail             (grant_tail)
  );

  rtr_crossbar u_crossbar (
    .launch_word            (launch_word),
    .launch_select          (launch_select),
    .out_valid              (xbar_valid),
    .out_word               (xbar_word)
  );

  // --------------------------------------------------------------------------
  // Output units
  // --------------------------------------------------------------------------

  rtr_output_unit #(
    .PORT                   (0)
  ) u_output_xp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[0]),
    .xbar_word              (xbar_word[0]),

    .tx_valid               (xp_tx_valid),
    .tx_head                (xp_tx_head),
    .tx_tail                (xp_tx_tail),
    .tx_flit                (xp_tx_flit),
    .tx_vc                  (xp_tx_vc),
    .tx_credit              (xp_tx_credit),
    .tx_credit_vc           (xp_tx_credit_vc),

    .grant                  (grant_valid[0]),
    .grant_vc_onehot        (grant_vc_onehot[0]),
    .credit_available       (credit_available[0 +: NUM_VC]),
    .flit_sent              (flit_sent[0])
  );

  rtr_output_unit #(
    .PORT                   (1)
  ) u_output_xn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[1]),
    .xbar_word              (xbar_word[1]),

    .tx_valid               (xn_tx_valid),
    .tx_head                (xn_tx_head),
    .tx_tail                (xn_tx_tail),
    .tx_flit                (xn_tx_flit),
    .tx_vc                  (xn_tx_vc),
    .tx_credit              (xn_tx_credit),
    .tx_credit_vc           (xn_tx_credit_vc),

    .grant                  (grant_valid[1]),
    .grant_vc_onehot        (grant_vc_onehot[1]),
    .credit_available       (credit_available[8 +: NUM_VC]),
    .flit_sent              (flit_sent[1])
  );

  rtr_output_unit #(
    .PORT                   (2)
  ) u_output_yp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[2]),
    .xbar_word              (xbar_word[2]),

    .tx_valid               (yp_tx_valid),
    .tx_head                (yp_tx_head),
    .tx_tail                (yp_tx_tail),
    .tx_flit                (yp_tx_flit),
    .tx_vc                  (yp_tx_vc),
    .tx_credit              (yp_tx_credit),
    .tx_credit_vc           (yp_tx_credit_vc),

    .grant                  (grant_valid[2]),
    .grant_vc_onehot        (grant_vc_onehot[2]),
    .credit_available       (credit_available[16 +: NUM_VC]),
    .flit_sent              (flit_sent[2])
  );

  rtr_output_unit #(
    .PORT                   (3)
  ) u_output_yn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[3]),
    .xbar_word              (xbar_word[3]),

    .tx_valid               (yn_tx_valid),
    .tx_head                (yn_tx_head),
    .tx_tail                (yn_tx_tail),
    .tx_flit                (yn_tx_flit),
    .tx_vc                  (yn_tx_vc),
    .tx_credit              (yn_tx_credit),
    .tx_credit_vc           (yn_tx_credit_vc),

    .grant                  (grant_valid[3]),
    .grant_vc_onehot        (grant_vc_onehot[3]),
    .credit_available       (credit_available[24 +: NUM_VC]),
    .flit_sent              (flit_sent[3])
  );

  rtr_output_unit #(
    .PORT                   (4)
  ) u_output_zp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[4]),
    .xbar_word              (xbar_word[4]),

    .tx_valid               (zp_tx_valid),
    .tx_head                (zp_tx_head),
    .tx_tail                (zp_tx_tail),
    .tx_flit                (zp_tx_flit),
    .tx_vc                  (zp_tx_vc),
    .tx_credit              (zp_tx_credit),
    .tx_credit_vc           (zp_tx_credit_vc),

    .grant                  (grant_valid[4]),
    .grant_vc_onehot        (grant_vc_onehot[4]),
    .credit_available       (credit_available[32 +: NUM_VC]),
    .flit_sent              (flit_sent[4])
  );

  rtr_output_unit #(
    .PORT                   (5)
  ) u_output_zn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[5]),
    .xbar_word              (xbar_word[5]),

    .tx_valid               (zn_tx_valid),
    .tx_head                (zn_tx_head),
    .tx_tail                (zn_tx_tail),
    .tx_flit                (zn_tx_flit),
    .tx_vc                  (zn_tx_vc),
    .tx_credit              (zn_tx_credit),
    .tx_credit_vc           (zn_tx_credit_vc),

    .grant                  (grant_valid[5]),
    .grant_vc_onehot        (grant_vc_onehot[5]),
    .credit_available       (credit_available[40 +: NUM_VC]),
    .flit_sent              (flit_sent[5])
  );

  rtr_output_unit #(
    .PORT                   (6)
  ) u_output_a (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[6]),
    .xbar_word              (xbar_word[6]),

    .tx_valid               (a_tx_valid),
    .tx_head                (a_tx_head),
    .tx_tail                (a_tx_tail),
    .tx_flit                (a_tx_flit),
    .tx_vc                  (a_tx_vc),
    .tx_credit              (a_tx_credit),
    .tx_credit_vc           (a_tx_credit_vc),

    .grant                  (grant_valid[6]),
    .grant_vc_onehot        (grant_vc_onehot[6]),
    .credit_available       (credit_available[48 +: NUM_VC]),
    .flit_sent              (flit_sent[6])
  );

  rtr_output_unit #(
    .PORT                   (7)
  ) u_output_bp (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[7]),
    .xbar_word              (xbar_word[7]),

    .tx_valid               (bp_tx_valid),
    .tx_head                (bp_tx_head),
    .tx_tail                (bp_tx_tail),
    .tx_flit                (bp_tx_flit),
    .tx_vc                  (bp_tx_vc),
    .tx_credit              (bp_tx_credit),
    .tx_credit_vc           (bp_tx_credit_vc),

    .grant                  (grant_valid[7]),
    .grant_vc_onehot        (grant_vc_onehot[7]),
    .credit_available       (credit_available[56 +: NUM_VC]),
    .flit_sent              (flit_sent[7])
  );

  rtr_output_unit #(
    .PORT                   (8)
  ) u_output_bn (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[8]),
    .xbar_word              (xbar_word[8]),

    .tx_valid               (bn_tx_valid),
    .tx_head                (bn_tx_head),
    .tx_tail                (bn_tx_tail),
    .tx_flit                (bn_tx_flit),
    .tx_vc                  (bn_tx_vc),
    .tx_credit              (bn_tx_credit),
    .tx_credit_vc           (bn_tx_credit_vc),

    .grant                  (grant_valid[8]),
    .grant_vc_onehot        (grant_vc_onehot[8]),
    .credit_available       (credit_available[64 +: NUM_VC]),
    .flit_sent              (flit_sent[8])
  );

  rtr_output_unit #(
    .PORT                   (9)
  ) u_output_c (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[9]),
    .xbar_word              (xbar_word[9]),

    .tx_valid               (c_tx_valid),
    .tx_head                (c_tx_head),
    .tx_tail                (c_tx_tail),
    .tx_flit                (c_tx_flit),
    .tx_vc                  (c_tx_vc),
    .tx_credit              (c_tx_credit),
    .tx_credit_vc           (c_tx_credit_vc),

    .grant                  (grant_valid[9]),
    .grant_vc_onehot        (grant_vc_onehot[9]),
    .credit_available       (credit_available[72 +: NUM_VC]),
    .flit_sent              (flit_sent[9])
  );

  rtr_output_unit #(
    .PORT                   (10)
  ) u_output_ej (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .xbar_valid             (xbar_valid[10]),
    .xbar_word              (xbar_word[10]),

    .tx_valid               (ej_valid),
    .tx_head                (ej_head),
    .tx_tail                (ej_tail),
    .tx_flit                (ej_flit),
    .tx_vc                  (ej_vc),
    .tx_credit              (ej_credit),
    .tx_credit_vc           (ej_credit_vc),

    .grant                  (grant_valid[10]),
    .grant_vc_onehot        (grant_vc_onehot[10]),
    .credit_available       (credit_available[80 +: NUM_VC]),
    .flit_sent              (flit_sent[10])
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  rtr_axi_slave u_axi (
    .axi_clk                (axi_clk),
    .axi_reset_n            (axi_reset_n),
    .scan_en                (scan_en),
    .core_rst_n             (core_rst_n),

    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awprot           (s_axi_awprot),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arprot           (s_axi_arprot),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),

    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .request_strobe         (request_strobe),
    .acknowledge            (acknowledge),
    .acknowledge_read_data  (acknowledge_read_data),
    .acknowledge_response   (acknowledge_response)
  );

  rtr_config u_config (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),

    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .request_strobe         (request_strobe),
    .acknowledge            (acknowledge),
    .acknowledge_read_data  (acknowledge_read_data),
    .acknowledge_response   (acknowledge_response),

    .route_config           (route_config),
    .route_update           (route_update),

    .map_request            (map_request),
    .map_write              (map_write),
    .map_select             (map_select),
    .map_index              (map_index),
    .map_write_data         (map_write_data),
    .map_done               (map_done),
    .map_read_data          (map_read_data),

    .flit_sent              (flit_sent),
    .drop_event             (drop_event),
    .orphan_event           (orphan_event)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
