// ============================================================================
// rtr_route.sv : next port, output VC and route state
// ============================================================================

module rtr_route
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic [26:0]   header,
  input  route_config_t route_config,
  output route_t        route
);

  // Arrival axis
  localparam bit ARRIVE_X = (PORT == PORT_XP) || (PORT == PORT_XN);
  localparam bit ARRIVE_Y = (PORT == PORT_YP) || (PORT == PORT_YN);
  localparam bit ARRIVE_Z = (PORT == PORT_ZP) || (PORT == PORT_ZN);
  localparam bit ARRIVE_B = (PORT == PORT_BP) || (PORT == PORT_BN);

  // Head fields
  logic [4:0] dest_x;
  logic [4:0] dest_y;
  logic [4:0] dest_z;
  logic       dest_a;
  logic [1:0] dest_b;
  logic       dest_c;
  logic       hint_x;
  logic       hint_y;
  logic       hint_z;
  logic       hint_b;
  logic       class_bit;
  logic       dateline_in;
  logic       detour_in;
  logic       stepped_in;

  assign dest_x      = header[4:0];
  assign dest_y      = header[9:5];
  assign dest_z      = header[14:10];
  assign dest_a      = header[15];
  assign dest_b      = header[17:16];
  assign dest_c      = header[18];
  assign hint_x      = header[19];
  assign hint_y      = header[20];
  assign hint_z      = header[21];
  assign hint_b      = header[22];
  assign class_bit   = header[23];
  assign dateline_in = header[24];
  assign detour_in   = header[25];
  assign stepped_in  = header[26];

  // Ring neighbours
  logic       x_last;
  logic       x_first;
  logic       y_last;
  logic       y_first;
  logic       z_last;
  logic       z_first;
  logic       b_last;
  logic       b_first;
  logic [4:0] x_plus;
  logic [4:0] x_minus;
  logic [4:0] y_plus;
  logic [4:0] y_minus;
  logic [4:0] z_plus;
  logic [4:0] z_minus;
  logic [1:0] b_plus;
  logic [1:0] b_minus;

  assign x_last  = ({1'b0, route_config.node_x} + 6'd1) == route_config.ring_x;
  assign y_last  = ({1'b0, route_config.node_y} + 6'd1) == route_config.ring_y;
  assign z_last  = ({1'b0, route_config.node_z} + 6'd1) == route_config.ring_z;
  assign b_last  = ({1'b0, route_config.node_b} + 3'd1) == route_config.ring_b;
  assign x_first = route_config.node_x == '0;
  assign y_first = route_config.node_y == '0;
  assign z_first = route_config.node_z == '0;
  assign b_first = route_config.node_b == '0;

  assign x_plus  = x_last  ? '0 : route_config.node_x + 5'd1;
  assign y_plus  = y_last  ? '0 : route_config.node_y + 5'd1;
  assign z_plus  = z_last  ? '0 : route_config.node_z + 5'd1;
  assign b_plus  = b_last  ? '0 : route_config.node_b + 2'd1;
  assign x_minus = x_first ? route_config.ring_x[4:0] - 5'd1 : route_config.node_x - 5'd1;
  assign y_minus = y_first ? route_config.ring_y[4:0] - 5'd1 : route_config.node_y - 5'd1;
  assign z_minus = z_first ? route_config.ring_z[4:0] - 5'd1 : route_config.node_z - 5'd1;
  assign b_minus = b_first ? route_config.ring_b[1:0] - 2'd1 : route_config.node_b - 2'd1;

  // Axes that still differ
  logic differ_x;
  logic differ_y;
  logic differ_z;
  logic differ_b;
  logic differ_a;
  logic differ_c;

  assign differ_x = dest_x != route_config.node_x;
  assign differ_y = dest_y != route_config.node_y;
  assign differ_z = dest_z != route_config.node_z;
  assign differ_b = dest_b != route_config.node_b;
  assign differ_a = dest_a != route_config.node_a;
  assign differ_c = dest_c != route_config.node_c;

  // Dimension order X, Y, Z, B, A, C
  logic stage_x;
  logic stage_y;
  logic stage_z;
  logic stage_b;
  logic stage_a;
  logic stage_c;
  logic eject;

  assign stage_x = differ_x;
  assign stage_y = !differ_x & differ_y;
  assign stage_z = !differ_x & !differ_y & differ_z;
  assign stage_b = !differ_x & !differ_y & !differ_z & differ_b;
  assign stage_a = !differ_x & !differ_y & !differ_z & !differ_b & differ_a;
  assign stage_c = !differ_x & !differ_y & !differ_z & !differ_b & !differ_a & differ_c;
  assign eject   = !(differ_x | differ_y | differ_z | differ_b | differ_a | differ_c);

  // Hop on each ring axis
  logic [PORT_W-1:0] port_x;
  logic [PORT_W-1:0] port_y;
  logic [PORT_W-1:0] port_z;
  logic [PORT_W-1:0] port_b;
  logic              wrap_x;
  logic              wrap_y;
  logic              wrap_z;
  logic              wrap_b;
  logic              failed_x;
  logic              failed_y;
  logic              failed_z;
  logic              failed_b;
  logic              reach_x;
  logic              reach_y;
  logic              reach_z;
  logic              reach_b;

  assign port_x   = hint_x ? PORT_W'(PORT_XN) : PORT_W'(PORT_XP);
  assign port_y   = hint_y ? PORT_W'(PORT_YN) : PORT_W'(PORT_YP);
  assign port_z   = hint_z ? PORT_W'(PORT_ZN) : PORT_W'(PORT_ZP);
  assign port_b   = hint_b ? PORT_W'(PORT_BN) : PORT_W'(PORT_BP);
  assign wrap_x   = hint_x ? x_first : x_last;
  assign wrap_y   = hint_y ? y_first : y_last;
  assign wrap_z   = hint_z ? z_first : z_last;
  assign wrap_b   = hint_b ? b_first : b_last;
  assign failed_x = hint_x ? route_config.failed[PORT_XN] : route_config.failed[PORT_XP];
  assign failed_y = hint_y ? route_config.failed[PORT_YN] : route_config.failed[PORT_YP];
  assign failed_z = hint_z ? route_config.failed[PORT_ZN] : route_config.failed[PORT_ZP];
  assign failed_b = hint_b ? route_config.failed[PORT_BN] : route_config.failed[PORT_BP];
  assign reach_x  = dest_x == (hint_x ? x_minus : x_plus);
  assign reach_y  = dest_y == (hint_y ? y_minus : y_plus);
  assign reach_z  = dest_z == (hint_z ? z_minus : z_plus);
  assign reach_b  = dest_b == (hint_b ? b_minus : b_plus);

  // Hop of this head
  logic              ring;
  logic              wrap;
  logic              same_axis;
  logic              blocked;
  logic              last_hop;
  logic [PORT_W-1:0] hop_port;

  always_comb begin
    ring      = 1'b1;
    wrap      = 1'b0;
    same_axis = 1'b0;
    blocked   = 1'b0;
    last_hop  = 1'b0;
    hop_port  = PORT_W'(PORT_LOCAL);
    unique case (1'b1)
      stage_x: begin
        wrap      = wrap_x;
        same_axis = ARRIVE_X;
        blocked   = failed_x;
        last_hop  = reach_x & !(differ_y | differ_z | differ_b | differ_a | differ_c);
        hop_port  = port_x;
      end
      stage_y: begin
        wrap      = wrap_y;
        same_axis = ARRIVE_Y;
        blocked   = failed_y;
        last_hop  = reach_y & !(differ_z | differ_b | differ_a | differ_c);
        hop_port  = port_y;
      end
      stage_z: begin
        wrap      = wrap_z;
        same_axis = ARRIVE_Z;
        blocked   = failed_z;
        last_hop  = reach_z & !(differ_b | differ_a | differ_c);
        hop_port  = port_z;
      end
      stage_b: begin
        wrap      = wrap_b;
        same_axis = ARRIVE_B;
        blocked   = failed_b;
        last_hop  = reach_b & !(differ_a | differ_c);
        hop_port  = port_b;
      end
      stage_a: begin
        ring      = 1'b0;
        blocked   = route_config.failed[PORT_A];
        last_hop  = !differ_c;
        hop_port  = PORT_W'(PORT_A);
      end
      stage_c: begin
        ring      = 1'b0;
        blocked   = route_config.failed[PORT_C];
        last_hop  = 1'b1;
        hop_port  = PORT_W'(PORT_C);
      end
      default: begin
        ring      = 1'b0;
      end
    endcase
  end

  // Mesh step around a failed node
  logic step_a;
  logic step_c;
  logic a_alive;
  logic c_alive;

  assign a_alive = !route_config.failed[PORT_A];
  assign c_alive = !route_config.failed[PORT_C];
  assign step_a  = a_alive & (differ_a | !(differ_c & c_alive));
  assign step_c  = !step_a & c_alive;

  // Output VC and route state {st, dt, dl}
  logic dateline;

  assign dateline = ring & (wrap | (same_axis & dateline_in));

  always_comb begin
    route.drop  = 1'b0;
    route.port  = hop_port;
    route.vc    = {class_bit, 2'b00};
    route.state = {stepped_in, 2'b00};
    if (eject) begin
      route.vc    = {2'b00, class_bit};
      route.state = {stepped_in, detour_in, 1'b0};
    end else if (!blocked) begin
      if (ring) begin
        route.vc    = {class_bit, detour_in, dateline};
        route.state = {stepped_in, detour_in, dateline};
      end
    end else if (last_hop | stepped_in | !(step_a | step_c)) begin
      route.drop = 1'b1;
    end else begin
      route.port  = step_a ? PORT_W'(PORT_A) : PORT_W'(PORT_C);
      route.vc    = {class_bit, 2'b10};
      route.state = 3'b110;
    end
  end

endmodule
