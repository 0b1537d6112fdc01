// ============================================================================
// axi_master.sv : AXI4-Lite master tasks for the testbench
// ============================================================================
`timescale 1ns/1ps

module axi_master (
  input  logic        axi_aclk,
  input  logic        core_clk,
  input  logic        axi_aresetn,

  output logic [11:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  localparam int TIMEOUT_EDGES = 5000;

  // Edge numbers of the last handshakes, counted on axi_aclk
  int unsigned edge_count;
  int unsigned aw_edge;
  int unsigned w_edge;
  int unsigned ar_edge;
  int unsigned b_edge;
  int unsigned r_edge;

  // Outcome of the last transfers
  logic        write_aborted;
  logic        read_aborted;
  int          timeout_count;

  // Response back-pressure, in cycles
  int          bready_delay;
  int          rready_delay;

  initial begin
    edge_count    = 0;
    aw_edge       = 0;
    w_edge        = 0;
    ar_edge       = 0;
    b_edge        = 0;
    r_edge        = 0;
    write_aborted = 1'b0;
    read_aborted  = 1'b0;
    timeout_count = 0;
    bready_delay  = 0;
    rready_delay  = 0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  end

  always @(posedge axi_aclk) edge_count <= edge_count + 1;

  // Inputs change a quarter of an AXI cycle after its rising edge
  task automatic drive_point();
    do begin
      @(negedge core_clk);
    end while (axi_aclk !== 1'b1);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge axi_aclk);
  endtask

  // Cycles of back-pressure, cut short by an AXI reset
  task automatic hold_cycles(input int count, output logic kept);
    kept = 1'b1;
    repeat (count) begin
      @(posedge axi_aclk or negedge axi_aresetn);
      if (!axi_aresetn) begin
        kept = 1'b0;
        return;
      end
    end
  endtask

  // Waits for valid and ready at one rising edge; 0 on a reset or a time-out
  task automatic wait_handshake(input int channel, output logic taken);
    int edges;
    logic ready;
    edges = 0;
    taken = 1'b0;
    forever begin
      @(posedge axi_aclk or negedge axi_aresetn);
      if (!axi_aresetn) begin
        return;
      end
      case (channel)
        0:       ready = s_axi_awready;
        1:       ready = s_axi_wready;
        2:       ready = s_axi_arready;
        3:       ready = s_axi_bvalid && s_axi_bready;
        default: ready = s_axi_rvalid && s_axi_rready;
      endcase
      if (ready === 1'b1) begin
        taken = 1'b1;
        return;
      end
      edges = edges + 1;
      if (edges >= TIMEOUT_EDGES) begin
        timeout_count = timeout_count + 1;
        $error("AXI master at %0t: channel %0d got no handshake in %0d cycles", $realtime, channel, edges);
        return;
      end
    end
  endtask

  task automatic wait_valid(input int channel, output logic seen);
    int edges;
    edges = 0;
    seen  = 1'b0;
    forever begin
      @(posedge axi_aclk or negedge axi_aresetn);
      if (!axi_aresetn) begin
        return;
      end
      if ((channel == 3 && s_axi_bvalid === 1'b1) || (channel == 4 && s_axi_rvalid === 1'b1)) begin
        seen = 1'b1;
        return;
      end
      edges = edges + 1;
      if (edges >= TIMEOUT_EDGES) begin
        timeout_count = timeout_count + 1;
        $error("AXI master at %0t: channel %0d got no response in %0d cycles", $realtime, channel, edges);
        return;
      end
    end
  endtask

  // Write with the address and data sent after their own delays
  task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input int aw_delay, input int w_delay, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    logic b_done;
    response      = 2'bxx;
    write_aborted = 1'b0;
    aw_done       = 1'b0;
    w_done        = 1'b0;
    b_done        = 1'b0;
    drive_point();
    s_axi_bready = (bready_delay == 0);
    fork
      begin
        if (aw_delay > 0) begin
          idle_cycles(aw_delay);
          drive_point();
        end
        s_axi_awaddr  = address;
        s_axi_awprot  = 3'b000;
        s_axi_awvalid = 1'b1;
        wait_handshake(0, aw_done);
        if (aw_done) aw_edge = edge_count;
        if (axi_aresetn) drive_point();
        s_axi_awvalid = 1'b0;
      end
      begin
        if (w_delay > 0) begin
          idle_cycles(w_delay);
          drive_point();
        end
        s_axi_wdata  = data;
        s_axi_wstrb  = strobes;
        s_axi_wvalid = 1'b1;
        wait_handshake(1, w_done);
        if (w_done) w_edge = edge_count;
        if (axi_aresetn) drive_point();
        s_axi_wvalid = 1'b0;
      end
    join
    if (aw_done && w_done) begin
      if (bready_delay > 0) begin
        logic seen;
        wait_valid(3, seen);
        if (seen) hold_cycles(bready_delay - 1, seen);
        if (seen) begin
          drive_point();
          s_axi_bready = 1'b1;
        end
      end
      wait_handshake(3, b_done);
      if (b_done) begin
        response = s_axi_bresp;
        b_edge   = edge_count;
      end
      if (axi_aresetn) drive_point();
    end
    s_axi_bready = 1'b0;
    write_aborted = !b_done;
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic ar_done;
    logic r_done;
    response     = 2'bxx;
    data         = 32'hxxxxxxxx;
    read_aborted = 1'b0;
    r_done       = 1'b0;
    drive_point();
    s_axi_rready  = (rready_delay == 0);
    s_axi_araddr  = address;
    s_axi_arprot  = 3'b000;
    s_axi_arvalid = 1'b1;
    wait_handshake(2, ar_done);
    if (ar_done) ar_edge = edge_count;
    if (axi_aresetn) drive_point();
    s_axi_arvalid = 1'b0;
    if (ar_done) begin
      if (rready_delay > 0) begin
        logic seen;
        wait_valid(4, seen);
        if (seen) hold_cycles(rready_delay - 1, seen);
        if (seen) begin
          drive_point();
          s_axi_rready = 1'b1;
        end
      end
      wait_handshake(4, r_done);
      if (r_done) begin
        response = s_axi_rresp;
        data     = s_axi_rdata;
        r_edge   = edge_count;
      end
      if (axi_aresetn) drive_point();
    end
    s_axi_rready = 1'b0;
    read_aborted = !r_done;
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Each direction is served by one process, so that the transfer code is
  // elaborated once however many callers the bench has.
  logic        write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  int          write_aw_delay;
  int          write_w_delay;
  logic [1:0]  write_response;
  logic        read_request;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  initial begin
    write_request  = 1'b0;
    write_address  = '0;
    write_data     = '0;
    write_strobes  = '0;
    write_aw_delay = 0;
    write_w_delay  = 0;
    write_response = '0;
    read_request   = 1'b0;
    read_address   = '0;
    read_data      = '0;
    read_response  = '0;
  end

  initial begin : write_server
    forever begin
      wait (write_request === 1'b1);
      do_write(write_address, write_data, write_strobes, write_aw_delay, write_w_delay, write_response);
      write_request = 1'b0;
    end
  end

  initial begin : read_server
    forever begin
      wait (read_request === 1'b1);
      do_read(read_address, read_data, read_response);
      read_request = 1'b0;
    end
  end

  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input int aw_delay, input int w_delay, output logic [1:0] response);
    wait (write_request === 1'b0);
    write_address  = address;
    write_data     = data;
    write_strobes  = strobes;
    write_aw_delay = aw_delay;
    write_w_delay  = w_delay;
    write_request  = 1'b1;
    wait (write_request === 1'b0);
    response = write_response;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    write_split(address, data, strobes, 0, 0, response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait (read_request === 1'b0);
    read_address = address;
    read_request = 1'b1;
    wait (read_request === 1'b0);
    data     = read_data;
    response = read_response;
  endtask

endmodule
