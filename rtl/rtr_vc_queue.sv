// ============================================================================
// rtr_vc_queue.sv : VC queues, allocation state and requests
// ============================================================================

module rtr_vc_queue
  import rtr_pkg::*;
#(
  parameter  int QUEUES  = NUM_VC,
  localparam int QUEUE_W = $clog2(QUEUES),
  localparam int SLOT_W  = $clog2(VC_DEPTH)
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic [QUEUE_W-1:0]          write_queue,
  input  logic                        write_head,
  input  logic                        write_tail,
  input  route_t                      write_route,
  output logic [SLOT_W-1:0]           write_slot,
  output logic [QUEUES-1:0]           queue_empty,
  output logic                        busy,

  input  logic [NUM_PORTS*NUM_VC-1:0] credit_available,

  output logic                        va_request,
  output logic [PORT_W-1:0]           va_port,
  output logic [VC_W-1:0]             va_vc,
  output logic                        va_keep,
  input  logic                        va_grant,

  output logic                        sa_request,
  output logic [VC_W-1:0]             sa_input_vc,
  output logic [PORT_W-1:0]           sa_port,
  output logic [VC_W-1:0]             sa_vc,
  output logic                        sa_tail,
  input  logic                        sa_grant,
  output logic [SLOT_W-1:0]           sa_slot,
  output logic                        pop,

  output logic                        rd_valid,
  output logic                        rd_head,
  output logic                        rd_tail,
  output logic [VC_W-1:0]             rd_vc,
  output logic [2:0]                  rd_state,
  output logic [PORT_W-1:0]           rd_port,

  output logic                        drop_event,
  output logic                        orphan_event
);

  // The output VC of a stored route is {cls, dt, dl} on a link and
  // {2'b0, cls} on ejection, so only the class bit is kept besides the
  // route state. A dropped head or an orphan carries port code DROP_PORT.
  localparam logic [PORT_W-1:0] DROP_PORT = '1;

  typedef struct packed {
    logic              head;
    logic              tail;
    logic [PORT_W-1:0] port;
    logic              cls;
    logic [2:0]        state;
  } entry_t;

  function automatic logic dropped(input logic [PORT_W-1:0] port);
    return port == DROP_PORT;
  endfunction

  // Marks of a front entry
  typedef struct packed {
    logic head;
    logic tail;
    logic drop;
  } marks_t;

  function automatic marks_t marks(input logic head, input logic tail, input logic [PORT_W-1:0] port);
    return '{head: head, tail: tail, drop: dropped(port)};
  endfunction

  function automatic logic [VC_W-1:0] output_vc(input logic [PORT_W-1:0] port, input logic cls, input logic [1:0] detour_dateline);
    return (port == PORT_W'(PORT_LOCAL)) ? {2'b00, cls} : {cls, detour_dateline};
  endfunction

  typedef struct packed {
    logic [SLOT_W-1:0] write_pointer;
    logic [SLOT_W-1:0] read_pointer;
    logic [SLOT_W:0]   count;
    logic              open;
    logic              current_valid;
    logic              current_drop;
    logic [PORT_W-1:0] current_port;
    logic [VC_W-1:0]   current_vc;
    logic              next_valid;
    logic [PORT_W-1:0] next_port;
    logic [VC_W-1:0]   next_vc;
  } queue_state_t;

  // Requests of a queue, registered from next-state values. Switch
  // requests come in three tiers: credit known a cycle ahead (or none
  // needed), switch granted in the previous cycle, and the rest. A VA
  // request is ready when it needs no credit check, and waiting when it is
  // an early request whose tail credit is not known ahead.
  typedef struct packed {
    logic [2:0] sa_tier;
    logic       va_ready;
    logic       va_waiting;
    logic       consume;
    logic       va_normal;
  } flags_t;

  // Pointers and allocation after one edge
  function automatic queue_state_t advance(
    input queue_state_t      state,
    input logic              leave,
    input logic              grant,
    input logic              write,
    input logic              open_next,
    input logic              front_head,
    input logic              front_tail,
    input logic [PORT_W-1:0] grant_port,
    input logic [VC_W-1:0]   grant_vc
  );
    queue_state_t next;
    next               = state;
    next.write_pointer = state.write_pointer + SLOT_W'(write);
    next.read_pointer  = state.read_pointer + SLOT_W'(leave);
    next.count         = state.count + (SLOT_W+1)'(write) - (SLOT_W+1)'(leave);
    if (write) begin
      next.open = open_next;
    end
    if (leave & front_tail) begin
      next.current_valid = state.next_valid | grant;
      next.current_drop  = 1'b0;
      next.current_port  = state.next_valid ? state.next_port : grant_port;
      next.current_vc    = state.next_valid ? state.next_vc : grant_vc;
      next.next_valid    = 1'b0;
    end else if (leave & front_head & !state.current_valid) begin
      next.current_valid = 1'b1;
      next.current_drop  = 1'b1;
    end else if (grant & !state.current_valid) begin
      next.current_valid = 1'b1;
      next.current_port  = grant_port;
      next.current_vc    = grant_vc;
    end else if (grant) begin
      next.next_valid    = 1'b1;
      next.next_port     = grant_port;
      next.next_vc       = grant_vc;
    end
    return next;
  endfunction

  // Requests that the queue can make in the cycle after the edge
  function automatic flags_t derive(
    input logic [SLOT_W:0] count,
    input logic            current_valid,
    input logic            current_drop,
    input logic            next_valid,
    input marks_t          front,
    input logic            second_head,
    input logic            second_drop,
    input logic            sure,
    input logic            granted
  );
    flags_t flags;
    logic   queued;
    logic   sending;
    logic   ready;
    logic   early;
    queued           = count != '0;
    sending          = current_valid & !current_drop;
    ready            = queued & sending;
    early            = sending & front.tail & (count > (SLOT_W+1)'(1)) & second_head & !second_drop & !next_valid;
    flags.consume    = queued & (current_valid ? current_drop : front.drop);
    flags.va_normal  = queued & !current_valid & front.head & !front.drop;
    flags.sa_tier[0] = (ready & sure) | flags.consume;
    flags.sa_tier[1] = ready & granted & !sure;
    flags.sa_tier[2] = ready & !granted & !sure;
    flags.va_ready   = flags.va_normal | (early & sure);
    flags.va_waiting = early & !sure;
    return flags;
  endfunction

  // Round-robin pick in the order that starts after the last winner. The
  // priority masks come from the registered pointer alone, so a request
  // passes one AND-NOR level.
  function automatic logic [QUEUES-1:0] round_robin(
    input logic [QUEUES-1:0]  request,
    input logic [QUEUE_W-1:0] last
  );
    logic [QUEUES-1:0] pick;
    logic [QUEUES-1:0] ahead;
    for (int v = 0; v < QUEUES; v++) begin
      for (int u = 0; u < QUEUES; u++) begin
        ahead[u] = ((u - int'(last) + QUEUES - 1) % QUEUES) < ((v - int'(last) + QUEUES - 1) % QUEUES);
      end
      pick[v] = request[v] & !(|(request & ahead));
    end
    return pick;
  endfunction

  function automatic logic [QUEUE_W-1:0] encode(input logic [QUEUES-1:0] onehot);
    logic [QUEUE_W-1:0] index;
    index = '0;
    for (int v = 0; v < QUEUES; v++) begin
      index = index | ({QUEUE_W{onehot[v]}} & QUEUE_W'(v));
    end
    return index;
  endfunction

  // Per-queue view for the arbiters
  logic [QUEUES-1:0]             open;
  logic [2:0][QUEUES-1:0]        sa_tier;
  logic [QUEUES-1:0]             va_ready;
  logic [QUEUES-1:0]             va_waiting;
  logic [QUEUES-1:0]             ready;
  logic [QUEUES-1:0]             consume;
  logic [QUEUES-1:0]             va_ahead;
  logic [QUEUES-1:0]             va_same;
  logic [QUEUES-1:0]             credit;
  logic [QUEUES-1:0][PORT_W-1:0] va_port_of;
  logic [QUEUES-1:0][VC_W-1:0]   va_vc_of;
  logic [QUEUES-1:0]             current_valid;
  logic [QUEUES-1:0][PORT_W-1:0] current_port;
  logic [QUEUES-1:0][VC_W-1:0]   current_vc;
  logic [QUEUES-1:0][SLOT_W-1:0] read_pointer;
  logic [QUEUES-1:0][SLOT_W-1:0] write_pointer;
  logic [QUEUES-1:0]             front_head;
  logic [QUEUES-1:0]             front_tail;
  logic [QUEUES-1:0][2:0]        front_state;

  // Arbiter results
  logic [QUEUES-1:0]             va_select;
  logic [QUEUE_W-1:0]            va_last;
  logic [QUEUES-1:0]             sa_select;
  logic [QUEUE_W-1:0]            sa_last;
  logic                          consume_now;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic write_queue_open;
  logic write_open;

  always_comb begin
    write_slot       = '0;
    write_queue_open = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      write_slot       = write_slot | ({SLOT_W{write_queue == QUEUE_W'(q)}} & write_pointer[q]);
      write_queue_open = write_queue_open | ((write_queue == QUEUE_W'(q)) & open[q]);
    end
  end

  // A body or tail flit on a queue with no open packet is an orphan, and
  // its entry carries the drop mark in place of a route.
  entry_t write_entry;

  always_comb begin
    write_entry.head  = write_head;
    write_entry.tail  = write_tail;
    write_entry.port  = write_route.port;
    write_entry.cls   = (write_route.port == PORT_W'(PORT_LOCAL)) ? write_route.vc[0] : write_route.vc[2];
    write_entry.state = write_route.state;
    if (write_head ? write_route.drop : !write_queue_open) begin
      write_entry.port = DROP_PORT;
    end
  end

  assign write_open = !write_tail & (write_head | write_queue_open);

  // ==========================================================================
  // Queues
  // ==========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue

    logic                  queue_clk;
    logic                  write_here;
    logic                  pop_here;
    logic                  grant_here;
    queue_state_t          state;
    flags_t                flags;
    entry_t [VC_DEPTH-1:0] slots;
    entry_t                front;
    entry_t                second;
    logic                  third_head;
    logic                  third_drop;

    assign write_here = write_valid & (write_queue == QUEUE_W'(q));
    assign grant_here = va_grant & va_select[q];
    assign pop_here   = sa_select[q] & (consume[q] | sa_grant);

    // Marks and route of every entry
    for (genvar s = 0; s < VC_DEPTH; s++) begin : g_slot

      logic   slot_clk;
      entry_t stored;

      rtr_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_here & (state.write_pointer == SLOT_W'(s))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // An entry is read only between its write and its pop, so it needs
      // no reset.
      always_ff @(posedge slot_clk) begin
        stored <= write_entry;
      end

      assign slots[s] = stored;

    end

    // Front entries
    assign front      = slots[state.read_pointer];
    assign second     = slots[state.read_pointer + SLOT_W'(1)];
    assign third_head = slots[state.read_pointer + SLOT_W'(2)].head;
    assign third_drop = dropped(slots[state.read_pointer + SLOT_W'(2)].port);

    assign queue_empty[q]   = (state.count == '0);
    assign write_pointer[q] = state.write_pointer;
    assign read_pointer[q]  = state.read_pointer;
    assign open[q]          = state.open;
    assign current_valid[q] = state.current_valid;
    assign current_port[q]  = state.current_port;
    assign current_vc[q]    = state.current_vc;
    assign front_head[q]    = front.head;
    assign front_tail[q]    = front.tail;
    assign front_state[q]   = front.state;
    assign va_port_of[q]    = state.current_valid ? second.port : front.port;
    assign va_vc_of[q]      = state.current_valid ? output_vc(second.port, second.cls, second.state[1:0]) : output_vc(front.port, front.cls, front.state[1:0]);
    assign va_same[q]       = (second.port == state.current_port) & (output_vc(second.port, second.cls, second.state[1:0]) == state.current_vc);
    assign sa_tier[0][q]    = flags.sa_tier[0];
    assign sa_tier[1][q]    = flags.sa_tier[1];
    assign sa_tier[2][q]    = flags.sa_tier[2];
    assign va_ready[q]      = flags.va_ready;
    assign va_waiting[q]    = flags.va_waiting;
    assign consume[q]       = flags.consume;
    assign ready[q]         = (flags.sa_tier[0] & !flags.consume) | flags.sa_tier[1] | flags.sa_tier[2];
    assign va_ahead[q]      = (flags.va_ready & !flags.va_normal) | flags.va_waiting;

    // Credit of the current output VC
    always_comb begin
      credit[q] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int u = 0; u < NUM_VC; u++) begin
          credit[q] = credit[q] | ((state.current_port == PORT_W'(p)) & (state.current_vc == VC_W'(u)) & credit_available[p*NUM_VC+u]);
        end
      end
    end

    // Next state and flags for each outcome of this cycle's grants. A flit
    // written at this edge becomes the front or the second entry when the
    // queue holds fewer flits than that.
    marks_t       front_kept;
    marks_t       front_popped;
    logic         second_kept_head;
    logic         second_kept_drop;
    logic         second_popped_head;
    logic         second_popped_drop;
    logic         sure_granted;
    queue_state_t state_idle;
    queue_state_t state_grant;
    queue_state_t state_pop;
    queue_state_t state_pop_grant;
    flags_t       flags_idle;
    flags_t       flags_grant;
    flags_t       flags_pop;
    flags_t       flags_pop_grant;

    assign front_kept         = (state.count == '0) ? marks(write_entry.head, write_entry.tail, write_entry.port) : marks(front.head, front.tail, front.port);
    assign second_kept_head   = (state.count == (SLOT_W+1)'(1)) ? write_entry.head : second.head;
    assign second_kept_drop   = (state.count == (SLOT_W+1)'(1)) ? dropped(write_entry.port) : dropped(second.port);
    assign front_popped       = (state.count == (SLOT_W+1)'(1)) ? marks(write_entry.head, write_entry.tail, write_entry.port) : marks(second.head, second.tail, second.port);
    assign second_popped_head = (state.count == (SLOT_W+1)'(2)) ? write_entry.head : third_head;
    assign second_popped_drop = (state.count == (SLOT_W+1)'(2)) ? dropped(write_entry.port) : third_drop;

    // Only this queue spends the credits of the output VC it owns, so a
    // credit seen now without a grant is still there next cycle. A newly
    // allocated output VC is not known to have one.
    assign sure_granted = state.current_valid & credit[q];

    assign state_idle      = advance(state, 1'b0, 1'b0, write_here, write_open, front.head, front.tail, va_port, va_vc);
    assign state_grant     = advance(state, 1'b0, 1'b1, write_here, write_open, front.head, front.tail, va_port, va_vc);
    assign state_pop       = advance(state, 1'b1, 1'b0, write_here, write_open, front.head, front.tail, va_port, va_vc);
    assign state_pop_grant = advance(state, 1'b1, 1'b1, write_here, write_open, front.head, front.tail, va_port, va_vc);

    assign flags_idle = derive(state_idle.count, state_idle.current_valid, state_idle.current_drop, state_idle.next_valid,
                               front_kept, second_kept_head, second_kept_drop, credit[q], 1'b0);
    assign flags_grant = derive(state_grant.count, state_grant.current_valid, state_grant.current_drop, state_grant.next_valid,
                                front_kept, second_kept_head, second_kept_drop, sure_granted, 1'b0);
    assign flags_pop = derive(state_pop.count, state_pop.current_valid, state_pop.current_drop, state_pop.next_valid,
                              front_popped, second_popped_head, second_popped_drop, 1'b0, !consume[q]);
    assign flags_pop_grant = derive(state_pop_grant.count, state_pop_grant.current_valid, state_pop_grant.current_drop,
                                    state_pop_grant.next_valid, front_popped, second_popped_head, second_popped_drop,
                                    1'b0, !consume[q]);

    rtr_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (write_here | !queue_empty[q] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!reset_n) begin
        state <= '0;
        flags <= '0;
      end else if (pop_here) begin
        state <= grant_here ? state_pop_grant : state_pop;
        flags <= grant_here ? flags_pop_grant : flags_pop;
      end else begin
        state <= grant_here ? state_grant : state_idle;
        flags <= grant_here ? flags_grant : flags_idle;
      end
    end

  end

  assign busy = !(&queue_empty);

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Queues whose credit is known a cycle ahead are served first, then the
  // queue granted in the previous cycle, then the rest. The pick uses only
  // registered flags, and the live credit decides whether it requests.
  function automatic logic [QUEUES-1:0] tiered_pick(
    input logic [QUEUES-1:0]  certain,
    input logic [QUEUES-1:0]  previous,
    input logic [QUEUES-1:0]  waiting,
    input logic [QUEUE_W-1:0] last
  );
    if (|certain) begin
      return round_robin(certain, last);
    end else if (|previous) begin
      return previous;
    end
    return round_robin(waiting, last);
  endfunction

  // VC allocation
  logic [QUEUES-1:0] ready_pick;
  logic [QUEUES-1:0] waiting_pick;
  logic              va_any;

  assign ready_pick   = round_robin(va_ready, va_last);
  assign waiting_pick = round_robin(va_waiting, va_last);
  assign va_select    = (|va_ready) ? ready_pick : waiting_pick;

  // A waiting early request is picked only when no queue is ready, and it
  // goes out only while its tail's output VC shows a credit. This live
  // credit is the one gate that back-to-back packets need for one flit per
  // cycle, because a newly allocated VC has no credit known ahead.
  assign va_any     = |(va_ready | va_waiting);
  assign va_request = (|va_ready) | (|(waiting_pick & credit));
  assign va_keep    = |(va_select & va_ahead & va_same);

  always_comb begin
    va_port = '0;
    va_vc   = '0;
    for (int q = 0; q < QUEUES; q++) begin
      va_port = va_port | ({PORT_W{va_select[q]}} & va_port_of[q]);
      va_vc   = va_vc | ({VC_W{va_select[q]}} & va_vc_of[q]);
    end
  end

  // Switch allocation
  logic       select_head;
  logic       select_current;
  logic [2:0] select_state;

  assign sa_select = tiered_pick(sa_tier[0], sa_tier[1], sa_tier[2], sa_last);

  always_comb begin
    sa_port        = '0;
    sa_vc          = '0;
    sa_tail        = 1'b0;
    sa_slot        = '0;
    select_head    = 1'b0;
    select_current = 1'b0;
    select_state   = '0;
    for (int q = 0; q < QUEUES; q++) begin
      sa_port        = sa_port | ({PORT_W{sa_select[q]}} & current_port[q]);
      sa_vc          = sa_vc | ({VC_W{sa_select[q]}} & current_vc[q]);
      sa_tail        = sa_tail | (sa_select[q] & front_tail[q]);
      sa_slot        = sa_slot | ({SLOT_W{sa_select[q]}} & read_pointer[q]);
      select_head    = select_head | (sa_select[q] & front_head[q]);
      select_current = select_current | (sa_select[q] & current_valid[q]);
      select_state   = select_state | ({3{sa_select[q]}} & front_state[q]);
    end
  end

  assign sa_request  = |(sa_select & ready & credit);
  assign sa_input_vc = VC_W'(encode(sa_select));
  assign consume_now = |(sa_select & consume);
  assign pop         = consume_now | (sa_request & sa_grant);

  // ==========================================================================
  // Arbiter pointers, RD stage and events
  // ==========================================================================

  // The VA pointer moves on every pick, granted or not, so that a head
  // waiting for a busy output VC cannot hold back the other queues. The SA
  // pointer moves only when the flit leaves.
  logic control_clk;

  rtr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy | rd_valid | drop_event | orphan_event | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      va_last      <= '0;
      sa_last      <= '0;
      rd_valid     <= 1'b0;
      rd_head      <= 1'b0;
      rd_tail      <= 1'b0;
      rd_vc        <= '0;
      rd_state     <= '0;
      rd_port      <= '0;
      drop_event   <= 1'b0;
      orphan_event <= 1'b0;
    end else begin
      va_last      <= va_any ? encode(va_select) : va_last;
      sa_last      <= pop ? encode(sa_select) : sa_last;
      rd_valid     <= sa_request & sa_grant;
      rd_head      <= select_head;
      rd_tail      <= sa_tail;
      rd_vc        <= sa_vc;
      rd_state     <= select_state;
      rd_port      <= sa_port;
      drop_event   <= consume_now & !select_current & select_head;
      orphan_event <= consume_now & !select_current & !select_head;
    end
  end

endmodule
