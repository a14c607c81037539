-- ===== link.m : credit link start and cut packets across resets =====

-- ---- Constants -------------------------------------------------------------

const
  -- deliberate faults
  INTACT          : 0;
  OLD_START       : 1;
  EARLY_RETURN    : 2;
  SHORT_RESET     : 3;
  LOAD_BEFORE_POP : 4;
  STUCK_POINTER   : 5;
  NO_CUT_MARK     : 6;
  MARK_CREDIT     : 7;
  MUTANT          : INTACT;

  -- size
  VCS             : 2;
  SLOTS           : 2;
  STAGES          : 1;
  RESETS          : 3;
  WITHHOLD        : 0;
  -- flits per packet, 0 for loose flits without packets
  PACKET          : 0;

  -- A core reset of 16 cycles covers a link of 6 stages each way. Every
  -- stage left out of each direction takes 2 cycles off the reset, so that
  -- the model keeps the margin of the full link. The internal reset is
  -- released 2 edges after the reset pin rises.
  RESET_CYCLES    : 4 + 2 * STAGES - ((MUTANT = SHORT_RESET) ? 2 : 0);
  RESET_EDGES     : RESET_CYCLES + 2;

-- ---- Types -----------------------------------------------------------------

type
  vc_t      : 0 .. VCS - 1;
  count_t   : 0 .. SLOTS;
  place_t   : 0 .. STAGES;
  edges_t   : 0 .. RESET_EDGES;
  ahead_t   : 0 .. SLOTS + STAGES;
  code_t    : enum { NOT_READY, IDLE, STROBE };
  slot_t    : 0 .. SLOTS - 1;
  place_in  : 0 .. (PACKET > 0 ? PACKET - 1 : 0);

  -- a held entry: a flit of an open packet, a cut mark, or an orphan
  kind_t    : enum { HEAD, BODY, TAIL, MARK, ORPHAN };

  -- One register of the flit or credit signals. A flit's ahead field counts
  -- the earlier flits of its VC that are still on the wire or held. A
  -- credit is stale once its sender is in reset, which must drop it.
  signal_t : record
    code  : code_t;
    vc    : vc_t;
    ahead : ahead_t;
    kind  : kind_t;
    stale : boolean;
  end;

  flit_t : record
    valid : boolean;
    vc    : vc_t;
    kind  : kind_t;
  end;

-- ---- State -----------------------------------------------------------------

var
  -- sender
  sender_reset   : edges_t;
  counter        : array [vc_t] of count_t;
  grant          : flit_t;
  launch         : flit_t;
  loaded         : boolean;
  position       : array [vc_t] of place_in;

  -- link registers, place 0 at the driving side's pins
  forward        : array [place_t] of signal_t;
  backward       : array [place_t] of signal_t;

  -- receiver
  receiver_reset : edges_t;
  sender_ready   : boolean;
  held           : array [vc_t] of count_t;
  owed           : array [vc_t] of count_t;

  -- packets at the receiver: held entries from the front, open packets,
  -- cut marks not yet placed, and for each VC the output VC of its packet
  -- and that packet's input VC at the next router
  queue          : array [vc_t] of array [slot_t] of kind_t;
  open           : array [vc_t] of boolean;
  due            : array [vc_t] of boolean;
  out_held       : array [vc_t] of boolean;
  next_open      : array [vc_t] of boolean;

  resets_left    : 0 .. RESETS;

-- ---- Signals ---------------------------------------------------------------

function no_strobe(c: code_t): signal_t;
var
  x : signal_t;
begin
  undefine x;
  x.code := c;
  return x;
end;

function strobe(v: vc_t): signal_t;
var
  x : signal_t;
begin
  undefine x;
  x.code := STROBE;
  x.vc   := v;
  return x;
end;

function send(f: flit_t): signal_t;
var
  x : signal_t;
begin
  x := strobe(f.vc);
  if PACKET > 0 then
    x.kind := f.kind;
  end;
  return x;
end;

function carries(x: signal_t; v: vc_t): boolean;
begin
  return x.code = STROBE & x.vc = v;
end;

function holds(x: flit_t; v: vc_t): boolean;
begin
  return x.valid & x.vc = v;
end;

-- flits and credits of v between the sender's counter and the receiver
function on_way(v: vc_t): 0 .. 2 * STAGES + 4;
var
  total : 0 .. 2 * STAGES + 4;
begin
  total := 0;
  if holds(grant, v) then
    total := total + 1;
  end;
  if holds(launch, v) then
    total := total + 1;
  end;
  for k: place_t do
    if carries(forward[k], v) then
      total := total + 1;
    end;
    if carries(backward[k], v) & !backward[k].stale then
      total := total + 1;
    end;
  end;
  return total;
end;

-- flits of v on the flit wire behind place 0
function in_flight(v: vc_t): 0 .. STAGES;
var
  total : 0 .. STAGES;
begin
  total := 0;
  for k: place_t do
    if k > 0 & carries(forward[k], v) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- flits of v that left the receiver move every later flit of v up
procedure retire(v: vc_t; n: 0 .. SLOTS + 1);
begin
  for k: place_t do
    if k > 0 & carries(forward[k], v) then
      assert forward[k].ahead >= n "flit out of order on its VC";
      forward[k].ahead := forward[k].ahead - n;
    end;
  end;
end;

-- ---- Resets ----------------------------------------------------------------

function next_reset(count: edges_t; active: boolean): edges_t;
begin
  if !active then
    return 0;
  end;
  return (count < RESET_EDGES) ? count + 1 : RESET_EDGES;
end;

function starts(a: boolean; b: boolean): 0 .. 2;
begin
  return ((a & sender_reset = 0) ? 1 : 0) + ((b & receiver_reset = 0) ? 1 : 0);
end;

-- ---- Receiver rules --------------------------------------------------------

function returns_freed(): boolean;
begin
  return MUTANT = OLD_START;
end;

-- a VC whose cut mark is not yet placed returns no credit
function owing(v: vc_t): boolean;
begin
  return !returns_freed() & owed[v] > 0 & !due[v];
end;

-- the credit register takes an owed credit at this edge
function returns_owed(b: boolean; w: boolean): boolean;
begin
  return !returns_freed() & !b & !w
       & (sender_ready | MUTANT = EARLY_RETURN)
       & exists v: vc_t do owing(v) & (v = 0 | MUTANT != STUCK_POINTER) end;
end;

-- a pop's credit is owed while any credit is owed or withheld, and when
-- its slot goes to a cut mark
function pop_owed(d: 0 .. VCS; w: boolean): boolean;
begin
  return w | (exists v: vc_t do owing(v) end)
       | (d < VCS & MUTANT != MARK_CREDIT & due[d]);
end;

-- the sender's next flit on a VC
function next_kind(v: vc_t): kind_t;
begin
  if position[v] = 0 then
    return HEAD;
  elsif position[v] = PACKET - 1 then
    return TAIL;
  end;
  return BODY;
end;

-- every register idle, both sides out of reset, nothing held or owed
function drained(): boolean;
begin
  return sender_reset = 0 & receiver_reset = 0 & sender_ready
       & (MUTANT != OLD_START | loaded)
       & !grant.valid & !launch.valid
       & (forall k: place_t do forward[k].code = IDLE & backward[k].code = IDLE end)
       & (forall v: vc_t do held[v] = 0 & (returns_freed() | owed[v] = 0) end);
end;

-- ---- Start state -----------------------------------------------------------

-- Both sides come out of a reset of the minimum length, in either order.
startstate "power-up"
begin
  undefine grant;
  undefine launch;
  undefine owed;
  undefine loaded;
  undefine queue;
  grant.valid  := false;
  launch.valid := false;
  for k: place_t do
    forward[k]  := no_strobe(NOT_READY);
    backward[k] := no_strobe(NOT_READY);
  end;
  for v: vc_t do
    counter[v]   := 0;
    held[v]      := 0;
    position[v]  := 0;
    open[v]      := false;
    due[v]       := false;
    out_held[v]  := false;
    next_open[v] := false;
    if !returns_freed() then
      owed[v] := SLOTS;
    end;
  end;
  if MUTANT = OLD_START then
    loaded := false;
  end;
  sender_reset   := RESET_EDGES;
  receiver_reset := RESET_EDGES;
  sender_ready   := false;
  resets_left    := RESETS;
end;

-- ---- Clock -----------------------------------------------------------------

-- a, b: the sender's and the receiver's internal reset at this edge
-- s: VC granted at the sender, d: VC popped at the receiver (VCS for none)
-- p: VC of an owed credit returned, w: the receiver withholds credits
-- r: the receiver's sender-state flop keeps sampling its pins in reset
ruleset a: boolean; b: boolean; s: 0 .. VCS; d: 0 .. VCS; p: vc_t; w: boolean;
        r: boolean do
  rule "cycle"
    -- resets of the minimum length or longer, bounded in number
    (a | sender_reset = 0 | sender_reset = RESET_EDGES)
    & (b | receiver_reset = 0 | receiver_reset = RESET_EDGES)
    & starts(a, b) <= resets_left

    -- grant on a credit, pop of a held flit
    & (s = VCS | (!a & counter[s] > 0))
    & (d = VCS | (!b & held[d] > 0))

    -- picks are canonical when there is no choice
    & (!w | (WITHHOLD = 1 & !b))
    & (!r | b)
    & (returns_owed(b, w) ? owing(p) & (p = 0 | MUTANT != STUCK_POINTER) : p = 0)
  ==>
  var
    at_sender   : signal_t;
    at_receiver : signal_t;
    ready       : boolean;
    seen        : boolean;
    owes        : boolean;
    freed_owed  : boolean;
    before      : array [vc_t] of count_t;
    total       : 0 .. SLOTS + 1;
    returned    : signal_t;
    cutting     : array [vc_t] of boolean;
    marked      : 0 .. VCS;
    kind        : kind_t;
  begin
    at_sender   := backward[STAGES];
    at_receiver := forward[STAGES];
    seen        := sender_ready;
    owes        := returns_owed(b, w);
    freed_owed  := pop_owed(d, w);
    before      := held;

    -- a cut mark is placed on one VC per edge, the lowest first, once the
    -- VC has a free slot before the edge
    marked := VCS;
    for v: vc_t do
      cutting[v] := PACKET > 0 & MUTANT != NO_CUT_MARK & (due[v] | (!seen & open[v]));
      if cutting[v] & held[v] < SLOTS & marked = VCS then
        marked := v;
      end;
    end;

    -- ---- events each run must reach ----

    cover "credit dropped in the sender's reset"
      a & at_sender.code = STROBE;
    cover "flit dropped in the receiver's reset"
      b & (at_receiver.code = STROBE | exists v: vc_t do held[v] > 0 end);
    cover "grant as the receiver's not-ready code arrives"
      !a & at_sender.code = NOT_READY & s < VCS;
    cover "flits held while the sender is not ready"
      !b & !seen & exists v: vc_t do held[v] > 0 end;
    cover "pop as the sender's ready code arrives"
      !b & !seen & at_receiver.code != NOT_READY & d < VCS;
    cover "reset while the other side is in reset"
      (a & sender_reset = 0 & receiver_reset > 0)
      | (b & receiver_reset = 0 & sender_reset > 0);
    cover "owed credit returned"
      returns_freed() | owes;
    cover "cut mark placed"
      PACKET = 0 | (!b & marked < VCS);
    cover "cut mark waits for a slot"
      PACKET = 0 | (!b & exists v: vc_t do cutting[v] & held[v] = SLOTS end);
    cover "cut mark forwarded"
      PACKET = 0 | (!b & d < VCS & queue[d][0] = MARK);
    cover "orphan consumed"
      PACKET = 0 | (!b & d < VCS & queue[d][0] = ORPHAN);
    cover "credit withheld"
      WITHHOLD = 0 | (w & d < VCS);

    -- ---- resets ----

    resets_left    := resets_left - starts(a, b);
    sender_reset   := next_reset(sender_reset, a);
    receiver_reset := next_reset(receiver_reset, b);

    -- ---- link registers ----

    for k: place_t do
      if k > 0 then
        forward[STAGES + 1 - k]  := forward[STAGES - k];
        backward[STAGES + 1 - k] := backward[STAGES - k];
      end;
    end;

    -- ---- sender: counters at the credit pins, SA, RD, output register ----

    if a then
      for v: vc_t do
        counter[v] := 0;
      end;
      undefine grant;
      undefine launch;
      grant.valid  := false;
      launch.valid := false;
      forward[0]   := no_strobe(NOT_READY);
      if MUTANT = OLD_START then
        loaded := false;
      end;
      for k: place_t do
        if backward[k].code = STROBE then
          backward[k].stale := true;
        end;
      end;
      -- the rest of every open packet is lost with the sender's state
      for v: vc_t do
        position[v] := 0;
      end;
    else
      assert at_sender.code != STROBE | !at_sender.stale
        "VC overflow: credit returned before the sender's reset counted after it";
      ready := at_sender.code != NOT_READY;
      for v: vc_t do
        if !ready then
          counter[v] := 0;
        elsif MUTANT = OLD_START & !loaded then
          counter[v] := SLOTS;
        else
          total := counter[v] + (carries(at_sender, v) ? 1 : 0);
          assert total <= SLOTS "VC overflow: sender counter above its initial credits";
          counter[v] := total - ((s = v) ? 1 : 0);
        end;
      end;
      if MUTANT = OLD_START then
        loaded := ready;
      end;

      forward[0] := launch.valid ? send(launch) : no_strobe(IDLE);
      launch := grant;
      undefine grant;
      grant.valid := s < VCS;
      if s < VCS then
        grant.vc := s;
        if PACKET > 0 then
          grant.kind  := next_kind(s);
          position[s] := (position[s] + 1) % PACKET;
        end;
      end;
    end;

    -- ---- receiver: input register, pop, credit register ----

    if b then
      -- the held flits and the flit at the pins are lost
      for v: vc_t do
        if carries(at_receiver, v) then
          assert at_receiver.ahead = held[v] "flit out of order on its VC";
          retire(v, held[v] + 1);
        else
          retire(v, held[v]);
        end;
        held[v] := 0;
        if !returns_freed() then
          owed[v] := SLOTS;
        end;
        open[v] := false;
        due[v]  := false;
        -- the next router sees this one's not-ready code and closes the
        -- packet with a cut mark of its own
        out_held[v]  := false;
        next_open[v] := false;
      end;
      undefine queue;
      sender_ready := r & at_receiver.code != NOT_READY;
      backward[0]  := no_strobe(NOT_READY);
    else
      if at_receiver.code = STROBE then
        alias v: at_receiver.vc do
          assert held[v] + (returns_freed() ? 0 : owed[v]) < SLOTS
            "VC overflow: flit accepted past credit";
          assert at_receiver.ahead = held[v] "flit out of order on its VC";
          assert !due[v] "flit passed the cut mark";
          if PACKET > 0 then
            kind := at_receiver.kind;
            if kind = HEAD then
              -- the guard: a head on an open VC cuts the packet there
              assert MUTANT = NO_CUT_MARK | !open[v] "head on a VC with an open packet";
              open[v] := true;
            elsif !open[v] then
              kind := ORPHAN;
            elsif kind = TAIL then
              open[v] := false;
            end;
            queue[v][held[v]] := kind;
          end;
          held[v] := held[v] + 1;
        end;
      end;
      sender_ready := at_receiver.code != NOT_READY;

      -- pop of the front entry, which is forwarded to the next router on
      -- the output VC that its packet holds
      if d < VCS then
        if PACKET > 0 then
          kind := queue[d][0];
          if kind = HEAD then
            assert MUTANT = NO_CUT_MARK | !out_held[d] "head sent while its output VC is held";
            out_held[d]  := true;
            next_open[d] := true;
          elsif kind = BODY then
            assert out_held[d] "body flit sent without an output VC";
          elsif kind = TAIL | kind = MARK then
            assert out_held[d] "packet closed without an output VC";
            out_held[d]  := false;
            next_open[d] := false;
          end;
          for k: slot_t do
            if k + 1 < held[d] then
              queue[d][k] := queue[d][k + 1];
            end;
          end;
          undefine queue[d][held[d] - 1];
        end;
        held[d] := held[d] - 1;
        retire(d, 1);
      end;

      -- the cut mark goes behind the flits held, on a slot without a
      -- credit, so a VC that waits for a slot owes none
      if marked < VCS then
        assert !carries(at_receiver, marked) "flit passed the cut mark";
        assert held[marked] < SLOTS "VC overflow: no slot for the cut mark";
        queue[marked][held[marked]] := MARK;
        held[marked] := held[marked] + 1;
        open[marked] := false;
        if seen & !returns_freed() then
          assert owed[marked] > 0 "VC overflow: cut mark placed on a slot whose credit was returned";
          owed[marked] := owed[marked] - 1;
        end;
      end;
      for v: vc_t do
        due[v] := cutting[v] & v != marked;
      end;

      returned := no_strobe(IDLE);
      if returns_freed() then
        if d < VCS then
          returned := strobe(d);
        end;
      else
        if (seen | MUTANT = EARLY_RETURN) & !w then
          if owes then
            returned := strobe(p);
            owed[p]  := owed[p] - 1;
          end;
          if d < VCS then
            if freed_owed then
              owed[d] := owed[d] + 1;
            else
              returned := strobe(d);
            end;
          end;
        elsif d < VCS then
          owed[d] := owed[d] + 1;
        end;

        -- The count is loaded from the flits held after this edge's pop,
        -- because that pop's credit is not returned while the sender is
        -- seen not ready.
        if !seen then
          for v: vc_t do
            owed[v] := SLOTS - ((MUTANT = LOAD_BEFORE_POP) ? before[v] : held[v]);
          end;
        end;
      end;
      if returned.code = STROBE then
        returned.stale := sender_reset > 0;
      end;
      backward[0] := returned;
    end;

    -- ---- number a flit as it reaches the sender's pins ----

    if forward[0].code = STROBE then
      forward[0].ahead := held[forward[0].vc] + in_flight(forward[0].vc);
    end;
  end;
end;

-- ---- Properties ------------------------------------------------------------

invariant "VC overflow: credits and flits above its initial credits"
  forall v: vc_t do
    counter[v] + on_way(v) + held[v] <= SLOTS
  end;

invariant "credit lost: link drained with the sender short of its credits"
  !drained() | forall v: vc_t do counter[v] = SLOTS end;

invariant "output VC held: link drained with no packet open at the sender"
  PACKET = 0 | !drained() | (exists v: vc_t do position[v] != 0 end)
  | (forall v: vc_t do !out_held[v] & !next_open[v] & !open[v] & !due[v] end);

-- The clock rule always has a successor, so the stuck-state check never
-- fires, and this property stands for the deadlock check.
liveness "sender holds all initial credits again"
  forall v: vc_t do counter[v] = SLOTS end;
