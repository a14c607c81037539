// ============================================================================
// rtr_tb_scoreboard.sv : packet expectations and output checks
// ============================================================================

`timescale 1ns/1ps

package rtr_tb_scoreboard;

  import rtr_reference_model::*;
  import rtr_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------
  class packet_c;
    int          id;
    int          in_port;
    int          in_vc;
    logic [63:0] flit [$];
    route_t      expected;
    bit          either;
    route_t      other;
    int          race;
    int          queued;
    bit          head_sent;
    bit          tail_sent;
    int          sent_flits;
    int          cut_length;
    bit          mark_due;
    bit          mark_placed;
    bit          mark_seen;
    longint      sent_cycle;
    int          out_port;
    int          out_vc;
    int          delivered;
    longint      out_cycle;
    longint      done_cycle;
    bit          done;
    bit          lost;
    bit          took_other;
  endclass

  // Packet ids of one input VC in the order they were sent
  class id_queue_c;
    int items [$];
    function void push(int id);
      items.push_back(id);
    endfunction
    function void pop();
      void'(items.pop_front());
    endfunction
  endclass

  packet_c   packets [int];
  int        next_id;
  id_queue_c stream [NUM_PORTS][NUM_VC];
  int        last_of_stream [NUM_PORTS][NUM_VC];
  int        open_out [NUM_PORTS][NUM_VC];
  int        mark_wait [NUM_PORTS][NUM_VC];
  int        outstanding;
  int        arrivals [$];
  int        race_state [int];
  bit        track_latency;
  int        worst_latency [2];

  // Flit log of one output port, as input ports and cycles
  int        log_port;
  int        log_in_port [$];
  longint    log_cycle [$];

  function automatic void clear_scoreboard();
    packets.delete();
    race_state.delete();
    arrivals.delete();
    log_in_port.delete();
    log_cycle.delete();
    next_id          = 1;
    outstanding      = 0;
    track_latency    = 0;
    worst_latency[0] = 0;
    worst_latency[1] = 0;
    log_port         = -1;
    for (int port = 0; port < NUM_PORTS; port++)
      for (int vc = 0; vc < NUM_VC; vc++) begin
        stream[port][vc]         = new;
        last_of_stream[port][vc] = 0;
        open_out[port][vc]       = 0;
        mark_wait[port][vc]      = 0;
      end
  endfunction

  function automatic string route_text(route_t result);
    if (result.drop)
      return "drop";
    return $sformatf("%s VC %0d head %h", port_name(int'(result.port)), result.vc, result.head);
  endfunction

  function automatic string packet_text(packet_c packet);
    return $sformatf("packet %0d from %s VC %0d", packet.id, port_name(packet.in_port),
                     packet.in_vc);
  endfunction

  function automatic void set_body(int id, int index, logic [63:0] data);
    packets[id].flit[index] = data;
  endfunction

  // A head that may see either of two map words
  function automatic void allow_other(int id, route_t other, int race);
    packets[id].either = 1;
    packets[id].other  = other;
    packets[id].race   = race;
    if (!race_state.exists(race))
      race_state[race] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Static methods of a class are compiled once, where package functions
  // would be expanded at every call.
  class scoreboard;

    // Expected route of a head, through the maps for injection
    static function route_t expect_route(int in_port, int in_vc, logic [63:0] head);
      logic [27:0] words [3];
      if (in_port != LOCAL)
        return route(config_regs, in_port, head);
      for (int map = 0; map < 3; map++) begin
        int entry = int'(head[6 * map +: 6]);
        if (!map_known[map][entry])
          fail($sformatf("bench injects through map %0d entry %0d before writing it", map, entry));
        words[map] = map_word[map][entry];
      end
      return reference(config_regs, LOCAL, head, 3'(in_vc), words[0], words[1], words[2]);
    endfunction

    // Body flits carry the packet id, their index and random bits
    static function int create(int in_port, int in_vc, logic [63:0] head, int length);
      packet_c packet = new;
      packet.id       = next_id++;
      packet.in_port  = in_port;
      packet.in_vc    = in_vc;
      head[63:40]     = 24'(packet.id);
      packet.flit.push_back(head);
      for (int index = 1; index < length; index++)
        packet.flit.push_back({24'(packet.id), 8'(index), 32'($urandom)});
      packet.expected = expect_route(in_port, in_vc, head);
      packets[packet.id] = packet;
      stream[in_port][in_vc].push(packet.id);
      if (!packet.expected.drop)
        outstanding++;
      return packet.id;
    endfunction

    // Hand flits to the sender, all of them or up to a count
    static function void send(int id, int count = -1);
      packet_c packet;
      int      last;
      if (!packets.exists(id)) begin
        fail("bench found no head for a packet it meant to send");
        return;
      end
      packet = packets[id];
      last   = (count < 0) ? packet.flit.size() : count;
      for (int index = packet.queued; index < last; index++) begin
        send_flit_t entry;
        entry.id   = id;
        entry.head = (index == 0);
        entry.tail = (index == packet.flit.size() - 1);
        entry.mark = 1'b0;
        entry.data = packet.flit[index];
        send_queue[packet.in_port][packet.in_vc].push(entry);
      end
      if (last > packet.queued)
        packet.queued = last;
    endfunction

    static function int send_new(int in_port, int in_vc, logic [63:0] head, int length);
      int id = create(in_port, in_vc, head, length);
      send(id);
      return id;
    endfunction

    // Sender side
    static function void flit_sent(int port, int vc, send_flit_t entry);
      packet_c packet;
      if (entry.id == 0) begin
        orphan_flits++;
        return;
      end
      packet = packets[entry.id];
      if (entry.mark) begin
        close_cut(packet, 0);
        return;
      end
      packet.sent_flits++;
      if (entry.head) begin
        packet.head_sent  = 1;
        packet.sent_cycle = cycle;
        if (packet.expected.drop)
          dropped_heads++;
      end
      if (entry.tail) begin
        packet.tail_sent = 1;
        if (packet.expected.drop) begin
          packet.done       = 1;
          packet.done_cycle = cycle;
        end
      end
    endfunction

    // Receiver side. Packets of one input VC leave in order, and the next
    // head follows the tail of the packet ahead. Dropped packets are skipped.
    static function void check_order(packet_c packet);
      int port = packet.in_port;
      int vc   = packet.in_vc;
      int ahead;
      while (stream[port][vc].items.size() > 0 && packets[stream[port][vc].items[0]].expected.drop)
        stream[port][vc].pop();
      if (stream[port][vc].items.size() == 0 || stream[port][vc].items[0] != packet.id) begin
        fail($sformatf("%s left out of order; packet %0d was due", packet_text(packet),
                       (stream[port][vc].items.size() > 0) ? stream[port][vc].items[0] : 0));
        return;
      end
      stream[port][vc].pop();
      ahead = last_of_stream[port][vc];
      if (ahead != 0 && !packets[ahead].done && !packets[ahead].lost)
        fail($sformatf("%s overtook the tail of packet %0d", packet_text(packet), ahead));
      last_of_stream[port][vc] = packet.id;
    endfunction

    static function void check_head(packet_c packet, int port, int vc, logic [63:0] data);
      bit first  = !packet.expected.drop && int'(packet.expected.port) == port &&
                   int'(packet.expected.vc) == vc && data === packet.expected.head;
      bit second = packet.either && !packet.other.drop && int'(packet.other.port) == port &&
                   int'(packet.other.vc) == vc && data === packet.other.head;
      if (!first && !second) begin
        fail($sformatf("%s: head %h on %s VC %0d, expected %s%s", packet_text(packet), data,
                       port_name(port), vc, route_text(packet.expected),
                       packet.either ? {" or ", route_text(packet.other)} : ""));
        return;
      end
      if (!packet.either)
        return;
      packet.took_other = second && !first;
      if (packet.took_other)
        race_state[packet.race] = 2;
      else if (race_state[packet.race] == 2)
        fail($sformatf("%s saw the old map word after a head that saw the new one",
                       packet_text(packet)));
      else
        race_state[packet.race] = 1;
    endfunction

    // A flit on an output pin was popped from its input two edges before.
    // Unless the sender showed not ready, a link input returns a credit at
    // the rx credit pins at the same edge: the pop's own while nothing else
    // is owed, or one of the owing VCs in turn while credits are owed. The
    // link sender judges which VCs get them against its free slots.
    static function void note_pop(packet_c packet, int out_port, bit logged = 1);
      longint popped = cycle - link_stages[out_port] - POP_TO_PINS;
      int     port   = packet.in_port;
      int     slot   = int'(popped % HISTORY);
      int     armed  = int'((popped - FIRST_CREDIT) % HISTORY);
      if (logged)
        pop_log[port][packet.in_vc].push(popped);
      if (port != LOCAL && link_stages[port] == 0 && link_stages[out_port] == 0 &&
          popped >= FIRST_CREDIT && ready_log[port][armed] && credit_log[port][slot] < 0)
        fail($sformatf("%s: flit popped at cycle %0d from %s VC %0d, but %s rx shows no credit at that cycle",
                       packet_text(packet), popped, port_name(port), packet.in_vc,
                       port_name(port)));
    endfunction

    // Cut packets. The router closes a packet cut by its sender's reset with
    // a cut mark of its own (placed), and forwards one that the bench sends
    // behind the packet's flits. Either leaves on the packet's output VC
    // behind every flit sent before the cut, unless the head was dropped.
    static function void close_cut(packet_c packet, bit placed);
      packet.cut_length = packet.sent_flits;
      if (packet.expected.drop) begin
        packet.done       = 1;
        packet.done_cycle = cycle;
        return;
      end
      packet.mark_due    = 1;
      packet.mark_placed = placed;
      if (placed)
        marks_held[packet.in_port][packet.in_vc]++;
      if (packet.delivered != 0)
        mark_wait[packet.out_port][packet.out_vc] = packet.id;
      if (packet.delivered >= packet.cut_length && !packet.done) begin
        packet.done       = 1;
        packet.done_cycle = cycle;
        outstanding--;
        if (open_out[packet.out_port][packet.out_vc] == packet.id)
          open_out[packet.out_port][packet.out_vc] = 0;
      end
    endfunction

    // The cut packet whose mark is due on an output VC
    static function packet_c mark_owner(int port, int vc);
      return (mark_wait[port][vc] == 0) ? null : packets[mark_wait[port][vc]];
    endfunction

    static function void take_mark(packet_c packet, int port, int vc, logic tail,
                                   logic [63:0] data);
      if (packet.delivered < packet.cut_length)
        fail($sformatf("%s: cut mark on %s VC %0d after %0d of the %0d flits sent before the cut",
                       packet_text(packet), port_name(port), vc, packet.delivered,
                       packet.cut_length));
      if (tail !== 1'b1 || data[24] !== 1'b0)
        fail($sformatf("%s: cut mark on %s VC %0d with tail %b and dl %b, expected 1 and 0",
                       packet_text(packet), port_name(port), vc, tail, data[24]));
      packet.mark_seen    = 1;
      mark_wait[port][vc] = 0;
      note_pop(packet, port, !packet.mark_placed);
      if (packet.mark_placed)
        marks_held[packet.in_port][packet.in_vc]--;
    endfunction

    // Another head took the output VC, so no mark will come
    static function void drop_mark(packet_c packet);
      if (packet.mark_placed)
        marks_held[packet.in_port][packet.in_vc]--;
      packet.mark_due                           = 0;
      mark_wait[packet.out_port][packet.out_vc] = 0;
    endfunction

    // Flits that the router consumes without sending: orphans and dropped
    // packets
    static function bit consumed_flit(send_flit_t entry);
      if (entry.id == 0)
        return 1;
      return packets.exists(entry.id) && packets[entry.id].expected.drop;
    endfunction

    static function void received(int port, int vc, logic head, logic tail, logic [63:0] data);
      packet_c packet;
      int      id;
      if (head) begin
        // Only a cut mark leaves with dt set and st clear
        packet = mark_owner(port, vc);
        if (data[25] && !data[26]) begin
          if (packet != null)
            take_mark(packet, port, vc, tail, data);
          else
            fail($sformatf("cut mark %h on %s VC %0d closes no cut packet", data, port_name(port),
                           vc));
          return;
        end
        if (packet != null)
          drop_mark(packet);
        if (open_out[port][vc] != 0)
          fail($sformatf("head %h on %s VC %0d while packet %0d is open there", data,
                         port_name(port), vc, open_out[port][vc]));
        id = int'(data[63:40]);
        open_out[port][vc] = 0;
        if (!packets.exists(id)) begin
          fail($sformatf("head %h on %s VC %0d belongs to no packet", data, port_name(port), vc));
          return;
        end
        packet = packets[id];
        note_pop(packet, port);
        if (packet.lost || packet.delivered != 0) begin
          fail($sformatf("%s appeared again on %s VC %0d", packet_text(packet), port_name(port),
                         vc));
          return;
        end
        check_order(packet);
        check_head(packet, port, vc, data);
        open_out[port][vc] = id;
        packet.out_port    = port;
        packet.out_vc      = vc;
        if (packet.mark_due)
          mark_wait[port][vc] = id;
        packet.out_cycle   = cycle;
        packet.delivered   = 1;
        arrivals.push_back(id);
        if (track_latency) begin
          int kind = (packet.in_port == LOCAL) ? 1 : 0;
          if (int'(cycle - packet.sent_cycle) > worst_latency[kind])
            worst_latency[kind] = int'(cycle - packet.sent_cycle);
        end
      end else begin
        id = open_out[port][vc];
        if (id == 0) begin
          fail($sformatf("flit %h on %s VC %0d with no open packet", data, port_name(port), vc));
          return;
        end
        packet = packets[id];
        note_pop(packet, port);
        if (packet.delivered >= packet.flit.size()) begin
          fail($sformatf("%s: extra flit %h on %s VC %0d", packet_text(packet), data,
                         port_name(port), vc));
          return;
        end
        if (data !== packet.flit[packet.delivered])
          fail($sformatf("%s: flit %0d is %h on %s VC %0d, expected %h", packet_text(packet),
                         packet.delivered, data, port_name(port), vc,
                         packet.flit[packet.delivered]));
        packet.delivered++;
      end
      if (port == log_port) begin
        log_in_port.push_back(packet.in_port);
        log_cycle.push_back(cycle);
      end
      if (tail !== (packet.delivered == packet.flit.size()))
        fail($sformatf("%s: flit %0d on %s VC %0d has tail mark %b", packet_text(packet),
                       packet.delivered - 1, port_name(port), vc, tail));
      if (tail || packet.delivered == packet.flit.size() || packet.delivered == packet.cut_length) begin
        open_out[port][vc] = 0;
        if (!packet.done) begin
          packet.done       = 1;
          packet.done_cycle = cycle;
          outstanding--;
        end
      end
    endfunction

    // Core reset. Every packet in flight is lost. The rest of a link packet
    // whose head was sent is still sent and must be counted as orphans, and
    // packets not yet started are withdrawn, because their routes assumed
    // the old settings. Receivers keep the flits that they hold.
    static function void core_reset();
      foreach (packets[id]) begin
        packet_c packet = packets[id];
        if (!packet.done && !packet.lost) begin
          packet.lost = 1;
          if (!packet.expected.drop)
            outstanding--;
        end
        if (!packet.mark_seen)
          packet.mark_due = 0;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int vc = 0; vc < NUM_VC; vc++) begin
          send_flit_t kept [$];
          if (send_open[port][vc] && port != LOCAL)
            foreach (send_queue[port][vc].items[index]) begin
              send_flit_t entry = send_queue[port][vc].items[index];
              entry.id = 0;
              kept.push_back(entry);
              if (entry.tail)
                break;
            end
          send_queue[port][vc]        = new;
          foreach (kept[index])
            send_queue[port][vc].push(kept[index]);
          send_open[port][vc]         = 0;
          send_open_id[port][vc]      = 0;
          stream[port][vc]            = new;
          last_of_stream[port][vc]    = 0;
          open_out[port][vc]          = 0;
          mark_wait[port][vc]         = 0;
          marks_held[port][vc]        = 0;
        end
        counted_flits[port] = 0;
      end
      config_regs   = reset_registers();
      dropped_heads = 0;
      orphan_flits  = 0;
    endfunction

    // A packet cut by a new head on its input VC, as after a reset of the
    // upstream router. What it sent is all it delivers, and the next head on
    // its output VC starts a packet there.
    static function void cut_packet(int id);
      packet_c packet = packets[id];
      if (!packet.done && !packet.lost && !packet.expected.drop)
        outstanding--;
      packet.lost = 1;
      if (stream[packet.in_port][packet.in_vc].items.size() != 0 &&
          stream[packet.in_port][packet.in_vc].items[0] == id)
        stream[packet.in_port][packet.in_vc].pop();
      if (packet.delivered != 0 && open_out[packet.out_port][packet.out_vc] == id)
        open_out[packet.out_port][packet.out_vc] = 0;
    endfunction

    // Reset of the sender on one input port. The rest of each open packet
    // is lost with the sender's state, and what it sent is all that the
    // packet delivers. The router forwards the flits that it holds.
    static function void sender_reset(int port);
      for (int vc = 0; vc < NUM_VC; vc++) begin
        int id = send_open_id[port][vc];
        if (send_open[port][vc] && id != 0 && packets.exists(id)) begin
          packet_c    packet = packets[id];
          send_flit_t kept [$];
          foreach (send_queue[port][vc].items[index])
            if (send_queue[port][vc].items[index].id != id)
              kept.push_back(send_queue[port][vc].items[index]);
          send_queue[port][vc] = new;
          foreach (kept[index])
            send_queue[port][vc].push(kept[index]);
          close_cut(packet, 1);
          note($sformatf("%s cut after %0d of %0d flits by its sender's reset", packet_text(packet),
                         packet.cut_length, packet.flit.size()));
        end
        send_open[port][vc]    = 0;
        send_open_id[port][vc] = 0;
      end
    endfunction

    // Status
    static function bit queues_empty();
      for (int port = 0; port < NUM_PORTS; port++)
        for (int vc = 0; vc < NUM_VC; vc++)
          if (send_queue[port][vc].items.size() != 0)
            return 0;
      return 1;
    endfunction

    static function void report_missing();
      int shown = 0;
      foreach (packets[id]) begin
        packet_c packet = packets[id];
        if (!packet.done && !packet.lost && !packet.expected.drop && shown < 5) begin
          fail($sformatf("%s not delivered (%0d of %0d flits seen, head %s), expected %s",
                         packet_text(packet), packet.delivered, packet.flit.size(),
                         packet.head_sent ? "sent" : "not sent", route_text(packet.expected)));
          shown++;
        end
      end
    endfunction

  endclass

  function automatic route_t expect_route(int in_port, int in_vc, logic [63:0] head);
    return scoreboard::expect_route(in_port, in_vc, head);
  endfunction

  function automatic int create(int in_port, int in_vc, logic [63:0] head, int length);
    return scoreboard::create(in_port, in_vc, head, length);
  endfunction

  function automatic void send(int id, int count = -1);
    scoreboard::send(id, count);
  endfunction

  function automatic int send_new(int in_port, int in_vc, logic [63:0] head, int length);
    return scoreboard::send_new(in_port, in_vc, head, length);
  endfunction

  function automatic void flit_sent(int port, int vc, send_flit_t entry);
    scoreboard::flit_sent(port, vc, entry);
  endfunction

  function automatic void received(int port, int vc, logic head, logic tail, logic [63:0] data);
    scoreboard::received(port, vc, head, tail, data);
  endfunction

  function automatic void core_reset();
    scoreboard::core_reset();
  endfunction

  function automatic void cut_packet(int id);
    scoreboard::cut_packet(id);
  endfunction

  function automatic void sender_reset(int port);
    scoreboard::sender_reset(port);
  endfunction

  function automatic bit consumed_flit(send_flit_t entry);
    return scoreboard::consumed_flit(entry);
  endfunction

  function automatic bit queues_empty();
    return scoreboard::queues_empty();
  endfunction

  function automatic void report_missing();
    scoreboard::report_missing();
  endfunction

  // --------------------------------------------------------------------------
  // Run support
  // --------------------------------------------------------------------------
  class run_support;

    // Nothing queued or in flight, and every credit back in both directions
    static function bit is_idle();
      if (outstanding != 0 || !queues_empty())
        return 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (credit_pending[port].items.size() != 0)
          return 0;
        for (int vc = 0; vc < port_vcs(port); vc++)
          if ((send_ready[port] && send_credit[port][vc] != CREDITS) ||
              (receive_sees_ready[port] && receive_owed[port][vc] != 0))
            return 0;
      end
      return 1;
    endfunction

    // Register shadow
    static function void clear_counts();
      for (int port = 0; port < NUM_PORTS; port++)
        counted_flits[port] = 0;
      dropped_heads = 0;
      orphan_flits  = 0;
    endfunction

    static function void note_write(logic [15:0] address, logic [31:0] data,
                                    logic [3:0] strobe);
      case (reg_kind(address))
        REG_CONFIG:
          config_regs = config_write(config_regs, address, data, strobe);
        REG_CONTROL:
          if (strobe[0] && data[0])
            clear_counts();
        REG_MAP: begin
          map_word[map_number(address)][map_entry(address)]  = data[27:0];
          map_known[map_number(address)][map_entry(address)] = 1;
        end
        default: ;
      endcase
    endfunction

    static function logic [31:0] expected_read(logic [15:0] address, output bit known);
      logic [15:0] word = {address[15:2], 2'b00};
      known = 1;
      case (reg_kind(address))
        REG_ID, REG_CONFIG:
          return config_read(config_regs, address);
        REG_COUNTER:
          if (word == ADDR_DROPPED)
            return 32'(dropped_heads);
          else if (word == ADDR_ORPHANS)
            return 32'(orphan_flits);
          else
            return 32'(counted_flits[int'(word - ADDR_FLITS_OUT) / 4]);
        REG_MAP: begin
          known = map_known[map_number(address)][map_entry(address)];
          return {4'd0, map_word[map_number(address)][map_entry(address)]};
        end
        default:
          return '0;
      endcase
    endfunction

    // Inputs in round-robin order after the last one granted
    static function void cyclic_order(int last, int inputs [$], output int order [$]);
      order.delete();
      for (int step = 1; step <= NUM_PORTS; step++)
        foreach (inputs[index])
          if (inputs[index] == (last + step) % NUM_PORTS)
            order.push_back(inputs[index]);
    endfunction

    // Inputs that won one output VC, in the order their heads left
    static function void winners(int out, int out_vc, int first_id, output int order [$]);
      order.delete();
      foreach (arrivals[index]) begin
        packet_c packet = packets[arrivals[index]];
        if (packet.id >= first_id && packet.out_port == out && packet.out_vc == out_vc)
          order.push_back(packet.in_port);
      end
    endfunction

    static function string list_text(int items [$]);
      string text = "";
      foreach (items[index])
        text = {text, (index == 0) ? "" : " ", port_name(items[index])};
      return text;
    endfunction

    static function void report_stall(string run);
      report_missing();
      for (int port = 0; port < NUM_PORTS; port++)
        for (int vc = 0; vc < port_vcs(port); vc++)
          if (send_queue[port][vc].items.size() != 0 ||
              (send_ready[port] && send_credit[port][vc] != CREDITS) ||
              (receive_sees_ready[port] && receive_owed[port][vc] != 0))
            $display("  %s VC %0d: %0d flits queued, %0d credits held by the sender, %0d owed by the receiver",
                     port_name(port), vc, send_queue[port][vc].items.size(),
                     send_credit[port][vc], receive_owed[port][vc]);
      fail($sformatf("run %s stalled with %0d packets outstanding", run, outstanding));
    endfunction

    // Random packets to random outputs on every link input VC whose queue
    // is shorter than a depth, and on injection unless it is left out. Long
    // packets take a share of the draws, and never come from injection when
    // single is set. One output can be kept free, and a share of link heads
    // can be ones that a failed X+ neighbour drops.
    static function void top_up(int depth, int long_percent, int longest, bit single,
                                int avoid, bit links_only, int drop_percent);
      for (int port = 0; port < NUM_PORTS; port++)
        for (int vc = 0; vc < port_vcs(port); vc++)
          if (send_queue[port][vc].items.size() < depth && !(links_only && port == LOCAL)) begin
            logic [63:0] head;
            int          length = 1;
            int          out    = random_range(0, NUM_PORTS - 1);
            bit          found;
            if (port != LOCAL && $urandom_range(0, 99) < drop_percent)
              found = find_drop(config_regs, port, vc, head);
            else
              found = (out != avoid) && find_any(config_regs, port, vc, out, -1, head);
            if (!found)
              continue;
            if ($urandom_range(0, 99) < long_percent && !(single && port == LOCAL))
              length = random_range(2, longest);
            void'(send_new(port, vc, head, length));
          end
    endfunction

  endclass

  function automatic bit is_idle();
    return run_support::is_idle();
  endfunction

  function automatic void clear_counts();
    run_support::clear_counts();
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data,
                                     logic [3:0] strobe);
    run_support::note_write(address, data, strobe);
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] address, output bit known);
    return run_support::expected_read(address, known);
  endfunction

  function automatic void cyclic_order(int last, int inputs [$], output int order [$]);
    run_support::cyclic_order(last, inputs, order);
  endfunction

  function automatic void winners(int out, int out_vc, int first_id, output int order [$]);
    run_support::winners(out, out_vc, first_id, order);
  endfunction

  function automatic string list_text(int items [$]);
    return run_support::list_text(items);
  endfunction

  function automatic void report_stall(string run);
    run_support::report_stall(run);
  endfunction

  function automatic void top_up(int depth, int long_percent, int longest, bit single = 0,
                                 int avoid = -1, bit links_only = 0, int drop_percent = 0);
    run_support::top_up(depth, long_percent, longest, single, avoid, links_only, drop_percent);
  endfunction

endpackage
