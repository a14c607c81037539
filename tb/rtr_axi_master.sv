// ============================================================================
// rtr_axi_master.sv : AXI4-Lite master and protocol monitor
// ============================================================================

`timescale 1ns/1ps

module rtr_axi_master
  import rtr_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 400;

  // Ready delays in axi_clk cycles, and core cycles of the last handshakes
  int          b_delay;
  int          r_delay;
  bit          monitor_on;
  longint      read_accepted;
  longint      read_answered;
  longint      write_accepted;

  // Requests from the runs, one worker for writes and one for reads
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_done;
  int          writes_posted;
  int          writes_completed;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_done;
  int          reads_posted;
  int          reads_completed;

  // Monitor state
  int          writes_open;
  int          reads_open;
  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  initial begin
    awaddr           = '0;
    awprot           = '0;
    awvalid          = 1'b0;
    wdata            = '0;
    wstrb            = '0;
    wvalid           = 1'b0;
    bready           = 1'b0;
    araddr           = '0;
    arprot           = '0;
    arvalid          = 1'b0;
    rready           = 1'b0;
    b_delay          = 0;
    r_delay          = 0;
    monitor_on       = 0;
    writes_open      = 0;
    reads_open       = 0;
    b_waiting        = 0;
    r_waiting        = 0;
    writes_posted    = 0;
    writes_completed = 0;
    reads_posted     = 0;
    reads_completed  = 0;
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  // Inputs change at the core falling edge inside the high half of axi_clk
  // and outputs are sampled at the one inside the low half, so neither meets
  // an axi_clk edge.
  task automatic drive_point();
    do @(negedge core_clk); while (axi_clk !== 1'b1);
  endtask

  task automatic sample_point();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response, output bit done);
    bit address_done = 0;
    bit data_done    = 0;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited       = 0;
    done     = 0;
    response = 2'bxx;

    drive_point();
    awaddr  = address;
    awprot  = 3'($urandom);
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    while (!(address_done && data_done)) begin
      sample_point();
      address_taken = awvalid && awready;
      data_taken    = wvalid && wready;
      if (address_taken)
        write_accepted = cycle + 1;
      drive_point();
      if (address_taken) begin
        awvalid      = 1'b0;
        awaddr       = 16'($urandom);
        address_done = 1;
      end
      if (data_taken) begin
        wvalid    = 1'b0;
        wdata     = $urandom;
        data_done = 1;
      end
      if (!axi_rst_n) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", address));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
    end

    waited = 0;
    forever begin
      bready = (waited >= b_delay);
      sample_point();
      response_taken = bvalid && bready;
      if (response_taken)
        response = bresp;
      drive_point();
      if (response_taken)
        break;
      if (!axi_rst_n) begin
        bready = 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI write to %h never answered", address));
        bready = 1'b0;
        return;
      end
    end
    bready = 1'b0;
    done   = 1;
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit done);
    bit address_taken;
    bit response_taken;
    int waited = 0;
    done     = 0;
    data     = 'x;
    response = 2'bxx;

    drive_point();
    araddr  = address;
    arprot  = 3'($urandom);
    arvalid = 1'b1;
    forever begin
      sample_point();
      address_taken = arvalid && arready;
      drive_point();
      if (address_taken) begin
        read_accepted = cycle;
        arvalid       = 1'b0;
        araddr        = 16'($urandom);
        break;
      end
      if (!axi_rst_n) begin
        arvalid = 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", address));
        arvalid = 1'b0;
        return;
      end
    end

    waited = 0;
    forever begin
      rready = (waited >= r_delay);
      sample_point();
      response_taken = rvalid && rready;
      if (response_taken) begin
        data          = rdata;
        response      = rresp;
        read_answered = cycle + 1;
      end
      drive_point();
      if (response_taken)
        break;
      if (!axi_rst_n) begin
        rready = 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI read of %h never answered", address));
        rready = 1'b0;
        return;
      end
    end
    rready = 1'b0;
    done   = 1;
  endtask

  // --------------------------------------------------------------------------
  // Workers and requests
  // --------------------------------------------------------------------------
  initial forever begin
    wait (writes_posted != writes_completed);
    write(write_address, write_data, write_strobe, write_response, write_done);
    writes_completed++;
  end

  initial forever begin
    wait (reads_posted != reads_completed);
    read(read_address, read_data, read_response, read_done);
    reads_completed++;
  end

  task automatic start_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    writes_posted++;
  endtask

  task automatic finish_write(output logic [1:0] response, output bit done);
    wait (writes_completed == writes_posted);
    response = write_response;
    done     = write_done;
  endtask

  task automatic start_read(input logic [15:0] address);
    read_address = address;
    reads_posted++;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] response,
                             output bit done);
    wait (reads_completed == reads_posted);
    data     = read_data;
    response = read_response;
    done     = read_done;
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (axi_clk === 1'b0) begin
      if (!axi_rst_n || !monitor_on) begin
        writes_open = 0;
        reads_open  = 0;
        b_waiting   = 0;
        r_waiting   = 0;
      end else begin
        if (awready !== wready)
          fail($sformatf("awready %b and wready %b differ", awready, wready));

        // Responses hold until taken
        if (b_waiting && (!bvalid || bresp !== held_bresp))
          fail("write response withdrawn or changed before bready");
        if (r_waiting && (!rvalid || rresp !== held_rresp || rdata !== held_rdata))
          fail("read response withdrawn or changed before rready");
        b_waiting  = bvalid && !bready;
        r_waiting  = rvalid && !rready;
        held_bresp = bresp;
        held_rresp = rresp;
        held_rdata = rdata;

        // Every response answers one accepted access
        if (bvalid && writes_open == 0)
          fail("write response without an open write");
        if (rvalid && reads_open == 0)
          fail("read response without an open read");
        if (rvalid && rresp == 2'b10 && rdata != 0)
          fail($sformatf("SLVERR read returns data %h", rdata));
        if (bvalid && bready && writes_open > 0)
          writes_open--;
        if (rvalid && rready && reads_open > 0)
          reads_open--;
        if (awvalid && awready && wvalid && wready)
          writes_open++;
        if (arvalid && arready)
          reads_open++;
      end
    end
  end

endmodule
