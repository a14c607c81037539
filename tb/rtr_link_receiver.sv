// ============================================================================
// rtr_link_receiver.sv : credit-returning flit sink for tx and ejection
// ============================================================================

`timescale 1ns/1ps

module rtr_link_receiver
  import rtr_tb_pkg::*;
  import rtr_tb_scoreboard::*;
#(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        valid,
  input  logic        head,
  input  logic        tail,
  input  logic [63:0] flit,
  input  logic [2:0]  vc,
  output logic        credit,
  output logic [2:0]  credit_vc
);

  localparam int VCS = (PORT == LOCAL) ? 2 : NUM_VC;

  bit was_ready;

  initial begin
    credit    = 1'b0;
    credit_vc = 3'd0;
    was_ready = 0;
  end

  always @(negedge core_clk) begin
    int pick;
    pick = -1;

    if (was_ready && !receive_ready[PORT])
      not_ready_since[PORT] = cycle;
    was_ready = receive_ready[PORT];

    // Flit registered by the router at the last rising edge
    if (judging && valid) begin
      if (!receive_ready[PORT] && cycle - not_ready_since[PORT] >= 3)
        fail($sformatf("flit %h on %s while the receiver shows not ready", flit,
                       port_name(PORT)));
      if (int'(vc) >= VCS) begin
        fail($sformatf("flit %h on %s VC %0d", flit, port_name(PORT), vc));
      end else begin
        receive_occupancy[PORT][vc]++;
        if (receive_occupancy[PORT][vc] > CREDITS)
          fail($sformatf("flit %h on %s VC %0d past credit", flit, port_name(PORT), vc));
        receive_count[PORT]++;
        receive_vc_count[PORT][vc]++;
        counted_flits[PORT]++;
        received(PORT, int'(vc), head, tail, flit);
        credit_pending[PORT].push('{vc: int'(vc),
            due: cycle + longint'(random_range(receive_delay_min[PORT], receive_delay_max[PORT]))});
      end
    end

    // Credit pins, at most one credit per cycle
    if (!receive_ready[PORT]) begin
      credit    = 1'b0;
      credit_vc = 3'd0;
      credit_pending[PORT].clear();
      for (int lane = 0; lane < NUM_VC; lane++)
        receive_occupancy[PORT][lane] = 0;
    end else begin
      foreach (credit_pending[PORT].items[index])
        if (credit_pending[PORT].items[index].due <= cycle &&
            !receive_hold[PORT][credit_pending[PORT].items[index].vc]) begin
          pick = index;
          break;
        end
      if (pick >= 0) begin
        credit    = 1'b1;
        credit_vc = 3'(credit_pending[PORT].items[pick].vc);
        receive_occupancy[PORT][credit_pending[PORT].items[pick].vc]--;
        credit_pending[PORT].remove(pick);
      end else begin
        credit    = 1'b0;
        credit_vc = 3'd7;
      end
    end
  end

endmodule
