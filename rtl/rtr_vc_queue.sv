// ============================================================================
// rtr_vc_queue.sv : VC queues, allocation, requests and credit return
// ============================================================================

module rtr_vc_queue
  import rtr_pkg::*;
#(
  parameter  int QUEUES  = NUM_VC,
  localparam int QUEUE_W = $clog2(QUEUES),
  localparam int SLOT_W  = $clog2(VC_DEPTH),
  localparam int RING    = VC_DEPTH - 2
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
  output logic                        credit_active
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

  // Output port and the fields that name the output VC
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic              cls;
    logic [1:0]        detour_dateline;
  } target_t;

  // A VC is granted exactly the output VC that its front or second entry
  // names, so the current allocation is loaded from there and a next
  // allocation needs only its valid bit.
  typedef struct packed {
    logic [SLOT_W-1:0] read_pointer;
    logic [SLOT_W:0]   count;
    logic              open;
    logic              current_valid;
    logic              current_drop;
    target_t           current;
    logic              next_valid;
    logic              started;
  } queue_state_t;

  // Parts of the queue state that the pop alone decides, with the ring
  // position, and parts that both grants decide
  typedef struct packed {
    logic [SLOT_W-1:0] read_pointer;
    logic [SLOT_W:0]   count;
    target_t           current;
    logic              started;
    logic [RING-1:0]   ring_head;
  } pop_state_t;

  typedef struct packed {
    logic current_valid;
    logic current_drop;
    logic next_valid;
  } grant_state_t;

  // Marks of an entry as the picks see them
  typedef struct packed {
    logic head;
    logic tail;
    logic drop;
  } marks_t;

  // What the picks need of a queue
  typedef struct packed {
    logic [SLOT_W:0] count;
    logic            write;
    logic            current_valid;
    logic            current_drop;
    logic            next_valid;
    logic            started;
    logic            clear;
    marks_t          front;
    marks_t          second;
    marks_t          third;
  } view_t;

  typedef struct packed {
    logic switch_ready;
    logic consume;
    logic va_normal;
    logic va_early;
  } flags_t;

  function automatic logic dropped(input logic [PORT_W-1:0] port);
    return port == DROP_PORT;
  endfunction

  function automatic marks_t marks(input entry_t entry);
    return '{head: entry.head, tail: entry.tail, drop: dropped(entry.port)};
  endfunction

  function automatic target_t target(input entry_t entry);
    return '{port: entry.port, cls: entry.cls, detour_dateline: entry.state[1:0]};
  endfunction

  // Output VC, one-hot so that the allocators test credits and busy flags
  // with one AND-OR level
  function automatic logic [NUM_VC-1:0] output_vc(input target_t key);
    logic [VC_W-1:0] index;
    index = (key.port == PORT_W'(PORT_LOCAL)) ? {2'b00, key.cls} : {key.cls, key.detour_dateline};
    return NUM_VC'(1) << index;
  endfunction

  // Pointers and allocation after one edge
  function automatic queue_state_t advance(
    input queue_state_t state,
    input entry_t       front,
    input entry_t       second,
    input logic         leave,
    input logic         grant,
    input logic         write,
    input logic         open_next,
    input logic         clear
  );
    queue_state_t next;
    next              = state;
    next.read_pointer = state.read_pointer + SLOT_W'(leave);
    next.count        = state.count + (SLOT_W+1)'(write) - (SLOT_W+1)'(leave);
    if (write) begin
      next.open = open_next;
    end
    if (leave & front.tail) begin
      next.current_valid = state.next_valid | grant;
      next.current_drop  = 1'b0;
      next.next_valid    = 1'b0;
    end else if (leave & front.head & !state.current_valid) begin
      next.current_valid = 1'b1;
      next.current_drop  = 1'b1;
    end else if (grant & !state.current_valid) begin
      next.current_valid = 1'b1;
      next.current_drop  = 1'b0;
    end else if (grant) begin
      next.next_valid    = 1'b1;
    end else if (clear) begin
      next.current_valid = 1'b0;
      next.current_drop  = 1'b0;
      next.next_valid    = 1'b0;
    end
    if (leave) begin
      next.started = !front.tail;
    end else if (clear) begin
      next.started = 1'b0;
    end

    // The target is loaded from the front whenever no allocation holds it,
    // so that a VA grant finds it in place. It is read only while the
    // allocation is valid and not dropped, and only a pop decides it.
    if (leave & front.tail) begin
      next.current = target(second);
    end else if (!state.current_valid) begin
      next.current = target(front);
    end
    return next;
  endfunction

  // Requests that a queue can make after one edge. A flit written at this
  // edge takes the first free entry.
  function automatic flags_t after(
    input view_t  view,
    input logic   leave,
    input logic   grant,
    input marks_t written
  );
    flags_t          flags;
    logic [SLOT_W:0] count;
    marks_t          front;
    marks_t          second;
    logic            current_valid;
    logic            current_drop;
    logic            next_valid;
    logic            started;
    logic            sending;
    logic            cut;
    count = view.count + (SLOT_W+1)'(view.write) - (SLOT_W+1)'(leave);
    if (leave) begin
      front  = (view.count > (SLOT_W+1)'(1)) ? view.second : written;
      second = (view.count > (SLOT_W+1)'(2)) ? view.third : written;
    end else begin
      front  = (view.count == '0) ? written : view.front;
      second = (view.count > (SLOT_W+1)'(1)) ? view.second : written;
    end
    current_valid = view.current_valid & !view.clear;
    current_drop  = view.current_drop;
    next_valid    = view.next_valid & !view.clear;
    started       = leave ? !view.front.tail : view.started & !view.clear;
    if (leave & view.front.tail) begin
      current_valid = view.next_valid | grant;
      current_drop  = 1'b0;
      next_valid    = 1'b0;
    end else if (leave & view.front.head & !view.current_valid) begin
      current_valid = 1'b1;
      current_drop  = 1'b1;
    end else if (grant & !view.current_valid) begin
      current_valid = 1'b1;
      current_drop  = 1'b0;
    end else if (grant) begin
      next_valid    = 1'b1;
    end
    // A head at the front of a packet that has started cuts that packet,
    // and its VC requests nothing until the allocation is released.
    cut                = (count != '0) & front.head & current_valid & started;
    sending            = current_valid & !current_drop;
    flags.switch_ready = (count != '0) & !cut & (current_valid | front.drop);
    flags.consume      = (count != '0) & !cut & (current_valid ? current_drop : front.drop);
    flags.va_normal    = (count != '0) & !current_valid & front.head & !front.drop;
    flags.va_early     = sending & !cut & front.tail & (count > (SLOT_W+1)'(1)) & second.head & !second.drop & !next_valid;
    return flags;
  endfunction

  // Round-robin pick in the order that starts after the last winner: the
  // first request above the last winner, else the first of all
  function automatic logic [QUEUES-1:0] round_robin(
    input logic [QUEUES-1:0]  request,
    input logic [QUEUE_W-1:0] last
  );
    logic [QUEUES-1:0] upper;
    logic [QUEUES-1:0] first_upper;
    logic [QUEUES-1:0] first_any;
    for (int v = 0; v < QUEUES; v++) begin
      upper[v] = request[v] & (QUEUE_W'(v) > last);
    end
    for (int v = 0; v < QUEUES; v++) begin
      first_upper[v] = upper[v] & !(|(upper & QUEUES'((1 << v) - 1)));
      first_any[v]   = request[v] & !(|(request & QUEUES'((1 << v) - 1)));
    end
    return (|upper) ? first_upper : first_any;
  endfunction

  function automatic logic [QUEUE_W-1:0] encode(input logic [QUEUES-1:0] onehot);
    logic [QUEUE_W-1:0] index;
    index = '0;
    for (int v = 0; v < QUEUES; v++) begin
      index = index | ({QUEUE_W{onehot[v]}} & QUEUE_W'(v));
    end
    return index;
  endfunction

  function automatic logic [VC_W-1:0] vc_index(input logic [NUM_VC-1:0] onehot);
    logic [VC_W-1:0] index;
    index = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      index = index | ({VC_W{onehot[v]}} & VC_W'(v));
    end
    return index;
  endfunction

  // One-hot ring position moved on by a number of entries
  function automatic logic [RING-1:0] ring_step(input logic [RING-1:0] position, input int steps);
    logic [RING-1:0] moved;
    for (int j = 0; j < RING; j++) begin
      moved[(j + steps) % RING] = position[j];
    end
    return moved;
  endfunction

  // Registered picks of this cycle and the consume bit of the SA pick
  logic [QUEUES-1:0]  sa_pick;
  logic [QUEUES-1:0]  va_pick;
  logic [QUEUE_W-1:0] sa_last;
  logic [QUEUE_W-1:0] va_last;
  logic               sa_consume;

  // Registered VA request, with a kept copy of the port for the VA request
  // flags
  logic               va_request;
  logic [PORT_W-1:0]  va_port;
  logic [PORT_W-1:0]  va_port_copy;

  // Per-queue view
  logic [QUEUES-1:0]             open;
  queue_state_t [QUEUES-1:0]     queue_state;
  logic [QUEUES-1:0][RING-1:0]   ring_heads;
  logic [QUEUES-1:0][SLOT_W-1:0] read_pointer;
  logic [QUEUES-1:0]             current_valid;
  logic [QUEUES-1:0]             current_drop;
  logic [QUEUES-1:0]             cut;
  logic [QUEUES-1:0]             release_pick;
  target_t [QUEUES-1:0]          current;
  entry_t [QUEUES-1:0]           front;
  entry_t [QUEUES-1:0]           second;
  target_t [QUEUES-1:0]          third;
  logic [QUEUES-1:0]             several;
  view_t [QUEUES-1:0]            view;
  logic [QUEUES-1:0]             switch_idle;
  logic [QUEUES-1:0]             consume_idle;
  logic [QUEUES-1:0]             normal_idle;
  logic [QUEUES-1:0]             va_idle;

  // Credit return
  logic                          credit_clk;
  logic                          credit_pop;
  logic                          credit_load;
  logic                          owed_any;
  logic                          pop_owed;
  logic [QUEUES-1:0]             owing;
  logic [QUEUES-1:0]             credit_pick;

  // ==========================================================================
  // Grants
  // ==========================================================================

  // The queue state, the front registers, the RD stage and pop, the switch
  // select, the VA select and the credit return each take their own copy of
  // the grants, which keeps each grant's load to one group
  logic state_pop;
  logic va_grant;
  logic front_pop;
  logic read_grant;
  logic switch_sa_grant;
  logic switch_sa_hold;
  logic switch_va_grant;
  logic pick_sa_grant;
  logic pick_va_grant;

  /* verilator lint_off PINCONNECTEMPTY */
  rtr_grant_copy u_state_grants (
    .reset_n    (reset_n),
    .sa_granted (sa_grant),
    .sa_held    (sa_hold),
    .sa_credit  (sa_credit),
    .sa_consume (sa_consume),
    .va_winner  (va_winner),
    .va_early   (va_early),
    .sa_grant   (),
    .sa_hold    (),
    .sa_pop     (state_pop),
    .va_grant   (va_grant)
  );

  rtr_grant_copy u_front_grants (
    .reset_n    (reset_n),
    .sa_granted (sa_grant),
    .sa_held    (sa_hold),
    .sa_credit  (sa_credit),
    .sa_consume (sa_consume),
    .va_winner  (1'b0),
    .va_early   (1'b0),
    .sa_grant   (),
    .sa_hold    (),
    .sa_pop     (front_pop),
    .va_grant   ()
  );

  rtr_grant_copy u_read_grants (
    .reset_n    (reset_n),
    .sa_granted (sa_grant),
    .sa_held    (sa_hold),
    .sa_credit  (sa_credit),
    .sa_consume (1'b0),
    .va_winner  (1'b0),
    .va_early   (1'b0),
    .sa_grant   (read_grant),
    .sa_hold    (),
    .sa_pop     (),
    .va_grant   ()
  );

  rtr_grant_copy u_switch_grants (
    .reset_n    (reset_n),
    .sa_granted (sa_grant),
    .sa_held    (sa_hold),
    .sa_credit  (sa_credit),
    .sa_consume (1'b0),
    .va_winner  (va_winner),
    .va_early   (va_early),
    .sa_grant   (switch_sa_grant),
    .sa_hold    (switch_sa_hold),
    .sa_pop     (),
    .va_grant   (switch_va_grant)
  );

  rtr_grant_copy u_pick_grants (
    .reset_n    (reset_n),
    .sa_granted (sa_grant),
    .sa_held    (sa_hold),
    .sa_credit  (sa_credit),
    .sa_consume (1'b0),
    .va_winner  (va_winner),
    .va_early   (va_early),
    .sa_grant   (pick_sa_grant),
    .sa_hold    (),
    .sa_pop     (),
    .va_grant   (pick_va_grant)
  );

  rtr_grant_copy u_credit_grants (
    .reset_n    (reset_n),
    .sa_granted (sa_grant),
    .sa_held    (sa_hold),
    .sa_credit  (sa_credit),
    .sa_consume (sa_consume),
    .va_winner  (1'b0),
    .va_early   (1'b0),
    .sa_grant   (),
    .sa_hold    (),
    .sa_pop     (credit_pop),
    .va_grant   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic    write_queue_open;
  logic    write_opens;
  logic    write_open;
  logic    write_orphan;
  entry_t  write_entry;
  marks_t  write_marks;
  target_t write_target;

  // The written queue's pointers, count and ring position give the buffer
  // entry and the ring place of the write, once for all queues
  logic [SLOT_W-1:0] write_read_pointer;
  logic [SLOT_W:0]   write_count;
  logic [RING-1:0]   write_ring_head;
  logic [RING-1:0]   write_ring_tail;

  always_comb begin
    write_read_pointer = '0;
    write_count        = '0;
    write_ring_head    = '0;
    write_queue_open   = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      write_read_pointer = write_read_pointer | ({SLOT_W{write_queue == QUEUE_W'(q)}} & read_pointer[q]);
      write_count        = write_count | ({(SLOT_W+1){write_queue == QUEUE_W'(q)}} & queue_state[q].count);
      write_ring_head    = write_ring_head | ({RING{write_queue == QUEUE_W'(q)}} & ring_heads[q]);
      write_queue_open   = write_queue_open | ((write_queue == QUEUE_W'(q)) & open[q]);
    end
    write_ring_tail = '0;
    for (int n = 2; n < VC_DEPTH; n++) begin
      if (write_count == (SLOT_W+1)'(n)) begin
        write_ring_tail = ring_step(write_ring_head, n - 2);
      end
    end
  end

  assign write_slot = write_read_pointer + write_count[SLOT_W-1:0];

  // A cut mark arrives with head and tail set, but is held as its packet's
  // tail
  assign write_opens  = write_head & !write_cut;
  assign write_orphan = !write_opens & !write_queue_open;
  assign write_open   = !write_tail & (write_opens | write_queue_open);

  // A body or tail flit on a queue with no open packet is an orphan, and
  // its entry carries the drop mark in place of a route. Only a head keeps
  // its route state. Other entries hold the dt bit of a cut mark alone,
  // which RD turns back into a head with st 0, dt 1 and dl 0.
  always_comb begin
    write_entry.head  = write_opens;
    write_entry.tail  = write_tail;
    write_entry.port  = write_route.port;
    write_entry.cls   = (write_route.port == PORT_W'(PORT_LOCAL)) ? write_route.vc[0] : write_route.vc[2];
    write_entry.state = write_opens ? write_route.state : {1'b0, write_cut, 1'b0};
    if (write_opens ? write_route.drop : write_orphan) begin
      write_entry.port = DROP_PORT;
    end
  end

  // The picks take a new head as routed, which keeps route computation off
  // the pick logic. A head that it drops makes one request that no arbiter
  // grants, and is consumed from the next cycle on.
  assign write_marks = '{head: write_opens, tail: write_tail, drop: write_orphan};

  assign write_target = target(write_entry);

  // ==========================================================================
  // Cut marks
  // ==========================================================================

  // At the sender's not-ready code every open packet is closed by a cut
  // mark behind its flits, placed without a buffer write. One mark is
  // placed per cycle, the lowest VC first, once the VC has a free slot. A
  // VC whose mark waits returns no credit, so no flit that the sender sends
  // later can pass the mark.
  localparam entry_t CUT_MARK = '{head: 1'b0, tail: 1'b1, port: '0, cls: 1'b0, state: 3'b010};

  logic [QUEUES-1:0] cut_due;
  logic [QUEUES-1:0] cut_open;
  logic [QUEUES-1:0] cut_room;
  logic [QUEUES-1:0] mark_pick;
  logic [SLOT_W:0]   mark_count;
  logic [RING-1:0]   mark_ring_head;
  logic [RING-1:0]   mark_ring_tail;

  assign cut_open  = (cut_due | ({QUEUES{sender_cut}} & open)) & {QUEUES{reset_n}};
  assign mark_pick = (cut_open & cut_room) & ~((cut_open & cut_room) - QUEUES'(1));

  always_comb begin
    mark_count     = '0;
    mark_ring_head = '0;
    for (int q = 0; q < QUEUES; q++) begin
      cut_room[q]    = !queue_state[q].count[SLOT_W];
      mark_count     = mark_count | ({(SLOT_W+1){mark_pick[q]}} & queue_state[q].count);
      mark_ring_head = mark_ring_head | ({RING{mark_pick[q]}} & ring_heads[q]);
    end
    mark_ring_tail = '0;
    for (int n = 2; n < VC_DEPTH; n++) begin
      if (mark_count == (SLOT_W+1)'(n)) begin
        mark_ring_tail = ring_step(mark_ring_head, n - 2);
      end
    end
  end

  always_ff @(posedge credit_clk) begin
    if (!reset_n) begin
      cut_due <= '0;
    end else begin
      cut_due <= cut_open & ~mark_pick;
    end
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  // State of the switch pick after a pop, for every queue's pop select
  pop_state_t                  popped_if;
  grant_state_t [1:0]          popped_grant_if;

  always_comb begin
    queue_state_t    picked;
    entry_t          picked_front;
    entry_t          picked_second;
    logic [RING-1:0] picked_ring;
    logic            picked_write;
    logic            picked_clear;
    queue_state_t    popped;
    queue_state_t    popped_granted;
    picked        = '0;
    picked_front  = '0;
    picked_second = '0;
    picked_ring   = '0;
    picked_write  = 1'b0;
    picked_clear  = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      picked        = picked | ({$bits(queue_state_t){sa_pick[q]}} & queue_state[q]);
      picked_front  = picked_front | ({$bits(entry_t){sa_pick[q]}} & front[q]);
      picked_second = picked_second | ({$bits(entry_t){sa_pick[q]}} & second[q]);
      picked_ring   = picked_ring | ({RING{sa_pick[q]}} & ring_heads[q]);
      picked_write  = picked_write | (sa_pick[q] & ((write_valid & (write_queue == QUEUE_W'(q))) | mark_pick[q]));
      picked_clear  = picked_clear | (sa_pick[q] & release_pick[q]);
    end
    popped         = advance(picked, picked_front, picked_second, 1'b1, 1'b0, picked_write, write_open, picked_clear);
    popped_granted = advance(picked, picked_front, picked_second, 1'b1, 1'b1, picked_write, write_open, picked_clear);

    // The ring moves on when the pop takes its front into the second entry
    popped_if.read_pointer = popped.read_pointer;
    popped_if.count        = popped.count;
    popped_if.current      = popped.current;
    popped_if.started      = popped.started;
    popped_if.ring_head    = (picked.count > (SLOT_W+1)'(2)) ? ring_step(picked_ring, 1) : picked_ring;

    popped_grant_if[0] = '{current_valid: popped.current_valid,
                           current_drop:  popped.current_drop,
                           next_valid:    popped.next_valid};
    popped_grant_if[1] = '{current_valid: popped_granted.current_valid,
                           current_drop:  popped_granted.current_drop,
                           next_valid:    popped_granted.next_valid};
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue

    logic                  queue_clk;
    logic                  write_here;
    logic                  fill_here;
    logic                  fill_open;
    entry_t                fill_entry;
    logic                  pop_taken;
    logic                  grant_taken;
    queue_state_t          state;
    entry_t [VC_DEPTH-1:0] slots;
    logic [RING-1:0]       ring_head;
    entry_t                ring_front;

    // This queue's pop, on a switch grant or a consumed flit, and its VA
    // grant. Each grant reaches the picked queue alone, through one gate per
    // queue, to keep its load small. The allocators grant only requests, so
    // the pick alone gates a grant.
    assign write_here  = write_valid & (write_queue == QUEUE_W'(q));
    assign pop_taken   = state_pop & sa_pick[q];
    assign grant_taken = va_grant & va_pick[q];

    // An entry is filled by a written flit or a cut mark, never both
    assign fill_here  = write_here | mark_pick[q];
    assign fill_open  = write_open & !mark_pick[q];
    assign fill_entry = mark_pick[q] ? CUT_MARK : write_entry;

    always_comb begin
      mark_alone: assert final (!(write_here & mark_pick[q]));
    end

    // Marks and route of every entry. The front and second entries are
    // registers that a pop moves up by one, and the entries behind them sit
    // in a ring in the order written. A write fills the first free entry,
    // and its place in the ring does not depend on the pop.
    always_comb begin
      ring_front = '0;
      for (int j = 0; j < RING; j++) begin
        ring_front = ring_front | ({$bits(entry_t){ring_head[j]}} & slots[j+2]);
      end
    end

    // The two front registers share one gate, opened while the queue is the
    // switch pick or a write may fill them, so that no grant reaches a
    // clock enable. The pop selects their data instead, through a select
    // of its own.
    logic front_clk;
    logic front_enable;
    logic front_taken;

    assign front_enable = sa_pick[q] | (fill_here & (state.count <= (SLOT_W+1)'(2)));

    rtr_clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_enable),
      .test_enable (scan_en),
      .gated_clk   (front_clk)
    );

    assign front_taken = front_pop & sa_pick[q];

    for (genvar s = 0; s < VC_DEPTH; s++) begin : g_slot

      entry_t stored;

      // An entry is read only while the queue holds it, so it needs no
      // reset
      if (s < 2) begin : g_front

        logic            fill_kept;
        logic            fill_popped;
        entry_t [1:0]    front_if;
        entry_t          front_next;

        assign fill_kept   = fill_here & (state.count == (SLOT_W+1)'(s));
        assign fill_popped = fill_here & (state.count == (SLOT_W+1)'(s + 1));
        assign front_if[0] = fill_kept ? fill_entry : stored;
        assign front_if[1] = fill_popped ? fill_entry : ((s == 0) ? slots[1] : ring_front);

        rtr_grant_select #(
          .WIDTH  ($bits(entry_t)),
          .GRANTS (1)
        ) u_front_select (
          .grant    (front_taken),
          .choice   (front_if),
          .selected (front_next)
        );

        always_ff @(posedge front_clk) begin
          stored <= front_next;
        end

      end else begin : g_ring

        logic slot_clk;
        logic slot_enable;

        assign slot_enable = (write_here & write_ring_tail[s-2]) | (mark_pick[q] & mark_ring_tail[s-2]);

        rtr_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (slot_enable),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_comb begin
          slot_gate_covered: assert final (!slot_enable | unit_enable);
        end

        always_ff @(posedge slot_clk) begin
          stored <= fill_entry;
        end

      end

      assign slots[s] = stored;

    end

    assign queue_empty[q]   = (state.count == '0);
    assign read_pointer[q]  = state.read_pointer;
    assign open[q]          = state.open;
    assign current_valid[q] = state.current_valid;
    assign current_drop[q]  = state.current_drop;
    assign current[q]       = state.current;
    assign front[q]         = slots[0];
    assign second[q]        = slots[1];
    assign several[q]       = state.count > (SLOT_W+1)'(1);
    assign third[q]         = target(ring_front);
    assign cut[q]           = !queue_empty[q] & slots[0].head & state.current_valid & state.started;
    assign queue_state[q]   = state;
    assign ring_heads[q]    = ring_head;

    assign view[q] = '{count: state.count, write: write_here, current_valid: state.current_valid,
                       current_drop: state.current_drop, next_valid: state.next_valid,
                       started: state.started, clear: release_pick[q],
                       front: marks(slots[0]), second: marks(slots[1]), third: marks(ring_front)};

    // Requests after the edge if neither grant comes
    flags_t flags_idle;

    assign flags_idle      = after(view[q], 1'b0, 1'b0, write_marks);
    assign switch_idle[q]  = flags_idle.switch_ready;
    assign consume_idle[q] = flags_idle.consume;
    assign normal_idle[q]  = flags_idle.va_normal;
    assign va_idle[q]      = flags_idle.va_normal | flags_idle.va_early;

    logic queue_enable;

    assign queue_enable = fill_here | !queue_empty[q] | !reset_n;

    rtr_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_comb begin
      front_gate_covered: assert final (!front_enable | unit_enable);
      queue_gate_covered: assert final (!queue_enable | unit_enable);
    end

    // State for each outcome of {pop_taken, grant_taken}. A taken pop
    // implies this queue's switch pick and request, and a taken grant its
    // VA pick and request, so those outcomes leave and load for certain.
    pop_state_t [1:0]    pop_if;
    pop_state_t          pop_next;
    grant_state_t [3:0]  grant_if;
    grant_state_t        grant_next;

    // Only the switch pick can pop, so the state after a pop is prepared
    // once for the picked queue (popped_if below), and each queue prepares
    // its own state without a pop. The grants are low in reset, so only the
    // no-grant choice clears the count and the valid bits, ahead of the
    // selects. No reset gate follows a grant.
    queue_state_t kept;
    queue_state_t granted;

    assign kept    = advance(state, slots[0], slots[1], 1'b0, 1'b0, fill_here, fill_open, release_pick[q]);
    assign granted = advance(state, slots[0], slots[1], 1'b0, 1'b1, fill_here, fill_open, release_pick[q]);

    assign grant_if[0] = '{current_valid: reset_n & kept.current_valid,
                           current_drop:  kept.current_drop,
                           next_valid:    reset_n & kept.next_valid};
    assign grant_if[1] = '{current_valid: granted.current_valid,
                           current_drop:  granted.current_drop,
                           next_valid:    granted.next_valid};
    assign grant_if[2] = popped_grant_if[0];
    assign grant_if[3] = popped_grant_if[1];

    // The ring position must stay one-hot, so the reset sets it
    assign pop_if[0] = '{read_pointer: state.read_pointer, count: reset_n ? kept.count : '0,
                         current: kept.current, started: reset_n & kept.started,
                         ring_head: reset_n ? ring_head : RING'(1)};
    assign pop_if[1] = popped_if;

    rtr_grant_select #(
      .WIDTH  ($bits(pop_state_t)),
      .GRANTS (1)
    ) u_pop_select (
      .grant    (pop_taken),
      .choice   (pop_if),
      .selected (pop_next)
    );

    rtr_grant_select #(
      .WIDTH  ($bits(grant_state_t)),
      .GRANTS (2)
    ) u_allocation_select (
      .grant    ({pop_taken, grant_taken}),
      .choice   (grant_if),
      .selected (grant_next)
    );

    // Only the count, the valid bits and the open flag need a reset. The
    // read pointer may start anywhere, because the write pointer follows
    // it.
    always_ff @(posedge queue_clk) begin
      state.read_pointer  <= pop_next.read_pointer;
      state.count         <= pop_next.count;
      state.open          <= reset_n & kept.open;
      state.current_valid <= grant_next.current_valid;
      state.current_drop  <= grant_next.current_drop;
      state.current       <= pop_next.current;
      state.next_valid    <= grant_next.next_valid;
      state.started       <= pop_next.started;
      ring_head           <= pop_next.ring_head;
    end

    // Settled slots, 8 less the credits that the queue owes. Counting them
    // this way makes the not-ready load the queue's count after the edge,
    // and a queue owes credits while the count's top bit is low. A cut mark
    // placed while the sender is ready takes an owed slot.
    logic [SLOT_W:0]       settled;
    logic [1:0][SLOT_W:0]  settled_if;
    logic [SLOT_W:0]       settled_next;
    logic [SLOT_W:0]       held_popped;

    assign held_popped   = sa_pick[q] ? popped_if.count : pop_if[0].count;
    assign settled_if[0] = credit_load ? pop_if[0].count :
                           settled + (SLOT_W+1)'(credit_pick[q]) + (SLOT_W+1)'(mark_pick[q]);
    assign settled_if[1] = credit_load ? held_popped :
                           settled + (SLOT_W+1)'(pop_owed & credit_pick[q]) - (SLOT_W+1)'(pop_owed & sa_pick[q]) +
                           (SLOT_W+1)'(mark_pick[q]);

    rtr_grant_select #(
      .WIDTH  (SLOT_W + 1),
      .GRANTS (1)
    ) u_settled_select (
      .grant    (credit_pop),
      .choice   (settled_if),
      .selected (settled_next)
    );

    always_ff @(posedge credit_clk) begin
      settled <= settled_next;
    end

    assign owing[q] = !settled[SLOT_W];

  end

  // Anything held in the queues, the picks or the RD stage, or a cut mark
  // due
  assign busy = !(&queue_empty) | (|sa_pick) | (|va_pick) | rd_valid | drop_event | orphan_event | release_valid |
                (|cut_open);

  // One cut packet per cycle gives up its allocation, the lowest VC first
  assign release_pick = cut & ~(cut - QUEUES'(1));

  // ==========================================================================
  // Requests of this cycle
  // ==========================================================================

  // Both requests are registered with their picks. The rest of the switch
  // pick's state is read through one AND-OR level.
  logic       select_head;
  logic       select_current;
  logic [2:0] select_state;
  target_t    release_target;

  always_comb begin
    sa_tail        = 1'b0;
    sa_slot        = '0;
    select_head    = 1'b0;
    select_current = 1'b0;
    select_state   = '0;
    release_target = '0;
    for (int q = 0; q < QUEUES; q++) begin
      sa_tail        = sa_tail | (sa_pick[q] & front[q].tail);
      sa_slot        = sa_slot | ({SLOT_W{sa_pick[q]}} & read_pointer[q]);
      select_head    = select_head | (sa_pick[q] & front[q].head);
      select_current = select_current | (sa_pick[q] & current_valid[q]);
      select_state   = select_state | ({3{sa_pick[q]}} & front[q].state);
      release_target = release_target | ({$bits(target_t){release_pick[q]}} & current[q]);
    end
  end

  assign sa_input_vc = VC_W'(encode(sa_pick));
  logic sa_taken;

  assign sa_taken    = sa_request & read_grant;
  assign pop         = sa_consume | sa_taken;

  // ==========================================================================
  // Credit-blocked VCs
  // ==========================================================================

  // A switch request that finds no credit marks its VC, and the switch pick
  // passes marked VCs over, so that VCs waiting for credits do not take
  // turns beside one that has them. One marked VC per cycle, round-robin,
  // looks up its output VC's credit flag and is unmarked once it is set.
  logic [QUEUES-1:0]  blocked;
  logic [QUEUES-1:0]  check_pick;
  logic [QUEUE_W-1:0] check_last;
  target_t            check_target;
  logic               check_credited;
  logic               blocked_now;

  assign blocked_now = sa_request & !sa_credit;
  assign check_pick  = round_robin(blocked, check_last);

  always_comb begin
    check_target   = '0;
    check_credited = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      check_target = check_target | ({$bits(target_t){check_pick[q]}} & current[q]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_credited = check_credited | ((check_target.port == PORT_W'(p)) &
                                         (|(credit_flags[p*NUM_VC +: NUM_VC] & output_vc(check_target))));
    end
  end

  // ==========================================================================
  // Heads waiting for an output VC
  // ==========================================================================

  // A head at the front that is refused its output VC is marked, and the VC
  // allocator keeps its input in that VC's waiting set. One head of the
  // input is marked for each output VC. When it is granted, the mark passes
  // to the next queue after it whose head wants the same VC, and the input
  // stays in the set, so that these queues take the input's turns
  // round-robin. Only heads of one class can want the same output VC, so
  // queues are compared within their class.
  localparam int GROUP = QUEUES / NUM_CLASS;

  function automatic logic same_output(input target_t first, input target_t other);
    return (first.port == other.port) & (first.cls == other.cls) &
           ((first.port == PORT_W'(PORT_LOCAL)) | (first.detour_dateline == other.detour_dateline));
  endfunction

  logic [QUEUES-1:0]             waiting;
  logic [QUEUES-1:0]             wanting;
  logic [QUEUES-1:0][QUEUES-1:0] same_target;
  logic [QUEUES-1:0][QUEUES-1:0] successor;
  logic [QUEUES-1:0]             behind_waiting;
  logic [QUEUES-1:0]             sharing;
  logic [QUEUES-1:0]             handed_to;
  logic                          normal_request;
  logic                          younger;
  logic                          waiting_grant;

  // Heads at the front that want the same output VC
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      wanting[q] = !queue_empty[q] & !current_valid[q] & front[q].head & !dropped(front[q].port);
    end
    same_target = '0;
    successor   = '0;

    // Each pair within a class is compared once
    for (int q = 0; q < QUEUES; q++) begin
      for (int r = q + 1; r < QUEUES; r++) begin
        if (q / GROUP == r / GROUP) begin
          same_target[q][r] = wanting[q] & wanting[r] & same_output(target(front[q]), target(front[r]));
          same_target[r][q] = same_target[q][r];
        end
      end
    end

    for (int q = 0; q < QUEUES; q++) begin
      for (int step = 1; step < GROUP; step++) begin
        int r;
        r = (q / GROUP) * GROUP + (q % GROUP + step) % GROUP;
        successor[q][r] = same_target[q][r] & !(|successor[q]);
      end
      behind_waiting[q] = |(same_target[q] & waiting);
      sharing[q]        = |same_target[q];
    end
  end

  assign normal_request = va_request & !va_early & !dropped(va_port);
  assign younger        = |(va_pick & behind_waiting);

  // The allocator's waiting sets read this flag with the copies, so it is
  // formed from the copies too
  assign va_more = va_request_copy & !va_early & !dropped(va_port_copy) & (|(va_pick & sharing));

  // Queue that takes the mark from a granted head
  always_comb begin
    handed_to = '0;
    for (int q = 0; q < QUEUES; q++) begin
      handed_to = handed_to | ({QUEUES{va_pick[q] & normal_request}} & successor[q]);
    end
  end

  // Only a request for a head at the front changes a mark, and such a
  // request needs no credit test
  /* verilator lint_off PINCONNECTEMPTY */
  rtr_grant_copy u_waiting_grants (
    .reset_n    (reset_n),
    .sa_granted (1'b0),
    .sa_held    (1'b0),
    .sa_credit  (1'b0),
    .sa_consume (1'b0),
    .va_winner  (va_winner),
    .va_early   (1'b0),
    .sa_grant   (),
    .sa_hold    (),
    .sa_pop     (),
    .va_grant   (waiting_grant)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Marks after the edge, for the marks and for the VA pick registers
  function automatic logic [QUEUES-1:0] waiting_after(input logic granted);
    if (granted) begin
      return (waiting & ~va_pick) | handed_to;
    end
    return waiting | (va_pick & {QUEUES{normal_request & !younger}});
  endfunction

  // ==========================================================================
  // Picks of the next cycle
  // ==========================================================================

  // Only the queues picked in this cycle depend on its grants. The others
  // are arbitrated round-robin ahead of them, and the picks are prepared for
  // each outcome of the two grants, which select among them last. A head
  // that wins VA takes its turn among the others. Early requests can only
  // come from the switch pick, so among the others only heads at the front
  // take part.
  view_t              switch_view;
  view_t              va_view;
  flags_t             va_after_grant;
  logic               va_granted;
  logic               va_first;
  target_t            switch_current;
  target_t            switch_front;
  target_t            switch_second;
  target_t            switch_third;
  target_t            va_front;
  target_t            va_second;
  logic               va_several;
  target_t            others_current;
  target_t            others_front;
  logic               others_written;
  flags_t             switch_pop;
  flags_t             switch_pop_grant;
  logic               same_pick;
  logic [QUEUES-1:0]  sa_others;
  logic [QUEUES-1:0]  va_others;
  logic [QUEUES-1:0]  sa_next;
  logic [QUEUES-1:0]  va_next;
  logic [QUEUE_W-1:0] sa_order;
  logic [QUEUE_W-1:0] va_order;

  always_comb begin
    switch_view    = '0;
    va_view        = '0;
    switch_current = '0;
    switch_front   = '0;
    switch_second  = '0;
    switch_third   = '0;
    va_front       = '0;
    va_second      = '0;
    va_several     = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      switch_view    = switch_view | ({$bits(view_t){sa_pick[q]}} & view[q]);
      va_view        = va_view | ({$bits(view_t){va_pick[q]}} & view[q]);
      switch_current = switch_current | ({$bits(target_t){sa_pick[q]}} & current[q]);
      switch_front   = switch_front | ({$bits(target_t){sa_pick[q]}} & target(front[q]));
      switch_second  = switch_second | ({$bits(target_t){sa_pick[q]}} & target(second[q]));
      switch_third   = switch_third | ({$bits(target_t){sa_pick[q]}} & third[q]);
      va_front       = va_front | ({$bits(target_t){va_pick[q]}} & target(front[q]));
      va_second      = va_second | ({$bits(target_t){va_pick[q]}} & target(second[q]));
      va_several     = va_several | (va_pick[q] & several[q]);
    end
  end

  assign switch_pop       = after(switch_view, 1'b1, 1'b0, write_marks);
  assign switch_pop_grant = after(switch_view, 1'b1, 1'b1, write_marks);
  assign va_after_grant   = after(va_view, 1'b0, 1'b1, write_marks);
  assign va_granted       = va_after_grant.va_normal | va_after_grant.va_early;

  assign same_pick = |(sa_pick & va_pick);
  assign sa_order  = (|sa_pick) ? encode(sa_pick) : sa_last;
  assign va_order  = (|va_pick) ? encode(va_pick) : va_last;
  assign sa_others = switch_idle & ~sa_pick & ~blocked;
  // A head behind a marked head of the same output VC cannot win it, so it
  // leaves its turn to the other queues.
  assign va_others = normal_idle & ~sa_pick & ~va_pick & ~behind_waiting;
  assign sa_next   = round_robin(sa_others, sa_order);
  assign va_next   = round_robin(va_others, va_order);
  assign va_first  = |(round_robin(sa_others | va_pick, sa_order) & va_pick);

  always_comb begin
    others_current = '0;
    others_front   = '0;
    for (int q = 0; q < QUEUES; q++) begin
      others_current = others_current | ({$bits(target_t){sa_next[q]}} & current[q]);
      others_front   = others_front | ({$bits(target_t){va_next[q]}} & target(front[q]));
    end
  end

  assign others_written = |(va_next & queue_empty);

  // Target matches for the keep bit, compared once for every outcome
  logic third_second;
  logic third_current;
  logic second_current;
  logic written_second;
  logic written_current;
  logic written_front;

  assign third_second    = switch_third == switch_second;
  assign third_current   = switch_third == switch_current;
  assign second_current  = switch_second == switch_current;
  assign written_second  = write_target == switch_second;
  assign written_current = write_target == switch_current;
  assign written_front   = write_target == va_front;

  // Picks and requests for each outcome, indexed by {switch grant, VA grant}
  logic [3:0][QUEUES-1:0] sa_pick_if;
  logic [3:0][QUEUES-1:0] va_pick_if;
  logic [3:0]             sa_request_if;
  logic [3:0]             sa_consume_if;
  target_t [3:0]          sa_target_if;
  logic [3:0][PORT_W-1:0] sa_port_if;
  logic [3:0][NUM_VC-1:0] sa_vc_if;
  logic [3:0]             va_request_if;
  logic [3:0]             va_early_if;
  logic [3:0]             va_keep_if;
  logic [3:0][PORT_W-1:0] va_port_if;
  logic [3:0][NUM_VC-1:0] va_vc_if;
  logic [3:0]             va_waiting_if;
  logic [3:0]             va_held_if;

  // Pick matches for the requests of every outcome
  logic sa_some;
  logic va_some;
  logic others_some;
  logic picks_equal;
  logic next_is_switch;
  logic next_is_va;

  assign sa_some        = |sa_pick;
  assign va_some        = |va_pick;
  assign others_some    = |sa_others;
  assign picks_equal    = sa_pick == va_pick;
  assign next_is_switch = sa_next == sa_pick;
  assign next_is_va     = sa_next == va_pick;

  always_comb begin
    for (int outcome = 0; outcome < 4; outcome++) begin
      logic    popped;
      logic    won;
      logic    both;
      flags_t  stays;
      logic    retries;
      logic    front_written;
      logic    second_written;
      target_t front_after;
      target_t second_after;
      logic    current_second;
      target_t va_target;
      logic    va_written;
      logic    va_matched;
      logic    keep_written;
      logic [QUEUES-1:0] marked;
      logic    sa_any;
      logic    sa_is_switch;
      logic    sa_is_va;
      logic    sa_is_none;
      logic    va_any;
      logic    va_tied;
      logic    va_tied_held;
      popped = sa_consume | (outcome[1] & sa_request);
      won    = outcome[0] & va_request;
      both   = won & same_pick;

      // The switch pick after this outcome. A grant to its own early request
      // takes its VA request away and leaves its switch request as it was.
      if (popped) begin
        stays = both ? switch_pop_grant : switch_pop;
      end else begin
        stays.switch_ready = |(sa_pick & switch_idle);
        stays.consume      = |(sa_pick & consume_idle);
        stays.va_normal    = 1'b0;
        stays.va_early     = !both & (|(sa_pick & va_idle));
      end
      retries = !same_pick & (won ? va_granted : (|(va_pick & va_idle)));

      // Each choice of the switch pick is also compared with the switch
      // pick, the VA pick and none, from matches formed ahead of the choice
      if (won & !va_early & va_first) begin
        sa_pick_if[outcome]    = va_pick;
        sa_consume_if[outcome] = 1'b0;
        sa_target_if[outcome]  = va_front;
        sa_any                 = va_some;
        sa_is_switch           = picks_equal;
        sa_is_va               = 1'b1;
        sa_is_none             = !va_some;
      end else if (others_some) begin
        sa_pick_if[outcome]    = sa_next;
        sa_consume_if[outcome] = |(sa_next & consume_idle);
        sa_target_if[outcome]  = others_current;
        sa_any                 = 1'b1;
        sa_is_switch           = next_is_switch;
        sa_is_va               = next_is_va;
        sa_is_none             = 1'b0;
      end else begin
        sa_pick_if[outcome]    = stays.switch_ready ? sa_pick : '0;
        sa_consume_if[outcome] = stays.switch_ready & stays.consume;
        sa_target_if[outcome]  = (popped & switch_view.front.tail) ? switch_second : switch_current;
        sa_any                 = stays.switch_ready & sa_some;
        sa_is_switch           = stays.switch_ready | !sa_some;
        sa_is_va               = stays.switch_ready ? picks_equal : !va_some;
        sa_is_none             = !stays.switch_ready | !sa_some;
      end
      sa_request_if[outcome] = sa_any & !sa_consume_if[outcome];
      sa_port_if[outcome]    = sa_target_if[outcome].port;
      sa_vc_if[outcome]      = output_vc(sa_target_if[outcome]);

      // The VA pick after this outcome, with the output VC it names. An
      // early request goes out only from the next switch pick.
      if (popped) begin
        front_written  = switch_view.count <= (SLOT_W+1)'(1);
        second_written = switch_view.count <= (SLOT_W+1)'(2);
        front_after    = switch_second;
        second_after   = switch_third;
      end else begin
        front_written  = 1'b0;
        second_written = switch_view.count <= (SLOT_W+1)'(1);
        front_after    = switch_front;
        second_after   = switch_second;
      end
      current_second = popped & switch_view.front.tail;

      va_written   = 1'b0;
      va_matched   = 1'b0;
      va_tied      = 1'b0;
      va_tied_held = 1'b0;
      keep_written = current_second ? written_second : written_current;
      marked       = waiting_after(won);
      va_waiting_if[outcome] = 1'b0;
      if (|va_others) begin
        va_any               = 1'b1;
        va_pick_if[outcome]  = va_next;
        va_early_if[outcome] = 1'b0;
        va_keep_if[outcome]  = 1'b0;
        va_target            = others_front;
        va_written           = others_written;
        va_waiting_if[outcome] = |(va_next & marked);
      end else if (stays.va_normal) begin
        va_any               = sa_some;
        va_pick_if[outcome]  = sa_pick;
        va_early_if[outcome] = 1'b0;
        va_keep_if[outcome]  = 1'b0;
        va_target            = front_after;
        va_written           = front_written;
      end else if (stays.va_early) begin
        va_any               = sa_some;
        va_tied              = sa_is_switch;
        va_tied_held         = 1'b1;
        va_pick_if[outcome]  = sa_pick;
        va_early_if[outcome] = 1'b1;
        va_keep_if[outcome]  = !popped ? second_current : (current_second ? third_second : third_current);
        va_target            = second_after;
        va_written           = second_written;
        va_matched           = 1'b1;
      end else if (retries & won) begin
        va_any               = va_some;
        va_tied              = sa_is_va;
        va_tied_held         = picks_equal;
        va_pick_if[outcome]  = va_pick;
        va_early_if[outcome] = 1'b1;
        va_keep_if[outcome]  = va_second == va_front;
        va_target            = va_second;
        va_written           = !va_several;
        va_matched           = 1'b1;
        keep_written         = written_front;
      end else begin
        va_any               = retries & va_some;
        va_tied              = retries ? sa_is_va : sa_is_none;
        va_tied_held         = retries ? picks_equal : !sa_some;
        va_pick_if[outcome]  = retries ? va_pick : '0;
        va_early_if[outcome] = va_early;
        va_keep_if[outcome]  = va_keep;
        va_target            = '0;
        va_waiting_if[outcome] = retries & (|(va_pick & marked));
      end

      // The route of the flit written at this edge is the latest input, so
      // it replaces the target only here, after every choice above.
      if (va_written) begin
        va_target = write_target;
        if (va_matched) begin
          va_keep_if[outcome] = keep_written;
        end
      end

      va_request_if[outcome] = va_any & (!va_early_if[outcome] | va_tied);
      va_held_if[outcome]    = va_any & (!va_early_if[outcome] | va_tied_held);
      if ((|va_others) | stays.va_normal | stays.va_early | (retries & won)) begin
        va_port_if[outcome] = va_target.port;
        va_vc_if[outcome]   = output_vc(va_target);
      end else begin
        va_port_if[outcome] = va_port;
        va_vc_if[outcome]   = va_vc;
      end
    end
  end

  // ==========================================================================
  // Pick registers, RD stage and events
  // ==========================================================================

  logic control_clk;
  logic control_enable;

  assign control_enable = write_valid | busy | !reset_n;

  rtr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Pick registers. The switch fields and the VA request, which an early
  // request ties to the switch pick, are selected by {switch grant, switch
  // held, VA grant}. A switch request that had a credit and lost its port's
  // arbitration is held, so those outcomes keep the switch fields.
  typedef struct packed {
    logic [QUEUES-1:0]    sa_pick;
    logic                 sa_request;
    logic                 sa_consume;
    logic [PORT_W-1:0]    sa_port;
    logic [NUM_VC-1:0]    sa_vc;
    logic                 va_request;
    logic [NUM_PORTS-1:0] va_port_request;
  } switch_picks_t;

  typedef struct packed {
    logic [QUEUES-1:0] va_pick;
    logic              va_early;
    logic              va_waiting;
    logic              va_keep;
    logic [PORT_W-1:0] va_port;
    logic [NUM_VC-1:0] va_vc;
  } va_picks_t;

  // The one-hot port of the VA request is decoded for each outcome ahead of
  // the select, which keeps the decode off the grant paths
  function automatic logic [NUM_PORTS-1:0] port_request(
    input logic              request,
    input logic [PORT_W-1:0] port
  );
    logic [NUM_PORTS-1:0] decoded;
    for (int p = 0; p < NUM_PORTS; p++) begin
      decoded[p] = request & (port == PORT_W'(p));
    end
    return decoded;
  endfunction

  switch_picks_t [5:0] switch_if;
  switch_picks_t       switch_picks;
  va_picks_t [3:0]     va_if;
  va_picks_t           va_picks;

  // The grants are low in reset, so clearing the no-grant choice clears
  // the registers, and the grants meet no reset gate between the selects
  // and the registers.
  always_comb begin
    for (int outcome = 0; outcome < 4; outcome++) begin
      va_if[outcome] = '{va_pick:    va_pick_if[outcome],
                         va_early:   va_early_if[outcome],
                         va_waiting: va_waiting_if[outcome],
                         va_keep:    va_keep_if[outcome],
                         va_port:    va_port_if[outcome],
                         va_vc:      va_vc_if[outcome]};
    end
    if (!reset_n) begin
      va_if[0] = '0;
    end
    for (int outcome = 0; outcome < 6; outcome++) begin
      logic [1:0] grants;
      logic       held_request;
      grants       = {outcome[2], outcome[0]};
      held_request = va_held_if[grants];
      if (outcome[2:1] == 2'b01) begin
        switch_if[outcome] = '{sa_pick:         sa_pick,
                               sa_request:      sa_request,
                               sa_consume:      sa_consume,
                               sa_port:         sa_port,
                               sa_vc:           sa_vc,
                               va_request:      held_request,
                               va_port_request: port_request(held_request, va_port_if[grants])};
      end else begin
        switch_if[outcome] = '{sa_pick:         sa_pick_if[grants],
                               sa_request:      sa_request_if[grants],
                               sa_consume:      sa_consume_if[grants],
                               sa_port:         sa_port_if[grants],
                               sa_vc:           sa_vc_if[grants],
                               va_request:      va_request_if[grants],
                               va_port_request: port_request(va_request_if[grants], va_port_if[grants])};
      end
    end
    if (!reset_n) begin
      switch_if[0] = '0;
    end
  end

  rtr_switch_select #(
    .WIDTH ($bits(switch_picks_t))
  ) u_switch_select (
    .sa_grant (switch_sa_grant),
    .sa_hold  (switch_sa_hold),
    .va_grant (switch_va_grant),
    .choice   (switch_if),
    .selected (switch_picks)
  );

  rtr_grant_select #(
    .WIDTH  ($bits(va_picks_t)),
    .GRANTS (2)
  ) u_va_select (
    .grant    ({pick_sa_grant, pick_va_grant}),
    .choice   (va_if),
    .selected (va_picks)
  );

  (* keep *)
  always_ff @(posedge control_clk) begin
    sa_pick         <= switch_picks.sa_pick;
    va_pick         <= va_picks.va_pick;
    va_request      <= switch_picks.va_request;
    va_port_request <= switch_picks.va_port_request;
    va_early        <= va_picks.va_early;
    va_waiting      <= va_picks.va_waiting;
    va_keep         <= va_picks.va_keep;
    va_port         <= va_picks.va_port;
    va_vc           <= va_picks.va_vc;
    sa_request      <= switch_picks.sa_request;
    sa_consume      <= switch_picks.sa_consume;
    sa_port         <= switch_picks.sa_port;
    sa_vc           <= switch_picks.sa_vc;
  end

  // The VC allocator's port state recomputes its own port's winners from a
  // second copy of the VA request, so that the request registers above
  // drive only the winners back to the inputs. The copies are kept, since
  // synthesis would otherwise merge them with the registers above. The
  // early flag has no copy, because only the port state reads it.
  (* keep *)
  always_ff @(posedge control_clk) begin
    va_request_copy      <= switch_picks.va_request;
    va_port_request_copy <= switch_picks.va_port_request;
    va_port_copy         <= va_picks.va_port;
    va_vc_copy           <= va_picks.va_vc;
    va_keep_copy         <= va_picks.va_keep;
    va_waiting_copy      <= va_picks.va_waiting;
  end

  // Waiting marks. The grant is low in reset, so clearing the no-grant
  // choice clears the marks.
  logic [1:0][QUEUES-1:0] waiting_if;
  logic [QUEUES-1:0]      waiting_next;

  assign waiting_if[0] = reset_n ? waiting_after(1'b0) : '0;
  assign waiting_if[1] = waiting_after(1'b1);

  rtr_grant_select #(
    .WIDTH  (QUEUES),
    .GRANTS (1)
  ) u_waiting_select (
    .grant    (waiting_grant),
    .choice   (waiting_if),
    .selected (waiting_next)
  );

  always_ff @(posedge control_clk) begin
    waiting <= waiting_next;
  end

  always_ff @(posedge clk) begin
    waiting_pick_current: assert (!reset_n || va_waiting == |(va_pick & waiting));
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      sa_last      <= '0;
      va_last      <= '0;
      blocked      <= '0;
      check_last   <= '0;
      rd_valid     <= 1'b0;
      rd_head      <= 1'b0;
      rd_tail      <= 1'b0;
      rd_vc        <= '0;
      rd_state     <= '0;
      rd_port      <= '0;
      drop_event   <= 1'b0;
      orphan_event <= 1'b0;
      release_valid <= 1'b0;
      release_port  <= '0;
      release_vc    <= '0;
    end else begin
      sa_last      <= sa_order;
      va_last      <= va_order;
      blocked      <= current_valid & ((sa_pick & {QUEUES{blocked_now}}) |
                                       (blocked & ~sa_pick & ~(check_pick & {QUEUES{check_credited}})));
      check_last   <= (|blocked) ? encode(check_pick) : check_last;
      rd_valid     <= sa_taken;
      rd_head      <= select_head | select_state[1];
      rd_tail      <= sa_tail;
      rd_vc        <= vc_index(sa_vc);
      rd_state     <= select_state;
      rd_port      <= sa_port;
      drop_event   <= sa_consume & !select_current & select_head;
      orphan_event <= sa_consume & !select_current & !select_head;
      release_valid <= |(release_pick & ~current_drop);
      release_port  <= release_target.port;
      release_vc    <= output_vc(release_target);
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // While the sender is ready, the credit register takes one owed credit,
  // round-robin over the owing queues, and a pop's credit only while none
  // is owed. Otherwise the pop's credit joins the owed ones, so that a
  // streaming VC cannot hold back the others. The pop that frees the slot
  // of a waiting cut mark returns nothing.
  typedef struct packed {
    logic            valid;
    logic [VC_W-1:0] vc;
  } credit_t;

  logic [QUEUE_W-1:0] credit_last;
  logic               sender_seen;
  logic               credit_enable;
  credit_t [1:0]      credit_if;
  credit_t            credit_next;

  assign owed_any    = |(owing & ~cut_due);
  assign credit_load = !reset_n | !sender_ready;
  assign credit_pick = round_robin(owing & ~cut_due & {QUEUES{sender_ready & !credit_withhold}}, credit_last);
  assign pop_owed    = credit_withhold | owed_any | (|(sa_pick & cut_due));

  // The register holds the not-ready code in reset, so that the first edge
  // after it loads the idle code or a credit
  always_comb begin
    if (!reset_n) begin
      credit_if[0] = '{valid: 1'b0, vc: '0};
    end else if (|credit_pick) begin
      credit_if[0] = '{valid: 1'b1, vc: VC_W'(encode(credit_pick))};
    end else begin
      credit_if[0] = '{valid: 1'b0, vc: '1};
    end
    if (pop_owed) begin
      credit_if[1] = credit_if[0];
    end else if (sender_ready) begin
      credit_if[1] = '{valid: 1'b1, vc: sa_input_vc};
    end else begin
      credit_if[1] = '{valid: 1'b0, vc: '1};
    end
  end

  rtr_grant_select #(
    .WIDTH  ($bits(credit_t)),
    .GRANTS (1)
  ) u_credit_select (
    .grant    (credit_pop),
    .choice   (credit_if),
    .selected (credit_next)
  );

  // Credit gate, also opened by a write, a pop or a cut mark while the
  // settled counts follow the queues
  assign credit_active = (sender_ready & owed_any) | credit | (credit_vc == '0) | (sender_ready != sender_seen);
  assign credit_enable = write_valid | sa_request | sa_consume | credit_active | (|cut_open) | !reset_n;

  rtr_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  // The seen copy of the sender state may start anywhere
  always_ff @(posedge credit_clk) begin
    credit      <= credit_next.valid;
    credit_vc   <= credit_next.vc;
    sender_seen <= sender_ready;
  end

  // The pointer is reset, since an unknown one would make every credit
  // after reset unknown
  always_ff @(posedge credit_clk) begin
    if (!reset_n) begin
      credit_last <= '0;
    end else begin
      credit_last <= (|credit_pick) ? encode(credit_pick) : credit_last;
    end
  end

  // ==========================================================================
  // Gate checks
  // ==========================================================================

  always_comb begin
    control_gate_covered: assert final (!control_enable | unit_enable);
    credit_gate_covered:  assert final (!credit_enable | unit_enable);
  end

endmodule
