-- ===== message.m : flits and credits on a ring with detours =====
--
-- Size. A ring of four nodes on X, the A partner of every node (planes a0
-- and a1), and the C partner (c0 and c1) in the runs that need it. Every
-- link port has four VCs per class (VC = class * 4 + detour * 2 + dateline).
-- Packets have one or two flits. Each run is one build of this file with
-- the constants that the Makefile sets.
--
--   Run           Axes     Failed nodes          Packets                         Slots  Credits
--   faults        X A      every set of 0 to 4   1, both classes                 1      wire
--   dependency    X A      every set of 0 to 4   none, every flow is walked      -      -
--   dependency-c  X A C    every set of 0 to 2   none, every flow is walked      -      -
--   dr06          X A      (1,a0) (3,a1)         4, the flows of the cycle       1      at once
--   dr07          X A C    (1,a0,c0)             1, live destinations only       1      at once
--   pairs         X A      (1,a0) (3,a1)         2                               2      at once
--   wire          X A      none                  2 of one flit                   2      wire
--   early         X A      none                  6, the early-allocation case    2      at once
--
-- Unless listed, packets go from any live node to any other node, failed
-- ones included, so that the drop of a packet to a failed destination is
-- reached. Runs other than faults and dependency use class 0 only, because
-- the classes share no VC, buffer or credit.
--
-- Cases. DR-06 is the dr06 run. Its flows (1,a1) to (3,a0), (2,a0) to
-- (0,a0), (3,a0) to (1,a1) and (0,a1) to (2,a1), in any order and of either
-- length, fill the six channels of the rejected detour rule's cycle with one
-- slot per VC. The dependency runs walk the route of every flow for every
-- failed set and look for a cycle of channel dependencies, which would allow
-- a deadlock with enough packets. DR-07 is the dr07 run, which asserts that the packet
-- from (0,a0,c0) to (1,a0,c1) is delivered. The early-allocation deadlock is
-- the early run with the packets P0 (0,a0) to (2,a0), Q0 (0,a0) to (1,a1),
-- R0 (2,a0) to (1,a1), P1 (2,a0) to (1,a0), Q1 (2,a0) to (2,a1) and R1
-- (1,a0) to (2,a1), R0 and R1 of two flits, injected in any order. Nodes x1
-- and x2 are the adjacent pair, so that no hop crosses the wraparound link
-- and every packet stays on VC 0, and the A port stands in for Y+. On a ring
-- of four a packet moving minus makes one hop only, so at x2 the held tail
-- P1 and the early head Q1 sit in the injection input.
--
-- Checks. Flits of a packet stay together and in order on every VC, packets
-- of one flow (source, destination, class) finish in injection order, no
-- flit enters a failed node or a full buffer, a credit never arrives at a
-- full counter, credits are conserved on every link, no flit outlives its
-- packet, and a packet ends only by delivery at its destination or by one of
-- the three drop rules. Every rule moves a flit, a credit or an allocation
-- forward, so the state graph has no cycle and a packet that never finishes
-- leaves a state in which nothing can fire. Rumur's stuck-state check
-- reports that state as a deadlock. Covers name the events a run must
-- reach, and a run reports an event it cannot reach as hit once per start
-- state.
--
-- Credits marked "at once" reach the upstream counter in the step that
-- frees the slot. A late credit only postpones a send or an early
-- allocation, which the model may postpone anyway, so no deadlock is lost.
--
-- Mutants (MUTANT) must fail. NO_CREDIT_RULE allocates early without the
-- credit and deadlocks the early run. OLD_DETOUR, the rejected detour rule,
-- sends stepped packets back to the ordinary ring channels, which deadlocks
-- the dr06 run and closes a dependency cycle. STEP_A_FIRST steps on A before
-- C and drops the DR-07 packet.
--
-- Left out. A flit crosses the switch and the link in one step, and switch
-- and link bandwidth are not modelled, because they cannot hold a packet
-- back for good. Rings Y, Z and B are not modelled. Buffers hold 1 or 2
-- flits, not 8. The injection input is allocated like a link input, and
-- ejection always accepts.

-- ---- Constants -------------------------------------------------------------

const
  -- failed nodes
  NO_FAILURE     : 0;
  EVERY_SET      : 1;
  DR06_SET       : 2;
  DR07_SET       : 3;
  FAILURES       : EVERY_SET;

  -- traffic
  ANY_DEST       : 0;
  LIVE_DEST      : 1;
  CYCLE_LIST     : 2;
  EARLY_LIST     : 3;
  NO_TRAFFIC     : 4;
  TRAFFIC        : ANY_DEST;

  -- deliberate faults
  INTACT         : 0;
  NO_CREDIT_RULE : 1;
  OLD_DETOUR     : 2;
  STEP_A_FIRST   : 3;
  MUTANT         : INTACT;

  -- size
  RING           : 4;
  LAYERS         : 1;
  SLOTS          : 1;
  PACKETS        : 1;
  CLASSES        : 2;
  MAX_LENGTH     : 2;
  MAX_FAILED     : 4;
  CREDIT_WIRE    : 1;

  NODES          : RING * 2 * LAYERS;
  VCS            : CLASSES * 4;
  FAULT_SETS     : (FAILURES != EVERY_SET) ? 1 : ((LAYERS = 2) ? 65536 : 256);
  MAX_HOPS       : 8;

  -- ports, the same numbers on the input and the output side
  X_PLUS         : 0;
  X_MINUS        : 1;
  A_PORT         : 2;
  LOCAL          : 3;
  C_PORT         : 4;
  DISCARD        : 5;
  PORTS          : 3 + LAYERS;

  -- axes
  X_AXIS         : 0;
  A_AXIS         : 1;
  C_AXIS         : 2;
  NO_AXIS        : 3;

-- ---- Types -----------------------------------------------------------------

type
  node_t     : 0 .. NODES - 1;
  port_t     : 0 .. PORTS - 1;
  target_t   : 0 .. 5;
  vc_t       : 0 .. VCS - 1;
  class_t    : 0 .. CLASSES - 1;
  slot_t     : 0 .. SLOTS - 1;
  count_t    : 0 .. SLOTS;
  length_t   : 1 .. MAX_LENGTH;
  index_t    : 0 .. MAX_LENGTH - 1;
  packet_t   : 0 .. PACKETS - 1;

  status_t   : enum { UNUSED, ACTIVE, DELIVERED, DROPPED };
  cause_t    : enum { NO_CAUSE, DEAD_DESTINATION, SECOND_STEP, NO_PARTNER };
  event_t    : enum { EARLY_ALLOCATION, SELF_HANDOFF, STEP_ON_C, DR07_DELIVERY,
                      DROP_DEAD_DESTINATION, DROP_SECOND_STEP, DROP_NO_PARTNER };

  packet_record_t : record
    status   : status_t;
    source   : node_t;
    dest     : node_t;
    class    : class_t;
    length   : length_t;
    pushed   : 0 .. MAX_LENGTH;
    gone     : 0 .. MAX_LENGTH;
    ahead    : 0 .. PACKETS - 1;
    plus     : boolean;
    dateline : boolean;
    detour   : boolean;
    stepped  : boolean;
    cause    : cause_t;
  end;

  flit_t : record
    packet : packet_t;
    index  : index_t;
  end;

  grant_t : record
    port : target_t;
    vc   : vc_t;
  end;

  input_vc_t : record
    count    : count_t;
    slot     : array [slot_t] of flit_t;
    current  : grant_t;
    early    : grant_t;
    arriving : packet_t;
  end;

  owner_t : record
    port : port_t;
    vc   : vc_t;
  end;

  output_vc_t : record
    owner     : owner_t;
    credit    : count_t;
    returning : count_t;
  end;

  channel_t : record
    node : node_t;
    port : port_t;
    vc   : vc_t;
  end;

  probe_t : record
    start : channel_t;
    at    : channel_t;
    moved : boolean;
  end;

  route_t : record
    port     : target_t;
    vc       : vc_t;
    dateline : boolean;
    detour   : boolean;
    stepped  : boolean;
    cause    : cause_t;
  end;

-- ---- State -----------------------------------------------------------------

var
  failed : array [node_t] of boolean;
  packet : array [packet_t] of packet_record_t;
  input  : array [node_t] of array [port_t] of array [vc_t] of input_vc_t;
  output : array [node_t] of array [port_t] of array [vc_t] of output_vc_t;
  probe  : probe_t;

-- ---- Topology --------------------------------------------------------------

function xof(n: node_t): 0 .. RING - 1;
begin
  return n % RING;
end;

function aof(n: node_t): 0 .. 1;
begin
  return (n / RING) % 2;
end;

function cof(n: node_t): 0 .. LAYERS - 1;
begin
  return n / (2 * RING);
end;

function node_at(x: 0 .. RING - 1; a: 0 .. 1; c: 0 .. LAYERS - 1): node_t;
begin
  return x + RING * a + 2 * RING * c;
end;

function neighbor(n: node_t; p: port_t): node_t;
begin
  switch p
  case X_PLUS:  return node_at((xof(n) + 1) % RING, aof(n), cof(n));
  case X_MINUS: return node_at((xof(n) + RING - 1) % RING, aof(n), cof(n));
  case A_PORT:  return node_at(xof(n), 1 - aof(n), cof(n));
  else          return node_at(xof(n), aof(n), 1 - cof(n));
  end;
end;

-- input port at the neighbor that a hop out of port p arrives on
function facing(p: port_t): port_t;
begin
  switch p
  case X_PLUS:  return X_MINUS;
  case X_MINUS: return X_PLUS;
  else          return p;
  end;
end;

function axis(p: port_t): 0 .. 3;
begin
  switch p
  case X_PLUS, X_MINUS: return X_AXIS;
  case A_PORT:          return A_AXIS;
  case C_PORT:          return C_AXIS;
  else                  return NO_AXIS;
  end;
end;

function wraps(n: node_t; p: port_t): boolean;
begin
  return (p = X_PLUS & xof(n) = RING - 1) | (p = X_MINUS & xof(n) = 0);
end;

-- ---- Route computation -----------------------------------------------------

-- shorter way round, a tie goes plus
function plus_way(s: node_t; d: node_t): boolean;
begin
  return (xof(d) + RING - xof(s)) % RING <= RING / 2;
end;

function route(n: node_t; arrival: port_t; r: packet_record_t): route_t;
var
  out       : route_t;
  ahead     : port_t;
  next      : node_t;
  a_live    : boolean;
  c_live    : boolean;
  a_differs : boolean;
  c_differs : boolean;
  ring_vc   : 0 .. 3;
begin
  out.dateline := false;
  out.detour   := r.detour;
  out.stepped  := r.stepped;
  out.cause    := NO_CAUSE;
  out.vc       := r.class * 4;

  -- dimension order X, A, C
  if xof(n) != xof(r.dest) then
    ahead := r.plus ? X_PLUS : X_MINUS;
  elsif aof(n) != aof(r.dest) then
    ahead := A_PORT;
  elsif cof(n) != cof(r.dest) then
    ahead := C_PORT;
  else
    out.port := LOCAL;
    return out;
  end;
  next := neighbor(n, ahead);

  -- ordinary hop
  if !failed[next] then
    out.port := ahead;
    if axis(ahead) = X_AXIS then
      out.dateline := (axis(arrival) = X_AXIS & r.dateline) | wraps(n, ahead);
      ring_vc := out.dateline ? 1 : 0;
      -- the rejected rule put stepped packets back on the ordinary channels
      if r.detour & MUTANT != OLD_DETOUR then
        ring_vc := ring_vc + 2;
      end;
      out.vc := r.class * 4 + ring_vc;
    end;
    return out;
  end;

  -- next hop enters a failed node
  out.port := DISCARD;
  if next = r.dest then
    out.cause := DEAD_DESTINATION;
    return out;
  end;
  if r.stepped then
    out.cause := SECOND_STEP;
    return out;
  end;

  a_live    := !failed[neighbor(n, A_PORT)];
  c_live    := LAYERS = 2 & !failed[neighbor(n, C_PORT)];
  a_differs := aof(r.dest) != aof(n);
  c_differs := cof(r.dest) != cof(n);
  if MUTANT = STEP_A_FIRST then
    a_differs := true;
  end;

  -- mesh step
  if a_differs & a_live then
    out.port := A_PORT;
  elsif c_differs & c_live then
    out.port := C_PORT;
  elsif a_live then
    out.port := A_PORT;
  elsif c_live then
    out.port := C_PORT;
  else
    out.cause := NO_PARTNER;
    return out;
  end;
  out.vc      := r.class * 4 + 2;
  out.detour  := true;
  out.stepped := true;
  return out;
end;

-- route of the flit in slot k of an input VC
function route_of(n: node_t; i: port_t; v: vc_t; k: slot_t): route_t;
begin
  return route(n, i, packet[input[n][i][v].slot[k].packet]);
end;

function same_target(r: route_t; g: grant_t): boolean;
begin
  return r.port = g.port & (r.port = DISCARD | r.vc = g.vc);
end;

-- an output VC can be taken, or the packet is discarded
function can_take(n: node_t; r: route_t): boolean;
begin
  return r.port = DISCARD | isundefined(output[n][r.port][r.vc].owner.port);
end;

-- ---- Buffer queries --------------------------------------------------------

function is_tail(f: flit_t): boolean;
begin
  return f.index = packet[f.packet].length - 1;
end;

function has_credit(n: node_t; g: grant_t): boolean;
begin
  return g.port = DISCARD | g.port = LOCAL | output[n][g.port][g.vc].credit > 0;
end;

function waits_for_va(n: node_t; i: port_t; v: vc_t): boolean;
begin
  return input[n][i][v].count > 0 & isundefined(input[n][i][v].current.port);
end;

-- front flit is a tail and the next head may be allocated early
function early_ready(n: node_t; i: port_t; v: vc_t): boolean;
begin
  if input[n][i][v].count < 2 | SLOTS < 2 then
    return false;
  end;
  return !isundefined(input[n][i][v].current.port)
       & isundefined(input[n][i][v].early.port)
       & is_tail(input[n][i][v].slot[0])
       & (MUTANT = NO_CREDIT_RULE | has_credit(n, input[n][i][v].current));
end;

-- another input VC of node n asks for output VC g now
function wanted_elsewhere(n: node_t; i: port_t; v: vc_t; g: grant_t): boolean;
begin
  for j: port_t do
    for w: vc_t do
      if j != i | w != v then
        if waits_for_va(n, j, w) then
          if same_target(route_of(n, j, w, 0), g) then
            return true;
          end;
        elsif early_ready(n, j, w) then
          if same_target(route_of(n, j, w, 1), g) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- ---- Events each run must reach -------------------------------------------

-- Every start state reports the events that its run cannot reach as seen, so
-- that a cover fails only where the run should have reached its event.
function expected(e: event_t): boolean;
var
  traffic : boolean;
begin
  traffic := TRAFFIC = ANY_DEST | TRAFFIC = LIVE_DEST;
  switch e
  case EARLY_ALLOCATION, SELF_HANDOFF:
    return SLOTS >= 2 & PACKETS >= 2 & TRAFFIC != NO_TRAFFIC;
  case STEP_ON_C:
    return LAYERS = 2 & traffic & FAILURES != NO_FAILURE;
  case DR07_DELIVERY:
    return FAILURES = DR07_SET & traffic;
  else
    return FAILURES = EVERY_SET & TRAFFIC = ANY_DEST;
  end;
end;

procedure seen(e: event_t; hit: boolean);
begin
  switch e
  case EARLY_ALLOCATION:      cover "early allocation" hit;
  case SELF_HANDOFF:          cover "self-handoff" hit;
  case STEP_ON_C:             cover "mesh step on C" hit;
  case DR07_DELIVERY:         cover "DR-07 packet delivered" hit;
  case DROP_DEAD_DESTINATION: cover "drop, failed destination" hit;
  case DROP_SECOND_STEP:      cover "drop, second step" hit;
  case DROP_NO_PARTNER:       cover "drop, no live mesh partner" hit;
  end;
end;

-- ---- Actions ---------------------------------------------------------------

procedure take(n: node_t; i: port_t; v: vc_t; r: route_t; p: packet_t);
begin
  if r.port != DISCARD then
    output[n][r.port][r.vc].owner.port := i;
    output[n][r.port][r.vc].owner.vc   := v;
  end;
  if r.port = C_PORT & r.stepped & !packet[p].stepped then
    seen(STEP_ON_C, true);
  end;
  packet[p].dateline := r.dateline;
  packet[p].detour   := r.detour;
  packet[p].stepped  := r.stepped;
  packet[p].cause    := r.cause;
end;

-- flit arrives at an input VC
procedure arrive(n: node_t; i: port_t; v: vc_t; f: flit_t);
begin
  alias b: input[n][i][v] do
    assert !failed[n] "flit enters a failed node";
    assert b.count < SLOTS "flit arrives at a full buffer";
    if f.index = 0 then
      assert isundefined(b.arriving) "head arrives inside another packet";
      b.arriving := f.packet;
    else
      assert !isundefined(b.arriving) "body arrives without its head";
      assert b.arriving = f.packet "body arrives inside another packet";
    end;
    if is_tail(f) then
      undefine b.arriving;
    end;
    b.slot[b.count] := f;
    b.count := b.count + 1;
  end;
end;

procedure finish(p: packet_t; s: status_t);
var
  c : cause_t;
begin
  for q: packet_t do
    if q != p & packet[q].status = ACTIVE then
      if packet[q].source = packet[p].source & packet[q].dest = packet[p].dest
         & packet[q].class = packet[p].class then
        assert packet[q].ahead > 0 "packet finished behind a younger one";
        packet[q].ahead := packet[q].ahead - 1;
      end;
    end;
  end;
  c := packet[p].cause;
  undefine packet[p];
  packet[p].status := s;
  if s = DROPPED then
    packet[p].cause := c;
  end;
end;

-- front flit leaves its input VC
procedure pop(n: node_t; i: port_t; v: vc_t);
var
  f : flit_t;
  g : grant_t;
  r : route_t;
begin
  alias b: input[n][i][v] do
    f := b.slot[0];
    for k: slot_t do
      if k < SLOTS - 1 then
        b.slot[k] := b.slot[k + 1];
      end;
    end;
    undefine b.slot[SLOTS - 1];
    b.count := b.count - 1;

    -- slot freed, credit back upstream
    if i != LOCAL then
      alias o: output[neighbor(n, i)][facing(i)][v] do
        if CREDIT_WIRE = 1 then
          o.returning := o.returning + 1;
        else
          assert o.credit < SLOTS "credit counter overflows";
          o.credit := o.credit + 1;
        end;
      end;
    end;

    if is_tail(f) then
      g := b.current;
      undefine b.current;
      if g.port != DISCARD then
        assert output[n][g.port][g.vc].owner.port = i & output[n][g.port][g.vc].owner.vc = v
          "tail frees an output VC its input does not own";
        undefine output[n][g.port][g.vc].owner;
      end;
      if !isundefined(b.early.port) then
        b.current := b.early;
        undefine b.early;
      elsif g.port != DISCARD & b.count > 0 then
        -- handoff to the next head of the same VC when nobody else asks
        r := route_of(n, i, v, 0);
        if same_target(r, g) & !wanted_elsewhere(n, i, v, g) then
          take(n, i, v, r, b.slot[0].packet);
          b.current := g;
          seen(SELF_HANDOFF, true);
        end;
      end;
    end;
  end;
end;

-- ---- Listed packets --------------------------------------------------------

-- The four flows of the DR-06 cycle, then the six packets of the
-- early-allocation case. A length of 0 allows either length.
function list_size(): 0 .. 6;
begin
  switch TRAFFIC
  case CYCLE_LIST: return 4;
  case EARLY_LIST: return 6;
  else             return 0;
  end;
end;

function list_source(k: packet_t): node_t;
begin
  if TRAFFIC = CYCLE_LIST then
    switch k
    case 0:  return node_at(1, 1, 0);
    case 1:  return node_at(2, 0, 0);
    case 2:  return node_at(3, 0, 0);
    else     return node_at(0, 1, 0);
    end;
  end;
  switch k
  case 0, 1:    return node_at(0, 0, 0);
  case 2, 3, 4: return node_at(2, 0, 0);
  else          return node_at(1, 0, 0);
  end;
end;

function list_dest(k: packet_t): node_t;
begin
  if TRAFFIC = CYCLE_LIST then
    switch k
    case 0:  return node_at(3, 0, 0);
    case 1:  return node_at(0, 0, 0);
    case 2:  return node_at(1, 1, 0);
    else     return node_at(2, 1, 0);
    end;
  end;
  switch k
  case 0:    return node_at(2, 0, 0);
  case 1, 2: return node_at(1, 1, 0);
  case 3:    return node_at(1, 0, 0);
  else       return node_at(2, 1, 0);
  end;
end;

function list_length(k: packet_t): 0 .. MAX_LENGTH;
begin
  if TRAFFIC = CYCLE_LIST then
    return 0;
  end;
  return (k = 2 | k = 5) ? 2 : 1;
end;

-- other packets are numbered in injection order
function next_identity(): 0 .. PACKETS;
begin
  for k: packet_t do
    if packet[k].status = UNUSED then
      return k;
    end;
  end;
  return PACKETS;
end;

-- ---- Start states ----------------------------------------------------------

ruleset mask: 0 .. FAULT_SETS - 1 do
  startstate "reset"
  var
    rest  : 0 .. 65535;
    count : 0 .. NODES;
  begin
    undefine packet;
    undefine input;
    undefine output;
    undefine probe;
    for p: packet_t do
      packet[p].status := UNUSED;
    end;
    for e: event_t do
      seen(e, !expected(e));
    end;

    -- failed set
    for n: node_t do
      failed[n] := false;
    end;
    switch FAILURES
    case EVERY_SET:
      rest  := mask;
      count := 0;
      for n: node_t do
        failed[n] := rest % 2 = 1;
        rest := rest / 2;
        if failed[n] then
          count := count + 1;
        end;
      end;
      -- larger sets fold onto the empty set
      if count > MAX_FAILED then
        for n: node_t do
          failed[n] := false;
        end;
      end;
    case DR06_SET:
      failed[node_at(1, 0, 0)] := true;
      failed[node_at(3, 1, 0)] := true;
    case DR07_SET:
      failed[node_at(1, 0, 0)] := true;
    else
    end;

    -- empty buffers, full credit
    for n: node_t do
      for i: port_t do
        for v: vc_t do
          input[n][i][v].count := 0;
          output[n][i][v].credit := SLOTS;
          output[n][i][v].returning := 0;
        end;
      end;
    end;
  end;
end;

-- ---- Injection -------------------------------------------------------------

-- the interface sends one packet per class at a time
function interface_busy(s: node_t; c: class_t): boolean;
begin
  return exists q: packet_t do
    packet[q].status = ACTIVE & packet[q].source = s & packet[q].class = c
    & packet[q].pushed < packet[q].length
  end;
end;

procedure inject(p: packet_t; s: node_t; d: node_t; c: class_t; l: length_t);
var
  f : flit_t;
begin
  -- order number within the flow
  packet[p].ahead := 0;
  for q: packet_t do
    if packet[q].status = ACTIVE & packet[q].source = s & packet[q].dest = d
       & packet[q].class = c then
      packet[p].ahead := packet[p].ahead + 1;
    end;
  end;

  packet[p].plus     := plus_way(s, d);
  packet[p].status   := ACTIVE;
  packet[p].source   := s;
  packet[p].dest     := d;
  packet[p].class    := c;
  packet[p].length   := l;
  packet[p].pushed   := 1;
  packet[p].gone     := 0;
  packet[p].dateline := false;
  packet[p].detour   := false;
  packet[p].stepped  := false;
  packet[p].cause    := NO_CAUSE;

  f.packet := p;
  f.index  := 0;
  arrive(s, LOCAL, c * 4, f);
end;

ruleset s: node_t; d: node_t; c: class_t; l: length_t do
  rule "inject"
    (TRAFFIC = ANY_DEST | TRAFFIC = LIVE_DEST & !failed[d])
    & !failed[s] & d != s & input[s][LOCAL][c * 4].count < SLOTS
    & next_identity() < PACKETS & !interface_busy(s, c)
  ==>
  begin
    inject(next_identity(), s, d, c, l);
  end;
end;

ruleset k: packet_t; l: length_t do
  rule "inject listed"
    (TRAFFIC = CYCLE_LIST | TRAFFIC = EARLY_LIST) & packet[k].status = UNUSED
    & (list_length(k) = 0 | list_length(k) = l)
    & input[list_source(k)][LOCAL][0].count < SLOTS & !interface_busy(list_source(k), 0)
  ==>
  begin
    inject(k, list_source(k), list_dest(k), 0, l);
  end;
end;

ruleset p: packet_t do
  rule "push"
    packet[p].status = ACTIVE & packet[p].pushed < packet[p].length
    & input[packet[p].source][LOCAL][packet[p].class * 4].count < SLOTS
  ==>
  var
    f : flit_t;
  begin
    f.packet := p;
    f.index  := packet[p].pushed;
    packet[p].pushed := packet[p].pushed + 1;
    arrive(packet[p].source, LOCAL, packet[p].class * 4, f);
  end;
end;

-- ---- Router ----------------------------------------------------------------

ruleset n: node_t; i: port_t; v: vc_t do

  -- output VC for the head at the front
  rule "allocate"
    !failed[n] & waits_for_va(n, i, v) & can_take(n, route_of(n, i, v, 0))
  ==>
  var
    r : route_t;
  begin
    alias b: input[n][i][v] do
      assert b.slot[0].index = 0 "unallocated front flit is not a head";
      r := route_of(n, i, v, 0);
      take(n, i, v, r, b.slot[0].packet);
      b.current.port := r.port;
      b.current.vc   := r.vc;
    end;
  end;

  -- output VC for the next head while the tail ahead still holds its own
  rule "allocate early"
    !failed[n] & early_ready(n, i, v) & can_take(n, route_of(n, i, v, 1))
  ==>
  var
    r : route_t;
  begin
    alias b: input[n][i][v] do
      assert b.slot[1].index = 0 "flit behind a tail is not a head";
      r := route_of(n, i, v, 1);
      take(n, i, v, r, b.slot[1].packet);
      b.early.port := r.port;
      b.early.vc   := r.vc;
      seen(EARLY_ALLOCATION, true);
    end;
  end;

  -- switch and link, or ejection, or discard
  rule "send"
    !failed[n] & input[n][i][v].count > 0 & !isundefined(input[n][i][v].current.port)
    & has_credit(n, input[n][i][v].current)
  ==>
  var
    f    : flit_t;
    g    : grant_t;
    tail : boolean;
  begin
    f    := input[n][i][v].slot[0];
    g    := input[n][i][v].current;
    tail := is_tail(f);
    if g.port != DISCARD then
      assert output[n][g.port][g.vc].owner.port = i & output[n][g.port][g.vc].owner.vc = v
        "flit sent on an output VC its input does not own";
    end;
    pop(n, i, v);

    alias r: packet[f.packet] do
      switch g.port
      case DISCARD:
        assert f.index = r.gone "flit discarded out of order";
        assert f.index > 0 | r.ahead = 0 "packet dropped ahead of an older one";
        assert !(FAILURES = DR07_SET & r.source = node_at(0, 0, 0) & r.dest = node_at(1, 0, 1))
          "DR-07 packet dropped";
        if tail then
          switch r.cause
          case DEAD_DESTINATION: seen(DROP_DEAD_DESTINATION, true);
          case SECOND_STEP:      seen(DROP_SECOND_STEP, true);
          case NO_PARTNER:       seen(DROP_NO_PARTNER, true);
          else                   assert false "packet dropped without a cause";
          end;
        end;
        r.gone := r.gone + 1;
        if tail then
          finish(f.packet, DROPPED);
        end;
      case LOCAL:
        assert r.dest = n "packet ejected away from its destination";
        assert f.index = r.gone "flit ejected out of order";
        assert f.index > 0 | r.ahead = 0 "packet delivered ahead of an older one";
        if FAILURES = DR07_SET & r.source = node_at(0, 0, 0) & r.dest = node_at(1, 0, 1) then
          seen(DR07_DELIVERY, true);
        end;
        r.gone := r.gone + 1;
        if tail then
          finish(f.packet, DELIVERED);
        end;
      else
        output[n][g.port][g.vc].credit := output[n][g.port][g.vc].credit - 1;
        arrive(neighbor(n, g.port), facing(g.port), g.vc, f);
        alias o: output[n][g.port][g.vc] do
          assert o.credit + o.returning + input[neighbor(n, g.port)][facing(g.port)][g.vc].count
                 = SLOTS "credits not conserved on a link";
        end;
      end;
    end;
  end;

end;

-- ---- Credit return ---------------------------------------------------------

ruleset n: node_t; q: port_t; v: vc_t do
  rule "credit"
    output[n][q][v].returning > 0
  ==>
  begin
    alias o: output[n][q][v] do
      assert o.credit < SLOTS "credit counter overflows";
      o.returning := o.returning - 1;
      o.credit    := o.credit + 1;
      assert o.credit + o.returning + input[neighbor(n, q)][facing(q)][v].count = SLOTS
        "credits not conserved on a link";
    end;
  end;
end;

rule "quiet"
  forall p: packet_t do packet[p].status != ACTIVE end
==>
begin
end;

-- ---- Channel dependencies --------------------------------------------------

-- link channel that flow s to d takes right after channel h, if any
function next_channel(s: node_t; d: node_t; c: class_t; h: channel_t): channel_t;
var
  r       : packet_record_t;
  t       : route_t;
  n       : node_t;
  arrival : port_t;
  last    : channel_t;
  here    : channel_t;
  none    : channel_t;
begin
  undefine r;
  undefine last;
  undefine none;
  r.dest     := d;
  r.class    := c;
  r.plus     := plus_way(s, d);
  r.dateline := false;
  r.detour   := false;
  r.stepped  := false;
  n          := s;
  arrival    := LOCAL;
  for hop: 1 .. MAX_HOPS do
    t := route(n, arrival, r);
    if t.port = LOCAL | t.port = DISCARD then
      return none;
    end;
    here.node := n;
    here.port := t.port;
    here.vc   := t.vc;
    if !isundefined(last.node) then
      if last = h then
        return here;
      end;
    end;
    last       := here;
    r.dateline := t.dateline;
    r.detour   := t.detour;
    r.stepped  := t.stepped;
    n          := neighbor(n, t.port);
    arrival    := facing(t.port);
  end;
  return none;
end;

function has_next(s: node_t; d: node_t; c: class_t; h: channel_t): boolean;
var
  t : channel_t;
begin
  t := next_channel(s, d, c, h);
  return !isundefined(t.node);
end;

ruleset n: node_t; q: port_t; v: vc_t do
  rule "probe start"
    TRAFFIC = NO_TRAFFIC & isundefined(probe.at.node) & q != LOCAL
    & !failed[n] & !failed[neighbor(n, q)]
  ==>
  begin
    probe.start.node := n;
    probe.start.port := q;
    probe.start.vc   := v;
    probe.at         := probe.start;
    probe.moved      := false;
  end;
end;

ruleset s: node_t; d: node_t; c: class_t do
  rule "probe step"
    TRAFFIC = NO_TRAFFIC & !isundefined(probe.at.node) & !failed[s] & d != s
    & has_next(s, d, c, probe.at)
  ==>
  begin
    probe.at    := next_channel(s, d, c, probe.at);
    probe.moved := true;
  end;
end;

-- ---- Properties ------------------------------------------------------------

invariant "channel dependencies have no cycle"
  isundefined(probe.at.node) | !probe.moved | probe.at != probe.start;

invariant "no flit outlives its packet"
  (exists p: packet_t do packet[p].status = ACTIVE end)
  | forall n: node_t do forall i: port_t do forall v: vc_t do
      input[n][i][v].count = 0
    end end end;
