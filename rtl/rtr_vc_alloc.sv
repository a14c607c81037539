// ============================================================================
// rtr_vc_alloc.sv : output VC allocation per output port
// ============================================================================

module rtr_vc_alloc
  import rtr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   va_port_request,
  input  logic [NUM_PORTS-1:0]                  va_keep,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      va_vc,
  input  logic [NUM_PORTS-1:0]                  va_waiting,
  input  logic [NUM_PORTS-1:0]                  va_request_copy,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   va_port_request_copy,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      va_vc_copy,
  input  logic [NUM_PORTS-1:0]                  va_keep_copy,
  input  logic [NUM_PORTS-1:0]                  va_waiting_copy,
  input  logic [NUM_PORTS-1:0]                  va_early,
  input  logic [NUM_PORTS-1:0]                  va_more,
  output logic [NUM_PORTS-1:0]                  va_winner,

  input  logic [NUM_PORTS-1:0]                  release_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]      release_port,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      release_vc,

  input  logic [NUM_PORTS-1:0]                  sa_request,
  input  logic [NUM_PORTS-1:0]                  sa_tail,
  input  logic [NUM_PORTS-1:0]                  sa_credit,

  input  logic [NUM_PORTS-1:0]                  grant_valid,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      grant_vc_onehot,
  input  logic [NUM_PORTS-1:0]                  grant_tail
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
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      free_vc;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      occupied_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_VC-1:0]       turn_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0]    ahead;

  // --------------------------------------------------------------------------
  // Winners
  // --------------------------------------------------------------------------

  // Every input asks for one output port, so its winner is decided against
  // the inputs that ask for the same port, as a round-robin arbiter of that
  // port would decide it. The requests arrive with their port one-hot, and
  // each port masks its requests with its own state and round-robin order,
  // which come from registers only. The winners then take one OR across the
  // ports. The port state below decides the winners of its own port again
  // from the copies of the requests, so that no state register waits for
  // the winners.
  //
  // While inputs wait for a VC, it goes only to the input whose turn it is,
  // and only to that input's marked head. A younger head of the same input
  // can still ask in the cycle after its route is computed, because its
  // unit cannot compare that route in time, so every request carries the
  // mark of its head. A keep request yields to any plain request for the
  // same output VC.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] plain_at;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] free_at;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] won_at;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        plain_at[p][i] = va_port_request[i][p] & !va_keep[i];
        free_at[p][i]  = plain_at[p][i] & (|(free_vc[p] & va_vc[i]));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        logic free_won;
        logic turn_won;
        logic keep_won;
        logic contested;
        contested = 1'b0;
        for (int j = 0; j < NUM_PORTS; j++) begin
          contested = contested | (plain_at[p][j] & (|(va_vc[j] & va_vc[i])));
        end
        free_won     = free_at[p][i] & !(|(free_at[p] & ahead[p][i]));
        turn_won     = plain_at[p][i] & va_waiting[i] & (|(va_vc[i] & turn_vc[p][i]));
        keep_won     = va_port_request[i][p] & va_keep[i] & !contested & !(|(occupied_vc[p] & va_vc[i]));
        won_at[p][i] = free_won | turn_won | keep_won;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      va_winner[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        va_winner[i] = va_winner[i] | won_at[p][i];
      end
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

    // Requests for this port and their winners, from the copies
    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] plain;
    logic [NUM_PORTS-1:0] free_ask;
    logic [NUM_PORTS-1:0] free_won;
    logic [NUM_PORTS-1:0] turn_won;
    logic [NUM_PORTS-1:0] keep_won;
    logic [NUM_PORTS-1:0] won;

    always_comb begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        request[i]  = va_port_request_copy[i][p];
        plain[i]    = request[i] & !va_keep_copy[i];
        free_ask[i] = plain[i] & (|(free_vc[p] & va_vc_copy[i]));
        turn_won[i] = plain[i] & va_waiting_copy[i] & (|(va_vc_copy[i] & turn_vc[p][i]));
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        logic contested;
        contested = 1'b0;
        for (int j = 0; j < NUM_PORTS; j++) begin
          contested = contested | (plain[j] & (|(va_vc_copy[j] & va_vc_copy[i])));
        end
        free_won[i] = free_ask[i] & !(|(free_ask & ahead[p][i]));
        keep_won[i] = request[i] & va_keep_copy[i] & !contested & !(|(occupied_vc[p] & va_vc_copy[i]));
        won[i]      = free_won[i] | turn_won[i] | keep_won[i];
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
        free_asked  = free_asked | free_ask[i];
        free_winner = free_winner | ({PORT_W{free_won[i]}} & PORT_W'(i));
        free_credit = free_credit | (free_won[i] & credit_ok[i]);
        free_taken  = free_taken | ({PORT_VCS{free_won[i]}} & va_vc_copy[i][PORT_VCS-1:0]);
        turn_taken  = turn_taken | ({PORT_VCS{turn_won[i]}} & va_vc_copy[i][PORT_VCS-1:0]);
        kept        = kept | ({PORT_VCS{keep_won[i] & credit_ok[i]}} & va_vc_copy[i][PORT_VCS-1:0]);
        for (int v = 0; v < PORT_VCS; v++) begin
          joined[v][i] = request[i] & va_vc_copy[i][v] & !va_early[i] & (!won[i] | va_more[i]);
          left[v][i]   = turn_won[i] & va_vc_copy[i][v];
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

    assign state_enable = (|request) | (grant_valid[p] & tail_request) | cut_here | !reset_n;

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
        for (int i = 0; i < NUM_PORTS; i++) begin
          turn_vc[p][i][v] = turn[v][i] & !busy[v];
        end
      end
    end

    // Round-robin order of the free requests: input j comes ahead of
    // input i when it is first after the input last granted
    always_comb begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (j < i) begin
            ahead[p][i][j] = (PORT_W'(j) > last) | (PORT_W'(i) <= last);
          end else if (j > i) begin
            ahead[p][i][j] = (PORT_W'(j) > last) & (PORT_W'(i) <= last);
          end else begin
            ahead[p][i][j] = 1'b0;
          end
        end
      end
    end

  end

endmodule
