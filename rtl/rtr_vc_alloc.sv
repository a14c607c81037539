// ============================================================================
// rtr_vc_alloc.sv : output VC allocation per output port
// ============================================================================

module rtr_vc_alloc
  import rtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic [NUM_PORTS-1:0]               va_request,
  input  logic [NUM_PORTS-1:0]               va_keep,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   va_port,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]   va_vc,
  input  logic [NUM_PORTS-1:0]               va_early,
  input  logic [NUM_PORTS-1:0]               va_waiting,
  input  logic [NUM_PORTS-1:0]               va_more,
  input  logic [NUM_PORTS-1:0]               va_request_copy,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   va_port_copy,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]   va_vc_copy,
  output logic [NUM_PORTS-1:0]               va_winner,

  input  logic [NUM_PORTS-1:0]               release_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   release_port,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]   release_vc,

  input  logic [NUM_PORTS-1:0]               sa_request,
  input  logic [NUM_PORTS-1:0]               sa_tail,
  input  logic [NUM_PORTS-1:0]               sa_credit,

  input  logic [NUM_PORTS-1:0]               grant_valid,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]   grant_vc_onehot,
  input  logic [NUM_PORTS-1:0]               grant_tail
);

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  // A tail's switch request keeps the gate open at its SA edge, where its
  // output VC is freed even when no VA request is made in that cycle.
  logic unit_clk;
  logic unit_enable;
  logic tail_request;

  assign tail_request = |(sa_request & sa_tail);
  assign unit_enable  = (|va_request_copy) | tail_request | (|release_valid) | !reset_n;

  rtr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Output port of each request, decoded from the copy of the requests
  // that the port state reads. Output VCs arrive one-hot.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_request;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_request[p][i] = va_request_copy[i] & (va_port_copy[i] == PORT_W'(p));
      end
    end
  end

  // An early request is granted only while the tail ahead of its head has a
  // credit, because a head that held an output VC behind a tail blocked on
  // credit could close a cycle of waits between two routers. The switch
  // allocator tests that credit late in the cycle, so the winners leave
  // unmasked and the top level masks them with one gate. The VC state here
  // takes only masked grants. An early request that wins without a credit
  // costs its port that cycle, and the pointer moves past it.
  logic [NUM_PORTS-1:0] credit_ok;

  assign credit_ok = ~va_early | sa_credit;

  // Port state that the winners read, all of it from registers
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                free_vc;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                occupied_vc;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][NUM_PORTS-1:0] turn_vc;
  logic [NUM_PORTS-1:0][PORT_W-1:0]                pointer;

  // --------------------------------------------------------------------------
  // Winners
  // --------------------------------------------------------------------------

  // Every input asks for one output port, so its winner is decided against
  // the inputs that ask for the same port, as a round-robin arbiter of that
  // port would decide it. The lookups and the rivals come from registers
  // only, which keeps an arbiter per port and an OR across ports off the way
  // back to the inputs. The port state below is updated from the same
  // winners.
  logic [NUM_PORTS-1:0]                plain_own;
  logic [NUM_PORTS-1:0]                keep_own;
  logic [NUM_PORTS-1:0]                free_own;
  logic [NUM_PORTS-1:0]                turn_own;
  logic [NUM_PORTS-1:0]                occupied_own;
  logic [NUM_PORTS-1:0]                above_own;
  logic [NUM_PORTS-1:0]                contested;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] rival;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_is;
  logic [NUM_PORTS-1:0]                free_won;
  logic [NUM_PORTS-1:0]                turn_won;
  logic [NUM_PORTS-1:0]                keep_won;

  // While inputs wait for a VC, it goes only to the input whose turn it is,
  // and only to that input's marked head. A younger head of the same input
  // can still ask in the cycle after its route is computed, because its
  // unit cannot compare that route in time, so every request carries the
  // mark of its head.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      above_own[i]    = 1'b0;
      free_own[i]     = 1'b0;
      turn_own[i]     = 1'b0;
      occupied_own[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_is[i][p]   = va_port[i] == PORT_W'(p);
        above_own[i]    = above_own[i] | (port_is[i][p] & (PORT_W'(i) > pointer[p]));
        free_own[i]     = free_own[i] | (port_is[i][p] & (|(free_vc[p] & va_vc[i])));
        occupied_own[i] = occupied_own[i] | (port_is[i][p] & (|(occupied_vc[p] & va_vc[i])));
        for (int v = 0; v < NUM_VC; v++) begin
          turn_own[i] = turn_own[i] | (port_is[i][p] & va_vc[i][v] & turn_vc[p][v][i]);
        end
      end
      plain_own[i] = va_request[i] & !va_keep[i] & (va_port[i] < PORT_W'(NUM_PORTS));
      keep_own[i]  = va_request[i] & va_keep[i] & (va_port[i] < PORT_W'(NUM_PORTS));
      free_own[i]  = plain_own[i] & free_own[i];
      turn_own[i]  = plain_own[i] & va_waiting[i] & turn_own[i];
    end
  end

  // A keep request yields to any plain request for the same output VC
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      contested[i] = 1'b0;
      for (int j = 0; j < NUM_PORTS; j++) begin
        contested[i] = contested[i] | (va_request[j] & !va_keep[j] & (va_port[j] == va_port[i]) & (|(va_vc[j] & va_vc[i])));
        if (j < i) begin
          rival[i][j] = (va_port[j] == va_port[i]) & (above_own[j] | !above_own[i]);
        end else if (j > i) begin
          rival[i][j] = (va_port[j] == va_port[i]) & above_own[j] & !above_own[i];
        end else begin
          rival[i][j] = 1'b0;
        end
      end
      free_won[i]  = free_own[i] & ~|(free_own & rival[i]);
      turn_won[i]  = turn_own[i];
      keep_won[i]  = keep_own[i] & !contested[i] & !occupied_own[i];
      va_winner[i] = free_won[i] | turn_won[i] | keep_won[i];
    end
  end

  // --------------------------------------------------------------------------
  // Output VC state per port
  // --------------------------------------------------------------------------

  function automatic logic [NUM_PORTS-1:0] first_after(
    input logic [NUM_PORTS-1:0] request,
    input logic [PORT_W-1:0]    last
  );
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] first_upper;
    logic [NUM_PORTS-1:0] first_any;
    for (int i = 0; i < NUM_PORTS; i++) begin
      upper[i] = request[i] & (PORT_W'(i) > last);
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      first_upper[i] = upper[i] & !(|(upper & NUM_PORTS'((1 << i) - 1)));
      first_any[i]   = request[i] & !(|(request & NUM_PORTS'((1 << i) - 1)));
    end
    return (|upper) ? first_upper : first_any;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    localparam int PORT_VCS = (p == PORT_LOCAL) ? NUM_CLASS : NUM_VC;

    logic                                  state_clk;
    logic [PORT_VCS-1:0]                   busy;
    logic [PORT_VCS-1:0]                   handed;
    logic [PORT_W-1:0]                     last;
    logic [PORT_VCS-1:0][NUM_PORTS-1:0]    waiting;
    logic [PORT_VCS-1:0][PORT_W-1:0]       served;
    logic [PORT_VCS-1:0][NUM_PORTS-1:0]    turn;
    logic [PORT_VCS-1:0][PORT_W-1:0]       turn_input;
    logic [PORT_VCS-1:0]                   occupied;
    logic                                  free_asked;
    logic [PORT_W-1:0]                     free_winner;
    logic [PORT_VCS-1:0]                   taken;
    logic [PORT_VCS-1:0]                   kept;
    logic [PORT_VCS-1:0]                   released;
    logic [PORT_VCS-1:0][NUM_PORTS-1:0]    joined;
    logic [PORT_VCS-1:0][NUM_PORTS-1:0]    left;
    logic                                  cut_here;
    logic [PORT_VCS-1:0]                   cut_freed;

    // Turn on each VC: the first waiting input after the one served last
    always_comb begin
      for (int v = 0; v < PORT_VCS; v++) begin
        occupied[v]   = |waiting[v];
        turn[v]       = first_after(waiting[v], served[v]);
        turn_input[v] = '0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          turn_input[v] = turn_input[v] | ({PORT_W{turn[v][i]}} & PORT_W'(i));
        end
      end
    end

    // A plain winner takes a free VC. A keep winner leaves its VC busy and
    // sets only the handover flag. An early request that its tail's credit
    // test refuses takes and keeps nothing, because its input will not use
    // the VC before that credit returns. Only a head at the front of its VC
    // joins the waiting set, when it is refused or when another head of its
    // input waits for the same VC, and an input leaves the set when it is
    // granted in its turn.
    //
    // The credit test comes late from the switch allocator. A port makes at
    // most one free grant per cycle and a turn winner needs no test, so the
    // test is applied once per port after the OR over the inputs. The served
    // input follows the unmasked winners, because it is read only while
    // inputs wait.
    logic [PORT_VCS-1:0] free_taken;
    logic [PORT_VCS-1:0] turn_taken;
    logic                free_credit;

    always_comb begin
      free_asked  = 1'b0;
      free_winner = '0;
      free_credit = 1'b0;
      free_taken  = '0;
      turn_taken  = '0;
      kept        = '0;
      joined      = '0;
      left        = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        free_asked  = free_asked | (port_request[p][i] & free_own[i]);
        free_winner = free_winner | ({PORT_W{port_request[p][i] & free_won[i]}} & PORT_W'(i));
        free_credit = free_credit | (port_request[p][i] & free_won[i] & credit_ok[i]);
        free_taken  = free_taken | ({PORT_VCS{port_request[p][i] & free_won[i]}} & va_vc_copy[i][PORT_VCS-1:0]);
        turn_taken  = turn_taken | ({PORT_VCS{port_request[p][i] & turn_won[i]}} & va_vc_copy[i][PORT_VCS-1:0]);
        kept        = kept | ({PORT_VCS{port_request[p][i] & keep_won[i] & credit_ok[i]}} & va_vc_copy[i][PORT_VCS-1:0]);
        for (int v = 0; v < PORT_VCS; v++) begin
          joined[v][i] = port_request[p][i] & va_vc_copy[i][v] & !va_early[i] & (!va_winner[i] | va_more[i]);
          left[v][i]   = port_request[p][i] & va_vc_copy[i][v] & turn_won[i];
        end
      end
      taken = turn_taken | (free_taken & {PORT_VCS{free_credit}});
    end

    assign released = grant_vc_onehot[p][PORT_VCS-1:0] & {PORT_VCS{grant_tail[p]}};

    // A VC whose packet was cut by a new head is freed without its tail
    always_comb begin
      cut_here  = 1'b0;
      cut_freed = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        cut_here  = cut_here | (release_valid[i] & (release_port[i] == PORT_W'(p)));
        cut_freed = cut_freed | ({PORT_VCS{release_valid[i] & (release_port[i] == PORT_W'(p))}} &
                                 release_vc[i][PORT_VCS-1:0]);
      end
    end

    // Only a tail's grant changes the state, and the port's grant can only
    // be a tail's while some input makes a tail request.
    logic state_enable;

    assign state_enable = (|port_request[p]) | (grant_valid[p] & tail_request) | cut_here | !reset_n;

    rtr_clock_gate u_state_gate (
      .clk         (unit_clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge clk) begin
      state_under_unit: assert (!state_enable || unit_enable);
    end

    // The served input is reset too, although any value gives a valid
    // order, because a set can fill before its VC is first granted and an
    // unknown pointer would then reach the winners in four-state runs.
    always_ff @(posedge state_clk) begin
      if (!reset_n) begin
        busy    <= '0;
        handed  <= '0;
        waiting <= '0;
        served  <= '0;
        last    <= PORT_W'(NUM_PORTS - 1);
      end else begin
        busy    <= (busy & ~(released & ~handed & ~kept) & ~cut_freed) | taken;
        handed  <= busy & ~released & ~cut_freed & (handed | kept);
        last    <= free_asked ? free_winner : last;
        for (int v = 0; v < PORT_VCS; v++) begin
          waiting[v] <= (waiting[v] & ~left[v]) | joined[v];
          if (turn_taken[v] | free_taken[v]) begin
            served[v] <= occupied[v] ? turn_input[v] : free_winner;
          end
        end
      end
    end

    always_comb begin
      free_vc[p]     = '0;
      occupied_vc[p] = '0;
      turn_vc[p]     = '0;
      for (int v = 0; v < PORT_VCS; v++) begin
        free_vc[p][v]     = !busy[v] & !occupied[v];
        occupied_vc[p][v] = occupied[v];
        turn_vc[p][v]     = turn[v] & {NUM_PORTS{!busy[v]}};
      end
    end

    assign pointer[p] = last;

  end

endmodule
