// ============================================================================
// rtr_reference_model.sv : routes, head translation and register map
// ============================================================================

`timescale 1ns/1ps

package rtr_reference_model;

  // --------------------------------------------------------------------------
  // Port numbers
  // --------------------------------------------------------------------------
  localparam int PORT_XP    = 0;
  localparam int PORT_XN    = 1;
  localparam int PORT_YP    = 2;
  localparam int PORT_YN    = 3;
  localparam int PORT_ZP    = 4;
  localparam int PORT_ZN    = 5;
  localparam int PORT_A     = 6;
  localparam int PORT_BP    = 7;
  localparam int PORT_BN    = 8;
  localparam int PORT_C     = 9;
  localparam int PORT_LOCAL = 10;

  // Axes in routing order
  localparam int AXIS_X    = 0;
  localparam int AXIS_Y    = 1;
  localparam int AXIS_Z    = 2;
  localparam int AXIS_B    = 3;
  localparam int AXIS_A    = 4;
  localparam int AXIS_C    = 5;
  localparam int AXIS_NONE = 6;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [36:0] payload;
    logic        st;
    logic        dt;
    logic        dl;
    logic        cls;
    logic        hb;
    logic        hz;
    logic        hy;
    logic        hx;
    logic        dc;
    logic [1:0]  db;
    logic        da;
    logic [4:0]  dz;
    logic [4:0]  dy;
    logic [4:0]  dx;
  } link_head_t;

  typedef struct packed {
    logic [31:0] node_coord;
    logic [31:0] ring_size;
    logic [31:0] fault_x;
    logic [31:0] fault_y;
    logic [31:0] fault_z;
    logic [31:0] fault_mesh;
  } registers_t;

  typedef struct packed {
    logic        drop;
    logic [3:0]  port;
    logic [2:0]  vc;
    logic [63:0] head;
  } route_t;

  // --------------------------------------------------------------------------
  // Register fields
  // --------------------------------------------------------------------------
  function automatic int own_coord(registers_t regs, int axis);
    case (axis)
      AXIS_X:  return int'(regs.node_coord[4:0]);
      AXIS_Y:  return int'(regs.node_coord[9:5]);
      AXIS_Z:  return int'(regs.node_coord[14:10]);
      AXIS_B:  return int'(regs.node_coord[17:16]);
      AXIS_A:  return int'(regs.node_coord[15]);
      default: return int'(regs.node_coord[18]);
    endcase
  endfunction

  function automatic int dest_coord(logic [63:0] flit, int axis);
    link_head_t head = flit;
    case (axis)
      AXIS_X:  return int'(head.dx);
      AXIS_Y:  return int'(head.dy);
      AXIS_Z:  return int'(head.dz);
      AXIS_B:  return int'(head.db);
      AXIS_A:  return int'(head.da);
      default: return int'(head.dc);
    endcase
  endfunction

  // A size of 0 is outside the register's range; 64 only keeps the modulo defined.
  function automatic int ring_size(registers_t regs, int axis);
    int size;
    case (axis)
      AXIS_X:  size = int'(regs.ring_size[5:0]);
      AXIS_Y:  size = int'(regs.ring_size[13:8]);
      AXIS_Z:  size = int'(regs.ring_size[21:16]);
      default: size = int'(regs.ring_size[26:24]);
    endcase
    return (size == 0) ? 64 : size;
  endfunction

  function automatic logic hint_of(logic [63:0] flit, int axis);
    link_head_t head = flit;
    case (axis)
      AXIS_X:  return head.hx;
      AXIS_Y:  return head.hy;
      AXIS_Z:  return head.hz;
      default: return head.hb;
    endcase
  endfunction

  // Map word indices of an injected head
  function automatic int logical_x(logic [63:0] flit);
    return int'(flit[5:0]);
  endfunction

  function automatic int logical_y(logic [63:0] flit);
    return int'(flit[11:6]);
  endfunction

  function automatic int logical_z(logic [63:0] flit);
    return int'(flit[17:12]);
  endfunction

  // --------------------------------------------------------------------------
  // Ports and neighbours
  // --------------------------------------------------------------------------
  function automatic int ring_port(int axis, logic minus);
    case (axis)
      AXIS_X:  return minus ? PORT_XN : PORT_XP;
      AXIS_Y:  return minus ? PORT_YN : PORT_YP;
      AXIS_Z:  return minus ? PORT_ZN : PORT_ZP;
      default: return minus ? PORT_BN : PORT_BP;
    endcase
  endfunction

  function automatic int port_axis(int port);
    case (port)
      PORT_XP, PORT_XN: return AXIS_X;
      PORT_YP, PORT_YN: return AXIS_Y;
      PORT_ZP, PORT_ZN: return AXIS_Z;
      PORT_BP, PORT_BN: return AXIS_B;
      PORT_A:           return AXIS_A;
      PORT_C:           return AXIS_C;
      default:          return AXIS_NONE;
    endcase
  endfunction

  function automatic logic port_is_minus(int port);
    return (port == PORT_XN) || (port == PORT_YN) || (port == PORT_ZN) || (port == PORT_BN);
  endfunction

  // Coordinate of the neighbour on a ring port
  function automatic int ring_neighbour(registers_t regs, int port);
    int axis = port_axis(port);
    int size = ring_size(regs, axis);
    int own  = own_coord(regs, axis);
    return port_is_minus(port) ? (own + size - 1) % size : (own + 1) % size;
  endfunction

  function automatic logic wraparound(registers_t regs, int port);
    int axis = port_axis(port);
    int size = ring_size(regs, axis);
    int own  = own_coord(regs, axis);
    return port_is_minus(port) ? (own == 0) : (own == size - 1);
  endfunction

  function automatic logic neighbour_failed(registers_t regs, int port);
    int axis = port_axis(port);
    case (axis)
      AXIS_X:  return regs.fault_x[ring_neighbour(regs, port) % 32];
      AXIS_Y:  return regs.fault_y[ring_neighbour(regs, port) % 32];
      AXIS_Z:  return regs.fault_z[ring_neighbour(regs, port) % 32];
      AXIS_B:  return regs.fault_mesh[ring_neighbour(regs, port) % 4];
      AXIS_A:  return regs.fault_mesh[8 + 1 - own_coord(regs, AXIS_A)];
      AXIS_C:  return regs.fault_mesh[16 + 1 - own_coord(regs, AXIS_C)];
      default: return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Direction hints
  // --------------------------------------------------------------------------
  function automatic logic direction_hint(int own, int dest, int size);
    int distance = ((dest - own) % size + size) % size;
    return (2 * distance > size);
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID         = 16'h000;
  localparam logic [15:0] ADDR_NODE_COORD = 16'h004;
  localparam logic [15:0] ADDR_RING_SIZE  = 16'h008;
  localparam logic [15:0] ADDR_CONTROL    = 16'h00C;
  localparam logic [15:0] ADDR_FAULT_X    = 16'h010;
  localparam logic [15:0] ADDR_FAULT_Y    = 16'h014;
  localparam logic [15:0] ADDR_FAULT_Z    = 16'h018;
  localparam logic [15:0] ADDR_FAULT_MESH = 16'h01C;
  localparam logic [15:0] ADDR_FLITS_OUT  = 16'h040;
  localparam logic [15:0] ADDR_DROPPED    = 16'h070;
  localparam logic [15:0] ADDR_ORPHANS    = 16'h074;
  localparam logic [15:0] ADDR_MAP_X      = 16'h400;
  localparam logic [15:0] ADDR_MAP_Y      = 16'h500;
  localparam logic [15:0] ADDR_MAP_Z      = 16'h600;

  localparam logic [31:0] ID_VALUE        = 32'h4452_0001;
  localparam logic [31:0] RING_SIZE_RESET = 32'h0320_2020;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  typedef enum int {
    REG_UNMAPPED,
    REG_ID,
    REG_CONFIG,
    REG_CONTROL,
    REG_COUNTER,
    REG_MAP
  } reg_kind_t;

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic registers_t reset_registers();
    registers_t regs = '0;
    regs.ring_size = RING_SIZE_RESET;
    return regs;
  endfunction

  // Map number (0 X, 1 Y, 2 Z) and entry of a map address
  function automatic int map_number(logic [15:0] address);
    return int'(address[9:8]);
  endfunction

  function automatic int map_entry(logic [15:0] address);
    return int'(address[7:2]);
  endfunction

  function automatic logic [15:0] map_address(int map, int entry);
    return ADDR_MAP_X + 16'(map * 256) + 16'(entry * 4);
  endfunction

  class register_map;

    static function reg_kind_t reg_kind(logic [15:0] address);
      logic [15:0] word = {address[15:2], 2'b00};
      if (word == ADDR_ID)
        return REG_ID;
      if (word == ADDR_CONTROL)
        return REG_CONTROL;
      if (word >= ADDR_NODE_COORD && word <= ADDR_FAULT_MESH)
        return REG_CONFIG;
      if ((word >= ADDR_FLITS_OUT && word <= ADDR_FLITS_OUT + 16'd40) ||
          word == ADDR_DROPPED || word == ADDR_ORPHANS)
        return REG_COUNTER;
      if (word >= ADDR_MAP_X && word < ADDR_MAP_Z + 16'h100)
        return REG_MAP;
      return REG_UNMAPPED;
    endfunction

    static function logic [1:0] reg_response(logic [15:0] address);
      return (reg_kind(address) == REG_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
    endfunction

    // Writable bits of the configuration registers
    static function logic [31:0] config_mask(logic [15:0] address);
      case ({address[15:2], 2'b00})
        ADDR_NODE_COORD: return 32'h0007_FFFF;
        ADDR_RING_SIZE:  return 32'h073F_3F3F;
        ADDR_FAULT_MESH: return 32'h0003_030F;
        default:         return 32'hFFFF_FFFF;
      endcase
    endfunction

    static function logic [31:0] config_read(registers_t regs, logic [15:0] address);
      case ({address[15:2], 2'b00})
        ADDR_ID:         return ID_VALUE;
        ADDR_NODE_COORD: return regs.node_coord;
        ADDR_RING_SIZE:  return regs.ring_size;
        ADDR_FAULT_X:    return regs.fault_x;
        ADDR_FAULT_Y:    return regs.fault_y;
        ADDR_FAULT_Z:    return regs.fault_z;
        ADDR_FAULT_MESH: return regs.fault_mesh;
        default:         return '0;
      endcase
    endfunction

    static function registers_t config_write(registers_t regs, logic [15:0] address,
                                             logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask = config_mask(address) & strobe_mask(strobe);
      logic [31:0] value = config_read(regs, address);
      value = (value & ~mask) | (data & mask);
      case ({address[15:2], 2'b00})
        ADDR_NODE_COORD: regs.node_coord = value;
        ADDR_RING_SIZE:  regs.ring_size  = value;
        ADDR_FAULT_X:    regs.fault_x    = value;
        ADDR_FAULT_Y:    regs.fault_y    = value;
        ADDR_FAULT_Z:    regs.fault_z    = value;
        ADDR_FAULT_MESH: regs.fault_mesh = value;
        default: ;
      endcase
      return regs;
    endfunction

  endclass

  function automatic reg_kind_t reg_kind(logic [15:0] address);
    return register_map::reg_kind(address);
  endfunction

  function automatic logic [1:0] reg_response(logic [15:0] address);
    return register_map::reg_response(address);
  endfunction

  function automatic logic [31:0] config_mask(logic [15:0] address);
    return register_map::config_mask(address);
  endfunction

  function automatic logic [31:0] config_read(registers_t regs, logic [15:0] address);
    return register_map::config_read(regs, address);
  endfunction

  function automatic registers_t config_write(registers_t regs, logic [15:0] address,
                                              logic [31:0] data, logic [3:0] strobe);
    return register_map::config_write(regs, address, data, strobe);
  endfunction

  // --------------------------------------------------------------------------
  // Translation and route computation
  // --------------------------------------------------------------------------
  // Static methods of a class are compiled once, where package functions
  // would be expanded at every call.
  class rtr_model;

    // Injected head translation
    static function logic [63:0] translate(registers_t regs, logic [63:0] flit, logic cls,
                                           logic [27:0] word_x, logic [27:0] word_y,
                                           logic [27:0] word_z);
      link_head_t head;
      logic [18:0] dest = word_x[18:0] | word_y[18:0] | word_z[18:0];

      head = flit;
      head[18:0] = dest;
      head.hx = direction_hint(own_coord(regs, AXIS_X), int'(head.dx), ring_size(regs, AXIS_X));
      head.hy = direction_hint(own_coord(regs, AXIS_Y), int'(head.dy), ring_size(regs, AXIS_Y));
      head.hz = direction_hint(own_coord(regs, AXIS_Z), int'(head.dz), ring_size(regs, AXIS_Z));
      head.hb = direction_hint(own_coord(regs, AXIS_B), int'(head.db), ring_size(regs, AXIS_B));
      head.cls = cls;
      head.dl = 1'b0;
      head.dt = 1'b0;
      head.st = 1'b0;
      return head;
    endfunction

    // First axis on which the destination differs
    static function int first_axis(registers_t regs, logic [63:0] flit);
      for (int axis = AXIS_X; axis < AXIS_NONE; axis++)
        if (own_coord(regs, axis) != dest_coord(flit, axis))
          return axis;
      return AXIS_NONE;
    endfunction

    // The hop is the last one when the neighbour equals the destination on
    // this axis and every later axis already matches.
    static function logic last_hop(registers_t regs, logic [63:0] flit, int axis, int next);
      if (next != dest_coord(flit, axis))
        return 1'b0;
      for (int later = axis + 1; later < AXIS_NONE; later++)
        if (own_coord(regs, later) != dest_coord(flit, later))
          return 1'b0;
      return 1'b1;
    endfunction

    static function route_t route(registers_t regs, int in_port, logic [63:0] flit);
      link_head_t head = flit;
      route_t     result;
      int         axis;
      int         port;
      int         next;
      logic       failed;
      logic       last;
      logic       a_free;
      logic       c_free;

      result      = '0;
      result.head = flit;
      axis        = first_axis(regs, flit);

      // Ejection is neither a wraparound hop nor a hop on the arrival axis,
      // so it leaves with dl clear; dt and st are kept.
      if (axis == AXIS_NONE) begin
        head.dl     = 1'b0;
        result.port = 4'(PORT_LOCAL);
        result.vc   = {2'b00, head.cls};
        result.head = head;
        return result;
      end

      // Next hop
      if (axis <= AXIS_B) begin
        port = ring_port(axis, hint_of(flit, axis));
        next = ring_neighbour(regs, port);
      end else begin
        port = (axis == AXIS_A) ? PORT_A : PORT_C;
        next = 1 - own_coord(regs, axis);
      end
      failed = neighbour_failed(regs, port);
      last   = last_hop(regs, flit, axis, next);

      // Ordinary hop
      if (!failed) begin
        result.port = 4'(port);
        if (axis <= AXIS_B) begin
          head.dl = wraparound(regs, port) || ((port_axis(in_port) == axis) && head.dl);
          result.vc = {head.cls, head.dt, head.dl};
        end else begin
          head.dl = 1'b0;
          head.dt = 1'b0;
          result.vc = {head.cls, 2'b00};
        end
        result.head = head;
        return result;
      end

      // Failed next hop
      if (last || head.st) begin
        result.drop = 1'b1;
        return result;
      end
      a_free = !neighbour_failed(regs, PORT_A);
      c_free = !neighbour_failed(regs, PORT_C);
      if (dest_coord(flit, AXIS_A) != own_coord(regs, AXIS_A) && a_free)
        port = PORT_A;
      else if (dest_coord(flit, AXIS_C) != own_coord(regs, AXIS_C) && c_free)
        port = PORT_C;
      else if (a_free)
        port = PORT_A;
      else if (c_free)
        port = PORT_C;
      else begin
        result.drop = 1'b1;
        return result;
      end

      // Mesh step
      head.dl     = 1'b0;
      head.dt     = 1'b1;
      head.st     = 1'b1;
      result.port = 4'(port);
      result.vc   = {head.cls, 2'b10};
      result.head = head;
      return result;
    endfunction

    // Translation for injection, then route
    static function route_t reference(registers_t regs, int in_port, logic [63:0] flit,
                                      logic [2:0] in_vc, logic [27:0] word_x,
                                      logic [27:0] word_y, logic [27:0] word_z);
      logic [63:0] head = flit;
      if (in_port == PORT_LOCAL)
        head = translate(regs, flit, in_vc[0], word_x, word_y, word_z);
      return route(regs, in_port, head);
    endfunction

  endclass

  function automatic logic [63:0] translate(registers_t regs, logic [63:0] flit, logic cls,
                                            logic [27:0] word_x, logic [27:0] word_y,
                                            logic [27:0] word_z);
    return rtr_model::translate(regs, flit, cls, word_x, word_y, word_z);
  endfunction

  function automatic route_t route(registers_t regs, int in_port, logic [63:0] flit);
    return rtr_model::route(regs, in_port, flit);
  endfunction

  function automatic route_t reference(registers_t regs, int in_port, logic [63:0] flit,
                                       logic [2:0] in_vc, logic [27:0] word_x,
                                       logic [27:0] word_y, logic [27:0] word_z);
    return rtr_model::reference(regs, in_port, flit, in_vc, word_x, word_y, word_z);
  endfunction

endpackage
