// ============================================================================
// rtr_pkg.sv : router sizes and shared types
// ============================================================================

package rtr_pkg;

  // Sizes
  localparam int NUM_PORTS  = 11;
  localparam int NUM_LINKS  = 10;
  localparam int NUM_VC     = 8;
  localparam int NUM_CLASS  = 2;
  localparam int VC_DEPTH   = 8;
  localparam int FLIT_W     = 64;
  localparam int WORD_W     = 72;
  localparam int PORT_W     = 4;
  localparam int VC_W       = 3;
  localparam int NUM_CHAINS = 16;

  // Port numbers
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

  // Static routing configuration
  typedef struct packed {
    logic [4:0] node_x;
    logic [4:0] node_y;
    logic [4:0] node_z;
    logic       node_a;
    logic [1:0] node_b;
    logic       node_c;
    logic [5:0] ring_x;
    logic [5:0] ring_y;
    logic [5:0] ring_z;
    logic [2:0] ring_b;
    logic [9:0] failed;
  } route_config_t;

  // Route computation result
  typedef struct packed {
    logic             drop;
    logic [PORT_W-1:0] port;
    logic [VC_W-1:0]   vc;
    logic [2:0]        state;
  } route_t;

  // Crossbar word
  typedef struct packed {
    logic [FLIT_W-1:0] flit;
    logic              head;
    logic              tail;
    logic [VC_W-1:0]   vc;
    logic [2:0]        state;
  } xbar_word_t;

endpackage
