// ============================================================================
// rtr_link_sender.sv : credit-based flit source for rx and injection
// ============================================================================

`timescale 1ns/1ps

module rtr_link_sender
  import rtr_tb_pkg::*;
  import rtr_tb_scoreboard::*;
#(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  output logic        valid,
  output logic        head,
  output logic        tail,
  output logic [63:0] flit,
  output logic [2:0]  vc,
  input  logic        credit,
  input  logic [2:0]  credit_vc
);

  localparam int VCS      = (PORT == LOCAL) ? 2 : NUM_VC;
  localparam int SETTLE   = 12;
  localparam int TURN     = (PORT == LOCAL) ? 2 : NUM_VC;

  // A credit whose slot count is judged once the flits popped before it
  // have reached the receivers
  typedef struct packed {
    longint at;
    int     lane;
    int     counter;
    int     unreturned;
  } slot_check_t;

  slot_check_t  slot_checks [$];
  int           next_vc;
  int           next_check;
  bit           own_ready;
  longint       reset_until;
  longint       ready_since;
  bit           router_ready;
  longint       router_ready_since;
  bit           pins_were_ready;
  int           owed_floor;
  int           lane_floor [NUM_VC];
  int           unserved [NUM_VC];
  bit           missing_told;
  bit           code_told;
  int           sent [NUM_VC];
  int           consumed [NUM_VC];
  credit_time_c credit_time [NUM_VC];

  function automatic int slot(longint at);
    return (at < 0) ? 0 : int'(at % HISTORY);
  endfunction

  initial begin
    valid              = 1'b0;
    head               = 1'b0;
    tail               = 1'b0;
    flit               = '0;
    vc                 = 3'd7;
    next_vc            = 0;
    own_ready          = 1;
    reset_until        = 0;
    ready_since        = 0;
    router_ready       = 0;
    router_ready_since = 0;
    pins_were_ready    = 0;
    owed_floor         = 0;
    missing_told       = 0;
    code_told          = 0;
    for (int lane = 0; lane < NUM_VC; lane++) begin
      sent[lane]        = 0;
      consumed[lane]    = 0;
      lane_floor[lane]  = 0;
      unserved[lane]    = 0;
      credit_time[lane] = new;
    end
  end

  // Work is done at falling edges: the credit pins hold what the router
  // registered at the last rising edge, and the flit driven here is sampled
  // at the next one.
  // Nothing is done before the bench state exists
  always @(negedge core_clk) if (state_set) begin
    int         chosen;
    int         candidate;
    int         stage;
    bit         pins_not_ready;
    bit         direct;
    int         in_router;
    int         free;
    send_flit_t entry;
    slot_check_t check;

    chosen         = -1;
    stage          = link_stages[PORT];
    direct         = (stage == 0);
    pins_not_ready = (credit === 1'b0) && (credit_vc === 3'd0);

    // ------------------------------------------------------------------------
    // Own reset
    // ------------------------------------------------------------------------
    // The not-ready code is held for at least MIN_NOT_READY cycles, and the
    // rest of every open packet is lost with the sender's state.
    if (send_reset[PORT] && own_ready) begin
      own_ready   = 0;
      reset_until = cycle + MIN_NOT_READY;
      sender_reset(PORT);
      note($sformatf("%s sender in reset", port_name(PORT)));
    end else if (!own_ready && !send_reset[PORT] && cycle >= reset_until) begin
      own_ready   = 1;
      ready_since = cycle;
      note($sformatf("%s sender shows ready", port_name(PORT)));
    end

    // ------------------------------------------------------------------------
    // Credit pins and ready code
    // ------------------------------------------------------------------------
    // Each wrong code is reported once until the pins are right again
    if (judging) begin
      bit wrong;
      wrong = 1;
      if (direct && pins_not_ready && !dut_in_reset) begin
        if (!code_told)
          fail($sformatf("%s rx shows the not-ready code outside the router's reset",
                         port_name(PORT)));
      end else if (direct && !pins_not_ready && dut_in_reset) begin
        if (!code_told)
          fail($sformatf("%s rx shows credit %b VC %0d during the router's reset, expected the not-ready code",
                         port_name(PORT), credit, credit_vc));
      end else if (credit && int'(credit_vc) >= VCS) begin
        if (!code_told)
          fail($sformatf("%s rx returns a credit for VC %0d", port_name(PORT), credit_vc));
      end else if (!credit && credit_vc != 3'd0 && credit_vc != 3'd7) begin
        if (!code_told)
          fail($sformatf("%s rx drives credit_vc %0d without a credit", port_name(PORT),
                         credit_vc));
      end else begin
        wrong = 0;
      end
      code_told = wrong;
      if (direct && credit && !ready_log[PORT][slot(cycle - FIRST_CREDIT)])
        fail($sformatf("%s rx returns a credit for VC %0d at cycle %0d, %0d cycles after the sender showed not ready at cycle %0d",
                       port_name(PORT), credit_vc, cycle, cycle - not_ready_start(), not_ready_start()));

      // One credit in every cycle while any is owed, the first together
      // with the router's first ready code after its reset. The floor is
      // the count owed after the last edge, less every flit that may still
      // be in the router.
      if (direct && !credit && owed_floor > 0 && !pins_not_ready && !dut_in_reset &&
          ready_log[PORT][slot(cycle - FIRST_CREDIT)] && !(PORT == LOCAL && map_access_open)) begin
        if (!missing_told) begin
          if (!pins_were_ready)
            fail($sformatf("%s rx returned no credit at cycle %0d, its first ready cycle after the router's reset, with %0d owed",
                           port_name(PORT), cycle, owed_floor));
          else if (cycle == ready_since + FIRST_CREDIT)
            fail($sformatf("%s rx returned no credit at cycle %0d, %0d cycles after the sender's ready code at cycle %0d, with %0d owed",
                           port_name(PORT), cycle, FIRST_CREDIT, ready_since, owed_floor));
          else
            fail($sformatf("%s rx returned no credit at cycle %0d with at least %0d owed",
                           port_name(PORT), cycle, owed_floor));
        end
        missing_told = 1;
      end
      if (credit)
        missing_told = 0;

      // Owed credits go round-robin over the VCs that owe them, so each
      // such VC gets one at least once in every TURN cycles
      for (int lane = 0; lane < VCS; lane++) begin
        if (direct && lane_floor[lane] > 0 && !pins_not_ready && !dut_in_reset &&
            ready_log[PORT][slot(cycle - FIRST_CREDIT)] && !(PORT == LOCAL && map_access_open) &&
            !(credit && int'(credit_vc) == lane))
          unserved[lane]++;
        else
          unserved[lane] = 0;
        if (unserved[lane] == TURN)
          fail($sformatf("%s rx returned no credit for VC %0d in the %0d cycles up to cycle %0d, with at least %0d owed on it",
                         port_name(PORT), lane, TURN, cycle, lane_floor[lane]));
      end
    end

    // The router's reset empties its buffers
    if (pins_not_ready || (direct && dut_in_reset)) begin
      if (router_ready || sent_any()) begin
        slot_checks.delete();
        for (int lane = 0; lane < NUM_VC; lane++) begin
          sent[lane]             = 0;
          consumed[lane]         = 0;
          pop_log[PORT][lane]    = new;
          marks_held[PORT][lane] = 0;
        end
      end
      router_ready = 0;
    end else if (!router_ready) begin
      router_ready       = 1;
      router_ready_since = cycle;
    end

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------
    if (!own_ready || !router_ready) begin
      for (int lane = 0; lane < NUM_VC; lane++) begin
        send_credit[PORT][lane] = 0;
        credit_time[lane].clear();
      end
    end else if (credit && int'(credit_vc) < VCS) begin
      send_credit[PORT][credit_vc]++;
      credit_time[credit_vc].push(cycle);
      credit_seen[PORT][credit_vc] = cycle;
      if (send_credit[PORT][credit_vc] > CREDITS)
        fail($sformatf("%s rx returns more than %0d credits on VC %0d", port_name(PORT), CREDITS,
                       credit_vc));
      slot_checks.push_back('{at: cycle - stage, lane: int'(credit_vc),
                              counter: send_credit[PORT][credit_vc],
                              unreturned: sent[credit_vc] - consumed[credit_vc]});
    end

    // Credits against the free slots. A flit has left the router once it
    // is seen on an output, and a flit that the router consumes counts as
    // gone when it is sent.
    while (slot_checks.size() != 0 && slot_checks[0].at <= cycle - stage - SETTLE) begin
      check     = slot_checks.pop_front();
      in_router = check.unreturned - pop_log[PORT][check.lane].upto(check.at);
      if (judging && check.counter + in_router > CREDITS)
        fail($sformatf("%s rx credit for VC %0d at cycle %0d is past the free slots: the sender then held %0d credits and at least %0d of its flits were in the router",
                       port_name(PORT), check.lane, check.at + stage, check.counter, in_router));
    end
    for (int lane = 0; lane < VCS; lane++)
      pop_log[PORT][lane].fold(cycle - stage - SETTLE);

    owed_floor = 0;
    for (int lane = 0; lane < VCS; lane++) begin
      lane_floor[lane] = 0;
      if (own_ready) begin
        free = CREDITS - send_credit[PORT][lane] - (sent[lane] - pop_log[PORT][lane].total()) -
               marks_held[PORT][lane];
        if (free > 0) begin
          owed_floor      += free;
          lane_floor[lane] = free;
        end
      end
    end
    send_ready[PORT] = own_ready && router_ready;

    // ------------------------------------------------------------------------
    // Next flit, round-robin over VCs with flits and credits
    // ------------------------------------------------------------------------
    // A credit is used oldest first, once the turnaround has passed
    if (own_ready && router_ready && send_enable[PORT] &&
        (send_gap_percent[PORT] == 0 || $urandom_range(0, 99) >= send_gap_percent[PORT]))
      for (int step = 0; step < VCS; step++) begin
        candidate = (next_vc + step) % VCS;
        if (send_queue[PORT][candidate].items.size() != 0 && send_credit[PORT][candidate] > 0 &&
            credit_time[candidate].usable(cycle, send_turnaround[PORT])) begin
          chosen = candidate;
          break;
        end
      end

    if (chosen >= 0) begin
      entry = send_queue[PORT][chosen].pop();
      send_credit[PORT][chosen]--;
      credit_time[chosen].pop();
      valid = 1'b1;
      head  = entry.head;
      tail  = entry.tail;
      flit  = entry.data;
      vc    = 3'(chosen);
      if (entry.id != 0) begin
        if (entry.head) begin
          send_open[PORT][chosen]    = 1;
          send_open_id[PORT][chosen] = entry.id;
        end
        if (entry.tail) begin
          send_open[PORT][chosen]    = 0;
          send_open_id[PORT][chosen] = 0;
        end
      end
      sent[chosen]++;
      if (consumed_flit(entry))
        consumed[chosen]++;
      flit_sent(PORT, chosen, entry);
      send_count[PORT]++;
      next_vc = (chosen + 1) % VCS;
    end else begin
      // Idle cycles carry noise on the flit signals, which the router must
      // not sample; the VC field carries the ready code
      valid = 1'b0;
      vc    = own_ready ? 3'd7 : 3'd0;
      if (send_noise) begin
        head = 1'($urandom);
        tail = 1'($urandom);
        flit = {$urandom, $urandom};
      end
    end

    ready_log[PORT][slot(cycle)]  = own_ready;
    credit_log[PORT][slot(cycle)] = (credit === 1'b1) ? int'(credit_vc) : -1;
    pins_were_ready               = !pins_not_ready && !(direct && dut_in_reset);
  end

  function automatic bit sent_any();
    for (int lane = 0; lane < NUM_VC; lane++)
      if (sent[lane] != 0)
        return 1;
    return 0;
  endfunction

  // Last cycle at which the sender started its not-ready code
  function automatic longint not_ready_start();
    for (longint at = cycle - 1; at > cycle - HISTORY && at >= 0; at--)
      if (ready_log[PORT][slot(at)] && !ready_log[PORT][slot(at + 1)])
        return at + 1;
    return cycle - HISTORY;
  endfunction

endmodule
