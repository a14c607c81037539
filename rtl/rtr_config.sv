// ============================================================================
// rtr_config.sv : configuration registers, counters and map access
// ============================================================================

module rtr_config
  import rtr_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // Handshake from the AXI slave
  input  logic          request,
  input  logic          request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   request_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   request_write_data,
  input  logic [3:0]    request_strobe,
  output logic          acknowledge,
  output logic [31:0]   acknowledge_read_data,
  output logic [1:0]    acknowledge_response,

  // Routing configuration
  output route_config_t route_config,
  output logic          route_update,

  // Map access
  output logic          map_request,
  output logic          map_write,
  output logic [1:0]    map_select,
  output logic [5:0]    map_index,
  output logic [27:0]   map_write_data,
  input  logic          map_done,
  input  logic [27:0]   map_read_data,

  // Counter events
  input  logic [10:0]   flit_sent,
  input  logic [10:0]   drop_event,
  input  logic [10:0]   orphan_event
);

  localparam logic [31:0] ID_VALUE      = 32'h4452_0001;
  localparam logic [31:0] MAPPED_WORDS  = 32'h37FF_00FF;
  localparam int          NUM_COUNTERS  = NUM_PORTS + 2;
  localparam int          COUNT_DROPPED = NUM_PORTS;
  localparam int          COUNT_ORPHAN  = NUM_PORTS + 1;

  // Register fields
  logic [4:0]  node_x;
  logic [4:0]  node_y;
  logic [4:0]  node_z;
  logic        node_a;
  logic [1:0]  node_b;
  logic        node_c;
  logic [5:0]  ring_x;
  logic [5:0]  ring_y;
  logic [5:0]  ring_z;
  logic [2:0]  ring_b;
  logic [31:0] fault_x;
  logic [31:0] fault_y;
  logic [31:0] fault_z;
  logic [3:0]  fault_b;
  logic [1:0]  fault_a;
  logic [1:0]  fault_c;
  logic [31:0] counter [NUM_COUNTERS];

  // Counter event totals
  logic [3:0]  drop_total;
  logic [3:0]  orphan_total;

  // Access state
  logic        map_abandon;
  logic        access_error;
  logic [31:0] data;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // A map access that an AXI reset has abandoned keeps map_request high
  // after the request level falls, and the gate stays open until map_done
  // is seen. The clear that follows a register write falls in the
  // acknowledge's cycles.
  logic unit_clk;
  logic unit_enable;

  assign unit_enable = request | acknowledge | map_request | (|flit_sent) | (|drop_event) | (|orphan_event) |
                       (|drop_total) | (|orphan_total) | !reset_n;

  rtr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [13:0] word;
  logic        register_region;
  logic        map_region;
  logic [31:0] register_select;
  logic        register_mapped;

  always_comb begin
    word            = request_address[15:2];
    register_region = (word[13:5] == 9'd0);
    map_region      = (word[13:9] == 5'd0) & word[8] & !(word[7] & word[6]);
    register_select = register_region ? (32'd1 << word[4:0]) : 32'd0;
    register_mapped = |(register_select & MAPPED_WORDS);
  end

  // Register read view
  // The read is an AND-OR over the decoded word, gated by the region last.
  // An indexed read of the view maps to a wider shifter.
  logic [31:0] register_view [32];
  logic [31:0] register_read_data;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      register_view[index] = 32'd0;
    end
    register_view[0]  = ID_VALUE;
    register_view[1]  = {13'd0, node_c, node_b, node_a, node_z, node_y, node_x};
    register_view[2]  = {5'd0, ring_b, 2'd0, ring_z, 2'd0, ring_y, 2'd0, ring_x};
    register_view[4]  = fault_x;
    register_view[5]  = fault_y;
    register_view[6]  = fault_z;
    register_view[7]  = {14'd0, fault_c, 6'd0, fault_a, 4'd0, fault_b};
    for (int port = 0; port < NUM_PORTS; port++) begin
      register_view[16 + port] = counter[port];
    end
    register_view[28] = counter[COUNT_DROPPED];
    register_view[29] = counter[COUNT_ORPHAN];
    register_read_data = 32'd0;
    for (int index = 0; index < 32; index++) begin
      register_read_data = register_read_data | ({32{word[4:0] == 5'(index)}} & register_view[index]);
    end
    register_read_data = register_region ? register_read_data : 32'd0;
  end

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  logic        idle;
  logic        perform;
  logic        register_access;
  logic        register_write;
  logic        map_start;
  logic        map_finish;
  logic        clear_write;
  logic [31:0] strobe_mask;

  always_comb begin
    idle            = !acknowledge & !map_request;
    perform         = idle & request;
    register_access = perform & !map_region;
    register_write  = register_access & request_write;
    map_start       = perform & map_region;
    map_finish      = map_request & map_done;
    clear_write     = register_write & register_select[3] & request_strobe[0] & request_write_data[0];
    strobe_mask     = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  end

  // Byte strobe merge
  function automatic logic [31:0] merge(input logic [31:0] current);
    return (request_write_data & strobe_mask) | (current & ~strobe_mask);
  endfunction

  // Access clock gate
  logic access_clk;
  logic access_enable;

  assign access_enable = request | acknowledge | map_request | !reset_n;

  rtr_clock_gate u_access_gate (
    .clk         (unit_clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk) begin
    access_under_unit: assert (!access_enable || unit_enable);
  end

  // The clear reaches the 416 counter flops from a register of its own, one
  // cycle after the CONTROL write, to keep the request decode off that fanout.
  logic counter_clear;

  // Handshake and map request
  // An AXI reset can lower the request while a map access waits for the
  // injection unit. The map request is still held until map_done, and
  // map_abandon keeps that late completion from answering a later request.
  always_ff @(posedge access_clk) begin
    if (!reset_n) begin
      acknowledge   <= 1'b0;
      map_request   <= 1'b0;
      map_abandon   <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      acknowledge   <= register_access | (map_finish & request & !map_abandon) | (acknowledge & request);
      map_request   <= map_start | (map_request & !map_done);
      map_abandon   <= map_request & !map_done & (map_abandon | !request);
      counter_clear <= clear_write;
    end
  end

  // Access data
  // One register carries the read data, and the write data of a map write
  // while the injection unit performs it. The map read data arrives late
  // from the map RAMs, so it is tested first, which is free because a map
  // access never overlaps a register access.
  always_ff @(posedge access_clk) begin
    if (perform) begin
      access_error <= !map_region & !register_mapped;
    end

    if (map_finish & !map_write) begin
      data <= {4'd0, map_read_data};
    end else if (register_access) begin
      data <= register_read_data;
    end else if (map_start) begin
      data <= request_write_data;
    end

    if (map_start) begin
      map_write  <= request_write;
      map_select <= word[7:6];
      map_index  <= word[5:0];
    end
  end

  always_comb begin
    acknowledge_read_data = data;
    acknowledge_response  = {access_error, 1'b0};
    map_write_data        = data[27:0];
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Only the field bits of these words are stored
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] node_write;
  logic [31:0] ring_write;
  logic [31:0] mesh_write;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    node_write = merge(register_view[1]);
    ring_write = merge(register_view[2]);
    mesh_write = merge(register_view[7]);
  end

  logic register_clk;
  logic register_enable;

  assign register_enable = register_write | !reset_n;

  rtr_clock_gate u_register_gate (
    .clk         (unit_clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge clk) begin
    register_under_unit: assert (!register_enable || unit_enable);
  end

  // Marks the cycle after each load of these registers, the only cycle in
  // which route_config can change. The units open their route copies from
  // this flop rather than by comparing copy and configuration, a path
  // through the fault lookup and across the die that is too long for gates
  // near the clock root. It runs on the ungated clock so that it always
  // falls again.
  always_ff @(posedge clk) begin
    route_update <= register_enable;
  end

  always_ff @(posedge register_clk) begin
    if (!reset_n) begin
      node_x  <= 5'd0;
      node_y  <= 5'd0;
      node_z  <= 5'd0;
      node_a  <= 1'b0;
      node_b  <= 2'd0;
      node_c  <= 1'b0;
      ring_x  <= 6'd32;
      ring_y  <= 6'd32;
      ring_z  <= 6'd32;
      ring_b  <= 3'd3;
      fault_x <= 32'd0;
      fault_y <= 32'd0;
      fault_z <= 32'd0;
      fault_b <= 4'd0;
      fault_a <= 2'd0;
      fault_c <= 2'd0;
    end else if (register_write) begin
      if (register_select[1]) begin
        node_x <= node_write[4:0];
        node_y <= node_write[9:5];
        node_z <= node_write[14:10];
        node_a <= node_write[15];
        node_b <= node_write[17:16];
        node_c <= node_write[18];
      end
      if (register_select[2]) begin
        ring_x <= ring_write[5:0];
        ring_y <= ring_write[13:8];
        ring_z <= ring_write[21:16];
        ring_b <= ring_write[26:24];
      end
      if (register_select[4]) begin
        fault_x <= merge(fault_x);
      end
      if (register_select[5]) begin
        fault_y <= merge(fault_y);
      end
      if (register_select[6]) begin
        fault_z <= merge(fault_z);
      end
      if (register_select[7]) begin
        fault_b <= mesh_write[3:0];
        fault_a <= mesh_write[9:8];
        fault_c <= mesh_write[17:16];
      end
    end
  end

  // Neighbour positions
  function automatic logic [4:0] ring_next(input logic [4:0] position, input logic [5:0] size);
    logic [5:0] incremented;
    incremented = {1'b0, position} + 6'd1;
    return (incremented == size) ? 5'd0 : incremented[4:0];
  endfunction

  // A ring of 32 has size[4:0] = 0, so size[4:0] - 1 is still the last position
  function automatic logic [4:0] ring_previous(input logic [4:0] position, input logic [4:0] size);
    return (position == 5'd0) ? size - 5'd1 : position - 5'd1;
  endfunction

  // Failed neighbour per link port
  // The lookup is not registered here, so that every field of a write
  // reaches the units' route copies at the same edge. Route computation
  // still reads only flops, the copies. Each lookup is an AND-OR over the
  // decoded position.
  function automatic logic fault_at(input logic [31:0] faults, input logic [4:0] position);
    logic found;
    found = 1'b0;
    for (int index = 0; index < 32; index++) begin
      found = found | (faults[index] & (position == 5'(index)));
    end
    return found;
  endfunction

  logic [1:0] b_next;
  logic [1:0] b_previous;
  logic [9:0] failed_next;

  always_comb begin
    b_next               = ({1'b0, node_b} + 3'd1 == ring_b) ? 2'd0 : node_b + 2'd1;
    b_previous           = (node_b == 2'd0) ? ring_b[1:0] - 2'd1 : node_b - 2'd1;
    failed_next[PORT_XP] = fault_at(fault_x, ring_next(node_x, ring_x));
    failed_next[PORT_XN] = fault_at(fault_x, ring_previous(node_x, ring_x[4:0]));
    failed_next[PORT_YP] = fault_at(fault_y, ring_next(node_y, ring_y));
    failed_next[PORT_YN] = fault_at(fault_y, ring_previous(node_y, ring_y[4:0]));
    failed_next[PORT_ZP] = fault_at(fault_z, ring_next(node_z, ring_z));
    failed_next[PORT_ZN] = fault_at(fault_z, ring_previous(node_z, ring_z[4:0]));
    failed_next[PORT_A]  = fault_a[!node_a];
    failed_next[PORT_BP] = fault_b[b_next];
    failed_next[PORT_BN] = fault_b[b_previous];
    failed_next[PORT_C]  = fault_c[!node_c];
  end

  always_comb begin
    route_config.node_x = node_x;
    route_config.node_y = node_y;
    route_config.node_z = node_z;
    route_config.node_a = node_a;
    route_config.node_b = node_b;
    route_config.node_c = node_c;
    route_config.ring_x = ring_x;
    route_config.ring_y = ring_y;
    route_config.ring_z = ring_z;
    route_config.ring_b = ring_b;
    route_config.failed = failed_next;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic logic [3:0] event_total(input logic [10:0] events);
    logic [3:0] total;
    total = 4'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      total = total + {3'd0, events[port]};
    end
    return total;
  endfunction

  // Drop and orphan totals
  // Several inputs can drop or orphan a flit in one cycle. Their total is
  // registered before it reaches the counters, to keep the 11-input adder
  // apart from the counter carry.
  logic       event_clk;
  logic       event_enable;

  assign event_enable = (|drop_event) | (|orphan_event) | (|drop_total) | (|orphan_total) | !reset_n;

  rtr_clock_gate u_event_gate (
    .clk         (unit_clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge clk) begin
    event_under_unit: assert (!event_enable || unit_enable);
  end

  always_ff @(posedge event_clk) begin
    if (!reset_n) begin
      drop_total   <= 4'd0;
      orphan_total <= 4'd0;
    end else begin
      drop_total   <= event_total(drop_event);
      orphan_total <= event_total(orphan_event);
    end
  end

  // Counter steps
  logic [3:0] counter_step [NUM_COUNTERS];
  logic       counter_event [NUM_COUNTERS];

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      counter_step[port]  = 4'd1;
      counter_event[port] = flit_sent[port];
    end
    counter_step[COUNT_DROPPED]  = drop_total;
    counter_event[COUNT_DROPPED] = |drop_total;
    counter_step[COUNT_ORPHAN]   = orphan_total;
    counter_event[COUNT_ORPHAN]  = |orphan_total;
  end

  // Wrapping counters
  // Each counter is a low nibble and four 7-bit segments. A registered flag
  // per lower segment marks it all ones, so a carry reaches the top segment
  // through a few gates rather than a 28-bit chain.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic            count_clk;
    logic            count_enable;
    logic [3:0]      low;
    logic [3:0][6:0] segment;
    logic [2:0]      segment_full;
    logic [4:0]      low_sum;
    logic [3:0]      carry;

    assign count_enable = counter_event[index] | counter_clear | !reset_n;

    rtr_clock_gate u_clock_gate (
      .clk         (unit_clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge clk) begin
      count_under_unit: assert (!count_enable || unit_enable);
    end

    always_comb begin
      low_sum  = {1'b0, low} + {1'b0, counter_step[index]};
      carry[0] = low_sum[4];
      carry[1] = carry[0] & segment_full[0];
      carry[2] = carry[1] & segment_full[1];
      carry[3] = carry[2] & segment_full[2];
    end

    // A clear in the same cycle as an increment wins
    always_ff @(posedge count_clk) begin
      if (!reset_n || counter_clear) begin
        low          <= 4'd0;
        segment_full <= 3'd0;
        for (int part = 0; part < 4; part++) begin
          segment[part] <= 7'd0;
        end
      end else begin
        low <= low_sum[3:0];
        for (int part = 0; part < 4; part++) begin
          segment[part] <= segment[part] + {6'd0, carry[part]};
        end
        for (int part = 0; part < 3; part++) begin
          if (carry[part]) begin
            segment_full[part] <= (segment[part] == 7'h7E);
          end
        end
      end
    end

    assign counter[index] = {segment[3], segment[2], segment[1], segment[0], low};
  end

endmodule
