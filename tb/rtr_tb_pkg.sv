// ============================================================================
// rtr_tb_pkg.sv : testbench state, flit functions and head search
// ============================================================================

`timescale 1ns/1ps

package rtr_tb_pkg;

  import rtr_reference_model::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_PORTS  = 11;
  localparam int NUM_LINKS  = 10;
  localparam int LOCAL      = PORT_LOCAL;
  localparam int NUM_VC     = 8;
  localparam int CREDITS    = 8;
  localparam int LOOP_DELAY = 4;
  localparam int MAX_ERRORS = 10;
  localparam int MAP_DEPTH  = 64;

  // Link start
  localparam int MIN_NOT_READY = 16;
  localparam int FIRST_CREDIT  = 2;
  localparam int LATE_FLIT     = 3;
  localparam int POP_TO_PINS   = 2;
  localparam int HISTORY       = 32;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  longint cycle;
  bit     judging;
  bit     state_set = 0;
  bit     dut_in_reset;
  bit     map_access_open;
  int     link_stages [NUM_PORTS];
  bit     verbose;
  int     error_count;

  function automatic int port_vcs(int port);
    return (port == LOCAL) ? 2 : NUM_VC;
  endfunction

  // Messages
  class bench_log;

    static function string port_name(int port);
      case (port)
        PORT_XP: return "xp";
        PORT_XN: return "xn";
        PORT_YP: return "yp";
        PORT_YN: return "yn";
        PORT_ZP: return "zp";
        PORT_ZN: return "zn";
        PORT_A:  return "a";
        PORT_BP: return "bp";
        PORT_BN: return "bn";
        PORT_C:  return "c";
        default: return "local";
      endcase
    endfunction

    static function void note(string message);
      if (verbose)
        $display("note cycle %0d: %s", cycle, message);
    endfunction

    static function void fail(string message);
      error_count++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    endfunction

  endclass

  function automatic string port_name(int port);
    return bench_log::port_name(port);
  endfunction

  function automatic void note(string message);
    bench_log::note(message);
  endfunction

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Senders into rx and injection
  // --------------------------------------------------------------------------
  // A cut mark closes the open packet of its id on the lane
  typedef struct packed {
    int          id;
    logic        head;
    logic        tail;
    logic        mark;
    logic [63:0] data;
  } send_flit_t;

  // Queues sit in objects and change only inside their methods. A queue
  // that is an element of an array loses its contents in the simulator
  // when it is changed in place.
  class flit_queue_c;
    send_flit_t items [$];
    function void push(send_flit_t entry);
      items.push_back(entry);
    endfunction
    function send_flit_t pop();
      return items.pop_front();
    endfunction
  endclass

  // Cycles at which the credits that a sender holds on one VC reached it,
  // oldest first
  class credit_time_c;
    longint items [$];
    function void push(longint when);
      items.push_back(when);
    endfunction
    function void pop();
      void'(items.pop_front());
    endfunction
    function void clear();
      items.delete();
    endfunction
    function bit usable(longint now, int turnaround);
      return items.size() != 0 && items[0] + turnaround <= now;
    endfunction
  endclass

  // Pop times at the router's pins of the flits that left one input VC
  class pop_log_c;
    longint items [$];
    longint folded;
    function void push(longint when);
      items.push_back(when);
    endfunction
    function int upto(longint when);
      int count = 0;
      foreach (items[index])
        if (items[index] <= when)
          count++;
      return int'(folded) + count;
    endfunction
    function void fold(longint when);
      longint kept [$];
      foreach (items[index])
        if (items[index] <= when)
          folded++;
        else
          kept.push_back(items[index]);
      items = kept;
    endfunction
    function int total();
      return int'(folded) + items.size();
    endfunction
  endclass

  // An id of 0 marks a flit that the router must treat as an orphan.
  // send_ready is set while the sender is out of its own reset and sees
  // the router ready, and send_reset holds the sender in reset. A sender
  // drives a flit no earlier than send_turnaround cycles after the credit
  // that it uses was at the rx credit pins. A router takes 4, and the
  // default of 0 sends at the edge that brings the credit. marks_held
  // counts the cut marks that the router may hold on a lane, placed there
  // at its sender's not-ready code, which take a slot without a credit.

  flit_queue_c send_queue [NUM_PORTS][NUM_VC];
  bit         send_enable [NUM_PORTS];
  bit         send_noise;
  int         send_gap_percent [NUM_PORTS];
  int         send_turnaround [NUM_PORTS];
  int         send_credit [NUM_PORTS][NUM_VC];
  bit         send_ready [NUM_PORTS];
  bit         send_reset [NUM_PORTS];
  bit         send_open [NUM_PORTS][NUM_VC];
  int         send_open_id [NUM_PORTS][NUM_VC];
  longint     send_count [NUM_PORTS];
  longint     credit_seen [NUM_PORTS][NUM_VC];
  pop_log_c   pop_log [NUM_PORTS][NUM_VC];
  int         marks_held [NUM_PORTS][NUM_VC];
  int         credit_log [NUM_PORTS][HISTORY];
  bit         ready_log [NUM_PORTS][HISTORY];

  // --------------------------------------------------------------------------
  // Receivers on tx and ejection
  // --------------------------------------------------------------------------
  typedef struct packed {
    int     vc;
    longint due;
  } credit_due_t;

  class credit_queue_c;
    credit_due_t items [$];
    function void push(credit_due_t entry);
      items.push_back(entry);
    endfunction
    function void remove(int index);
      items.delete(index);
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // receive_ready low holds the receiver in reset. credit_pending holds
  // the flits in the receiver's buffer with the cycles of their pops, which
  // are drawn between the delay bounds after the flit is at the tx pins.
  // One slot is freed per cycle, and its credit is at the tx credit pins
  // in the cycle of the pop.
  credit_queue_c credit_pending [NUM_PORTS];
  bit          receive_ready [NUM_PORTS];
  bit          receive_hold [NUM_PORTS][NUM_VC];
  int          receive_delay_min [NUM_PORTS];
  int          receive_delay_max [NUM_PORTS];
  int          receive_occupancy [NUM_PORTS][NUM_VC];
  int          receive_owed [NUM_PORTS][NUM_VC];
  int          receive_peak [NUM_PORTS][NUM_VC];
  bit          receive_sees_ready [NUM_PORTS];
  longint      receive_count [NUM_PORTS];
  longint      receive_vc_count [NUM_PORTS][NUM_VC];
  longint      receive_credits [NUM_PORTS];
  longint      not_ready_since [NUM_PORTS];

  // --------------------------------------------------------------------------
  // Configuration shadow and counter expectations
  // --------------------------------------------------------------------------
  registers_t  config_regs;
  logic [27:0] map_word [3][MAP_DEPTH];
  bit          map_known [3][MAP_DEPTH];
  longint      counted_flits [NUM_PORTS];
  longint      dropped_heads;
  longint      orphan_flits;

  // Destination fields that each map contributes in the bench's own layout
  localparam logic [18:0] MAP_FIELDS [3] = '{19'h0001F, 19'h303E0, 19'h4FC00};

  function automatic void clear_state();
    cycle             = 0;
    judging           = 0;
    dut_in_reset      = 1;
    map_access_open   = 0;
    verbose           = $test$plusargs("verbose");
    error_count       = 0;
    send_noise        = 1;
    dropped_heads     = 0;
    orphan_flits      = 0;
    config_regs       = reset_registers();
    for (int port = 0; port < NUM_PORTS; port++) begin
      send_enable[port]       = 1;
      send_gap_percent[port]  = 0;
      send_turnaround[port]   = 0;
      send_ready[port]         = 0;
      send_reset[port]         = 0;
      send_count[port]         = 0;
      link_stages[port]        = 0;
      receive_ready[port]      = 1;
      receive_sees_ready[port] = 0;
      receive_delay_min[port]  = LOOP_DELAY;
      receive_delay_max[port]  = LOOP_DELAY;
      receive_count[port]      = 0;
      receive_credits[port]    = 0;
      not_ready_since[port]    = 0;
      counted_flits[port]      = 0;
      credit_pending[port]     = new;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        send_queue[port][vc]        = new;
        send_credit[port][vc]       = 0;
        send_open[port][vc]         = 0;
        send_open_id[port][vc]      = 0;
        credit_seen[port][vc]       = 0;
        pop_log[port][vc]           = new;
        marks_held[port][vc]        = 0;
        receive_hold[port][vc]      = 0;
        receive_occupancy[port][vc] = 0;
        receive_owed[port][vc]      = 0;
        receive_peak[port][vc]      = 0;
        receive_vc_count[port][vc]  = 0;
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        credit_log[port][slot] = -1;
        ready_log[port][slot]  = 0;
      end
    end
    for (int map = 0; map < 3; map++)
      for (int entry = 0; entry < MAP_DEPTH; entry++) begin
        map_word[map][entry]  = '0;
        map_known[map][entry] = 0;
      end
    state_set = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Coordinates and heads
  // --------------------------------------------------------------------------
  function automatic logic [31:0] coord_word(int x, int y, int z, int a, int b, int c);
    return {13'd0, 1'(c), 2'(b), 1'(a), 5'(z), 5'(y), 5'(x)};
  endfunction

  function automatic logic [31:0] ring_word(int kx, int ky, int kz, int kb);
    return {5'd0, 3'(kb), 2'd0, 6'(kz), 2'd0, 6'(ky), 2'd0, 6'(kx)};
  endfunction

  class head_fields;

    static function logic [63:0] link_head(int x, int y, int z, int a, int b, int c,
                                           int hx, int hy, int hz, int hb,
                                           int cls, int dl, int dt, int st);
      link_head_t head;
      head         = '0;
      head.payload = {$urandom, 5'($urandom)};
      head.dx      = 5'(x);
      head.dy      = 5'(y);
      head.dz      = 5'(z);
      head.da      = 1'(a);
      head.db      = 2'(b);
      head.dc      = 1'(c);
      head.hx      = 1'(hx);
      head.hy      = 1'(hy);
      head.hz      = 1'(hz);
      head.hb      = 1'(hb);
      head.cls     = 1'(cls);
      head.dl      = 1'(dl);
      head.dt      = 1'(dt);
      head.st      = 1'(st);
      return head;
    endfunction

  endclass

  function automatic logic [63:0] link_head(int x, int y, int z, int a, int b, int c,
                                            int hx, int hy, int hz, int hb,
                                            int cls, int dl, int dt, int st);
    return head_fields::link_head(x, y, z, a, b, c, hx, hy, hz, hb, cls, dl, dt, st);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic int axis_size(registers_t regs, int axis);
    return (axis <= AXIS_B) ? ring_size(regs, axis) : 2;
  endfunction

  // Route state of a head that a consistent upstream would send on a VC
  function automatic logic [63:0] with_vc_state(logic [63:0] flit, int in_vc);
    link_head_t head = flit;
    head.cls = 1'(in_vc >> 2);
    head.dt  = 1'(in_vc >> 1);
    head.dl  = 1'(in_vc);
    head.st  = 1'(in_vc >> 1);
    return head;
  endfunction

  // --------------------------------------------------------------------------
  // Directed route cases
  // --------------------------------------------------------------------------
  // One head through one node's settings, with the route worked out by hand
  class route_case_c;
    string       name;
    logic [31:0] node;
    logic [31:0] fault [4];
    int          in_port;
    int          in_vc;
    logic [63:0] head;
    bit          drop;
    int          port;
    int          vc;
    logic [2:0]  state;
  endclass

  // --------------------------------------------------------------------------
  // Paths through a small network with failed nodes
  // --------------------------------------------------------------------------
  // Nodes lie on an X ring of four with A and C partners. Each path is walked
  // with the model, and every node on the way records the heads it receives.
  localparam logic [31:0] WALK_RINGS = 32'h0101_0104;

  route_case_c route_cases [$];
  logic [31:0] walk_failed [$];
  route_case_c walk_visits [$];

  class route_walk;

    // Hand-worked case: faults as the X, Y, Z and mesh registers, state as
    // {st, dt, dl}
    static function void add_case(string name, logic [31:0] node, int in_port, int in_vc,
                                  logic [63:0] head, logic [31:0] fault_x, logic [31:0] fault_y,
                                  logic [31:0] fault_z, logic [31:0] fault_mesh, bit drop,
                                  int port, int vc, logic [2:0] state);
      route_case_c entry = new;
      entry.name     = name;
      entry.node     = node;
      entry.fault    = '{fault_x, fault_y, fault_z, fault_mesh};
      entry.in_port  = in_port;
      entry.in_vc    = in_vc;
      entry.head     = head;
      entry.drop     = drop;
      entry.port     = port;
      entry.vc       = vc;
      entry.state    = state;
      route_cases.push_back(entry);
    endfunction

    static function bit is_failed(logic [31:0] node);
      foreach (walk_failed[index])
        if (walk_failed[index] == node)
          return 1;
      return 0;
    endfunction

    static function logic [31:0] walk_node(int x, int a, int c);
      return coord_word(x, 0, 0, a, 0, c);
    endfunction

    static function registers_t walk_registers(logic [31:0] node);
      registers_t regs = reset_registers();
      int         x    = int'(node[4:0]);
      int         a    = int'(node[15]);
      int         c    = int'(node[18]);
      regs.node_coord = node;
      regs.ring_size  = WALK_RINGS;
      for (int other = 0; other < 4; other++)
        if (is_failed(walk_node(other, a, c)))
          regs.fault_x[other] = 1'b1;
      regs.fault_mesh[8 + 1 - a]  = is_failed(walk_node(x, 1 - a, c));
      regs.fault_mesh[16 + 1 - c] = is_failed(walk_node(x, a, 1 - c));
      return regs;
    endfunction

    static function void walk(logic [31:0] source, logic [31:0] dest, int cls, string name);
      logic [31:0] node    = source;
      int          in_port = LOCAL;
      int          in_vc   = cls;
      registers_t  regs    = walk_registers(source);
      logic [63:0] head   = translate(regs, 64'h0, 1'(cls), 28'(dest[18:0]), 28'h0, 28'h0);
      for (int hop = 0; hop < 16; hop++) begin
        route_case_c visit = new;
        route_t      result;
        regs          = walk_registers(node);
        result        = route(regs, in_port, head);
        visit.name    = name;
        visit.node    = node;
        visit.in_port = in_port;
        visit.in_vc   = in_vc;
        visit.head    = head;
        walk_visits.push_back(visit);
        if (result.drop) begin
          fail($sformatf("%s: path %h to %h dropped at node %h", name, source, dest, node));
          return;
        end
        if (int'(result.port) == LOCAL) begin
          if (node != dest)
            fail($sformatf("%s: path %h to %h ejected at %h", name, source, dest, node));
          return;
        end
        case (int'(result.port))
          PORT_XP: begin node[4:0] = 5'((node[4:0] + 1) % 4); in_port = PORT_XN; end
          PORT_XN: begin node[4:0] = 5'((node[4:0] + 3) % 4); in_port = PORT_XP; end
          PORT_A:  begin node[15] = ~node[15]; in_port = PORT_A; end
          PORT_C:  begin node[18] = ~node[18]; in_port = PORT_C; end
          default: begin
            fail($sformatf("%s: hop to %s", name, port_name(int'(result.port))));
            return;
          end
        endcase
        if (is_failed(node)) begin
          fail($sformatf("%s: path %h to %h enters failed node %h", name, source, dest, node));
          return;
        end
        in_vc = int'(result.vc);
        head  = result.head;
      end
      fail($sformatf("%s: path %h to %h does not end", name, source, dest));
    endfunction

  endclass

  function automatic void add_case(string name, logic [31:0] node, int in_port, int in_vc,
                                   logic [63:0] head, logic [31:0] fault_x, logic [31:0] fault_y,
                                   logic [31:0] fault_z, logic [31:0] fault_mesh, bit drop,
                                   int port, int vc, logic [2:0] state);
    route_walk::add_case(name, node, in_port, in_vc, head, fault_x, fault_y, fault_z,
                         fault_mesh, drop, port, vc, state);
  endfunction

  function automatic bit is_failed(logic [31:0] node);
    return route_walk::is_failed(node);
  endfunction

  function automatic logic [31:0] walk_node(int x, int a, int c);
    return route_walk::walk_node(x, a, c);
  endfunction

  function automatic registers_t walk_registers(logic [31:0] node);
    return route_walk::walk_registers(node);
  endfunction

  function automatic void walk(logic [31:0] source, logic [31:0] dest, int cls, string name);
    route_walk::walk(source, dest, cls, name);
  endfunction

  // --------------------------------------------------------------------------
  // Head search
  // --------------------------------------------------------------------------
  // Static methods of a class are compiled once, where package functions
  // would be expanded at every call.
  class head_search;

    // Destination equal to the own node up to the axis of the wanted port,
    // different on that axis, and random beyond it.
    static function logic [63:0] directed_head(registers_t regs, int in_vc, int want_port);
      int   target = port_axis(want_port);
      int   dest [6];
      logic hint [4];
      for (int axis = AXIS_X; axis <= AXIS_C; axis++) begin
        int own  = own_coord(regs, axis);
        int size = axis_size(regs, axis);
        if (axis < target || target == AXIS_NONE)
          dest[axis] = own;
        else if (axis == target)
          dest[axis] = (size < 2) ? own : (own + random_range(1, size - 1)) % size;
        else
          dest[axis] = ($urandom_range(0, 1) == 0) ? own : random_range(0, size - 1);
      end
      for (int axis = AXIS_X; axis <= AXIS_B; axis++)
        hint[axis] = 1'($urandom_range(0, 1));
      if (target <= AXIS_B)
        hint[target] = port_is_minus(want_port);
      return with_vc_state(link_head(dest[AXIS_X], dest[AXIS_Y], dest[AXIS_Z], dest[AXIS_A],
                                     dest[AXIS_B], dest[AXIS_C], hint[AXIS_X], hint[AXIS_Y],
                                     hint[AXIS_Z], hint[AXIS_B], 0, 0, 0, 0), in_vc);
    endfunction

    // Some heads aim at a random ring port, because a failed neighbour turns
    // heads for other ports into mesh steps onto A and C.
    static function int aim(int want_port, int attempt);
      int ring_ports [8] = '{PORT_XP, PORT_XN, PORT_YP, PORT_YN, PORT_ZP, PORT_ZN, PORT_BP,
                             PORT_BN};
      bit mesh = (want_port == PORT_A) || (want_port == PORT_C);
      if (attempt % (mesh ? 2 : 3) == (mesh ? 1 : 2))
        return ring_ports[random_range(0, 7)];
      return want_port;
    endfunction

    // A head that arrives on A or C with dl set and leaves on A or C again has
    // no defined dateline bit, so such heads are never sent.
    static function bit defined_route(int in_port, logic [63:0] flit, route_t result);
      link_head_t head = flit;
      bit mesh_in  = (in_port == PORT_A) || (in_port == PORT_C);
      bit mesh_out = (result.port == PORT_A) || (result.port == PORT_C);
      return !(mesh_in && mesh_out && head.dl && !result.drop);
    endfunction

    static function bit find_head(registers_t regs, int in_port, int in_vc, int want_port,
                                  int want_vc, output logic [63:0] flit);
      route_t result;
      bit     mesh_turn = (in_port == PORT_A || in_port == PORT_C) &&
                          (want_port == PORT_A || want_port == PORT_C);
      int     attempts  = (want_port == PORT_A || want_port == PORT_C) ? 800 : 200;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        flit = directed_head(regs, in_vc, aim(want_port, attempt));
        if (mesh_turn)
          flit[24] = 1'b0;
        result = route(regs, in_port, flit);
        if (!result.drop && int'(result.port) == want_port &&
            (want_vc < 0 || int'(result.vc) == want_vc) && defined_route(in_port, flit, result))
          return 1;
      end
      return 0;
    endfunction

    // Map word in the bench's own layout. Bits 27:19 carry filler that the
    // router must ignore.
    static function logic [27:0] layout_word(registers_t regs, int map, int entry);
      logic [18:0] fields;
      int kx = ring_size(regs, AXIS_X);
      int ky = ring_size(regs, AXIS_Y);
      int kz = ring_size(regs, AXIS_Z);
      int kb = ring_size(regs, AXIS_B);
      case (map)
        0:       fields = 19'(entry % kx);
        1:       fields = {1'b0, 2'((entry / ky) % kb), 1'b0, 5'd0, 5'(entry % ky), 5'd0};
        default: fields = {1'((entry / (2 * kz)) % 2), 2'd0, 1'((entry / kz) % 2), 5'(entry % kz),
                           10'd0};
      endcase
      return {9'($urandom), fields};
    endfunction

    // Entry of one map whose word gives the fields of a destination
    static function int map_lookup(int map, logic [18:0] dest);
      logic [18:0] want = dest & MAP_FIELDS[map];
      for (int entry = 0; entry < MAP_DEPTH; entry++)
        if (map_known[map][entry] && map_word[map][entry][18:0] == want)
          return entry;
      return -1;
    endfunction

    // Injected head whose translation has the destination of a link head
    static function bit logical_head(logic [63:0] link, output logic [63:0] flit);
      int entry [3];
      for (int map = 0; map < 3; map++) begin
        entry[map] = map_lookup(map, link[18:0]);
        if (entry[map] < 0)
          return 0;
      end
      flit = {link[63:27], 9'($urandom), 6'(entry[2]), 6'(entry[1]), 6'(entry[0])};
      return 1;
    endfunction

    static function logic [63:0] translated(registers_t regs, logic [63:0] flit, int cls);
      return translate(regs, flit, 1'(cls), map_word[0][int'(flit[5:0])],
                       map_word[1][int'(flit[11:6])], map_word[2][int'(flit[17:12])]);
    endfunction

    static function bit find_injected(registers_t regs, int cls, int want_port, int want_vc,
                                      output logic [63:0] flit);
      logic [63:0] link;
      route_t      result;
      int          attempts = (want_port == PORT_A || want_port == PORT_C) ? 800 : 200;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        link = directed_head(regs, 4 * cls, aim(want_port, attempt));
        if (!logical_head(link, flit))
          continue;
        result = route(regs, LOCAL, translated(regs, flit, cls));
        if (!result.drop && int'(result.port) == want_port &&
            (want_vc < 0 || int'(result.vc) == want_vc))
          return 1;
      end
      return 0;
    endfunction

    // Output VCs that directed heads from one input lane reach on one port
    static function logic [NUM_VC-1:0] reach(registers_t regs, int in_port, int in_vc,
                                             int want_port);
      logic [NUM_VC-1:0] seen = '0;
      logic [63:0]       flit;
      route_t            result;
      for (int attempt = 0; attempt < 24; attempt++) begin
        flit = directed_head(regs, in_vc, aim(want_port, attempt));
        if (in_port == LOCAL) begin
          if (!logical_head(flit, flit))
            continue;
          result = route(regs, LOCAL, translated(regs, flit, in_vc));
        end else begin
          result = route(regs, in_port, flit);
          if (!defined_route(in_port, flit, result))
            continue;
        end
        if (!result.drop && int'(result.port) == want_port)
          seen[result.vc] = 1'b1;
      end
      return seen;
    endfunction

    // A link head that the failed X+ neighbour makes the router drop
    static function bit find_drop(registers_t regs, int in_port, int in_vc,
                                  output logic [63:0] flit);
      link_head_t head;
      route_t     result;
      for (int attempt = 0; attempt < 50; attempt++) begin
        head    = directed_head(regs, in_vc, PORT_XP);
        head.dx = 5'((own_coord(regs, AXIS_X) + 1) % ring_size(regs, AXIS_X));
        head.dy = 5'(own_coord(regs, AXIS_Y));
        head.dz = 5'(own_coord(regs, AXIS_Z));
        head.da = 1'(own_coord(regs, AXIS_A));
        head.db = 2'(own_coord(regs, AXIS_B));
        head.dc = 1'(own_coord(regs, AXIS_C));
        flit    = head;
        result  = route(regs, in_port, flit);
        if (result.drop)
          return 1;
      end
      return 0;
    endfunction

    // Either kind of head, by input port
    static function bit find_any(registers_t regs, int in_port, int in_vc, int want_port,
                                 int want_vc, output logic [63:0] flit);
      if (in_port == LOCAL)
        return find_injected(regs, in_vc, want_port, want_vc, flit);
      return find_head(regs, in_port, in_vc, want_port, want_vc, flit);
    endfunction

  endclass

  function automatic bit find_head(registers_t regs, int in_port, int in_vc, int want_port,
                                   int want_vc, output logic [63:0] flit);
    return head_search::find_head(regs, in_port, in_vc, want_port, want_vc, flit);
  endfunction

  function automatic logic [27:0] layout_word(registers_t regs, int map, int entry);
    return head_search::layout_word(regs, map, entry);
  endfunction

  function automatic bit logical_head(logic [63:0] link, output logic [63:0] flit);
    return head_search::logical_head(link, flit);
  endfunction

  function automatic logic [63:0] translated(registers_t regs, logic [63:0] flit, int cls);
    return head_search::translated(regs, flit, cls);
  endfunction

  function automatic bit find_injected(registers_t regs, int cls, int want_port, int want_vc,
                                       output logic [63:0] flit);
    return head_search::find_injected(regs, cls, want_port, want_vc, flit);
  endfunction

  function automatic bit find_any(registers_t regs, int in_port, int in_vc, int want_port,
                                  int want_vc, output logic [63:0] flit);
    return head_search::find_any(regs, in_port, in_vc, want_port, want_vc, flit);
  endfunction

  function automatic logic [NUM_VC-1:0] reach(registers_t regs, int in_port, int in_vc,
                                              int want_port);
    return head_search::reach(regs, in_port, in_vc, want_port);
  endfunction

  function automatic bit find_drop(registers_t regs, int in_port, int in_vc,
                                   output logic [63:0] flit);
    return head_search::find_drop(regs, in_port, in_vc, flit);
  endfunction

endpackage
