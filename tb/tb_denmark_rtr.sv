// ============================================================================
// tb_denmark_rtr.sv : self-checking top-level testbench and runs
// ============================================================================

`timescale 1ns/1ps

`define RTR_LINK_PINS(name, index) \
    .name``_rx_valid     (rx_valid[index]), \
    .name``_rx_head      (rx_head[index]), \
    .name``_rx_tail      (rx_tail[index]), \
    .name``_rx_flit      (rx_flit[index]), \
    .name``_rx_vc        (rx_vc[index]), \
    .name``_rx_credit    (rx_credit[index]), \
    .name``_rx_credit_vc (rx_credit_vc[index]), \
    .name``_tx_valid     (tx_valid[index]), \
    .name``_tx_head      (tx_head[index]), \
    .name``_tx_tail      (tx_tail[index]), \
    .name``_tx_flit      (tx_flit[index]), \
    .name``_tx_vc        (tx_vc[index]), \
    .name``_tx_credit    (tx_credit[index]), \
    .name``_tx_credit_vc (tx_credit_vc[index]),

module tb_denmark_rtr;

  import rtr_reference_model::*;
  import rtr_tb_pkg::*;
  import rtr_tb_scoreboard::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real    period_ns;
  logic   core_clk;
  logic   axi_clk;
  logic   core_rst_n;
  logic   axi_rst_n;
  string  test_name;
  longint cycle_limit;

  initial begin
    period_ns = 0.98;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Router pins, index 10 for injection and ejection
  // --------------------------------------------------------------------------
  logic        rx_valid     [NUM_PORTS];
  logic        rx_head      [NUM_PORTS];
  logic        rx_tail      [NUM_PORTS];
  logic [63:0] rx_flit      [NUM_PORTS];
  logic [2:0]  rx_vc        [NUM_PORTS];
  logic        rx_credit    [NUM_PORTS];
  logic [2:0]  rx_credit_vc [NUM_PORTS];
  logic        tx_valid     [NUM_PORTS];
  logic        tx_head      [NUM_PORTS];
  logic        tx_tail      [NUM_PORTS];
  logic [63:0] tx_flit      [NUM_PORTS];
  logic [2:0]  tx_vc        [NUM_PORTS];
  logic        tx_credit    [NUM_PORTS];
  logic [2:0]  tx_credit_vc [NUM_PORTS];

  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [15:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  denmark_rtr dut (
    `RTR_LINK_PINS(xp, 0)
    `RTR_LINK_PINS(xn, 1)
    `RTR_LINK_PINS(yp, 2)
    `RTR_LINK_PINS(yn, 3)
    `RTR_LINK_PINS(zp, 4)
    `RTR_LINK_PINS(zn, 5)
    `RTR_LINK_PINS(a, 6)
    `RTR_LINK_PINS(bp, 7)
    `RTR_LINK_PINS(bn, 8)
    `RTR_LINK_PINS(c, 9)
    .inj_valid       (rx_valid[LOCAL]),
    .inj_head        (rx_head[LOCAL]),
    .inj_tail        (rx_tail[LOCAL]),
    .inj_flit        (rx_flit[LOCAL]),
    .inj_vc          (rx_vc[LOCAL]),
    .inj_credit      (rx_credit[LOCAL]),
    .inj_credit_vc   (rx_credit_vc[LOCAL]),
    .ej_valid        (tx_valid[LOCAL]),
    .ej_head         (tx_head[LOCAL]),
    .ej_tail         (tx_tail[LOCAL]),
    .ej_flit         (tx_flit[LOCAL]),
    .ej_vc           (tx_vc[LOCAL]),
    .ej_credit       (tx_credit[LOCAL]),
    .ej_credit_vc    (tx_credit_vc[LOCAL]),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Neighbours, network interface and AXI master
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    rtr_link_sender #(.PORT(port)) u_sender (
      .core_clk  (core_clk),
      .valid     (rx_valid[port]),
      .head      (rx_head[port]),
      .tail      (rx_tail[port]),
      .flit      (rx_flit[port]),
      .vc        (rx_vc[port]),
      .credit    (rx_credit[port]),
      .credit_vc (rx_credit_vc[port])
    );

    rtr_link_receiver #(.PORT(port)) u_receiver (
      .core_clk  (core_clk),
      .valid     (tx_valid[port]),
      .head      (tx_head[port]),
      .tail      (tx_tail[port]),
      .flit      (tx_flit[port]),
      .vc        (tx_vc[port]),
      .credit    (tx_credit[port]),
      .credit_vc (tx_credit_vc[port])
    );
  end

  rtr_axi_master u_axi (
    .core_clk  (core_clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  always @(negedge core_clk)
    if (judging && scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h in functional mode", scan_out));

  // --------------------------------------------------------------------------
  // Router reset as the pins must show it
  // --------------------------------------------------------------------------
  // Every port shows the not-ready code from the first edge with the reset
  // low until the second edge after it rises, and the ready code from the
  // third.
  logic [2:0] reset_edges;

  initial reset_edges = 3'b000;

  always @(posedge core_clk) begin
    reset_edges  = {reset_edges[1:0], core_rst_n};
    dut_in_reset = (reset_edges != 3'b111);
  end

  // Injection credits may be withheld while a map access waits
  always @(negedge core_clk)
    map_access_open =
        (u_axi.writes_posted != u_axi.writes_completed && reg_kind(u_axi.write_address) == REG_MAP) ||
        (u_axi.reads_posted != u_axi.reads_completed && reg_kind(u_axi.read_address) == REG_MAP);

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Resets change a quarter period after a falling edge
  task automatic power_up();
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++)
      receive_ready[port] = 0;
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    wait_cycles(20);

    // Link pins are judged from here on, so that the release and the link
    // start are checked too
    judging = 1;
    wait_cycles(4);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    wait_cycles(3);
    for (int port = 0; port < NUM_PORTS; port++)
      receive_ready[port] = 1;
    wait_cycles(4);
    u_axi.monitor_on = 1;
    wait_credits("power-up");
  endtask

  // Link start: every sender holds all of its credits, one per cycle
  // after the reset
  localparam int LINK_START_CYCLES = NUM_VC * CREDITS + 16;

  task automatic wait_credits(string when);
    int waited = 0;
    while (waited < LINK_START_CYCLES) begin
      bit full = 1;
      for (int port = 0; port < NUM_PORTS; port++)
        for (int vc = 0; vc < port_vcs(port); vc++)
          if (send_credit[port][vc] != CREDITS)
            full = 0;
      if (full)
        break;
      @(negedge core_clk);
      waited++;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      int held = 0;
      for (int vc = 0; vc < port_vcs(port); vc++)
        held += send_credit[port][vc];
      if (held != CREDITS * port_vcs(port))
        fail($sformatf("%s: %s sender holds %0d of its %0d credits %0d cycles after the link start",
                       when, port_name(port), held, CREDITS * port_vcs(port), waited));
    end
  endtask

  task automatic wait_idle(int timeout = 3000);
    int waited = 0;
    while (!is_idle()) begin
      @(negedge core_clk);
      if (++waited > timeout) begin
        report_stall(test_name);
        $finish;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_delivered(int id, int flits, int timeout, string what);
    int waited = 0;
    while (packets[id].delivered < flits) begin
      @(negedge core_clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: %s delivered %0d of %0d flits", what, packet_text(packets[id]),
                       packets[id].delivered, flits));
        return;
      end
    end
  endtask

  function automatic void release_all();
    for (int port = 0; port < NUM_PORTS; port++) begin
      receive_ready[port]     = 1;
      receive_delay_min[port] = LOOP_DELAY;
      receive_delay_max[port] = LOOP_DELAY;
      send_gap_percent[port]  = 0;
      send_turnaround[port]   = 0;
      send_enable[port]       = 1;
      for (int vc = 0; vc < NUM_VC; vc++)
        receive_hold[port][vc] = 0;
    end
  endfunction

  // Cleared to stop traffic that a run keeps up in a thread of its own
  bit background;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic csr_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         done;
    u_axi.start_write(address, data, strobe);
    u_axi.finish_write(response, done);
    if (!done) begin
      fail($sformatf("write of %h to %h did not complete", data, address));
      return;
    end
    if (response !== reg_response(address))
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response,
                     reg_response(address)));
    note_write(address, data, strobe);
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_axi.start_read(address);
    u_axi.finish_read(data, response, done);
    if (!done) begin
      fail($sformatf("read of %h did not complete", address));
      return;
    end
    if (response !== reg_response(address))
      fail($sformatf("read of %h answered %b, expected %b", address, response,
                     reg_response(address)));
  endtask

  task automatic csr_check(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    bit          known;
    csr_read(address, data);
    expected = expected_read(address, known);
    if (known && data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic check_counters();
    for (int port = 0; port < NUM_PORTS; port++)
      csr_check(ADDR_FLITS_OUT + 16'(4 * port));
    csr_check(ADDR_DROPPED);
    csr_check(ADDR_ORPHANS);
  endtask

  // Writes only what differs from the shadow, then waits for routes to see it
  task automatic configure(logic [31:0] node, logic [31:0] rings, logic [31:0] fault_x = '0,
                           logic [31:0] fault_y = '0, logic [31:0] fault_z = '0,
                           logic [31:0] fault_mesh = '0);
    logic [31:0] value [6];
    logic [15:0] address [6];
    value   = '{node, rings, fault_x, fault_y, fault_z, fault_mesh};
    address = '{ADDR_NODE_COORD, ADDR_RING_SIZE, ADDR_FAULT_X, ADDR_FAULT_Y, ADDR_FAULT_Z,
                ADDR_FAULT_MESH};
    for (int index = 0; index < 6; index++)
      if (config_read(config_regs, address[index]) !== (value[index] & config_mask(address[index])))
        csr_write(address[index], value[index]);
    note($sformatf("node %h, rings %h, faults %h %h %h %h", config_regs.node_coord,
                   config_regs.ring_size, config_regs.fault_x, config_regs.fault_y,
                   config_regs.fault_z, config_regs.fault_mesh));
    wait_cycles(8);
  endtask

  task automatic load_maps(int entries);
    for (int map = 0; map < 3; map++)
      for (int entry = 0; entry < entries; entry++)
        csr_write(map_address(map, entry), {4'($urandom), layout_word(config_regs, map, entry)});
  endtask

  // Node (3,1,1) a0 b1 c0 on rings of 8, 4, 3 and B of 4
  localparam logic [31:0] STANDARD_NODE  = 32'h0001_0423;
  localparam logic [31:0] STANDARD_RINGS = 32'h0403_0408;

  task automatic standard_setup();
    configure(STANDARD_NODE, STANDARD_RINGS);
    load_maps(16);
  endtask

  task automatic end_run(bit read_counters);
    release_all();
    wait_idle();
    wait_cycles(4);
    if (read_counters)
      check_counters();
    note($sformatf("%0d packets, %0d dropped heads and %0d orphan flits since the last clear",
                   next_id - 1, dropped_heads, orphan_flits));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // +test takes one run or several separated by commas, which follow one
  // another after a single power-up, each checked idle with its counters
  // before the next. Sign-off allows twelve runs in a bench.
  function automatic void run_list(string names, output string runs [$]);
    int first = 0;
    runs.delete();
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == ",") begin
        runs.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  initial begin
    string runs [$];

    clear_state();
    clear_scoreboard();
    cycle_limit = 60000;
    test_name   = "workload";
    void'($value$plusargs("test=%s", test_name));
    run_list(test_name, runs);
    power_up();
    foreach (runs[index]) begin
      if (index > 0) begin
        release_all();
        wait_idle();
        wait_cycles(4);
        check_counters();
      end
      case (runs[index])
        "workload":      run_workload();
        "latency":       run_latency();
        "switch_rounds": run_switch_rounds();
        "nonblocking":   run_nonblocking();
        "blocking":      run_blocking();
        "arbitration":   run_arbitration();
        "early_alloc":   run_early_alloc();
        "detour":        run_detour();
        "stress":        run_stress();
        "axi_maps":      run_axi_maps();
        "reset_core":    run_reset_core();
        "reset_axi":     run_reset_axi();
        "idle":          run_idle();
        "va_fairness":   run_va_fairness();
        "owed_credits":  run_owed_credits();
        "cut_marks":     run_cut_marks();
        default:         fail($sformatf("unknown run %s", runs[index]));
      endcase
    end
    end_run(test_name != "idle");
  end

  // ==========================================================================
  // Run: idle
  // ==========================================================================
  // Nothing is sent and no register is accessed after reset, and the senders
  // hold their pins, so that the run gives the activity of the idle power
  // figure. The printed window starts after the reset has settled.
  localparam int IDLE_CYCLES = 2500;

  task automatic run_idle();
    send_noise = 0;
    @(negedge core_clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));

    repeat (IDLE_CYCLES) begin
      @(negedge core_clk);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (tx_valid[port] !== 1'b0)
          fail($sformatf("%s tx valid with nothing sent", port_name(port)));
        if (rx_credit[port] !== 1'b0 || rx_credit_vc[port] !== 3'd7)
          fail($sformatf("%s rx credit %b VC %0d at idle, expected the ready code",
                         port_name(port), rx_credit[port], rx_credit_vc[port]));
        if (credit_pending[port].items.size() != 0)
          fail($sformatf("%s receiver owes credits at idle", port_name(port)));
        for (int vc = 0; vc < port_vcs(port); vc++)
          if (send_credit[port][vc] != CREDITS)
            fail($sformatf("%s sender holds %0d credits on VC %0d at idle", port_name(port),
                           send_credit[port][vc], vc));
      end
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response with no access issued");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Every input feeds one output on one VC. X, Y, Z and B streams go straight
  // through, A turns to C, C ejects and injection leaves on A.
  localparam int WORKLOAD_OUT [NUM_PORTS] = '{PORT_XN, PORT_XP, PORT_YN, PORT_YP, PORT_ZN,
                                              PORT_ZP, PORT_C, PORT_BN, PORT_BP, LOCAL, PORT_A};
  localparam int WORKLOAD_VC  [NUM_PORTS] = '{5, 0, 2, 4, 1, 6, 0, 3, 7, 4, 0};
  localparam int WORKLOAD_LENGTH [16]     = '{1, 1, 1, 1, 1, 8, 1, 1, 1, 1, 12, 1, 1, 3, 1, 16};

  // Past 2,048 flits on every port, so that bit 11 of each FLITS_OUT carries
  localparam int WORKLOAD_FLITS = 2150;

  function automatic void feed_workload(ref int phase [NUM_PORTS]);
    for (int port = 0; port < NUM_PORTS; port++)
      while (send_queue[port][WORKLOAD_VC[port]].items.size() < 24) begin
        logic [63:0] head;
        int          length = WORKLOAD_LENGTH[phase[port] % 16];
        phase[port]++;
        if (!find_any(config_regs, port, WORKLOAD_VC[port], WORKLOAD_OUT[port], -1, head)) begin
          fail($sformatf("no workload head from %s", port_name(port)));
          break;
        end
        void'(send_new(port, WORKLOAD_VC[port], head, length));
      end
  endfunction

  function automatic int fewest_counted();
    longint fewest = counted_flits[0];
    for (int port = 1; port < NUM_PORTS; port++)
      if (counted_flits[port] < fewest)
        fewest = counted_flits[port];
    return int'(fewest);
  endfunction

  task automatic run_workload();
    int          phase [NUM_PORTS];
    longint      window_start;
    longint      start_count [NUM_PORTS];
    int          fewest;
    int          worst_port;
    logic [31:0] value;

    standard_setup();
    for (int port = 0; port < NUM_PORTS; port++)
      phase[port] = 3 * port;
    window_start = cycle + 300;

    // Measurement window
    while (cycle < window_start + 1000) begin
      feed_workload(phase);
      if (cycle == window_start)
        for (int port = 0; port < NUM_PORTS; port++)
          start_count[port] = receive_count[port];
      @(negedge core_clk);
    end

    fewest     = 1000000;
    worst_port = 0;
    for (int port = 0; port < NUM_PORTS; port++)
      if (int'(receive_count[port] - start_count[port]) < fewest) begin
        fewest     = int'(receive_count[port] - start_count[port]);
        worst_port = port;
      end
    $display("FIGURE port_flits_per_kcycle %0d", fewest);
    if (fewest < 1000)
      fail($sformatf("%s delivered %0d flits in 1000 cycles of workload", port_name(worst_port),
                     fewest));

    // Long run for the flit counters
    while (fewest_counted() < WORKLOAD_FLITS && cycle < window_start + 4000) begin
      feed_workload(phase);
      @(negedge core_clk);
    end
    if (fewest_counted() < WORKLOAD_FLITS)
      fail($sformatf("workload reached only %0d flits on its slowest port", fewest_counted()));
    wait_idle();
    wait_cycles(4);

    for (int port = 0; port < NUM_PORTS; port++) begin
      csr_read(ADDR_FLITS_OUT + 16'(4 * port), value);
      if (longint'(value) != counted_flits[port])
        fail($sformatf("FLITS_OUT[%s] reads %0d after the workload, %0d flits left the port",
                       port_name(port), value, counted_flits[port]));
    end
    note($sformatf("workload counters checked at %0d flits or more per port", fewest_counted()));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // One-flit packets, one per input and output per round, so nothing
  // competes. Each pair is timed pin to pin, and so is the head's credit.
  task automatic run_latency();
    int id [NUM_PORTS];

    standard_setup();
    track_latency = 1;
    for (int round = 0; round < NUM_PORTS; round++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        int          out = (port + round) % NUM_PORTS;
        int          vc  = random_range(0, port_vcs(port) - 1);
        logic [63:0] head;
        id[port] = 0;
        if (port != LOCAL && out == port)
          continue;
        if (!find_any(config_regs, port, vc, out, -1, head)) begin
          fail($sformatf("no head from %s to %s", port_name(port), port_name(out)));
          continue;
        end
        id[port] = send_new(port, vc, head, 1);
      end
      wait_idle(200);

      for (int port = 0; port < NUM_PORTS; port++) begin
        packet_c packet;
        int      latency;
        int      credit_latency;
        if (id[port] == 0)
          continue;
        packet         = packets[id[port]];
        latency        = int'(packet.out_cycle - packet.sent_cycle);
        credit_latency = int'(credit_seen[port][packet.in_vc] - packet.sent_cycle);
        if (latency != ((port == LOCAL) ? 8 : 6))
          fail($sformatf("%s to %s: head latency %0d cycles", port_name(port),
                         port_name(packet.out_port), latency));
        if (credit_latency != ((port == LOCAL) ? 6 : 4))
          fail($sformatf("%s VC %0d: head credit returned after %0d cycles", port_name(port),
                         packet.in_vc, credit_latency));
      end
    end
    track_latency = 0;
    $display("FIGURE link_head_latency_cycles %0d", worst_latency[0]);
    $display("FIGURE inj_head_latency_cycles %0d", worst_latency[1]);
  endtask

  // ==========================================================================
  // Run: nonblocking
  // ==========================================================================
  // Every round sends, from every input VC, a one-flit packet and a packet of
  // head, all ones, all zeros and tail, each input to a different output, so
  // the output is free. The passes move the node to ring ends, where hops
  // wrap, to B of 2, and onto larger rings.
  task automatic run_nonblocking();
    logic [31:0] node [4];
    logic [31:0] rings [4];

    node[0]  = STANDARD_NODE;
    node[1]  = coord_word(7, 0, 2, 1, 0, 1);
    node[2]  = coord_word(4, 2, 1, 0, 2, 1);
    node[3]  = coord_word(29, 14, 6, 1, 2, 0);
    rings[0] = STANDARD_RINGS;
    rings[1] = STANDARD_RINGS;
    rings[2] = STANDARD_RINGS;
    rings[3] = ring_word(32, 16, 8, 4);
    for (int pass = 0; pass < 4; pass++) begin
      configure(node[pass], rings[pass]);
      if (pass == 0 || rings[pass] != rings[pass - 1])
        load_maps((pass == 3) ? 64 : 16);
      for (int vc = 0; vc < NUM_VC; vc++)
        for (int round = 0; round < NUM_PORTS; round++) begin
          for (int port = 0; port < NUM_PORTS; port++) begin
            int          out = (port + round) % NUM_PORTS;
            int          id;
            logic [63:0] head;
            if (vc >= port_vcs(port))
              continue;
            if (!find_any(config_regs, port, vc, out, -1, head)) begin
              fail($sformatf("no head from %s VC %0d to %s", port_name(port), vc,
                             port_name(out)));
              continue;
            end
            void'(send_new(port, vc, head, 1));
            void'(find_any(config_regs, port, vc, out, -1, head));
            id = create(port, vc, head, 4);
            set_body(id, 1, '1);
            set_body(id, 2, '0);
            send(id);
          end
          wait_idle(400);
        end
    end
  endtask

  // ==========================================================================
  // Run: blocking
  // ==========================================================================
  // Even and odd inputs take turns. A blocker packet from an input of the
  // other half takes the output VC of each test packet and stops before its
  // tail, and the receiver keeps the credits of that VC. A test packet of
  // twelve flits must not pass the busy VC. Once the blocker's tail goes, it
  // must stop after the seven credits left, and finish when the credits come
  // back.
  localparam int BLOCK_ROUNDS [4] = '{1, 4, 7, 10};

  task automatic run_blocking();
    standard_setup();
    for (int vc = 0; vc < NUM_VC; vc++)
      foreach (BLOCK_ROUNDS[index])
        for (int half = 0; half < 2; half++)
          blocking_round(vc, BLOCK_ROUNDS[index], half);
  endtask

  task automatic blocking_round(int vc, int round, int half);
    int          test_id [NUM_PORTS];
    int          blocker_id [NUM_PORTS];
    bit          busy [NUM_PORTS][NUM_VC];
    logic [63:0] head;

    for (int port = 0; port < NUM_PORTS; port++) begin
      test_id[port]    = 0;
      blocker_id[port] = 0;
      for (int lane = 0; lane < NUM_VC; lane++)
        busy[port][lane] = 0;
    end

    // Test packets
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (vc >= port_vcs(port) || port % 2 != half)
        continue;
      if (!find_any(config_regs, port, vc, (port + round) % NUM_PORTS, -1, head)) begin
        fail($sformatf("no head from %s VC %0d", port_name(port), vc));
        continue;
      end
      test_id[port]  = create(port, vc, head, 12);
      busy[port][vc] = 1;
    end

    // Blockers, from the same half only when the other cannot reach the VC.
    // Odd output VCs come first, because few inputs can reach them.
    for (int step = 0; step < 2 * NUM_PORTS; step++) begin
      int port = step % NUM_PORTS;
      int out;
      int out_vc;
      if (test_id[port] == 0)
        continue;
      out    = int'(packets[test_id[port]].expected.port);
      out_vc = int'(packets[test_id[port]].expected.vc);
      if ((step < NUM_PORTS) != (out_vc % 2 == 1))
        continue;
      for (int attempt = 0; attempt < 2 * NUM_PORTS * NUM_VC && blocker_id[port] == 0;
           attempt++) begin
        int pair   = (attempt * 37 + test_id[port]) % (NUM_PORTS * NUM_VC);
        int source = pair / NUM_VC;
        int lane   = pair % NUM_VC;
        if ((source % 2 == half) == (attempt < NUM_PORTS * NUM_VC) || source == port ||
            lane >= port_vcs(source) || busy[source][lane])
          continue;
        if (find_any(config_regs, source, lane, out, out_vc, head)) begin
          blocker_id[port]   = create(source, lane, head, 3);
          busy[source][lane] = 1;
          send(blocker_id[port], 2);
        end
      end
      if (blocker_id[port] == 0)
        fail($sformatf("no blocker found for %s VC %0d", port_name(out), out_vc));
    end
    for (int port = 0; port < NUM_PORTS; port++)
      if (blocker_id[port] != 0)
        wait_delivered(blocker_id[port], 2, 100, "blocker");
    wait_cycles(2 * LOOP_DELAY);

    // Blocked on the busy VC
    for (int port = 0; port < NUM_PORTS; port++)
      if (test_id[port] != 0) begin
        receive_hold[packets[test_id[port]].expected.port][packets[test_id[port]].expected.vc] = 1;
        send(test_id[port]);
      end
    wait_cycles(24);
    for (int port = 0; port < NUM_PORTS; port++)
      if (test_id[port] != 0 && packets[test_id[port]].delivered != 0)
        fail($sformatf("%s passed a busy output VC", packet_text(packets[test_id[port]])));

    // Blocked on credit
    for (int port = 0; port < NUM_PORTS; port++)
      if (blocker_id[port] != 0)
        send(blocker_id[port]);
    wait_cycles(30);
    for (int port = 0; port < NUM_PORTS; port++)
      if (test_id[port] != 0 && blocker_id[port] != 0 &&
          packets[test_id[port]].delivered != CREDITS - 1)
        fail($sformatf("%s delivered %0d flits on the %0d credits left",
                       packet_text(packets[test_id[port]]), packets[test_id[port]].delivered,
                       CREDITS - 1));

    release_all();
    wait_idle(600);
  endtask

  // ==========================================================================
  // Allocation tasks
  // ==========================================================================
  // A packet from an input lane to one output VC
  function automatic int packet_on(int port, int lane, int out, int out_vc, int length);
    logic [63:0] head;
    if (find_any(config_regs, port, lane, out, out_vc, head))
      return create(port, lane, head, length);
    return 0;
  endfunction

  // The same on any lane that reaches the output VC
  function automatic int packet_to(int port, int out, int out_vc, int length);
    for (int step = 0; step < port_vcs(port); step++) begin
      int id = packet_on(port, (step + port) % port_vcs(port), out, out_vc, length);
      if (id != 0)
        return id;
    end
    fail($sformatf("no packet from %s to %s VC %0d", port_name(port), port_name(out), out_vc));
    return 0;
  endfunction

  // The same from any other input, or 0 when none reaches the output VC
  function automatic int packet_from_other(int port, int out, int out_vc, int length);
    for (int step = 1; step < NUM_PORTS; step++) begin
      int source = (port + step) % NUM_PORTS;
      for (int lane = 0; lane < port_vcs(source); lane++) begin
        int id = packet_on(source, lane, out, out_vc, length);
        if (id != 0)
          return id;
      end
    end
    return 0;
  endfunction

  // A blocker takes the output VC with its head and one flit and holds it
  task automatic take_vc(int port, int out, int out_vc, output int id);
    id = packet_to(port, out, out_vc, 3);
    if (id == 0)
      return;
    send(id, 2);
    wait_delivered(id, 2, 100, "blocker");
  endtask

  // ==========================================================================
  // Run: switch_rounds
  // ==========================================================================
  // Every input contends for every output port, in groups that all hold
  // input xp, each member on an output VC of its own. The receiver keeps
  // the credits of those VCs, so every packet must stop at the 8 credits of
  // its VC while the other ports have credits to spare. Until then the port
  // sends one flit per cycle, round-robin over the group.
  localparam int ROUND_LENGTH     = 12;
  localparam int INJECTION_STAGES = 2;

  task automatic run_switch_rounds();
    configure(STANDARD_NODE, STANDARD_RINGS);
    if (!map_known[0][0])
      load_maps(16);

    for (int out = 0; out < NUM_PORTS; out++) begin
      int out_vcs [$];
      int others [$];

      // Output VCs that every input reaches at the standard node
      if (out == LOCAL)
        out_vcs = '{0, 1};
      else if (out == PORT_A || out == PORT_C)
        out_vcs = '{0, 4};
      else
        out_vcs = '{0, 2, 4, 6};

      for (int port = PORT_XP + 1; port < NUM_PORTS; port++)
        others.push_back(port);
      while (others.size() != 0) begin
        int group [$];
        group.push_back(PORT_XP);
        while (group.size() < out_vcs.size() && others.size() != 0)
          group.push_back(others.pop_front());
        switch_round(out, group, out_vcs);
      end
    end
  endtask

  task automatic switch_round(int out, int group [$], int out_vcs [$]);
    int ids [$];
    int inputs [$];
    int held [$];
    int order [$];

    // Injection reaches only the VCs of its classes, so it chooses first
    order = group.find(port) with (port == LOCAL);
    order = {order, group.find(port) with (port != LOCAL)};
    foreach (order[index]) begin
      int id = 0;
      foreach (out_vcs[choice])
        if (id == 0 && !(out_vcs[choice] inside {held})) begin
          id = packet_from(order[index], out, out_vcs[choice], ROUND_LENGTH);
          if (id != 0)
            held.push_back(out_vcs[choice]);
        end
      if (id == 0) begin
        fail($sformatf("no free VC of %s for %s", port_name(out), port_name(order[index])));
        continue;
      end
      ids.push_back(id);
      inputs.push_back(order[index]);
    end
    foreach (held[index])
      receive_hold[out][held[index]] = 1;

    // Head and one flit take the output VCs
    foreach (ids[index])
      send(ids[index], 2);
    foreach (ids[index])
      wait_delivered(ids[index], 2, 100, "switch round");

    // The rest start in one cycle and run into the held credits
    foreach (inputs[index])
      send_enable[inputs[index]] = 0;
    foreach (ids[index])
      send(ids[index]);
    wait_cycles(4);
    log_in_port.delete();
    log_cycle.delete();
    log_port = out;

    // Injected flits pass two more stages before they request the switch
    if (LOCAL inside {inputs}) begin
      send_enable[LOCAL] = 1;
      wait_cycles(INJECTION_STAGES);
    end
    foreach (inputs[index])
      send_enable[inputs[index]] = 1;
    wait_cycles((CREDITS - 2) * ids.size() + 24);
    log_port = -1;

    foreach (ids[index])
      if (packets[ids[index]].delivered != CREDITS)
        fail($sformatf("%s sent %0d flits on %s VC %0d, whose receiver holds its %0d credits",
                       packet_text(packets[ids[index]]), packets[ids[index]].delivered,
                       port_name(out), packets[ids[index]].expected.vc, CREDITS));
    judge_switch_log(out, ids.size());

    foreach (held[index])
      receive_hold[out][held[index]] = 0;
    wait_idle(400);
  endtask

  // ==========================================================================
  // Run: arbitration
  // ==========================================================================
  // Output VC allocation: every other input that reaches a VC waits for it
  // while a blocker holds it, each with two packets, and must win it in
  // round-robin order once it is free. Each waiter is then granted while
  // others wait with it, some ahead of it and some behind.
  task automatic vc_arbitration(int out, int out_vc, int blocker, int inputs [$]);
    int first_id = next_id;
    int blocker_id;
    int expected [$];
    int order [$];

    take_vc(blocker, out, out_vc, blocker_id);
    if (blocker_id == 0)
      return;
    foreach (inputs[index]) begin
      int first = packet_to(inputs[index], out, out_vc, 2);
      if (first == 0) begin
        send(blocker_id);
        wait_idle(800);
        return;
      end
      send(first);
      send(create(packets[first].in_port, packets[first].in_vc, packets[first].flit[0], 2));
    end
    wait_cycles(8);
    claim_bystanders(out, out_vc);
    wait_cycles(4);
    send(blocker_id);
    wait_idle(800);

    cyclic_order(blocker, inputs, expected);
    expected = {expected, expected};
    winners(out, out_vc, first_id + 1, order);
    note($sformatf("%s VC %0d granted in order %s", port_name(out), out_vc, list_text(order)));
    if (order != expected)
      fail($sformatf("%s VC %0d granted in order %s, expected %s", port_name(out), out_vc,
                     list_text(order), list_text(expected)));
  endtask

  // While waiters hold a claim on a busy output VC, every input sends a head
  // to a free VC of another port on a lane of its own. A claim binds only
  // the VC that it names, so each head must leave within the uncontended
  // latency plus one cycle per input ahead of it at its output.
  task automatic claim_bystanders(int out, int out_vc);
    int ids [$];
    bit used [NUM_PORTS][NUM_VC];
    int limit;

    for (int port = 0; port < NUM_PORTS; port++)
      for (int lane = 0; lane < NUM_VC; lane++)
        used[port][lane] = 0;
    foreach (packets[id])
      if (!packets[id].done && !packets[id].lost)
        used[packets[id].in_port][packets[id].in_vc] = 1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      int start = random_range(0, port_vcs(port) - 1);
      int id    = 0;
      for (int step = 0; step < port_vcs(port) && id == 0; step++) begin
        int lane = (start + step) % port_vcs(port);
        int other;
        if (used[port][lane])
          continue;
        other = (out + random_range(1, NUM_PORTS - 1)) % NUM_PORTS;
        if (other == port && port != LOCAL)
          other = (other + 1) % NUM_PORTS;
        if (other != out)
          id = packet_on(port, lane, other, -1, 1);
      end
      if (id != 0) begin
        send(id);
        ids.push_back(id);
      end
    end

    limit = 8 + NUM_PORTS;
    for (int waited = 0; waited < limit; waited++) begin
      bit all_out = 1;
      foreach (ids[index])
        if (packets[ids[index]].delivered == 0)
          all_out = 0;
      if (all_out)
        break;
      @(negedge core_clk);
    end
    foreach (ids[index])
      if (packets[ids[index]].delivered == 0)
        fail($sformatf("%s to a free VC waited %0d cycles beside a claim on %s VC %0d",
                       packet_text(packets[ids[index]]), limit, port_name(out), out_vc));
  endtask

  // Switch allocation: inputs hold one packet each for different VCs of a
  // port, and their senders start in the same cycle. The port must send one
  // flit per cycle, taking the inputs in round-robin order. A receiver that
  // leaves its reset returns one credit per cycle, so the senders are held
  // back instead of the receiver.
  task automatic switch_arbitration(int out, int inputs [$], int out_vcs [$]);
    int id [$];

    foreach (inputs[index])
      send_enable[inputs[index]] = 0;
    foreach (inputs[index]) begin
      id.push_back(packet_to(inputs[index], out, out_vcs[index], 12));
      send(id[index]);
    end
    wait_cycles(4);
    log_in_port.delete();
    log_cycle.delete();
    log_port = out;
    foreach (inputs[index])
      send_enable[inputs[index]] = 1;
    wait_idle(800);
    log_port = -1;
    judge_switch_log(out, inputs.size());
  endtask

  // The logged flits of one port must leave in consecutive cycles, the
  // first from each contender a rotation of the inputs in port order, and
  // every later one from the input that sent the flit one turn before
  function automatic void judge_switch_log(int out, int contenders);
    int expected [$];
    int descents = 0;

    if (log_in_port.size() < contenders) begin
      fail($sformatf("%s sent %0d flits from %0d contending inputs", port_name(out),
                     log_in_port.size(), contenders));
      return;
    end
    for (int index = 1; index < log_cycle.size(); index++)
      if (log_cycle[index] != log_cycle[index - 1] + 1) begin
        fail($sformatf("%s idle at cycle %0d with %0d flits still waiting", port_name(out),
                       log_cycle[index - 1] + 1, log_cycle.size() - index));
        break;
      end
    note($sformatf("%s sent %0d flits from %s first", port_name(out), log_cycle.size(),
                   list_text(log_in_port[0:contenders - 1])));

    for (int index = 0; index < contenders; index++)
      expected.push_back(log_in_port[index]);
    for (int index = 0; index < contenders; index++)
      if (expected[(index + 1) % contenders] <= expected[index])
        descents++;
    if (descents != 1)
      fail($sformatf("%s granted inputs %s first, not in round-robin order", port_name(out),
                     list_text(expected)));
    for (int index = contenders; index < log_in_port.size(); index++)
      if (log_in_port[index] != log_in_port[index - contenders]) begin
        fail($sformatf("%s grant %0d went to %s, not round-robin", port_name(out), index,
                       port_name(log_in_port[index])));
        break;
      end
  endfunction

  // Rounds of heads from several inputs that ask for one free output VC in
  // the same cycle. The first grant of a round must go to the first input
  // in port order after the one that took the port's last free grant, and
  // the waiting set then serves the others in port order after it. The
  // second round holds the inputs of the first and more, so that the order
  // depends on which input won the first.
  task automatic free_rounds(int out);
    int out_vc = -1;
    int best [$];
    int inputs [$];
    int rounds [3][$];
    int last = -1;

    for (int vc = 0; vc < port_vcs(out); vc++) begin
      reaching(out, vc, inputs);
      inputs = inputs.find(port) with (port != LOCAL);
      if (inputs.size() > best.size()) begin
        best   = inputs;
        out_vc = vc;
      end
    end
    if (best.size() < 3)
      return;
    best.sort();
    rounds[0] = '{best[1], best[2]};
    rounds[1] = best;
    rounds[2] = '{best[1], best[2]};

    foreach (rounds[round]) begin
      int first_id = next_id;
      int order [$];
      int expected [$];
      foreach (rounds[round][index])
        send_enable[rounds[round][index]] = 0;
      foreach (rounds[round][index])
        send(packet_to(rounds[round][index], out, out_vc, 1));
      wait_cycles(4);
      foreach (rounds[round][index])
        send_enable[rounds[round][index]] = 1;
      wait_idle(300);

      winners(out, out_vc, first_id, order);
      if (order.size() == 0)
        continue;
      cyclic_order((last < 0) ? (order[0] + NUM_PORTS - 1) % NUM_PORTS : last, rounds[round],
                   expected);
      note($sformatf("%s VC %0d round %0d granted in order %s", port_name(out), out_vc, round,
                     list_text(order)));
      if (order != expected)
        fail($sformatf("%s VC %0d round %0d granted in order %s, expected %s", port_name(out),
                       out_vc, round, list_text(order), list_text(expected)));
      last = order[0];
    end
  endtask

  // Both output VCs of a class freed in the same cycle
  task automatic pair_allocation(int out);
    int blocker [2];
    int first_id;
    int first_head [2];
    int order [$];
    int expected [$];
    int sources [2][$];

    sources[0] = '{PORT_YP, PORT_A};
    sources[1] = '{PORT_YN, PORT_BP};
    take_vc(PORT_XP, out, 0, blocker[0]);
    take_vc(PORT_XN, out, 2, blocker[1]);
    first_id = next_id;
    for (int pair = 0; pair < 2; pair++)
      foreach (sources[pair][index]) begin
        int first  = packet_to(sources[pair][index], out, 2 * pair, 2);
        int second = create(packets[first].in_port, packets[first].in_vc,
                            packets[first].flit[0], 2);
        send(first);
        send(second);
      end
    wait_cycles(20);
    send(blocker[0]);
    send(blocker[1]);
    wait_idle(800);

    for (int pair = 0; pair < 2; pair++) begin
      cyclic_order((pair == 0) ? PORT_XP : PORT_XN, sources[pair], expected);
      expected = {expected, expected};
      winners(out, 2 * pair, first_id, order);
      note($sformatf("%s VC %0d granted in order %s", port_name(out), 2 * pair,
                     list_text(order)));
      if (order != expected)
        fail($sformatf("%s VC %0d granted in order %s, expected %s", port_name(out), 2 * pair,
                       list_text(order), list_text(expected)));
      first_head[pair] = 0;
      foreach (arrivals[index])
        if (arrivals[index] >= first_id && packets[arrivals[index]].out_vc == 2 * pair &&
            packets[arrivals[index]].out_port == out && first_head[pair] == 0)
          first_head[pair] = arrivals[index];
    end
    if (first_head[0] != 0 && first_head[1] != 0 &&
        (packets[first_head[0]].out_cycle > packets[first_head[1]].out_cycle + 4 ||
         packets[first_head[1]].out_cycle > packets[first_head[0]].out_cycle + 4))
      fail($sformatf("%s VCs 0 and 2 freed together were reallocated %0d cycles apart",
                     port_name(out), packets[first_head[0]].out_cycle -
                     packets[first_head[1]].out_cycle));
  endtask

  // Back-to-back one-flit packets from one input lane leave one per cycle
  task automatic handoff_check(int port, int out, int out_vc);
    int ids [$];
    ids.push_back(packet_to(port, out, out_vc, 1));
    if (ids[0] == 0)
      return;
    for (int index = 1; index < 4; index++)
      ids.push_back(packet_on(port, packets[ids[0]].in_vc, out, out_vc, 1));
    foreach (ids[index])
      send(ids[index]);
    wait_idle(300);
    for (int index = 1; index < ids.size(); index++)
      if (packets[ids[index]].out_cycle != packets[ids[index - 1]].out_cycle + 1)
        fail($sformatf("one-flit packets from %s VC %0d to %s VC %0d left %0d cycles apart",
                       port_name(port), packets[ids[0]].in_vc, port_name(out), out_vc,
                       packets[ids[index]].out_cycle - packets[ids[index - 1]].out_cycle));
  endtask

  // A packet on a lane to the output VC, trying the lanes from a random one
  function automatic int packet_from(int port, int out, int out_vc, int length);
    int start = random_range(0, port_vcs(port) - 1);
    for (int step = 0; step < port_vcs(port); step++) begin
      int id = packet_on(port, (start + step) % port_vcs(port), out, out_vc, length);
      if (id != 0)
        return id;
    end
    return 0;
  endfunction

  // The head behind a one-flit packet takes its output VC by handoff. A
  // request from another input that comes while the head's packet is
  // still sending must wait for that packet's tail.
  task automatic handoff_held(int port, int out);
    int first;
    int second = 0;
    int rival  = 0;

    first = packet_from(port, out, -1, 1);
    if (first == 0)
      return;
    second = packet_on(port, packets[first].in_vc, out, int'(packets[first].expected.vc), 8);
    if (second != 0)
      rival = packet_from_other(port, out, int'(packets[first].expected.vc), 2);
    send(first);
    if (second != 0)
      send(second);
    if (rival == 0) begin
      wait_idle(300);
      return;
    end

    wait_delivered(second, 1, 60, "head behind a one-flit packet");
    send(rival);
    wait_idle(300);
    if (packets[second].out_cycle != packets[first].out_cycle + 1)
      fail($sformatf("%s left %0d cycles after the one-flit packet ahead on its VC",
                     packet_text(packets[second]),
                     packets[second].out_cycle - packets[first].out_cycle));
    if (packets[rival].out_cycle < packets[second].done_cycle)
      fail($sformatf("%s took %s VC %0d before the tail of %s, which got it by handoff",
                     packet_text(packets[rival]), port_name(out), packets[first].expected.vc,
                     packet_text(packets[second])));
  endtask

  // A handoff on one VC of a port while the other inputs wait for another
  // VC of the port, which a blocker keeps busy. Their refused heads go on
  // asking for the port, so the keep request meets plain requests for a VC
  // other than its own. The head behind the one-flit packet must still take
  // its VC without a free cycle, and a rival for that VC must wait for its
  // tail.
  task automatic handoff_beside_claim(int port, int out);
    int first;
    int second;
    int rival    = 0;
    int blocker  = 0;
    int held_vc  = -1;
    int keep_vc;
    int sources [$];
    int waiters [$];
    bit used [NUM_PORTS][NUM_VC];

    first = packet_from(port, out, -1, 1);
    if (first == 0)
      return;
    keep_vc = int'(packets[first].expected.vc);
    second  = packet_on(port, packets[first].in_vc, out, keep_vc, 8);
    if (second == 0) begin
      send(first);
      wait_idle(300);
      return;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int lane = 0; lane < NUM_VC; lane++)
        used[p][lane] = (p == port && lane == packets[first].in_vc);

    // Blocker and waiters on another VC of the port. The blocker comes from
    // another lane of the same input where one reaches the VC, so that every
    // other input can wait.
    for (int step = 1; step < port_vcs(out) && blocker == 0; step++) begin
      int vc = (keep_vc + step) % port_vcs(out);
      for (int lane = 0; lane < port_vcs(port) && blocker == 0; lane++)
        if (!used[port][lane])
          blocker = packet_on(port, lane, out, vc, 3);
      reaching(out, vc, sources);
      foreach (sources[index])
        if (blocker == 0 && sources[index] != port)
          blocker = packet_to(sources[index], out, vc, 3);
      if (blocker != 0)
        held_vc = vc;
    end
    if (blocker == 0) begin
      send(first);
      send(second);
      wait_idle(300);
      return;
    end
    used[packets[blocker].in_port][packets[blocker].in_vc] = 1;
    send(blocker, 2);
    wait_delivered(blocker, 2, 100, "blocker");
    foreach (sources[index]) begin
      int source = sources[index];
      if (source == port || source == packets[blocker].in_port)
        continue;
      for (int lane = 0; lane < port_vcs(source); lane++)
        if (!used[source][lane]) begin
          int id = packet_on(source, lane, out, held_vc, 1);
          if (id != 0) begin
            used[source][lane] = 1;
            waiters.push_back(id);
            send(id);
            break;
          end
        end
    end

    // Rival for the handed VC on a lane of its own
    for (int step = 1; step < NUM_PORTS && rival == 0; step++) begin
      int source = (port + step) % NUM_PORTS;
      for (int lane = 0; lane < port_vcs(source) && rival == 0; lane++)
        if (!used[source][lane])
          rival = packet_on(source, lane, out, keep_vc, 2);
    end

    wait_cycles(8);
    send(first);
    send(second);
    wait_delivered(second, 1, 60, "head behind a one-flit packet beside a claim");
    if (rival != 0)
      send(rival);
    wait_cycles(16);
    send(blocker);
    wait_idle(400);

    foreach (waiters[index])
      if (packets[waiters[index]].out_cycle < packets[blocker].done_cycle)
        fail($sformatf("%s took %s VC %0d before the tail of %s",
                       packet_text(packets[waiters[index]]), port_name(out), held_vc,
                       packet_text(packets[blocker])));
    if (packets[second].out_cycle != packets[first].out_cycle + 1)
      fail($sformatf("%s left %0d cycles after the one-flit packet ahead on its VC, %s",
                     packet_text(packets[second]),
                     packets[second].out_cycle - packets[first].out_cycle,
                     $sformatf("while %0d inputs waited for %s VC %0d", waiters.size(),
                               port_name(out), held_vc)));
    if (rival != 0 && packets[rival].out_cycle < packets[second].done_cycle)
      fail($sformatf("%s took %s VC %0d before the tail of %s, handed it beside a claim on VC %0d",
                     packet_text(packets[rival]), port_name(out), keep_vc,
                     packet_text(packets[second]), held_vc));
  endtask

  // Inputs with some lane that reaches an output VC, in random order
  function automatic void reaching(int out, int out_vc, output int inputs [$]);
    logic [NUM_VC-1:0] seen;
    inputs.delete();
    for (int port = 0; port < NUM_PORTS; port++)
      for (int lane = 0; lane < port_vcs(port); lane++) begin
        seen = reach(config_regs, port, lane, out);
        if (seen[out_vc]) begin
          inputs.push_back(port);
          break;
        end
      end
    inputs.shuffle();
  endfunction

  // Every lane of one input holds a head for an output VC that a blocker
  // from another input keeps busy. The blockers' tails go in one cycle, and
  // every head must then win its VC and leave.
  task automatic waiting_lanes(int port);
    int          heads [NUM_VC];
    int          blockers [NUM_VC];
    bit          out_taken [NUM_PORTS][NUM_VC];
    bit          lane_taken [NUM_PORTS][NUM_VC];
    logic [63:0] head;
    route_t      result;

    for (int out = 0; out < NUM_PORTS; out++)
      for (int lane = 0; lane < NUM_VC; lane++) begin
        out_taken[out][lane]  = 0;
        lane_taken[out][lane] = (out == port);
      end
    for (int lane = 0; lane < port_vcs(port); lane++) begin
      heads[lane]    = 0;
      blockers[lane] = 0;
      for (int attempt = 0; attempt < 40 && heads[lane] == 0; attempt++) begin
        if (!find_any(config_regs, port, lane, random_range(0, NUM_PORTS - 1), -1, head))
          continue;
        result = expect_route(port, lane, head);
        if (result.drop || out_taken[result.port][result.vc])
          continue;
        for (int step = 1; step < NUM_PORTS * NUM_VC && blockers[lane] == 0; step++) begin
          int source = (port + step / NUM_VC) % NUM_PORTS;
          int other  = step % NUM_VC;
          if (other < port_vcs(source) && !lane_taken[source][other]) begin
            blockers[lane] = packet_on(source, other, int'(result.port), int'(result.vc), 3);
            if (blockers[lane] != 0)
              lane_taken[source][other] = 1;
          end
        end
        if (blockers[lane] == 0)
          continue;
        out_taken[result.port][result.vc] = 1;
        heads[lane] = create(port, lane, head, 2);
        send(blockers[lane], 2);
      end
    end
    for (int lane = 0; lane < port_vcs(port); lane++)
      if (blockers[lane] != 0)
        wait_delivered(blockers[lane], 2, 100, "blocker");
    for (int lane = 0; lane < port_vcs(port); lane++)
      if (heads[lane] != 0)
        send(heads[lane]);
    wait_cycles(20);
    for (int lane = 0; lane < port_vcs(port); lane++)
      if (heads[lane] != 0 && packets[heads[lane]].delivered != 0)
        fail($sformatf("%s passed a busy output VC", packet_text(packets[heads[lane]])));
    for (int lane = 0; lane < port_vcs(port); lane++)
      if (blockers[lane] != 0)
        send(blockers[lane]);
    wait_idle(600);
  endtask

  // One lane of an input waits for a busy output VC. Another lane's head,
  // sent behind it to a free VC, must not wait with it.
  task automatic passing_lanes(int port);
    int          waiting = 0;
    int          passing = 0;
    int          blocker = 0;
    int          first   = random_range(0, port_vcs(port) - 1);
    int          second  = (first + random_range(1, port_vcs(port) - 1)) % port_vcs(port);
    logic [63:0] head;
    route_t      held;

    for (int attempt = 0; attempt < 40 && blocker == 0; attempt++) begin
      if (!find_any(config_regs, port, first, random_range(0, NUM_PORTS - 1), -1, head))
        continue;
      held = expect_route(port, first, head);
      if (!held.drop)
        blocker = packet_from_other(port, int'(held.port), int'(held.vc), 3);
    end
    for (int attempt = 0; attempt < 40 && blocker != 0 && passing == 0; attempt++) begin
      int out = random_range(0, NUM_PORTS - 1);
      if (out != int'(held.port) && out != int'(packets[blocker].in_port))
        passing = packet_on(port, second, out, -1, 1);
    end
    if (passing == 0) begin
      if (blocker != 0)
        send(blocker);
      wait_idle(300);
      return;
    end
    send(blocker, 2);
    wait_delivered(blocker, 2, 100, "blocker");
    waiting = send_new(port, first, head, 2);
    wait_cycles(2);
    send(passing);
    wait_delivered(passing, 1, 30, $sformatf("%s VC %0d behind VC %0d waiting for a busy VC",
                                             port_name(port), second, first));
    if (packets[waiting].delivered != 0)
      fail($sformatf("%s passed a busy output VC", packet_text(packets[waiting])));
    send(blocker);
    wait_idle(300);
  endtask

  // Every output VC that four inputs reach under one of five settings: the
  // standard node, a node where plus hops wrap, one where minus hops wrap,
  // and a failed X+ neighbour, which sends heads into mesh steps, first
  // with the A partner working and then with it failed.
  task automatic run_arbitration();
    bit          tested [NUM_PORTS][NUM_VC];
    logic [31:0] node [5];
    logic [31:0] fault_x [5];
    logic [31:0] fault_mesh [5];
    int          inputs [$];

    node[0]    = STANDARD_NODE;
    node[1]    = coord_word(7, 3, 2, 1, 3, 1);
    node[2]    = coord_word(0, 0, 0, 0, 0, 0);
    node[3]    = STANDARD_NODE;
    node[4]    = STANDARD_NODE;
    fault_x    = '{32'h0, 32'h0, 32'h0, 32'h10, 32'h10};
    fault_mesh = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h200};
    standard_setup();
    for (int out = 0; out < NUM_PORTS; out++)
      for (int vc = 0; vc < NUM_VC; vc++)
        tested[out][vc] = 0;
    for (int setting = 0; setting < 5; setting++) begin
      configure(node[setting], STANDARD_RINGS, fault_x[setting], 0, 0, fault_mesh[setting]);
      for (int out = 0; out < NUM_PORTS; out++)
        for (int vc = 0; vc < port_vcs(out); vc++) begin
          if (tested[out][vc])
            continue;
          reaching(out, vc, inputs);
          if (inputs.size() < 4)
            continue;
          tested[out][vc] = 1;
          handoff_check(inputs[4 % inputs.size()], out, vc);
          vc_arbitration(out, vc, inputs[0], inputs[1:$]);
        end
    end
    for (int out = 0; out < NUM_PORTS; out++)
      for (int vc = 0; vc < port_vcs(out); vc++)
        if (!tested[out][vc])
          note($sformatf("%s VC %0d reached by fewer than four inputs", port_name(out), vc));

    configure(STANDARD_NODE, STANDARD_RINGS);
    waiting_lanes(PORT_YN);
    waiting_lanes(PORT_BN);
    waiting_lanes(PORT_A);
    waiting_lanes(LOCAL);
    for (int port = 0; port < NUM_PORTS; port++)
      repeat (4)
        passing_lanes(port);
    switch_arbitration(PORT_YN, '{PORT_XP, PORT_XN, PORT_YP, PORT_ZP, PORT_ZN},
                       '{0, 2, 1, 4, 6});
    switch_arbitration(LOCAL, '{PORT_YP, PORT_C}, '{0, 1});
    pair_allocation(PORT_ZP);
    for (int out = 0; out < NUM_PORTS; out++)
      free_rounds(out);

    // Handoffs held against other inputs
    for (int out = 0; out < NUM_PORTS; out++)
      for (int port = 0; port < NUM_PORTS; port++)
        handoff_held(port, out);

    // Handoffs beside claims on another VC of the port
    for (int out = 0; out < NUM_PORTS; out++)
      for (int port = 0; port < NUM_PORTS; port++)
        handoff_beside_claim(port, out);

    // Claims against a stream that hands its VC over every cycle
    for (int source = 0; source < NUM_PORTS; source++)
      for (int out = 0; out < NUM_PORTS; out++)
        if (out != source || source == LOCAL)
          claimed_stream(source, out);

    // The same on every output VC, at the nodes where plus and where minus
    // hops wrap, and with no packet sent back out of the link it came in on.
    // Each VC keeps a claimant register of its own, and the streams above
    // reach only the VC of the first lane that finds a route.
    for (int out = 0; out < NUM_PORTS; out++)
      for (int vc = 0; vc < NUM_VC; vc++)
        tested[out][vc] = 0;
    for (int setting = 1; setting <= 2; setting++) begin
      configure(node[setting], STANDARD_RINGS);
      for (int out = 0; out < NUM_PORTS; out++)
        for (int vc = 0; vc < port_vcs(out); vc++) begin
          if (tested[out][vc])
            continue;
          reaching(out, vc, inputs);
          foreach (inputs[index])
            if (inputs[index] != out || out == LOCAL) begin
              claimed_stream(inputs[index], out, vc, 0);
              tested[out][vc] = stream_waited;
              break;
            end
        end
    end
    configure(STANDARD_NODE, STANDARD_RINGS);
  endtask

  // One input streams one-flit packets into output VC W, which passes from
  // packet to packet without a free cycle. Another input holds Q for W and R
  // for a VC that a blocker keeps busy, so its VA pick asks for W only in
  // every other cycle. Q's claim must still win W within the uncontended
  // latency plus two cycles for each input that the port's round-robin may
  // put ahead of it.
  bit streaming;
  bit stream_waited;

  task automatic claimed_stream(int source, int out, int out_vc = -1, bit turn_back = 1);
    logic [63:0] stream_head;
    logic [63:0] q_head;
    logic [63:0] r_head;
    int          stream_lane = -1;
    int          stream_vc;
    int          waiter      = -1;
    int          q_lane;
    int          r_lane;
    int          blocker     = 0;
    int          q_id;
    int          limit;

    stream_waited = 0;
    for (int lane = 0; lane < port_vcs(source) && stream_lane < 0; lane++)
      if (find_any(config_regs, source, lane, out, out_vc, stream_head))
        stream_lane = lane;
    if (stream_lane < 0)
      return;
    stream_vc = int'(expect_route(source, stream_lane, stream_head).vc);

    // Waiter, its two lanes and the blocker of R's VC
    for (int step = 1; step < NUM_PORTS && blocker == 0; step++) begin
      int port = (source + step) % NUM_PORTS;
      if (port == out && out != LOCAL && !turn_back)
        continue;
      for (int lane = 0; lane < port_vcs(port) && blocker == 0; lane++) begin
        if (!find_any(config_regs, port, lane, out, stream_vc, q_head))
          continue;
        for (int other = 0; other < port_vcs(port) && blocker == 0; other++) begin
          route_t held;
          int     r_out;
          if (other == lane)
            continue;
          r_out = (out + random_range(1, NUM_PORTS - 1)) % NUM_PORTS;
          if ((r_out == port && port != LOCAL && !turn_back) ||
              !find_any(config_regs, port, other, r_out, -1, r_head))
            continue;
          held    = expect_route(port, other, r_head);
          blocker = blocker_for(port, int'(held.port), int'(held.vc), source, stream_lane,
                                turn_back);
          waiter  = port;
          q_lane  = lane;
          r_lane  = other;
        end
      end
    end
    if (blocker == 0) begin
      note($sformatf("no waiter for %s VC %0d beside a stream from %s", port_name(out),
                     stream_vc, port_name(source)));
      return;
    end
    stream_waited = 1;

    send(blocker, 2);
    wait_delivered(blocker, 2, 100, "blocker");
    void'(send_new(waiter, r_lane, r_head, 1));
    wait_cycles(8);

    streaming = 1;
    fork
      while (streaming) begin
        while (send_queue[source][stream_lane].items.size() < 4)
          void'(send_new(source, stream_lane, stream_head, 1));
        @(negedge core_clk);
      end
    join_none
    wait_cycles(24);

    q_id  = send_new(waiter, q_lane, q_head, 1);
    limit = ((waiter == LOCAL) ? 8 : 6) + 2 * NUM_PORTS;
    for (int waited = 0; waited < 4 * limit && packets[q_id].delivered == 0; waited++)
      @(negedge core_clk);
    streaming = 0;
    if (packets[q_id].delivered == 0)
      fail($sformatf("%s not sent on %s VC %0d in %0d cycles of a stream from %s",
                     packet_text(packets[q_id]), port_name(out), stream_vc, 4 * limit,
                     port_name(source)));
    else if (packets[q_id].out_cycle - packets[q_id].sent_cycle > limit)
      fail($sformatf("%s waited %0d cycles for %s VC %0d beside a stream from %s, limit %0d",
                     packet_text(packets[q_id]), packets[q_id].out_cycle -
                     packets[q_id].sent_cycle, port_name(out), stream_vc, port_name(source),
                     limit));
    note($sformatf("%s from %s to %s VC %0d beside a stream from %s: %0d cycles",
                   packet_text(packets[q_id]), port_name(waiter), port_name(out), stream_vc,
                   port_name(source), packets[q_id].out_cycle - packets[q_id].sent_cycle));
    wait_cycles(2);
    send(blocker);
    wait_idle(600);
  endtask

  // ==========================================================================
  // Run: early_alloc
  // ==========================================================================
  // One input lane through the early allocation rule, self-handoff and a
  // queue of normal and dropped packets behind a busy output VC. The X+
  // neighbour is failed, so that heads for it can be dropped.
  task automatic lane_pipeline(int port, int lane);
    int          blocked = 0;
    int          behind  = 0;
    int          other;
    int          blocker;
    int          first;
    int          ids [$];
    logic [63:0] head;

    // P0's tail waits for a credit with Q0 behind; R must take Q0's VC
    for (int attempt = 0; attempt < 40 && blocked == 0; attempt++)
      blocked = packet_on(port, lane, random_range(0, NUM_PORTS - 1), -1, 9);
    for (int attempt = 0; attempt < 40 && behind == 0 && blocked != 0; attempt++) begin
      int out = random_range(0, NUM_PORTS - 1);
      if (out != int'(packets[blocked].expected.port))
        behind = packet_on(port, lane, out, -1, 1);
    end
    if (blocked == 0 || behind == 0) begin
      fail($sformatf("no packets for %s VC %0d", port_name(port), lane));
      return;
    end
    other = packet_from_other(port, int'(packets[behind].expected.port),
                              int'(packets[behind].expected.vc), 1);
    receive_hold[packets[blocked].expected.port][packets[blocked].expected.vc] = 1;
    send(blocked);
    send(behind);
    wait_delivered(blocked, CREDITS, 100, "P0");
    wait_cycles(10);
    if (other != 0) begin
      send(other);
      wait_delivered(other, 1, 40, "R while P0's tail waits for credit ahead of Q0");
    end
    if (packets[blocked].delivered != CREDITS || packets[behind].delivered != 0)
      fail($sformatf("%s VC %0d: P0 sent %0d flits on %0d credits, Q0 %0d", port_name(port),
                     lane, packets[blocked].delivered, CREDITS, packets[behind].delivered));
    release_all();
    wait_idle(400);
    if (packets[behind].out_cycle != packets[blocked].done_cycle + 1)
      fail($sformatf("%s VC %0d: Q0 left %0d cycles after P0's tail, not in the next cycle",
                     port_name(port), lane, packets[behind].out_cycle -
                     packets[blocked].done_cycle));

    // Self-handoff
    first = packet_on(port, lane, random_range(0, NUM_PORTS - 1), -1, 1);
    if (first != 0) begin
      ids.push_back(first);
      for (int index = 1; index < 4; index++)
        ids.push_back(packet_on(port, lane, int'(packets[first].expected.port),
                                int'(packets[first].expected.vc), 1));
      foreach (ids[index])
        send(ids[index]);
      wait_idle(300);
      for (int index = 1; index < ids.size(); index++)
        if (packets[ids[index]].out_cycle != packets[ids[index - 1]].out_cycle + 1)
          fail($sformatf("%s VC %0d: one-flit packets %0d cycles apart", port_name(port), lane,
                         packets[ids[index]].out_cycle - packets[ids[index - 1]].out_cycle));
    end

    tail_contention(port, lane);
    early_behind_wait(port, lane);

    // Normal and dropped packets queued behind a busy output VC
    if (port == LOCAL || first == 0)
      return;
    blocker = packet_from_other(port, int'(packets[first].expected.port),
                                int'(packets[first].expected.vc), 3);
    if (blocker == 0)
      return;
    send(blocker, 2);
    wait_delivered(blocker, 2, 100, "blocker");
    for (int index = 0; index < 6; index++) begin
      if (index == 0 || index == 2 || index == 5)
        send(packet_on(port, lane, int'(packets[first].expected.port),
                       int'(packets[first].expected.vc), 1 + index % 2));
      else if (find_drop(config_regs, port, lane, head))
        void'(send_new(port, lane, head, index));
    end
    wait_cycles(16);
    send(blocker);
    wait_idle(400);
  endtask

  // A stream from another input shares output X with a packet on the lane,
  // so the lane's flits leave every other cycle and queue up. The head
  // behind the tail is then allocated while the tail waits for its turn at
  // X, and must still take its own route. Two trials spread the heads over
  // the outputs. In a third, streams from two inputs leave the lane every
  // third cycle at X, so that the tail still waits after the head behind
  // it has been allocated.
  task automatic tail_contention(int port, int lane);
    for (int trial = 0; trial < 3; trial++) begin
      int          wanted = (trial == 2) ? 2 : 1;
      int          first  = 0;
      int          out_x  = -1;
      int          out_y  = -1;
      int          sources [$];
      int          lanes [$];
      logic [63:0] heads [$];
      logic [63:0] head_x;
      logic [63:0] head_y;

      for (int step = 0; step < NUM_PORTS && out_y < 0; step++) begin
        int out = (port + lane + trial + step) % NUM_PORTS;
        if (find_any(config_regs, port, lane, out, -1, head_y))
          out_y = out;
      end

      // Output X and streams on other output VCs of X, from different
      // inputs. The third trial tries other outputs until two streams fit.
      for (int attempt = 0; attempt < 40 && out_y >= 0 && sources.size() < wanted; attempt++) begin
        int out = random_range(0, NUM_PORTS - 1);
        int taken [$];
        if (out == out_y || !find_any(config_regs, port, lane, out, -1, head_x))
          continue;
        out_x = out;
        sources.delete();
        lanes.delete();
        heads.delete();
        taken.delete();
        taken.push_back(int'(expect_route(port, lane, head_x).vc));
        for (int step = 1; step < NUM_PORTS && sources.size() < wanted; step++) begin
          int source = (port + step) % NUM_PORTS;
          for (int other = 0; other < port_vcs(source); other++) begin
            logic [63:0] head;
            if (find_any(config_regs, source, other, out_x, -1, head) &&
                !(int'(expect_route(source, other, head).vc) inside {taken})) begin
              taken.push_back(int'(expect_route(source, other, head).vc));
              sources.push_back(source);
              lanes.push_back(other);
              heads.push_back(head);
              break;
            end
          end
        end
        if (trial < 2)
          break;
      end
      if (out_x < 0) begin
        fail($sformatf("no outputs for a tail contention trial on %s VC %0d", port_name(port),
                       lane));
        return;
      end

      first = create(port, lane, head_x, 4);
      note($sformatf("%s VC %0d: tail contention at %s with %0d streams, then a head for %s",
                     port_name(port), lane, port_name(out_x), sources.size(), port_name(out_y)));
      foreach (sources[index])
        void'(send_new(sources[index], lanes[index], heads[index], 16));
      wait_cycles(2);
      send(first);
      void'(send_new(port, lane, head_y, 1));
      wait_idle(300);
    end
  endtask

  // A blocker packet from an input other than the port, on any lane but one
  function automatic int blocker_for(int port, int out, int out_vc, int skip_port,
                                     int skip_lane, bit turn_back = 1);
    for (int step = 1; step < NUM_PORTS; step++) begin
      int source = (port + step) % NUM_PORTS;
      for (int lane = 0; lane < port_vcs(source); lane++) begin
        int id;
        if ((source == skip_port && lane == skip_lane) ||
            (source == out && out != LOCAL && !turn_back))
          continue;
        id = packet_on(source, lane, out, out_vc, 3);
        if (id != 0)
          return id;
      end
    end
    return 0;
  endfunction

  // A one-flit packet P waits on the lane for a busy output VC, with the
  // head of Q behind it asking for another busy VC. A packet on another
  // lane of the port passes meanwhile. Once P's VC is free, P leaves and Q
  // must go on waiting for its own.
  task automatic early_behind_wait(int port, int lane);
    int ids [3]     = '{0, 0, 0};
    int blocker [2] = '{0, 0};
    int outs [3]    = '{-1, -1, -1};
    int other_lane  = (lane + random_range(1, port_vcs(port) - 1)) % port_vcs(port);

    for (int attempt = 0; attempt < 40 && ids[0] == 0; attempt++) begin
      outs[0] = random_range(0, NUM_PORTS - 1);
      ids[0]  = packet_on(port, lane, outs[0], -1, 1);
    end
    for (int attempt = 0; attempt < 40 && ids[0] != 0 && ids[1] == 0; attempt++) begin
      outs[1] = random_range(0, NUM_PORTS - 1);
      if (outs[1] != outs[0])
        ids[1] = packet_on(port, lane, outs[1], -1, 2);
    end
    for (int attempt = 0; attempt < 40 && ids[1] != 0 && ids[2] == 0; attempt++) begin
      outs[2] = random_range(0, NUM_PORTS - 1);
      if (outs[2] != outs[0] && outs[2] != outs[1])
        ids[2] = packet_on(port, other_lane, outs[2], -1, 1);
    end
    if (ids[2] != 0)
      blocker[0] = blocker_for(port, outs[0], int'(packets[ids[0]].expected.vc), -1, -1);
    if (blocker[0] != 0)
      blocker[1] = blocker_for(port, outs[1], int'(packets[ids[1]].expected.vc),
                               packets[blocker[0]].in_port, packets[blocker[0]].in_vc);
    if (blocker[1] == 0) begin
      foreach (ids[index])
        if (ids[index] != 0)
          send(ids[index]);
      foreach (blocker[index])
        if (blocker[index] != 0)
          send(blocker[index]);
      wait_idle(300);
      return;
    end

    // Both output VCs held, then the pair queued behind
    foreach (blocker[index])
      send(blocker[index], 2);
    foreach (blocker[index])
      wait_delivered(blocker[index], 2, 100, "blocker");
    note($sformatf("%s VC %0d: %s waits for %s VC %0d, %s behind it for %s VC %0d",
                   port_name(port), lane, packet_text(packets[ids[0]]), port_name(outs[0]),
                   packets[ids[0]].expected.vc, packet_text(packets[ids[1]]), port_name(outs[1]),
                   packets[ids[1]].expected.vc));
    send(ids[0]);
    send(ids[1]);
    wait_cycles(4);
    send(ids[2]);
    wait_delivered(ids[2], 1, 40, "packet on another lane");
    wait_cycles(4);

    send(blocker[0]);
    wait_delivered(ids[0], 1, 40, "one-flit packet once its output VC was free");
    wait_cycles(12);
    if (packets[ids[1]].delivered != 0)
      fail($sformatf("%s took busy %s VC %0d behind a one-flit packet",
                     packet_text(packets[ids[1]]), port_name(outs[1]),
                     packets[ids[1]].expected.vc));
    send(blocker[1]);
    wait_idle(400);
  endtask

  task automatic run_early_alloc();
    int first;
    int blocked;
    int behind;
    int other;
    int blocker;
    int stream_ids [$];

    standard_setup();

    // P0's tail waits for a credit with Q0 behind it; R must take Q0's VC
    blocked = packet_on(PORT_XN, 0, PORT_XP, 0, 9);
    behind  = packet_on(PORT_XN, 0, PORT_YP, 0, 1);
    other   = packet_on(PORT_ZN, 0, PORT_YP, 0, 1);
    receive_hold[PORT_XP][0] = 1;
    send(blocked);
    send(behind);
    wait_delivered(blocked, CREDITS, 100, "P0");
    wait_cycles(12);
    send(other);
    wait_delivered(other, 1, 40, "R while P0's tail waits for credit behind Q0");
    if (packets[blocked].delivered != CREDITS)
      fail($sformatf("P0 sent %0d flits on %0d credits", packets[blocked].delivered, CREDITS));
    if (packets[behind].delivered != 0)
      fail("Q0 left before the tail ahead of it");
    note($sformatf("R left at cycle %0d with P0's tail held", packets[other].out_cycle));
    release_all();
    wait_idle();
    if (packets[behind].out_cycle <= packets[other].out_cycle)
      fail("Q0 took its output VC before R");

    // Back-to-back one-flit packets hand the VC over each cycle
    first = next_id;
    for (int index = 0; index < CREDITS; index++) begin
      int id = packet_to(PORT_YP, PORT_ZP, 4, 1);
      send(id);
    end
    wait_idle();
    for (int id = first + 1; id < first + CREDITS; id++)
      if (packets[id].out_cycle != packets[id - 1].out_cycle + 1)
        fail($sformatf("one-flit packets %0d and %0d left %0d cycles apart", id - 1, id,
                       packets[id].out_cycle - packets[id - 1].out_cycle));

    // The handoff yields to another input waiting for the same VC
    take_vc(PORT_A, PORT_ZP, 4, blocker);
    stream_ids.delete();
    for (int index = 0; index < 3; index++) begin
      stream_ids.push_back(packet_to(PORT_YP, PORT_ZP, 4, 1));
      send(stream_ids[index]);
    end
    other = packet_to(PORT_BN, PORT_ZP, 4, 1);
    send(other);
    wait_cycles(20);
    send(blocker);
    wait_idle();
    if (packets[other].out_cycle > packets[stream_ids[1]].out_cycle)
      fail($sformatf("%s waited behind two handoffs", packet_text(packets[other])));

    // The same while the stream is already flowing
    stream_ids.delete();
    for (int index = 0; index < CREDITS; index++) begin
      stream_ids.push_back(packet_to(PORT_YP, PORT_ZP, 4, 1));
      send(stream_ids[index]);
    end
    wait_delivered(stream_ids[0], 1, 40, "handoff stream");
    other = packet_to(PORT_BN, PORT_ZP, 4, 1);
    send(other);
    wait_idle();
    note($sformatf("competitor left at cycle %0d, stream ended at %0d", packets[other].out_cycle,
                   packets[stream_ids[CREDITS - 1]].out_cycle));
    if (packets[other].out_cycle > packets[stream_ids[CREDITS - 1]].out_cycle)
      fail($sformatf("%s waited for a whole stream of handoffs", packet_text(packets[other])));

    // The same rules on every input lane
    configure(STANDARD_NODE, STANDARD_RINGS, 32'h10);
    for (int port = 0; port < NUM_PORTS; port++)
      for (int lane = 0; lane < port_vcs(port); lane++)
        lane_pipeline(port, lane);
  endtask

  // ==========================================================================
  // Run: detour
  // ==========================================================================

  // Node (3,1,1) a0 b1 c0 on rings of 8, 4, 3 and 4. Neighbours: X 4 and 2,
  // Y 2 and 0, Z 2 and 0, B 2 and 0, A partner a1 (mesh bit 9), C partner
  // c1 (mesh bit 17). Injected heads get their hints from translation.
  function automatic void detour_cases();
    logic [31:0] node = STANDARD_NODE;
    logic [31:0] end_x = coord_word(7, 1, 1, 0, 1, 0);
    logic [31:0] moved = coord_word(5, 1, 1, 1, 1, 0);
    route_cases.delete();
    add_case("step on A, A differs", node, LOCAL, 0, link_head(5,1,1,1,1,0, 0,0,0,0, 0,0,0,0),
             'h10, 0, 0, 0, 0, PORT_A, 2, 3'b110);
    add_case("step on C, C differs", node, LOCAL, 0, link_head(5,1,1,0,1,1, 0,0,0,0, 0,0,0,0),
             'h10, 0, 0, 0, 0, PORT_C, 2, 3'b110);
    add_case("step on A to be undone", node, LOCAL, 1, link_head(5,1,1,0,1,0, 0,0,0,0, 1,0,0,0),
             'h10, 0, 0, 0, 0, PORT_A, 6, 3'b110);
    add_case("step on C, A partner failed", node, LOCAL, 1,
             link_head(5,1,1,1,1,0, 0,0,0,0, 1,0,0,0), 'h10, 0, 0, 'h200, 0, PORT_C, 6, 3'b110);
    add_case("no step possible", node, LOCAL, 0, link_head(5,1,1,0,1,0, 0,0,0,0, 0,0,0,0),
             'h10, 0, 0, 'h20200, 1, 0, 0, 0);
    add_case("second step", node, PORT_A, 2, link_head(5,1,1,0,1,0, 0,0,0,0, 0,0,1,1),
             'h10, 0, 0, 0, 1, 0, 0, 0);
    add_case("failed destination", node, LOCAL, 0, link_head(4,1,1,0,1,0, 0,0,0,0, 0,0,0,0),
             'h10, 0, 0, 0, 1, 0, 0, 0);
    add_case("failed neighbour beyond which A differs", node, LOCAL, 0,
             link_head(4,1,1,1,1,0, 0,0,0,0, 0,0,0,0), 'h10, 0, 0, 0, 0, PORT_A, 2, 3'b110);
    add_case("X- failed, step on C", node, LOCAL, 0, link_head(1,1,1,0,1,1, 1,0,0,0, 0,0,0,0),
             'h4, 0, 0, 0, 0, PORT_C, 2, 3'b110);
    add_case("X- failed destination", node, LOCAL, 0, link_head(2,1,1,0,1,0, 1,0,0,0, 0,0,0,0),
             'h4, 0, 0, 0, 1, 0, 0, 0);
    add_case("Y+ failed, step on A", node, PORT_XN, 0, link_head(3,3,1,0,1,0, 0,0,0,0, 0,0,0,0),
             0, 'h4, 0, 0, 0, PORT_A, 2, 3'b110);
    add_case("Y- failed destination", node, PORT_XP, 4, link_head(3,0,1,0,1,0, 0,1,0,0, 1,0,0,0),
             0, 'h1, 0, 0, 1, 0, 0, 0);
    add_case("Z+ failed, step on A", node, LOCAL, 1, link_head(3,1,2,1,1,1, 0,0,0,0, 1,0,0,0),
             0, 0, 'h4, 0, 0, PORT_A, 6, 3'b110);
    add_case("Z- failed, step on C, dl cleared", node, PORT_YP, 1,
             link_head(3,1,0,0,1,1, 0,0,1,0, 0,1,0,0), 0, 0, 'h1, 0, 0, PORT_C, 2, 3'b110);
    add_case("B+ failed destination", node, PORT_ZN, 0, link_head(3,1,1,0,2,0, 0,0,0,0, 0,0,0,0),
             0, 0, 0, 'h4, 1, 0, 0, 0);
    add_case("B- failed, step on A", node, PORT_ZP, 4, link_head(3,1,1,1,0,0, 0,0,0,1, 1,0,0,0),
             0, 0, 0, 'h1, 0, PORT_A, 6, 3'b110);
    add_case("A hop failed, step on C", node, LOCAL, 0, link_head(3,1,1,1,1,1, 0,0,0,0, 0,0,0,0),
             0, 0, 0, 'h200, 0, PORT_C, 2, 3'b110);
    add_case("A hop failed, last hop", node, LOCAL, 0, link_head(3,1,1,1,1,0, 0,0,0,0, 0,0,0,0),
             0, 0, 0, 'h200, 1, 0, 0, 0);
    add_case("C hop failed", node, PORT_A, 0, link_head(3,1,1,0,1,1, 0,0,0,0, 0,0,0,0),
             0, 0, 0, 'h20000, 1, 0, 0, 0);
    add_case("detour ring hop", node, PORT_A, 2, link_head(5,1,1,0,1,0, 0,0,0,0, 0,0,1,1),
             0, 0, 0, 0, 0, PORT_XP, 2, 3'b110);
    add_case("detour wraparound hop", end_x, PORT_A, 6, link_head(1,1,1,0,1,0, 0,0,0,0, 1,0,1,1),
             0, 0, 0, 0, 0, PORT_XP, 7, 3'b111);
    add_case("detour after the dateline", node, PORT_XN, 3,
             link_head(5,1,1,0,1,0, 0,0,0,0, 0,1,1,1), 0, 0, 0, 0, 0, PORT_XP, 3, 3'b111);
    add_case("detour turns to Y", node, PORT_XN, 3, link_head(3,2,1,0,1,0, 0,0,0,0, 0,1,1,1),
             0, 0, 0, 0, 0, PORT_YP, 2, 3'b110);
    add_case("A stage after a detour", node, PORT_XN, 2, link_head(3,1,1,1,1,0, 0,0,0,0, 0,0,1,1),
             0, 0, 0, 0, 0, PORT_A, 0, 3'b100);
    add_case("undo of a step on A", moved, PORT_XN, 2, link_head(5,1,1,0,1,0, 0,0,0,0, 0,0,1,1),
             0, 0, 0, 0, 0, PORT_A, 0, 3'b100);
    add_case("C stage after a detour", node, PORT_A, 6, link_head(3,1,1,0,1,1, 0,0,0,0, 1,0,1,1),
             0, 0, 0, 0, 0, PORT_C, 4, 3'b100);
    add_case("ejection after a step", node, PORT_C, 4, link_head(3,1,1,0,1,0, 0,0,0,0, 1,0,0,1),
             0, 0, 0, 0, 0, LOCAL, 1, 3'b100);
    last_hop_cases();
  endfunction

  // A failed neighbour that is the destination drops the packet (interface,
  // Failed nodes). With the X+, X-, Y- and B+ cases above, which start
  // inside their rings, there is one such case for each direction of each
  // ring, from inside the ring and across its wraparound, so that every
  // neighbour coordinate that route computation forms is compared with a
  // destination. Each head differs from the node on its ring axis alone, so
  // that the hop is the last one.
  function automatic void last_hop_cases();
    logic [31:0] x_first = coord_word(0, 1, 1, 0, 1, 0);
    logic [31:0] x_last  = coord_word(7, 1, 1, 0, 1, 0);
    logic [31:0] y_first = coord_word(3, 0, 1, 0, 1, 0);
    logic [31:0] y_last  = coord_word(3, 3, 1, 0, 1, 0);
    logic [31:0] z_first = coord_word(3, 1, 0, 0, 1, 0);
    logic [31:0] z_last  = coord_word(3, 1, 2, 0, 1, 0);
    logic [31:0] b_first = coord_word(3, 1, 1, 0, 0, 0);
    logic [31:0] b_last  = coord_word(3, 1, 1, 0, 3, 0);
    add_case("Y+ failed destination", STANDARD_NODE, PORT_XN, 0,
             link_head(3,2,1,0,1,0, 0,0,0,0, 0,0,0,0), 0, 'h4, 0, 0, 1, 0, 0, 0);
    add_case("Z+ failed destination", STANDARD_NODE, PORT_YP, 0,
             link_head(3,1,2,0,1,0, 0,0,0,0, 0,0,0,0), 0, 0, 'h4, 0, 1, 0, 0, 0);
    add_case("Z- failed destination", STANDARD_NODE, PORT_YP, 0,
             link_head(3,1,0,0,1,0, 0,0,1,0, 0,0,0,0), 0, 0, 'h1, 0, 1, 0, 0, 0);
    add_case("B- failed destination", STANDARD_NODE, PORT_ZN, 0,
             link_head(3,1,1,0,0,0, 0,0,0,1, 0,0,0,0), 0, 0, 0, 'h1, 1, 0, 0, 0);
    add_case("X+ failed destination across the wraparound", x_last, PORT_XN, 0,
             link_head(0,1,1,0,1,0, 0,0,0,0, 0,0,0,0), 'h1, 0, 0, 0, 1, 0, 0, 0);
    add_case("X- failed destination across the wraparound", x_first, PORT_XP, 0,
             link_head(7,1,1,0,1,0, 1,0,0,0, 0,0,0,0), 'h80, 0, 0, 0, 1, 0, 0, 0);
    add_case("Y+ failed destination across the wraparound", y_last, PORT_XN, 0,
             link_head(3,0,1,0,1,0, 0,0,0,0, 0,0,0,0), 0, 'h1, 0, 0, 1, 0, 0, 0);
    add_case("Y- failed destination across the wraparound", y_first, PORT_XN, 0,
             link_head(3,3,1,0,1,0, 0,1,0,0, 0,0,0,0), 0, 'h8, 0, 0, 1, 0, 0, 0);
    add_case("Z+ failed destination across the wraparound", z_last, PORT_YP, 0,
             link_head(3,1,0,0,1,0, 0,0,0,0, 0,0,0,0), 0, 0, 'h1, 0, 1, 0, 0, 0);
    add_case("Z- failed destination across the wraparound", z_first, PORT_YP, 0,
             link_head(3,1,2,0,1,0, 0,0,1,0, 0,0,0,0), 0, 0, 'h4, 0, 1, 0, 0, 0);
    add_case("B+ failed destination across the wraparound", b_last, PORT_ZN, 0,
             link_head(3,1,1,0,0,0, 0,0,0,0, 0,0,0,0), 0, 0, 0, 'h1, 1, 0, 0, 0);
    add_case("B- failed destination across the wraparound", b_first, PORT_ZN, 0,
             link_head(3,1,1,0,3,0, 0,0,0,1, 0,0,0,0), 0, 0, 0, 'h8, 1, 0, 0, 0);
  endfunction

  // Sends each case through the router after checking the model against it
  task automatic run_cases(logic [31:0] rings);
    foreach (route_cases[index]) begin
      route_case_c entry = route_cases[index];
      logic [63:0] flit  = entry.head;
      route_t      model;
      configure(entry.node, rings, entry.fault[0], entry.fault[1], entry.fault[2],
                entry.fault[3]);
      if (entry.in_port == LOCAL && !logical_head(entry.head, flit)) begin
        fail($sformatf("case %s: no map entries for its destination", entry.name));
        continue;
      end
      model = (entry.in_port == LOCAL) ? route(config_regs, LOCAL,
                                               translated(config_regs, flit, entry.in_vc))
                                       : route(config_regs, entry.in_port, flit);
      if (model.drop != entry.drop || (!entry.drop && (int'(model.port) != entry.port ||
          int'(model.vc) != entry.vc || model.head[26:24] != entry.state)))
        fail($sformatf("case %s: model gives %s", entry.name, route_text(model)));
      note($sformatf("case %s: %s", entry.name, route_text(model)));
      void'(send_new(entry.in_port, entry.in_vc, flit, 3));
      wait_idle(300);
    end
  endtask

  // --------------------------------------------------------------------------
  // Paths through a small network with failed nodes
  // --------------------------------------------------------------------------
  // Nodes lie on an X ring of four with A and C partners. Each path is walked
  // with the model, and the router is then set up as every node on the way
  // and given the heads that reach that node.
  task automatic run_walks(logic [31:0] nodes [$]);
    bit loaded = 0;
    foreach (nodes[index]) begin
      registers_t regs  = walk_registers(nodes[index]);
      bit         found = 0;
      foreach (walk_visits[visit])
        if (walk_visits[visit].node == nodes[index])
          found = 1;
      if (!found)
        continue;
      configure(nodes[index], WALK_RINGS, regs.fault_x, 0, 0, regs.fault_mesh);
      if (!loaded)
        load_maps(8);
      loaded = 1;
      foreach (walk_visits[visit]) begin
        route_case_c entry = walk_visits[visit];
        logic [63:0] flit  = entry.head;
        if (entry.node != nodes[index])
          continue;
        if (entry.in_port == LOCAL && !logical_head(entry.head, flit)) begin
          fail($sformatf("%s: no map entries for %h", entry.name, entry.head));
          continue;
        end
        void'(send_new(entry.in_port, entry.in_vc, flit, 2));
      end
      wait_idle(600);
    end
  endtask

  // --------------------------------------------------------------------------
  // Configuration writes against route computation
  // --------------------------------------------------------------------------
  // Edges of a register write, counted from the axi_clk edge of its
  // handshake, and the core cycle after the performing edge from which
  // route computation sees it. A link head driven onto the rx pins at edge D
  // reaches route computation in the cycle that ends at edge D + 2.
  localparam int WRITE_PERFORMED = 1;
  localparam int WRITE_ANSWERED  = 2;
  localparam int WRITE_EFFECT    = 2;
  localparam int ROUTE_EDGE      = 2;

  int timing_race = 100;

  task automatic write_against_head(string name, logic [15:0] address, logic [31:0] value,
                                    int in_port, int in_vc, logic [63:0] head, int rc_cycle);
    registers_t old_regs  = config_regs;
    registers_t new_regs  = config_write(config_regs, address, value, 4'hF);
    route_t     old_route = route(old_regs, in_port, head);
    route_t     new_route = route(new_regs, in_port, head);
    bit         sees_new  = (rc_cycle >= WRITE_EFFECT);
    route_t     wanted    = sees_new ? new_route : old_route;
    longint     handshake;
    longint     answered;
    longint     drive_edge;
    logic [1:0] response;
    bit         done;
    int         id;

    if (old_route.drop || new_route.drop || old_route.port == new_route.port) begin
      fail($sformatf("%s write of %h: model gives %s before and %s after", name, value,
                     route_text(old_route), route_text(new_route)));
      return;
    end
    wait_idle(300);

    // Handshake, then the head at its edge while the response is watched
    u_axi.start_write(address, value, 4'hF);
    do @(negedge core_clk);
    while (!(axi_clk === 1'b0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid &&
             s_axi_wready));
    handshake  = cycle + 1;
    drive_edge = handshake + WRITE_PERFORMED + rc_cycle - ROUTE_EDGE;
    fork
      begin
        answered = -1;
        for (int waited = 0; waited < 100 && answered < 0; waited++) begin
          @(negedge core_clk);
          if (s_axi_bvalid === 1'b1)
            answered = cycle;
        end
      end
      begin
        while (cycle < drive_edge - 1)
          @(negedge core_clk);
        @(posedge core_clk);
        #(period_ns / 4.0);
        config_regs = sees_new ? new_regs : old_regs;
        id = create(in_port, in_vc, head, 1);
        allow_other(id, route(sees_new ? old_regs : new_regs, in_port, packets[id].flit[0]),
                    timing_race++);
        send(id);
      end
    join
    u_axi.finish_write(response, done);
    config_regs = new_regs;
    if (!done || response !== reg_response(address))
      fail($sformatf("%s write of %h answered %b", name, value, response));
    wait_delivered(id, 1, 100, name);

    // Judged at the pins
    if (answered != handshake + WRITE_ANSWERED)
      fail($sformatf("%s write of %h: handshake at edge %0d, s_axi_bvalid at %0d, expected %0d",
                     name, value, handshake, answered, handshake + WRITE_ANSWERED));
    if (packets[id].sent_cycle != drive_edge)
      fail($sformatf("%s write of %h: head driven at edge %0d, meant for edge %0d", name, value,
                     packets[id].sent_cycle, drive_edge));
    else if (packets[id].delivered != 0 && (packets[id].out_port != int'(wanted.port) ||
             packets[id].out_vc != int'(wanted.vc)))
      fail({$sformatf("%s write of %h: handshake at edge %0d, head driven on %s at edge %0d ",
                      name, value, handshake, port_name(in_port), drive_edge),
            $sformatf("reaches route computation in cycle %0d after the write is performed ",
                      rc_cycle),
            $sformatf("and left on %s VC %0d, expected %s VC %0d (%s value)",
                      port_name(packets[id].out_port), packets[id].out_vc,
                      port_name(int'(wanted.port)), wanted.vc, sees_new ? "new" : "old")});
    note($sformatf("%s write of %h: handshake at edge %0d, head at edge %0d left on %s", name,
                   value, handshake, drive_edge, port_name(packets[id].out_port)));
  endtask

  // Both boundary cycles, in both directions of the write
  task automatic write_timing(string name, logic [15:0] address, logic [31:0] first,
                              logic [31:0] second, int in_port, logic [63:0] head);
    for (int rc_cycle = WRITE_EFFECT - 1; rc_cycle <= WRITE_EFFECT; rc_cycle++) begin
      write_against_head(name, address, second, in_port, 0, head, rc_cycle);
      write_against_head(name, address, first, in_port, 0, head, rc_cycle);
    end
  endtask

  // X+ neighbour failed: step on A. Own X of 4: ejection. X ring of four
  // with X = 0 failed: step on A.
  task automatic write_timing_cases();
    configure(STANDARD_NODE, STANDARD_RINGS);
    write_timing("FAULT_X", ADDR_FAULT_X, 32'h0, 32'h10, PORT_XN,
                 link_head(5,1,1,0,1,0, 0,0,0,0, 0,0,0,0));
    write_timing("NODE_COORD", ADDR_NODE_COORD, STANDARD_NODE, coord_word(4, 1, 1, 0, 1, 0),
                 PORT_XN, link_head(4,1,1,0,1,0, 0,0,0,0, 0,0,0,0));
    // Own B position only, so that a single field bit of every input
    // unit's copy changes
    for (int port = 0; port < NUM_LINKS; port++)
      write_timing("NODE_COORD b", ADDR_NODE_COORD, STANDARD_NODE, coord_word(3, 1, 1, 0, 0, 0),
                   port, link_head(3,1,1,0,1,0, 0,0,0,0, 0,0,0,0));
    configure(STANDARD_NODE, STANDARD_RINGS, 32'h1);
    write_timing("RING_SIZE", ADDR_RING_SIZE, STANDARD_RINGS, ring_word(4, 4, 3, 4), PORT_XN,
                 link_head(1,1,1,0,1,0, 0,0,0,0, 0,0,0,0));
    configure(STANDARD_NODE, STANDARD_RINGS);
  endtask

  task automatic run_detour();
    logic [31:0] nodes [$];
    route_t      first_hop;

    standard_setup();
    detour_cases();
    run_cases(STANDARD_RINGS);
    configure(STANDARD_NODE, STANDARD_RINGS);
    check_counters();
    write_timing_cases();
    check_counters();

    // DR-06: failed (1,a0) and (3,a1), every path between working nodes
    walk_failed.delete();
    walk_failed.push_back(walk_node(1, 0, 0));
    walk_failed.push_back(walk_node(3, 1, 0));
    walk_visits.delete();
    nodes.delete();
    for (int a = 0; a < 2; a++)
      for (int x = 0; x < 4; x++)
        if (!is_failed(walk_node(x, a, 0)))
          nodes.push_back(walk_node(x, a, 0));
    foreach (nodes[source])
      foreach (nodes[dest])
        if (source != dest)
          for (int cls = 0; cls < 2; cls++)
            walk(nodes[source], nodes[dest], cls, "DR-06");
    run_walks(nodes);

    // DR-07: failed (x1,a0,c0), from (x0,a0,c0) to (x1,a0,c1) the step is on C
    walk_failed.delete();
    walk_failed.push_back(walk_node(1, 0, 0));
    first_hop   = route(walk_registers(walk_node(0, 0, 0)), LOCAL,
                        translate(walk_registers(walk_node(0, 0, 0)), 64'h0, 1'b0,
                                  28'(walk_node(1, 0, 1)), 0, 0));
    if (first_hop.drop || int'(first_hop.port) != PORT_C)
      fail($sformatf("DR-07: model's first hop is %s", route_text(first_hop)));
    walk_visits.delete();
    for (int cls = 0; cls < 2; cls++) begin
      walk(walk_node(0, 0, 0), walk_node(1, 0, 1), cls, "DR-07");
      walk(walk_node(1, 0, 1), walk_node(0, 0, 0), cls, "DR-07");
    end
    nodes.delete();
    for (int c = 0; c < 2; c++)
      for (int a = 0; a < 2; a++)
        for (int x = 0; x < 4; x++)
          if (!is_failed(walk_node(x, a, c)))
            nodes.push_back(walk_node(x, a, c));
    run_walks(nodes);
  endtask

  // ==========================================================================
  // Run: stress
  // ==========================================================================
  // Random packets, mostly of one flit, on every input VC while receivers
  // return credits late and hold VCs for a while, so that buffers fill.
  task automatic run_stress();
    longint hold_until [NUM_PORTS][NUM_VC];

    standard_setup();
    for (int phase = 0; phase < 2; phase++) begin
      // The second phase fails the X+, Y- and B+ neighbours: heads step,
      // and some are dropped
      if (phase == 1)
        configure(STANDARD_NODE, STANDARD_RINGS, 32'h10, 32'h1, 0, 32'h4);
      for (int port = 0; port < NUM_PORTS; port++) begin
        receive_delay_max[port] = 16;
        send_gap_percent[port]  = 10;
        for (int vc = 0; vc < NUM_VC; vc++)
          hold_until[port][vc] = 0;
      end
      repeat (1500) begin
        int port = random_range(0, NUM_PORTS - 1);
        int vc   = random_range(0, port_vcs(port) - 1);
        top_up(6, 25, 10, 0, -1, 0, 10 * phase);
        if ($urandom_range(0, 99) < 5 && hold_until[port][vc] == 0) begin
          hold_until[port][vc]   = cycle + longint'(random_range(5, 40));
          receive_hold[port][vc] = 1;
        end
        for (int out = 0; out < NUM_PORTS; out++)
          for (int lane = 0; lane < NUM_VC; lane++)
            if (hold_until[out][lane] != 0 && cycle >= hold_until[out][lane]) begin
              hold_until[out][lane]   = 0;
              receive_hold[out][lane] = 0;
            end
        @(negedge core_clk);
      end
      release_all();
      wait_idle(4000);
      check_counters();
    end

    configure(STANDARD_NODE, STANDARD_RINGS);
    full_vc_drain(PORT_ZP, 3, PORT_BN, PORT_A);
    full_vc_drain(LOCAL, 1, PORT_YN, PORT_C);
  endtask

  // Eight one-flit packets fill an input VC behind a busy output VC. Once it
  // is free they must leave one per cycle.
  task automatic full_vc_drain(int port, int lane, int out, int blocker_port);
    int ids [$];
    int blocker;
    int out_vc;
    int waited = 0;

    ids.push_back(packet_on(port, lane, out, -1, 1));
    out_vc = int'(packets[ids[0]].expected.vc);
    for (int index = 1; index < CREDITS; index++)
      ids.push_back(packet_on(port, lane, out, out_vc, 1));
    take_vc(blocker_port, out, out_vc, blocker);
    foreach (ids[index])
      send(ids[index]);
    while (send_credit[port][lane] != 0 && waited < 60) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(6);
    send(blocker);
    wait_idle();
    for (int index = 1; index < CREDITS; index++)
      if (packets[ids[index]].out_cycle != packets[ids[index - 1]].out_cycle + 1)
        fail($sformatf("full %s VC %0d drained with a gap of %0d cycles after packet %0d",
                       port_name(port), lane, packets[ids[index]].out_cycle -
                       packets[ids[index - 1]].out_cycle, index));
  endtask

  // ==========================================================================
  // Run: axi_maps
  // ==========================================================================
  localparam logic [15:0] UNMAPPED [12] = '{16'h0020, 16'h003C, 16'h006C, 16'h0078, 16'h007C,
                                            16'h0100, 16'h03FC, 16'h0700, 16'h07FC, 16'h0800,
                                            16'h8404, 16'hFFFC};
  localparam logic [15:0] WRITABLE [6]  = '{ADDR_NODE_COORD, ADDR_RING_SIZE, ADDR_FAULT_X,
                                            ADDR_FAULT_Y, ADDR_FAULT_Z, ADDR_FAULT_MESH};
  localparam logic [31:0] PATTERNS [5]  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5,
                                            32'h5A5A_5A5A, 32'h0F0F_F0F0};

  task automatic check_all_registers();
    csr_check(ADDR_ID);
    csr_check(ADDR_CONTROL);
    foreach (WRITABLE[index])
      csr_check(WRITABLE[index]);
    check_counters();
  endtask

  task automatic write_with_read(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;
    bit          known;
    u_axi.start_write(address, data, 4'hF);
    u_axi.start_read(address);
    u_axi.finish_write(write_response, write_done);
    u_axi.finish_read(value, read_response, read_done);
    note_write(address, data, 4'hF);
    if (!write_done || !read_done || value !== expected_read(address, known))
      fail($sformatf("read of %h presented with a write of %h returned %h", address, data,
                     value));
  endtask

  task automatic run_axi_maps();
    check_all_registers();

    // Writable bits, strobes and ignored address bits
    foreach (WRITABLE[index])
      foreach (PATTERNS[pattern]) begin
        csr_write(WRITABLE[index], PATTERNS[pattern]);
        csr_check(WRITABLE[index]);
      end
    repeat (24) begin
      csr_write(WRITABLE[random_range(0, 5)] | 16'($urandom_range(0, 3)), $urandom,
                4'($urandom));
      csr_check(WRITABLE[random_range(0, 5)] | 16'($urandom_range(0, 3)));
    end

    // Maps are written whole whatever the strobes
    repeat (40) begin
      int map   = random_range(0, 2);
      int entry = ($urandom_range(0, 3) == 0) ? 63 * random_range(0, 1) : random_range(0, 63);
      csr_write(map_address(map, entry) | 16'($urandom_range(0, 3)), $urandom, 4'($urandom));
      csr_check(map_address(map, entry));
    end

    // Read-only and unmapped addresses change nothing
    csr_write(ADDR_ID, $urandom);
    csr_write(ADDR_FLITS_OUT + 16'(4 * random_range(0, 10)), $urandom);
    csr_write(ADDR_DROPPED, $urandom);
    csr_write(ADDR_ORPHANS, $urandom);
    foreach (UNMAPPED[index]) begin
      csr_write(UNMAPPED[index], $urandom);
      csr_check(UNMAPPED[index]);
    end
    check_all_registers();
    for (int map = 0; map < 3; map++)
      for (int entry = 0; entry < MAP_DEPTH; entry++)
        if (map_known[map][entry] && (entry == 0 || entry == 1 || entry == 63))
          csr_check(map_address(map, entry));

    // Responses held back by the master
    u_axi.b_delay = 3;
    u_axi.r_delay = 5;
    csr_write(ADDR_FAULT_Z, $urandom);
    csr_check(ADDR_FAULT_Z);
    csr_check(map_address(1, 1));
    u_axi.b_delay = 0;
    u_axi.r_delay = 0;

    // A write and a read presented together: the write goes first
    write_with_read(ADDR_FAULT_Y, 32'h1234_5678);
    write_with_read(map_address(2, 9), 32'h0ABC_DEF1);

    // Counters and CONTROL
    standard_setup();
    top_up(3, 30, 6, 0);
    wait_idle();
    check_counters();
    csr_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    check_counters();
    csr_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_counters();
    csr_write(ADDR_CONTROL, 32'h0000_0001);
    check_all_registers();
    clear_during_traffic();
    counting_reads();
    counter_carries();

    // Translation, with ties on even rings
    translation_pass(coord_word(3, 2, 1, 1, 2, 0), ring_word(8, 6, 4, 4));
    translation_pass(coord_word(6, 0, 2, 0, 1, 1), ring_word(7, 5, 3, 3));
    translation_pass(coord_word(31, 17, 0, 1, 3, 1), ring_word(32, 32, 32, 4));
    translation_pass(coord_word(0, 3, 4, 0, 0, 0), ring_word(2, 4, 5, 2));

    // Map accesses against continuous injection
    standard_setup();
    map_race();
    map_read_bound();
  endtask

  // CONTROL written while one port sends every cycle. The count read later
  // must match a clear at one edge between the write's acceptance and its
  // response, allowing two edges between the count and the pins.
  task automatic clear_during_traffic();
    longint      seen [longint];
    longint      accepted;
    longint      answered;
    longint      total;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    bit          matched = 0;

    repeat (200)
      send(packet_on(PORT_XN, 0, PORT_XP, -1, 1));
    wait_cycles(40);
    u_axi.start_write(ADDR_CONTROL, 32'h1, 4'hF);
    while (u_axi.writes_completed != u_axi.writes_posted) begin
      seen[cycle] = receive_count[PORT_XP];
      @(negedge core_clk);
    end
    seen[cycle] = receive_count[PORT_XP];
    u_axi.finish_write(response, done);
    accepted = u_axi.write_accepted;
    answered = cycle;
    wait_idle();

    csr_read(ADDR_FLITS_OUT + 16'(4 * PORT_XP), value);
    total = receive_count[PORT_XP];
    for (longint edge_cycle = accepted - 1; edge_cycle <= answered + 3; edge_cycle++)
      if (seen.exists(edge_cycle) && longint'(value) == total - seen[edge_cycle])
        matched = 1;
    note($sformatf("clear accepted at %0d, answered at %0d, count %0d of %0d", accepted,
                   answered, value, total));
    if (!done || !matched)
      fail($sformatf("FLITS_OUT[xp] reads %0d after a clear during traffic", value));
    clear_counts();
    counted_flits[PORT_XP] = value;
  endtask

  // Random map words within the rings, the first entries placing the
  // destination on the own node, half a ring away and just past half.
  function automatic logic [18:0] map_fields(int map, int entry);
    int own [6];
    int size [6];
    int pick [6];
    for (int axis = AXIS_X; axis <= AXIS_C; axis++) begin
      own[axis]  = own_coord(config_regs, axis);
      size[axis] = axis_size(config_regs, axis);
      case (entry)
        0:       pick[axis] = own[axis];
        1:       pick[axis] = (own[axis] + size[axis] / 2) % size[axis];
        2:       pick[axis] = (own[axis] + (size[axis] + 1) / 2) % size[axis];
        default: pick[axis] = random_range(0, size[axis] - 1);
      endcase
    end
    case (map)
      0:       return 19'(pick[AXIS_X]);
      1:       return {1'b0, 2'(pick[AXIS_B]), 1'b0, 5'd0, 5'(pick[AXIS_Y]), 5'd0};
      default: return {1'(pick[AXIS_C]), 2'd0, 1'(pick[AXIS_A]), 5'(pick[AXIS_Z]), 10'd0};
    endcase
  endfunction

  task automatic translation_pass(logic [31:0] node, logic [31:0] rings);
    configure(node, rings);
    for (int map = 0; map < 3; map++)
      for (int entry = 0; entry < 16; entry++)
        csr_write(map_address(map, entry), {13'($urandom), map_fields(map, entry)});
    repeat (48)
      void'(send_new(LOCAL, random_range(0, 1),
                     {$urandom, 5'($urandom), 9'($urandom), 6'($urandom_range(0, 15)),
                      6'($urandom_range(0, 15)), 6'($urandom_range(0, 15))},
                     random_range(1, 2)));
    wait_idle();
  endtask

  // A map word rewritten while every cycle brings a head that reads it:
  // heads see the old word, then the new one, never the old one again.
  task automatic map_race();
    logic [63:0] flit;
    logic [27:0] word;
    int          entry;
    int          ids [$];
    int          took_new = 0;

    if (!logical_head(link_head(5, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0), flit)) begin
      fail("no map entries for the race");
      return;
    end
    entry = int'(flit[5:0]);
    word  = {map_word[0][entry][27:19], 14'd0, 5'd1};
    for (int index = 0; index < 150; index++) begin
      int id = create(LOCAL, 0, flit, 1);
      allow_other(id, reference(config_regs, LOCAL, packets[id].flit[0], 3'd0, word,
                                map_word[1][int'(flit[11:6])], map_word[2][int'(flit[17:12])]),
                  1);
      send(id);
      ids.push_back(id);
    end
    wait_cycles(50);
    csr_write(map_address(0, entry), {4'd0, word});
    wait_idle();
    foreach (ids[index])
      took_new += packets[ids[index]].took_other;
    note($sformatf("map race: %0d heads saw the old word, %0d the new", ids.size() - took_new,
                   took_new));
    if (took_new == 0 || took_new == ids.size())
      fail($sformatf("map write met no head stream (%0d of %0d saw the new word)", took_new,
                     ids.size()));
  endtask

  // FLITS_OUT[xp] read again and again while xp sends every cycle. Each
  // value must lie between the flits seen at the pins when the read was
  // accepted and two cycles after it was answered.
  task automatic counting_reads();
    longint      seen [longint];
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    csr_write(ADDR_CONTROL, 32'h1);
    repeat (400)
      send(packet_on(PORT_XN, 0, PORT_XP, -1, 1));
    repeat (40) begin
      wait_cycles(random_range(0, 3));
      u_axi.start_read(ADDR_FLITS_OUT + 16'(4 * PORT_XP));
      while (u_axi.reads_completed != u_axi.reads_posted) begin
        seen[cycle] = counted_flits[PORT_XP];
        @(negedge core_clk);
      end
      seen[cycle] = counted_flits[PORT_XP];
      u_axi.finish_read(value, response, done);
      if (!done || !seen.exists(u_axi.read_accepted) ||
          longint'(value) < seen[u_axi.read_accepted] - 1 ||
          longint'(value) > seen[cycle] + 2)
        fail($sformatf("FLITS_OUT[xp] read %0d during traffic, %0d flits seen when accepted",
                       value, seen.exists(u_axi.read_accepted) ? seen[u_axi.read_accepted] : 0));
    end
    wait_idle();
    check_counters();
  endtask

  // Counters across the carry out of their low bits, each output port fed
  // by one input as in the workload, and DROPPED_PACKETS with heads for the
  // failed X+ neighbour
  localparam int CARRY_STEPS [6] = '{126, 127, 128, 129, 255, 256};

  task automatic counter_carries();
    logic [63:0] head;
    csr_write(ADDR_CONTROL, 32'h1);
    foreach (CARRY_STEPS[step]) begin
      for (int port = 0; port < NUM_PORTS; port++)
        while (counted_flits[WORKLOAD_OUT[port]] + longint'(send_queue[port][WORKLOAD_VC[port]]
               .items.size()) < longint'(CARRY_STEPS[step]))
          send(packet_on(port, WORKLOAD_VC[port], WORKLOAD_OUT[port], -1, 1));
      wait_idle();
      check_counters();
    end
    configure(STANDARD_NODE, STANDARD_RINGS, 32'h10);
    foreach (CARRY_STEPS[step]) begin
      for (int index = int'(dropped_heads); index < CARRY_STEPS[step]; index++)
        if (find_drop(config_regs, index % NUM_LINKS, index % NUM_VC, head))
          void'(send_new(index % NUM_LINKS, index % NUM_VC, head, 1));
      wait_idle();
      check_counters();
    end
    configure(STANDARD_NODE, STANDARD_RINGS);
  endtask

  // Injection credits by class, seen at the pins
  int     inj_last_class;
  longint inj_last_cycle;
  bit     inj_recording;
  int     inj_returns [$];
  longint inj_return_cycles [$];

  always @(negedge core_clk)
    if (!judging || (rx_credit[LOCAL] === 1'b0 && rx_credit_vc[LOCAL] === 3'd0)) begin
      inj_last_class  = 0;
      inj_last_cycle  = cycle;
    end else if (rx_credit[LOCAL] === 1'b1) begin
      inj_last_class = int'(rx_credit_vc[LOCAL][0]);
      inj_last_cycle = cycle;
      if (inj_recording) begin
        inj_returns.push_back(inj_last_class);
        inj_return_cycles.push_back(cycle);
      end
    end

  // Once both classes have run out of credits, injection is stopped and
  // every credit that the network interface does not hold is owed. They must come back one per cycle,
  // alternating while both are owed; the first class is free.
  task automatic withheld_order();
    int     owed [2];
    int     last;
    longint last_cycle;
    longint start;
    string  returned = "";
    int     total;
    int     expected;
    int     waited = 0;
    bit     ordered = 1;

    while (send_credit[LOCAL][0] != 0 || send_credit[LOCAL][1] != 0) begin
      @(negedge core_clk);
      if (++waited > 200) begin
        fail("injection credits were not withheld during a waiting map read");
        return;
      end
    end
    // The snapshot waits an edge so that the last head sent is counted
    send_enable[LOCAL] = 0;
    @(negedge core_clk);
    start         = cycle;
    owed          = '{CREDITS - send_credit[LOCAL][0], CREDITS - send_credit[LOCAL][1]};
    last          = inj_last_class;
    last_cycle    = inj_last_cycle;
    total         = owed[0] + owed[1];
    inj_returns.delete();
    inj_return_cycles.delete();
    inj_recording = 1;

    waited = 0;
    while (inj_returns.size() < total && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    inj_recording      = 0;
    send_enable[LOCAL] = 1;
    foreach (inj_returns[index])
      returned = $sformatf("%s %0d@%0d", returned, inj_returns[index],
                           inj_return_cycles[index]);
    note($sformatf("withheld injection credits at cycle %0d: %0d and %0d owed, class %0d returned last at cycle %0d, then class@cycle%s",
                   start, owed[0], owed[1], last, last_cycle, returned));
    if (inj_returns.size() != total) begin
      fail($sformatf("%0d of %0d withheld injection credits returned", inj_returns.size(), total));
      return;
    end

    foreach (inj_returns[index]) begin
      if (owed[0] > 0 && owed[1] > 0)
        expected = (index == 0) ? inj_returns[0] : 1 - last;
      else
        expected = (owed[0] > 0) ? 0 : 1;
      if (ordered && inj_returns[index] != expected) begin
        fail($sformatf("withheld injection credit %0d at cycle %0d is for class %0d, expected %0d (%0d and %0d owed, class %0d returned last at cycle %0d)",
                       index, inj_return_cycles[index], inj_returns[index], expected, owed[0],
                       owed[1], last, (index == 0) ? last_cycle : inj_return_cycles[index - 1]));
        ordered = 0;
      end
      if (ordered && inj_return_cycles[index] != inj_return_cycles[0] + index) begin
        fail($sformatf("withheld injection credit %0d came at cycle %0d, %0d cycles after the first",
                       index, inj_return_cycles[index],
                       inj_return_cycles[index] - inj_return_cycles[0]));
        ordered = 0;
      end
      owed[inj_returns[index]]--;
      last = inj_returns[index];
    end
  endtask

  // A map read while injection is continuous: 16 cycles of waiting, at most
  // 16 more heads on the credits of both classes, a cycle for the access and
  // 8 core cycles of AXI handshake on each side give a bound of 48 cycles.
  task automatic map_read_bound();
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    bit          known;
    int          latency;

    for (int index = 0; index < 150; index++)
      send(packet_on(LOCAL, index % 2, PORT_XP, -1, 1));
    wait_cycles(30);
    u_axi.start_read(map_address(1, 7));
    fork
      u_axi.finish_read(value, response, done);
      withheld_order();
    join
    latency = int'(u_axi.read_answered - u_axi.read_accepted);
    note($sformatf("map read during injection took %0d cycles", latency));
    if (!done || value !== expected_read(map_address(1, 7), known))
      fail($sformatf("map read during injection returned %h", value));
    if (latency > 48)
      fail($sformatf("map read during continuous injection took %0d cycles", latency));
    wait_idle();
  endtask

  // ==========================================================================
  // Reset checks
  // ==========================================================================
  // Pins registered at the last edge while the core domain is in reset
  function automatic void check_core_pins(bit rx_not_ready, bit tx_idle, string when);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rx_not_ready && (rx_credit[port] !== 1'b0 || rx_credit_vc[port] !== 3'd0))
        fail($sformatf("%s: %s rx credit %b VC %0d, expected the not-ready code", when,
                       port_name(port), rx_credit[port], rx_credit_vc[port]));
      if (tx_idle && (tx_valid[port] !== 1'b0 || tx_vc[port] !== 3'd0))
        fail($sformatf("%s: %s tx valid %b VC %0d, expected the not-ready code", when,
                       port_name(port), tx_valid[port], tx_vc[port]));
    end
  endfunction

  function automatic void check_axi_quiet(string when);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
        s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail($sformatf("%s: AXI ready or valid high (aw %b w %b ar %b b %b r %b)", when,
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  // The core domain resets while link packets are in flight, injection runs
  // every cycle and a map read waits for it. The yp receiver resets with the
  // router and stays not ready after it, so nothing may leave yp until it
  // shows ready. The xn receiver keeps the flits that it holds across the
  // router's reset and returns only its free slots.
  task automatic run_reset_core();
    longint      rise;
    int          axi_edges = 0;
    int          first;
    int          to_yp [3];
    int          to_xn [NUM_VC];
    int          xn_held [NUM_VC];
    int          xn_tested = 0;
    longint      yp_before [NUM_VC];
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    // Every link lane but three starts a packet of forty flits, so that
    // each leaves a long run of orphans behind the reset. The odd xp lanes
    // feed the dateline VCs of xn, which are the ones that xn reaches again
    // at the reset node.
    standard_setup();
    repeat (150)
      send(packet_on(LOCAL, 0, LOCAL, 0, 1));
    for (int port = 0; port < NUM_LINKS; port++)
      for (int lane = 0; lane < NUM_VC; lane++) begin
        int id = 0;
        if ((port == PORT_XP && lane == 0) || (port == PORT_ZP && lane == 3) ||
            (port == PORT_A && lane == 4))
          continue;
        for (int attempt = 0; attempt < 20 && id == 0; attempt++)
          id = packet_on(port, lane, (port == PORT_XP && lane % 2 == 1) ? PORT_XN :
                         random_range(0, NUM_LINKS - 1), -1, 40);
        send(id);
      end
    wait_cycles(28);
    for (int vc = 0; vc < NUM_VC; vc++)
      receive_hold[PORT_XN][vc] = 1;
    wait_cycles(20);

    // Map read left waiting by the injected heads
    u_axi.start_read(map_address(2, 5));
    while (u_axi.reads_open == 0)
      @(negedge core_clk);
    wait_cycles(2);

    // Reset, with the flits already sent lost and the rest of open packets
    // sent later as orphans
    #(period_ns / 4.0);
    core_rst_n             = 1'b0;
    receive_ready[PORT_YP] = 0;
    core_reset();
    for (int vc = 0; vc < NUM_VC; vc++)
      xn_held[vc] = receive_occupancy[PORT_XN][vc];
    for (int step = 1; step <= 20; step++) begin
      @(negedge core_clk);
      check_core_pins(1, 1, "core reset");
      if (step == 8)
        u_axi.start_write(ADDR_FAULT_Z, 32'h0000_0F00, 4'hF);
      if (step > 8 && axi_clk === 1'b0 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready during a core reset");
    end
    u_axi.finish_read(value, response, done);
    if (!done || response !== RESP_SLVERR)
      fail($sformatf("map read pending at a core reset answered %b (done %b)", response, done));

    // An injected packet waits to go in the first cycle the router is
    // ready. Its Y map entry keeps B below the reset ring size of 3, and
    // faults far from this node keep routes unchanged when the write above
    // is performed.
    first = send_new(LOCAL, 1, {$urandom, 5'($urandom), 9'($urandom), 6'($urandom_range(0, 15)),
                                6'($urandom_range(0, 11)), 6'($urandom_range(0, 15))}, 1);
    to_yp[0] = packet_on(PORT_XP, 0, PORT_YP, 0, 12);
    to_yp[1] = packet_on(PORT_ZP, 3, PORT_YP, 2, 12);
    to_yp[2] = packet_on(PORT_A, 4, PORT_YP, 4, 12);
    foreach (to_yp[index])
      send(to_yp[index]);

    // A packet for each xn VC that can be reached, more than its free slots
    for (int vc = 0; vc < NUM_VC; vc++) begin
      to_xn[vc] = 0;
      for (int port = PORT_YP; port < NUM_PORTS && to_xn[vc] == 0; port++)
        for (int lane = 0; lane < port_vcs(port) && to_xn[vc] == 0; lane++)
          to_xn[vc] = packet_on(port, lane, PORT_XN, vc, 12);
      if (to_xn[vc] != 0) begin
        send(to_xn[vc]);
        if (xn_held[vc] != 0)
          xn_tested++;
      end
    end
    if (xn_tested == 0)
      fail("no xn VC that held flits across the core reset could be reached afterwards");

    // Release
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    rise       = cycle;
    for (int step = 1; step <= 40; step++) begin
      @(negedge core_clk);
      if (axi_clk === 1'b1)
        axi_edges++;
      check_core_pins(step <= 2, step <= 2, $sformatf("edge %0d after core reset", step));
      // The third edge brings the ready code, with the first owed credit
      // on every rx
      if (step == 3) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (rx_credit[port] !== 1'b1 || int'(rx_credit_vc[port]) >= port_vcs(port))
            fail($sformatf("%s rx credit %b VC %0d on the third edge after reset, expected the first owed credit",
                           port_name(port), rx_credit[port], rx_credit_vc[port]));
          if (tx_valid[port] !== 1'b0 || tx_vc[port] !== 3'd7)
            fail($sformatf("%s tx valid %b VC %0d on the third edge after reset, expected the idle code",
                           port_name(port), tx_valid[port], tx_vc[port]));
        end
      end
      if (axi_clk === 1'b0 && s_axi_awvalid && s_axi_awready && axi_edges + 1 < 3)
        fail($sformatf("AXI write accepted at edge %0d after a core reset", axi_edges + 1));
      if (axi_clk === 1'b0 && s_axi_awvalid && axi_edges + 1 > 4)
        fail("AXI write presented during a core reset not accepted by the fourth edge");
    end
    u_axi.finish_write(response, done);
    if (!done || response !== RESP_OKAY)
      fail($sformatf("write presented during a core reset answered %b", response));
    note_write(ADDR_FAULT_Z, 32'h0000_0F00, 4'hF);
    csr_check(ADDR_FAULT_Z);
    // The first credit comes at the third edge after the rise, and class 1
    // has one among the first sixteen
    if (packets[first].sent_cycle < rise + 3 ||
        packets[first].sent_cycle > rise + 3 + 2 * CREDITS)
      fail($sformatf("injection took its first flit %0d cycles after the core reset",
                     packets[first].sent_cycle - rise));

    // The held receiver gets exactly its initial credits per VC
    foreach (to_yp[index])
      if (packets[to_yp[index]].delivered != 0)
        fail("yp sent flits before its receiver showed ready");
    for (int vc = 0; vc < NUM_VC; vc++) begin
      receive_hold[PORT_YP][vc] = 1;
      yp_before[vc]             = receive_vc_count[PORT_YP][vc];
    end
    receive_ready[PORT_YP] = 1;
    // The xn packets wait behind the orphans of their lanes
    for (int waited = 0; waited < 600; waited++) begin
      bit all_in = 1;
      foreach (to_yp[index])
        if (packets[to_yp[index]].delivered < CREDITS)
          all_in = 0;
      for (int vc = 0; vc < NUM_VC; vc++)
        if (to_xn[vc] != 0 && packets[to_xn[vc]].delivered < CREDITS - xn_held[vc])
          all_in = 0;
      if (all_in)
        break;
      @(negedge core_clk);
    end
    wait_cycles(20);
    foreach (to_yp[index]) begin
      int vc = int'(packets[to_yp[index]].expected.vc);
      if (receive_vc_count[PORT_YP][vc] - yp_before[vc] != CREDITS)
        fail($sformatf("yp VC %0d took %0d flits on its initial credits", vc,
                       receive_vc_count[PORT_YP][vc] - yp_before[vc]));
    end

    // The xn receiver still holds what it held at the reset
    for (int vc = 0; vc < NUM_VC; vc++)
      if (to_xn[vc] != 0 && packets[to_xn[vc]].delivered != CREDITS - xn_held[vc])
        fail($sformatf("xn VC %0d took %0d flits after the core reset while it held %0d, %0d expected",
                       vc, packets[to_xn[vc]].delivered, xn_held[vc], CREDITS - xn_held[vc]));
    note($sformatf("xn held %0d %0d %0d %0d %0d %0d %0d %0d flits across the core reset",
                   xn_held[0], xn_held[1], xn_held[2], xn_held[3], xn_held[4], xn_held[5],
                   xn_held[6], xn_held[7]));
    release_all();
    wait_idle();

    // Register reset values, then normal traffic again
    check_all_registers();
    standard_setup();
    repeat (300) begin
      top_up(6, 30, 8);
      @(negedge core_clk);
    end
    release_all();
    wait_idle();
    sender_reset_alone();
    receiver_reset_alone();
    reset_drained_lanes();
    cut_packets();
  endtask

  // The xn sender resets while the router holds eight of its flits on VC 0
  // behind a held yp VC, which is let go during the reset. The rest of the
  // packet is lost with the sender. Afterwards the router returns only the
  // free slots, a new head on the lane cuts the packet, and another input
  // must get the yp VC.
  task automatic sender_reset_alone();
    int cut;
    int out_vc;
    int after [2];

    configure(STANDARD_NODE, STANDARD_RINGS);
    cut    = packet_on(PORT_XN, 0, PORT_YP, -1, 3 * CREDITS);
    out_vc = int'(packets[cut].expected.vc);
    receive_hold[PORT_YP][out_vc] = 1;
    send(cut);
    for (int waited = 0; waited < 100 && packets[cut].sent_flits < 2 * CREDITS; waited++)
      @(negedge core_clk);
    wait_cycles(8);
    if (packets[cut].sent_flits != 2 * CREDITS || packets[cut].delivered != CREDITS)
      fail($sformatf("%s sent %0d and delivered %0d flits before its sender's reset, %0d and %0d expected",
                     packet_text(packets[cut]), packets[cut].sent_flits, packets[cut].delivered,
                     2 * CREDITS, CREDITS));

    send_reset[PORT_XN] = 1;
    wait_cycles(MIN_NOT_READY / 2);
    receive_hold[PORT_YP][out_vc] = 0;
    wait_cycles(MIN_NOT_READY / 2);
    send_reset[PORT_XN] = 0;
    wait_cycles(4);

    after[0] = packet_on(PORT_XN, 0, LOCAL, -1, 2);
    after[1] = packet_from_other(PORT_XN, PORT_YP, out_vc, 3);
    foreach (after[index])
      if (after[index] != 0)
        send(after[index]);
    wait_idle();
    if (packets[cut].delivered != 2 * CREDITS)
      fail($sformatf("%s delivered %0d of the %0d flits sent before its sender's reset",
                     packet_text(packets[cut]), packets[cut].delivered, 2 * CREDITS));
  endtask

  // The xp receiver resets while a long packet streams into it. Flits
  // granted before the router saw the not-ready code are lost in the
  // receiver, and the packet must go on once the receiver is ready again.
  task automatic receiver_reset_alone();
    int id;

    id = packet_on(PORT_YN, 1, PORT_XP, -1, 40);
    send(id);
    wait_delivered(id, 12, 100, "stream before a receiver reset");
    receive_ready[PORT_XP] = 0;
    wait_cycles(MIN_NOT_READY + 4);
    receive_ready[PORT_XP] = 1;
    wait_idle();
    if (!packets[id].done)
      fail($sformatf("%s did not finish after its receiver's reset", packet_text(packets[id])));
  endtask

  // Every link input has a packet on one lane that stops after its head and
  // one body flit, as when the upstream router resets, and a new head then
  // arrives on that lane. The head must take its own route, and the output
  // VC of the cut packet must be freed for a packet from another input. The
  // waves move the lane on by one, so that every lane of every input is cut
  // once with a routed packet and then once with a dropped one, for the
  // failed X+ neighbour, which is only counted.
  task automatic cut_packets();
    configure(STANDARD_NODE, STANDARD_RINGS);
    for (int wave = 0; wave < 2 * NUM_VC; wave++) begin
      bit dropped = (wave >= NUM_VC);
      int cut [NUM_LINKS];
      int after [$];
      bit held [NUM_PORTS][NUM_VC];

      if (wave == NUM_VC)
        configure(STANDARD_NODE, STANDARD_RINGS, 32'h10);
      for (int out = 0; out < NUM_PORTS; out++)
        for (int vc = 0; vc < NUM_VC; vc++)
          held[out][vc] = 0;

      // Cut packets, each holding an output VC of its own
      for (int port = 0; port < NUM_LINKS; port++) begin
        int          lane = (port + wave) % NUM_VC;
        logic [63:0] head;
        cut[port] = 0;
        if (dropped) begin
          if (find_drop(config_regs, port, lane, head))
            cut[port] = create(port, lane, head, 4);
        end else begin
          for (int attempt = 0; attempt < 20 && cut[port] == 0; attempt++)
            if (find_any(config_regs, port, lane, random_range(0, NUM_PORTS - 1), -1, head)) begin
              route_t result = expect_route(port, lane, head);
              if (!held[result.port][result.vc]) begin
                held[result.port][result.vc] = 1;
                cut[port] = create(port, lane, head, 4);
              end
            end
        end
        if (cut[port] == 0)
          fail($sformatf("no packet to cut on %s VC %0d", port_name(port), lane));
        else
          send(cut[port], 2);
      end
      wait_cycles(16);
      for (int port = 0; port < NUM_LINKS; port++)
        if (cut[port] != 0) begin
          if (!dropped && packets[cut[port]].delivered != 2)
            fail($sformatf("%s delivered %0d of the 2 flits sent before its cut",
                           packet_text(packets[cut[port]]), packets[cut[port]].delivered));
          cut_packet(cut[port]);
        end

      // New heads on the cut lanes, then packets from other inputs for the
      // output VCs that the cut packets held
      for (int port = 0; port < NUM_LINKS; port++)
        if (cut[port] != 0) begin
          int id = 0;
          for (int attempt = 0; attempt < 20 && id == 0; attempt++)
            id = packet_on(port, packets[cut[port]].in_vc, random_range(0, NUM_PORTS - 1), -1,
                           random_range(1, 3));
          if (id != 0)
            send(id);
        end
      wait_cycles(4);
      for (int port = 0; port < NUM_LINKS; port++)
        if (cut[port] != 0 && !dropped) begin
          packet_c packet = packets[cut[port]];
          int      id     = blocker_for(port, packet.out_port, packet.out_vc, port,
                                        packet.in_vc);
          if (id != 0)
            send(id);
        end
      wait_idle(600);
      check_counters();
    end
    configure(STANDARD_NODE, STANDARD_RINGS);
  endtask

  // Every link lane holds an open packet whose flits have all left, so its
  // queue is empty when the core domain resets. The rest of each packet,
  // sent after the reset, must be consumed as orphans. An open packet keeps
  // its output VC, so the lanes go in waves whose packets hold different
  // output VCs.
  task automatic reset_drained_lanes();
    int lanes [$];

    for (int lane = 0; lane < NUM_LINKS * NUM_VC; lane++)
      lanes.push_back(lane);
    while (lanes.size() != 0) begin
      int ids [$];
      int left [$];
      bit held [NUM_PORTS][NUM_VC];

      // Wave
      for (int out = 0; out < NUM_PORTS; out++)
        for (int vc = 0; vc < NUM_VC; vc++)
          held[out][vc] = 0;
      foreach (lanes[index]) begin
        int          port = lanes[index] / NUM_VC;
        int          lane = lanes[index] % NUM_VC;
        int          id   = 0;
        logic [63:0] head;
        route_t      result;
        for (int attempt = 0; attempt < 20 && id == 0; attempt++)
          if (find_any(config_regs, port, lane, random_range(0, NUM_LINKS - 1), -1, head)) begin
            result = expect_route(port, lane, head);
            if (!held[result.port][result.vc]) begin
              held[result.port][result.vc] = 1;
              id = create(port, lane, head, 4);
            end
          end
        if (id == 0 && ids.size() == 0) begin
          fail($sformatf("no packet for %s VC %0d", port_name(port), lane));
          continue;
        end
        if (id == 0) begin
          left.push_back(lanes[index]);
          continue;
        end
        send(id, 2);
        ids.push_back(id);
      end
      lanes = left;
      foreach (ids[index])
        wait_delivered(ids[index], 2, 300, "open packet before a core reset");
      wait_cycles(2 * LOOP_DELAY);

      // Reset
      #(period_ns / 4.0);
      core_rst_n        = 1'b0;
      core_reset();
      for (int step = 1; step <= 12; step++) begin
        @(negedge core_clk);
        check_core_pins(1, 1, "core reset with drained lanes");
      end
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
      wait_cycles(3);
      wait_cycles(2);

      // Body and tail of each open packet
      foreach (ids[index]) begin
        packet_c packet = packets[ids[index]];
        for (int part = 2; part < 4; part++)
          send_queue[packet.in_port][packet.in_vc].push('{id: 0, head: 1'b0, tail: part == 3,
                                                          mark: 1'b0, data: packet.flit[part]});
      end
      wait_idle();
      if (orphan_flits != 2 * ids.size())
        fail($sformatf("%0d orphan flits sent after the reset, %0d expected", orphan_flits,
                       2 * ids.size()));
      note($sformatf("%0d lanes reset with drained queues, %0d left", ids.size(), lanes.size()));
      csr_check(ADDR_ORPHANS);
    end
  endtask

  // ==========================================================================
  // Run: reset_axi
  // ==========================================================================
  // AXI resets with traffic running: once with nothing pending and a read in
  // the first cycle after, once after a write is accepted and once after a
  // read is accepted. Counters cleared before must show that no clear was
  // repeated, and registers that nothing was invented.
  task automatic axi_reset_pulse(bit read_after);
    int          edges = 0;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    @(negedge core_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    repeat (20) begin
      @(negedge core_clk);
      if (axi_clk === 1'b1)
        edges++;
      if (edges > 0)
        check_axi_quiet("AXI reset");
    end
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    edges     = 0;

    // The read is presented in the first cycle after the reset ends. The
    // slave is released at the second edge, so its outputs stay low until
    // the third.
    if (read_after)
      u_axi.start_read(ADDR_RING_SIZE);
    while (edges < 3) begin
      @(negedge core_clk);
      if (axi_clk === 1'b1)
        edges++;
      if (edges <= 2)
        check_axi_quiet($sformatf("AXI reset release, edge %0d", edges));
    end
    if (read_after) begin
      u_axi.finish_read(value, response, done);
      if (!done || response !== RESP_OKAY || value !== config_regs.ring_size)
        fail($sformatf("read in the first cycle after an AXI reset returned %h (%b)", value,
                       response));
    end
  endtask

  task automatic run_reset_axi();
    longint      seen [longint];
    longint      accepted;
    longint      answered;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    standard_setup();
    csr_write(map_address(1, 60), 32'h0123_4567);
    csr_write(map_address(1, 61), 32'h0765_4321);
    background = 1;
    fork
      while (background) begin
        top_up(3, 30, 8);
        @(negedge core_clk);
      end
    join_none
    wait_cycles(100);

    // Counters cleared with a known window
    u_axi.start_write(ADDR_CONTROL, 32'h1, 4'hF);
    while (u_axi.writes_completed != u_axi.writes_posted) begin
      for (int port = 0; port < NUM_PORTS; port++)
        seen[cycle * NUM_PORTS + port] = receive_count[port];
      @(negedge core_clk);
    end
    for (int port = 0; port < NUM_PORTS; port++)
      seen[cycle * NUM_PORTS + port] = receive_count[port];
    u_axi.finish_write(response, done);
    accepted = u_axi.write_accepted;
    answered = cycle;
    wait_cycles(40);

    // Nothing pending
    axi_reset_pulse(1);
    wait_cycles(20);

    // A write accepted, then the reset
    u_axi.start_write(map_address(1, 60), 32'h0ABC_0DEF, 4'hF);
    while (u_axi.writes_open == 0)
      @(negedge core_clk);
    axi_reset_pulse(0);
    u_axi.finish_write(response, done);
    if (done && response !== RESP_OKAY)
      fail($sformatf("write cut by an AXI reset answered %b", response));
    csr_read(map_address(1, 60), value);
    if (value !== 32'h0123_4567 && value !== 32'h0ABC_0DEF)
      fail($sformatf("map entry written across an AXI reset reads %h", value));
    note_write(map_address(1, 60), value, 4'hF);

    // A read accepted, then the reset
    u_axi.start_read(map_address(1, 61));
    while (u_axi.reads_open == 0)
      @(negedge core_clk);
    axi_reset_pulse(0);
    u_axi.finish_read(value, response, done);
    if (done && (response !== RESP_OKAY || value !== 32'h0765_4321))
      fail($sformatf("read cut by an AXI reset returned %h (%b)", value, response));
    wait_cycles(100);

    background = 0;
    wait_idle();
    csr_check(ADDR_ID);
    foreach (WRITABLE[index])
      csr_check(WRITABLE[index]);
    csr_check(map_address(1, 61));
    csr_check(map_address(0, 3));

    // Each count must fit one clear inside the window of the CONTROL write
    for (int port = 0; port < NUM_PORTS; port++) begin
      bit matched = 0;
      csr_read(ADDR_FLITS_OUT + 16'(4 * port), value);
      for (longint edge_cycle = accepted - 1; edge_cycle <= answered + 3; edge_cycle++)
        if (seen.exists(edge_cycle * NUM_PORTS + port) &&
            longint'(value) == receive_count[port] - seen[edge_cycle * NUM_PORTS + port])
          matched = 1;
      if (!matched)
        fail($sformatf("FLITS_OUT[%0d] reads %0d, %0d flits since the clear was accepted", port,
                       value, receive_count[port] - seen[accepted * NUM_PORTS + port]));
      counted_flits[port] = value;
    end
    dropped_heads = 0;
    orphan_flits  = 0;
  endtask

  // ==========================================================================
  // Run: va_fairness
  // ==========================================================================
  // Node (3,4,3) a0 b1 c0 on X, Y and Z rings of 8 and a B ring of 3, no
  // faults
  task automatic node_setup();
    configure(coord_word(3, 4, 3, 0, 1, 0), ring_word(8, 8, 8, 3));
  endtask

  // Link head with this node's hints and the route state that a consistent
  // upstream sends on the lane
  function automatic logic [63:0] head_to(int x, int y, int z, int a, int b, int c, int lane);
    int dest [4];
    int hint [4];
    dest = '{x, y, z, b};
    for (int axis = AXIS_X; axis <= AXIS_B; axis++)
      hint[axis] = int'(direction_hint(own_coord(config_regs, axis), dest[axis],
                                       ring_size(config_regs, axis)));
    return with_vc_state(link_head(x, y, z, a, b, c, hint[AXIS_X], hint[AXIS_Y], hint[AXIS_Z],
                                   hint[AXIS_B], 0, 0, 0, 0), lane);
  endfunction

  function automatic int head_latency(int port);
    return (port == LOCAL) ? 8 : 6;
  endfunction

  // Sources of one case, each an input lane that sends one head back to
  // back from a number of cycles into the case
  int          source_port [$];
  int          source_lane [$];
  logic [63:0] source_head [$];
  int          source_delay [$];

  function automatic void add_source(int port, int lane, logic [63:0] head, int delay = 0);
    source_port.push_back(port);
    source_lane.push_back(lane);
    source_head.push_back(head);
    source_delay.push_back(delay);
  endfunction

  function automatic void clear_sources();
    source_port.delete();
    source_lane.delete();
    source_head.delete();
    source_delay.delete();
  endfunction

  localparam int FAIR_WARMUP  = 50;
  localparam int SHARE_FACTOR = 2;

  // Every source sends packets back to back for a window. The sources that
  // share an output VC are a group, and each must take at least
  // 1/SHARE_FACTOR of the group's fair share of the packets that left in
  // the window.
  //
  // A head's wait is counted from the cycle in which it could leave at the
  // earliest: the head latency after it was at the rx pins, or the cycle
  // after the tail ahead of it on its lane left. Under the rule, a head
  // waits for at most (NUM_PORTS - 1) * (k + 1) grants of its output VC to
  // other inputs and k to older heads of its own input, k being the other
  // lanes of its input in the group, so NUM_PORTS * (k + 1) packet times
  // with its own. A packet time is taken as two cycles per flit, because a
  // port or an input link is shared by two lanes in these cases, plus a
  // credit loop of 8 cycles for the output VC's handover.
  task automatic fair_case(string name, int turnaround, int credit_delay, int length,
                           int window);
    int     first_id = next_id;
    int     group [$];
    int     count [$];
    int     longest [$];
    int     bound [$];
    bit     shared   = 0;
    longint begin_at = cycle;
    longint start    = cycle + FAIR_WARMUP;
    string  misses   = "";
    string  label;

    label = $sformatf("%s (turnaround %0d, credit after %0d, %0d-flit packets)", name,
                      turnaround, credit_delay, length);
    foreach (source_port[index]) begin
      route_t result = expect_route(source_port[index], source_lane[index], source_head[index]);
      group.push_back(int'(result.port) * NUM_VC + int'(result.vc));
      foreach (group[other])
        if (other < index && group[other] == group[index])
          shared = 1;
      send_turnaround[source_port[index]] = turnaround;
    end
    if (!shared)
      fail({label, ": no two sources share an output VC"});
    for (int port = 0; port < NUM_PORTS; port++) begin
      receive_delay_min[port] = credit_delay;
      receive_delay_max[port] = credit_delay;
    end

    // Traffic
    for (longint at = begin_at; at < start + window; at++) begin
      foreach (source_port[index])
        if (at >= begin_at + source_delay[index])
          while (send_queue[source_port[index]][source_lane[index]].items.size() < 2 * length)
            void'(send_new(source_port[index], source_lane[index], source_head[index], length));
      @(negedge core_clk);
    end
    release_all();
    wait_idle();

    // Packets and longest wait of each source
    foreach (source_port[index]) begin
      longint ahead_done = 0;
      int     others     = 0;
      count.push_back(0);
      longest.push_back(0);
      foreach (source_port[other])
        if (other != index && group[other] == group[index] &&
            source_port[other] == source_port[index])
          others++;
      bound.push_back(NUM_PORTS * (others + 1) * (2 * length + 8));
      for (int id = first_id; id < next_id; id++) begin
        packet_c packet = packets[id];
        longint  ready_at;
        if (packet.in_port != source_port[index] || packet.in_vc != source_lane[index])
          continue;
        if (packet.out_cycle >= start && packet.out_cycle < start + window)
          count[index]++;
        if (packet.sent_cycle < start + window) begin
          ready_at = packet.sent_cycle + head_latency(packet.in_port);
          if (ahead_done + 1 > ready_at)
            ready_at = ahead_done + 1;
          if (int'(packet.out_cycle - ready_at) > longest[index])
            longest[index] = int'(packet.out_cycle - ready_at);
        end
        ahead_done = packet.done_cycle;
      end
    end

    // Shares within each group
    foreach (source_port[index]) begin
      int    total   = 0;
      int    members = 0;
      string what;
      foreach (source_port[other])
        if (group[other] == group[index]) begin
          total += count[other];
          members++;
        end
      what = $sformatf("%s VC %0d to %s VC %0d", port_name(source_port[index]),
                       source_lane[index], port_name(group[index] / NUM_VC),
                       group[index] % NUM_VC);
      note($sformatf("%s: %s left %0d of %0d packets in %0d cycles, longest wait %0d cycles (bound %0d)",
                     label, what, count[index], total, window, longest[index], bound[index]));
      if (count[index] == 0 || SHARE_FACTOR * count[index] * members < total)
        misses = {misses, $sformatf("; %s left %0d of the group's %0d packets in %0d cycles, fair share %0d among %0d sources, at least %0d required",
                                    what, count[index], total, window, total / members, members,
                                    (total + SHARE_FACTOR * members - 1) / (SHARE_FACTOR * members))};
      if (longest[index] > bound[index])
        misses = {misses, $sformatf("; %s head waited %0d cycles, bound %0d", what,
                                    longest[index], bound[index])};
    end
    if (misses != "")
      fail({label, misses});
    clear_sources();
  endtask

  // Turnaround, credit delay and packet length of the lane cases,
  // turnaround and credit delay of the ejection cases, and turnaround,
  // credit delay and inputs of the mesh cases
  localparam int FAIR_LANE_CASES [5][3]  = '{'{1, 1, 1}, '{2, 3, 3}, '{3, 2, 1}, '{4, 4, 3},
                                             '{5, 1, 3}};
  localparam int FAIR_EJECT_CASES [1][2] = '{'{4, 1}};
  localparam int FAIR_MESH_CASES [4][3]  = '{'{3, 1, 3}, '{1, 4, 4}, '{4, 2, 3}, '{2, 3, 4}};

  task automatic run_va_fairness();
    node_setup();

    // Lanes 0 and 1 of X- both turn to Y+ and need yp VC 0
    foreach (FAIR_LANE_CASES[index]) begin
      add_source(PORT_XN, 0, head_to(3, 6, 3, 0, 1, 0, 0));
      add_source(PORT_XN, 1, head_to(3, 6, 3, 0, 1, 0, 1));
      fair_case("two lanes of xn for yp VC 0", FAIR_LANE_CASES[index][0],
                FAIR_LANE_CASES[index][1], FAIR_LANE_CASES[index][2], 600);
    end

    // Four inputs eject on VC 0 and two on VC 1
    foreach (FAIR_EJECT_CASES[index]) begin
      add_source(PORT_YP, 0, head_to(3, 4, 3, 0, 1, 0, 0));
      add_source(PORT_YN, 0, head_to(3, 4, 3, 0, 1, 0, 0));
      add_source(PORT_XP, 0, head_to(3, 4, 3, 0, 1, 0, 0));
      add_source(PORT_BN, 0, head_to(3, 4, 3, 0, 1, 0, 0));
      add_source(PORT_ZN, 4, head_to(3, 4, 3, 0, 1, 0, 4));
      add_source(PORT_C, 4, head_to(3, 4, 3, 0, 1, 0, 4));
      fair_case("six inputs to ejection", FAIR_EJECT_CASES[index][0],
                FAIR_EJECT_CASES[index][1], 3, 600);
    end

    // Three or four inputs for c VC 0, each with a second lane to an
    // output of its own. X+ starts a cycle after the others, because an
    // allocator that is fair only for some arrival phases passes over an
    // input at this one.
    foreach (FAIR_MESH_CASES[index]) begin
      add_source(PORT_XP, 0, head_to(3, 4, 3, 0, 1, 1, 0), 1);
      add_source(PORT_XP, 1, head_to(3, 4, 4, 0, 1, 0, 1), 1);
      add_source(PORT_YN, 0, head_to(3, 4, 3, 0, 1, 1, 0));
      add_source(PORT_YN, 1, head_to(3, 4, 2, 0, 1, 0, 1));
      add_source(PORT_XN, 0, head_to(3, 4, 3, 0, 1, 1, 0));
      add_source(PORT_XN, 1, head_to(3, 4, 3, 0, 1, 0, 1));
      if (FAIR_MESH_CASES[index][2] == 4) begin
        add_source(PORT_YP, 0, head_to(3, 4, 3, 0, 1, 1, 0));
        add_source(PORT_YP, 1, head_to(3, 4, 3, 0, 2, 0, 1));
      end
      fair_case($sformatf("%0d inputs for c VC 0", FAIR_MESH_CASES[index][2]),
                FAIR_MESH_CASES[index][0], FAIR_MESH_CASES[index][1], 1, 800);
    end

    free_turn_after_refusal();
  endtask

  // bn is the last input granted a free yp VC. An injected head is then
  // refused the busy yp VC 4, which grants nothing, so xn and c, asking
  // together for the free yp VC 0, must find c next in port order.
  task automatic free_turn_after_refusal();
    logic [63:0] head;
    int          blocker;
    int          last;
    int          refused;
    int          lower;
    int          upper;

    load_maps(16);
    if (!find_injected(config_regs, 1, PORT_YP, 4, head)) begin
      fail("no injected head for yp VC 4");
      return;
    end
    take_vc(PORT_ZN, PORT_YP, 4, blocker);
    last = packet_on(PORT_BN, 0, PORT_YP, 0, 1);
    send(last);
    wait_delivered(last, 1, 100, "bn packet for yp VC 0");
    wait_cycles(LOOP_DELAY);

    refused = send_new(LOCAL, 1, head, 3);
    wait_cycles(head_latency(LOCAL) + LOOP_DELAY);

    lower = packet_on(PORT_XN, 0, PORT_YP, 0, 3);
    upper = packet_on(PORT_C, 0, PORT_YP, 0, 3);
    send(lower);
    send(upper);
    wait_delivered(lower, 3, 200, "xn packet for yp VC 0");
    wait_delivered(upper, 3, 200, "c packet for yp VC 0");
    if (packets[upper].out_cycle > packets[lower].out_cycle)
      fail($sformatf("yp VC 0 went to xn at cycle %0d ahead of c at cycle %0d, after bn and a refused injected head",
                     packets[lower].out_cycle, packets[upper].out_cycle));

    send(blocker);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: owed_credits
  // ==========================================================================
  // While a link receiver owes credits, each VC that owes any gets one back
  // at least once in every NUM_VC cycles, freed slots included. From the
  // first credit, FIRST_CREDIT cycles after the sender's ready code, the
  // CREDITS owed on a VC are therefore back within OWED_BOUND cycles of
  // that code, whatever the other VCs do.
  localparam int OWED_BOUND     = FIRST_CREDIT + NUM_VC * CREDITS;
  localparam int OWED_WINDOW    = 300;
  localparam int NOT_READY_HOLD = 20;

  // Credits at one rx, by VC, within the bound and within the window
  int     owed_back [NUM_VC];
  int     window_back [NUM_VC];
  longint partner_ready;

  // Holds a neighbour in its not-ready code while a packet is queued on
  // it, lets a stalled output VC go with the neighbour's ready code, and
  // counts the credits at its rx from then on, with one lane streaming
  task automatic restart_neighbour(int port, int stream_lane, logic [63:0] stream_head,
                                   int length, int queued = 0, int stalled_port = -1,
                                   int stalled_vc = 0);
    send_reset[port] = 1;
    wait_cycles(2);
    if (queued != 0)
      send(queued);
    wait_cycles(NOT_READY_HOLD - 2);
    send_reset[port] = 0;

    partner_ready = -1;
    for (int lane = 0; lane < NUM_VC; lane++) begin
      owed_back[lane]   = 0;
      window_back[lane] = 0;
    end
    while (partner_ready < 0 || cycle < partner_ready + OWED_WINDOW) begin
      while (send_queue[port][stream_lane].items.size() < length)
        void'(send_new(port, stream_lane, stream_head, length));
      @(negedge core_clk);
      if (partner_ready < 0 && ready_log[port][int'((cycle - 1) % HISTORY)]) begin
        partner_ready = cycle - 1;
        if (stalled_port >= 0)
          receive_hold[stalled_port][stalled_vc] = 0;
      end
      if (partner_ready >= 0 && rx_credit[port] === 1'b1) begin
        window_back[rx_credit_vc[port]]++;
        if (cycle <= partner_ready + OWED_BOUND)
          owed_back[rx_credit_vc[port]]++;
      end
    end
  endtask

  // The X- neighbour restarts with nothing of it in the router and streams
  // 16-flit packets on VC 0 to X+, so VC 0 frees a slot in every cycle
  task automatic owed_while_streaming();
    logic [63:0] stream = head_to(4, 4, 3, 0, 1, 0, 0);
    string       misses = "";

    send_turnaround[PORT_XN]   = 1;
    receive_delay_min[PORT_XP] = 1;
    receive_delay_max[PORT_XP] = 1;
    restart_neighbour(PORT_XN, 0, stream, 16);
    for (int lane = 0; lane < NUM_VC; lane++)
      if (owed_back[lane] < CREDITS)
        misses = {misses, $sformatf(", VC %0d %0d of %0d (%0d in %0d cycles)", lane,
                                    owed_back[lane], CREDITS, window_back[lane], OWED_WINDOW)};
    if (misses != "")
      fail($sformatf("xn rx returned fewer than its %0d owed credits within %0d cycles of the sender's ready code at cycle %0d, beside a stream on VC 0:%s",
                     CREDITS, OWED_BOUND, partner_ready, misses.substr(1, misses.len() - 1)));
    release_all();
    wait_idle();
  endtask

  // The router holds eight flits of xn VC 0 behind a stalled xp when the
  // X- neighbour restarts. xp is let go with the ready code, VC 0 streams
  // again, and a two-flit packet on VC 1 must get its credits and leave
  // within its bound: two credits of VC 1, then the turnaround, the head
  // latency and a credit loop of margin.
  task automatic owed_behind_full_lane();
    logic [63:0] stream = head_to(4, 4, 3, 0, 1, 0, 0);
    int          held [2];
    int          waiting;
    int          bound;

    send_turnaround[PORT_XN]   = 1;
    receive_delay_min[PORT_XP] = 1;
    receive_delay_max[PORT_XP] = 1;
    receive_hold[PORT_XP][0]   = 1;
    foreach (held[index])
      held[index] = send_new(PORT_XN, 0, stream, CREDITS);
    wait_delivered(held[0], CREDITS, 100, "packet into a stalled xp");
    for (int waited = 0; waited < 100 && packets[held[1]].sent_flits < CREDITS; waited++)
      @(negedge core_clk);
    wait_cycles(LOOP_DELAY);
    if (packets[held[1]].sent_flits != CREDITS || packets[held[1]].delivered != 0)
      fail($sformatf("%s sent %0d and delivered %0d flits behind a stalled xp, %0d and 0 expected",
                     packet_text(packets[held[1]]), packets[held[1]].sent_flits,
                     packets[held[1]].delivered, CREDITS));

    waiting = create(PORT_XN, 1, head_to(3, 4, 3, 0, 1, 0, 1), 2);
    bound   = FIRST_CREDIT + 2 * NUM_VC + send_turnaround[PORT_XN] + head_latency(PORT_XN) + 8;
    restart_neighbour(PORT_XN, 0, stream, 16, waiting, PORT_XP, 0);
    if (!packets[waiting].done || packets[waiting].done_cycle > partner_ready + bound)
      fail($sformatf("%s, waiting upstream, %s, bound %0d cycles after the sender's ready code at cycle %0d; VC 1 got %0d credits in %0d cycles",
                     packet_text(packets[waiting]),
                     packets[waiting].done ?
                       $sformatf("left %0d cycles after the ready code",
                                 packets[waiting].done_cycle - partner_ready) :
                       $sformatf("had not left %0d cycles after the ready code", OWED_WINDOW),
                     bound, partner_ready, window_back[1], OWED_WINDOW));
    release_all();
    wait_idle();
  endtask

  task automatic run_owed_credits();
    node_setup();
    owed_while_streaming();
    owed_behind_full_lane();
  endtask

  // ==========================================================================
  // Run: cut_marks
  // ==========================================================================
  // A partner that shows its not-ready code in mid packet cuts the packet,
  // and the router closes it with a cut mark behind the flits that it
  // holds, which frees the packet's output VC. A packet from another input
  // for that VC must then leave within the uncontended head latency and a
  // credit loop of margin, and the VC must carry the cut packet's flits,
  // one mark and then that packet.
  localparam int CUT_LENGTH = 30;
  localparam int CUT_AFTER  = 6;
  localparam int CUT_GAP    = 40;
  localparam int CUT_WINDOW = 300;

  // Waits for the second packet and judges both
  task automatic judge_cut(string what, int cut, int next);
    packet_c first  = packets[cut];
    packet_c second = packets[next];
    int      bound  = head_latency(second.in_port) + 8;
    string   misses = "";

    if (first.expected.port != second.expected.port || first.expected.vc != second.expected.vc)
      misses = {misses, $sformatf("; the packets go to %s and %s", route_text(first.expected),
                                  route_text(second.expected))};
    for (int waited = 0; waited < CUT_WINDOW && second.delivered == 0; waited++)
      @(negedge core_clk);
    if (first.delivered != CUT_AFTER)
      misses = {misses, $sformatf("; %s delivered %0d of the %0d flits sent before the cut",
                                  packet_text(first), first.delivered, CUT_AFTER)};
    if (!first.mark_seen)
      misses = {misses, $sformatf("; no cut mark on %s VC %0d after %s",
                                  port_name(int'(first.expected.port)), first.expected.vc,
                                  packet_text(first))};
    if (second.delivered == 0)
      misses = {misses, $sformatf("; %s for the same VC not sent in %0d cycles, bound %0d",
                                  packet_text(second), CUT_WINDOW, bound)};
    else if (second.out_cycle - second.sent_cycle > bound)
      misses = {misses, $sformatf("; %s for the same VC waited %0d cycles, bound %0d",
                                  packet_text(second), second.out_cycle - second.sent_cycle,
                                  bound)};
    if (misses != "")
      fail({what, misses});
  endtask

  // One-flit packet that starts again on a cut lane. Without a cut mark it
  // is what closes the cut packet, so the run drains either way.
  task automatic restart_lane(int port, int lane);
    logic [63:0] head;
    if (find_any(config_regs, port, lane, LOCAL, -1, head))
      void'(send_new(port, lane, head, 1));
    release_all();
    wait_idle();
  endtask

  // The partner shows its not-ready code once it has sent CUT_AFTER flits
  // of the packet, and its ready code NOT_READY_HOLD cycles later
  task automatic cut_partner(int port, int cut);
    for (int waited = 0; waited < 100 && packets[cut].sent_flits < CUT_AFTER; waited++)
      @(negedge core_clk);
    send_reset[port] = 1;
    wait_cycles(NOT_READY_HOLD);
    send_reset[port] = 0;
    partner_ready = -1;
    while (partner_ready < 0) begin
      @(negedge core_clk);
      if (ready_log[port][int'((cycle - 1) % HISTORY)])
        partner_ready = cycle - 1;
    end
  endtask

  task automatic cut_by_interface();
    logic [63:0] head;
    int          cut;
    int          next;

    void'(find_injected(config_regs, 0, PORT_XP, 0, head));
    cut = create(LOCAL, 0, head, CUT_LENGTH);
    send(cut, CUT_AFTER);
    cut_partner(LOCAL, cut);
    wait_cycles(CUT_GAP);
    next = send_new(PORT_XN, 0, head_to(4, 4, 3, 0, 1, 0, 0), 3);
    judge_cut("injected packet cut by the network interface's not-ready code", cut, next);
    restart_lane(LOCAL, 0);
  endtask

  task automatic cut_by_neighbour();
    logic [63:0] head;
    int          cut;
    int          next;

    cut = create(PORT_XN, 0, head_to(4, 4, 3, 0, 1, 0, 0), CUT_LENGTH);
    send(cut, CUT_AFTER);
    cut_partner(PORT_XN, cut);
    wait_cycles(CUT_GAP);
    void'(find_injected(config_regs, 0, PORT_XP, 0, head));
    next = send_new(LOCAL, 0, head, 3);
    judge_cut("link packet cut by the X- neighbour's not-ready code", cut, next);
    restart_lane(PORT_XN, 0);
  endtask

  // The X- neighbour closes its packet with a cut mark of its own. The
  // mark's fields other than its route state are random.
  task automatic cut_mark_received();
    int          cut;
    int          next;
    send_flit_t  mark;

    cut = create(PORT_XN, 0, head_to(4, 4, 3, 0, 1, 0, 0), CUT_LENGTH);
    send(cut, CUT_AFTER);
    mark.id   = cut;
    mark.head = 1'b1;
    mark.tail = 1'b1;
    mark.mark = 1'b1;
    mark.data = {$urandom, $urandom};
    mark.data[26:24] = 3'b010;
    send_queue[PORT_XN][0].push(mark);
    wait_cycles(CUT_GAP);
    next = send_new(PORT_YN, 0, head_to(4, 4, 3, 0, 1, 0, 0), 3);
    judge_cut("link packet closed by a cut mark from the X- neighbour", cut, next);
    restart_lane(PORT_XN, 0);
  endtask

  // The Y- neighbour resets with packets open on several lanes, VC 5
  // among them, whose flits wait in the router behind blockers that hold
  // their output VCs. Each lane holds a different number of flits, and
  // every packet must leave with all of them and then its own mark.
  localparam int CUT_LANES [3] = '{0, 2, 5};

  task automatic cut_on_several_lanes();
    bit          held [NUM_PORTS][NUM_VC];
    int          cut [3];
    int          blocker [3];
    logic [63:0] head;
    string       misses = "";

    for (int out = 0; out < NUM_PORTS; out++)
      for (int vc = 0; vc < NUM_VC; vc++)
        held[out][vc] = 0;

    // Blocked packets
    foreach (CUT_LANES[index]) begin
      cut[index]     = 0;
      blocker[index] = 0;
      for (int step = 0; step < NUM_PORTS && cut[index] == 0; step++) begin
        int out = (step + 3 * index) % NUM_PORTS;
        if (find_any(config_regs, PORT_YN, CUT_LANES[index], out, -1, head)) begin
          route_t result = expect_route(PORT_YN, CUT_LANES[index], head);
          if (!result.drop && !held[result.port][result.vc]) begin
            blocker[index] = packet_from_other(PORT_YN, int'(result.port), int'(result.vc), 3);
            if (blocker[index] != 0) begin
              held[result.port][result.vc] = 1;
              cut[index] = create(PORT_YN, CUT_LANES[index], head, CUT_LENGTH);
            end
          end
        end
      end
      if (cut[index] == 0) begin
        fail($sformatf("no blocked packet for yn VC %0d", CUT_LANES[index]));
        return;
      end
      send(blocker[index], 2);
      wait_delivered(blocker[index], 2, 100, "blocker");
    end
    foreach (cut[index])
      send(cut[index], 2 + 2 * index);
    for (int waited = 0; waited < 100 && packets[cut[2]].sent_flits < 6; waited++)
      @(negedge core_clk);
    wait_cycles(LOOP_DELAY);

    // Cut, then the blockers finish
    send_reset[PORT_YN] = 1;
    wait_cycles(NOT_READY_HOLD);
    send_reset[PORT_YN] = 0;
    wait_cycles(LOOP_DELAY);
    foreach (blocker[index])
      send(blocker[index]);
    wait_idle();

    foreach (cut[index]) begin
      packet_c packet = packets[cut[index]];
      if (packet.delivered != 2 + 2 * index || !packet.mark_seen)
        misses = {misses, $sformatf("; %s on VC %0d delivered %0d of %0d flits%s", packet_text(packet),
                                    CUT_LANES[index], packet.delivered, 2 + 2 * index,
                                    packet.mark_seen ? "" : " and no cut mark")};
    end
    if (misses != "")
      fail({"packets cut on several yn lanes by one reset of the Y- neighbour", misses});
    restart_lane(PORT_YN, 0);
  endtask

  // A head on bn VC 2 cuts the open packet ahead of it. Both are of
  // class 1 and eject on VC 1, so the second leaves only once the first
  // one's output VC is freed.
  task automatic cut_by_head();
    logic [63:0] head = head_to(3, 4, 3, 0, 1, 0, 2);
    int          cut;
    int          next;
    int          bound;

    head[23] = 1'b1;
    cut = create(PORT_BN, 2, head, 4);
    send(cut, 2);
    wait_cycles(CUT_GAP);
    if (packets[cut].delivered != 2)
      fail($sformatf("%s delivered %0d of the 2 flits sent before its cut", packet_text(packets[cut]),
                     packets[cut].delivered));
    cut_packet(cut);

    next  = send_new(PORT_BN, 2, head, 3);
    bound = head_latency(PORT_BN) + 8;
    for (int waited = 0; waited < CUT_WINDOW && !packets[next].done; waited++)
      @(negedge core_clk);
    if (packets[next].delivered == 0)
      fail($sformatf("%s behind a packet that it cut on bn VC 2 not sent in %0d cycles, bound %0d",
                     packet_text(packets[next]), CUT_WINDOW, bound));
    else if (packets[next].out_cycle - packets[next].sent_cycle > bound)
      fail($sformatf("%s behind a packet that it cut on bn VC 2 waited %0d cycles, bound %0d",
                     packet_text(packets[next]), packets[next].out_cycle - packets[next].sent_cycle,
                     bound));
    release_all();
    wait_idle();
  endtask

  task automatic run_cut_marks();
    node_setup();
    load_maps(16);
    cut_by_interface();
    cut_by_neighbour();
    cut_mark_received();
    cut_on_several_lanes();
    cut_by_head();
  endtask

endmodule
