// ============================================================================
// axi_protocol_checker.sv : AXI4-Lite rules watched at the port
// ============================================================================
`timescale 1ns/1ps

module axi_protocol_checker (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        core_rst_n,
  input  logic        axi_in_reset,
  input  logic        core_in_reset,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output int          error_count,
  output int          write_count,
  output int          read_count,
  output int          reset_error_count
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ready must be high this many edges after the later release
  localparam int RELEASE_EDGES = 4;
  // and this many edges after the previous response was taken
  localparam int IDLE_EDGES    = 2;

  // Previous edge
  logic        last_pin_low;
  logic        last_core_reset;
  logic        last_awvalid;
  logic        last_awready;
  logic [14:0] last_aw_payload;
  logic        last_wvalid;
  logic        last_wready;
  logic [35:0] last_w_payload;
  logic        last_arvalid;
  logic        last_arready;
  logic [14:0] last_ar_payload;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [33:0] last_r_payload;

  // Transfers in progress
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        write_reset_seen;
  logic        read_reset_seen;
  int          release_edges;
  int          write_idle_edges;
  int          read_idle_edges;
  int          message_count;
  logic        armed;

  initial begin
    error_count       = 0;
    write_count       = 0;
    read_count        = 0;
    reset_error_count = 0;
    message_count     = 0;
    armed             = 1'b0;
    last_pin_low      = 1'b1;
    last_core_reset   = 1'b1;
    last_awvalid      = 1'b0;
    last_awready      = 1'b0;
    last_aw_payload   = '0;
    last_wvalid       = 1'b0;
    last_wready       = 1'b0;
    last_w_payload    = '0;
    last_arvalid      = 1'b0;
    last_arready      = 1'b0;
    last_ar_payload   = '0;
    last_bvalid       = 1'b0;
    last_bready       = 1'b0;
    last_bresp        = '0;
    last_rvalid       = 1'b0;
    last_rready       = 1'b0;
    last_r_payload    = '0;
    aw_taken          = 1'b0;
    w_taken           = 1'b0;
    ar_taken          = 1'b0;
    write_reset_seen  = 1'b0;
    read_reset_seen   = 1'b0;
    release_edges     = 0;
    write_idle_edges  = 0;
    read_idle_edges   = 0;
  end

  function automatic void report(input string text);
    error_count   = error_count + 1;
    message_count = message_count + 1;
    if (message_count <= 40) begin
      $error("AXI protocol at %0t: %s", $realtime, text);
    end
  endfunction

  always @(posedge axi_aclk) begin : check
    logic pin_low;
    logic aw_handshake;
    logic w_handshake;
    logic ar_handshake;
    logic b_handshake;
    logic r_handshake;
    logic write_idle;
    logic read_idle;

    pin_low      = !axi_aresetn || !core_rst_n;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake  = s_axi_wvalid && s_axi_wready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    b_handshake  = s_axi_bvalid && s_axi_bready;
    r_handshake  = s_axi_rvalid && s_axi_rready;

    if (pin_low) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges = release_edges + 1;
    end

    // Nothing is judged before the AXI reset has acted
    if (axi_in_reset) armed = 1'b1;

    if (!armed) begin
      release_edges = 0;
    end else if (axi_in_reset) begin
      // AXI channel logic in reset: nothing valid, nothing ready
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        report($sformatf("ready high in AXI reset (aw %b w %b ar %b)",
                         s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (s_axi_bvalid || s_axi_rvalid) begin
        report($sformatf("response valid in AXI reset (b %b r %b)", s_axi_bvalid, s_axi_rvalid));
      end
      aw_taken         = 1'b0;
      w_taken          = 1'b0;
      ar_taken         = 1'b0;
      write_reset_seen = 1'b0;
      read_reset_seen  = 1'b0;
      write_idle_edges = 0;
      read_idle_edges  = 0;
    end else begin
      // Master side: valid held until ready, payload stable
      if (!last_pin_low && axi_aresetn) begin
        if (last_awvalid && !last_awready) begin
          if (!s_axi_awvalid) report("awvalid dropped before awready");
          else if ({s_axi_awprot, s_axi_awaddr} !== last_aw_payload) report("AW payload changed while waiting");
        end
        if (last_wvalid && !last_wready) begin
          if (!s_axi_wvalid) report("wvalid dropped before wready");
          else if ({s_axi_wstrb, s_axi_wdata} !== last_w_payload) report("W payload changed while waiting");
        end
        if (last_arvalid && !last_arready) begin
          if (!s_axi_arvalid) report("arvalid dropped before arready");
          else if ({s_axi_arprot, s_axi_araddr} !== last_ar_payload) report("AR payload changed while waiting");
        end
      end

      // Slave side: response held until taken, payload stable
      if (last_bvalid && !last_bready) begin
        if (!s_axi_bvalid) report("bvalid dropped before bready");
        else if (s_axi_bresp !== last_bresp) report($sformatf("bresp changed from %b to %b while waiting", last_bresp, s_axi_bresp));
      end
      if (last_rvalid && !last_rready) begin
        if (!s_axi_rvalid) report("rvalid dropped before rready");
        else if ({s_axi_rresp, s_axi_rdata} !== last_r_payload) report($sformatf("R payload changed from %h to %h while waiting", last_r_payload, {s_axi_rresp, s_axi_rdata}));
      end

      // No response without a request
      if (s_axi_bvalid && !(aw_taken && w_taken)) begin
        report($sformatf("bvalid with no write accepted (aw %b w %b)", aw_taken, w_taken));
      end
      if (s_axi_rvalid && !ar_taken) begin
        report("rvalid with no read accepted");
      end

      // Response codes
      if (s_axi_bvalid && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR) begin
        report($sformatf("bresp %b is neither OKAY nor SLVERR", s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR) begin
        report($sformatf("rresp %b is neither OKAY nor SLVERR", s_axi_rresp));
      end
      if (s_axi_rvalid && s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0) begin
        report($sformatf("read data %h with SLVERR, expected 0", s_axi_rdata));
      end

      // A transfer that met a core reset answers SLVERR
      if (s_axi_bvalid && !(last_bvalid && !last_bready) && write_reset_seen) begin
        if (s_axi_bresp !== SLVERR) begin
          reset_error_count = reset_error_count + 1;
          report($sformatf("write accepted before a core reset answered %b, expected SLVERR", s_axi_bresp));
        end
      end
      if (s_axi_rvalid && !(last_rvalid && !last_rready) && read_reset_seen) begin
        if (s_axi_rresp !== SLVERR) begin
          reset_error_count = reset_error_count + 1;
          report($sformatf("read accepted before a core reset answered %b, expected SLVERR", s_axi_rresp));
        end
      end

      // One transfer a direction
      if (aw_taken && s_axi_awready) report("awready high while a write is in progress");
      if (w_taken && s_axi_wready) report("wready high while a write is in progress");
      if (ar_taken && s_axi_arready) report("arready high while a read is in progress");

      // Ready low in a core reset that has lasted a whole cycle
      if (core_in_reset && last_core_reset) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          report($sformatf("ready high in core reset (aw %b w %b ar %b)",
                           s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end

      // Ready high while idle and out of reset
      write_idle = !aw_taken && !w_taken;
      read_idle  = !ar_taken;
      if (!core_in_reset && release_edges >= RELEASE_EDGES) begin
        if (write_idle && write_idle_edges >= IDLE_EDGES && !(s_axi_awready && s_axi_wready)) begin
          report($sformatf("write channels idle but not ready (aw %b w %b)", s_axi_awready, s_axi_wready));
        end
        if (read_idle && read_idle_edges >= IDLE_EDGES && !s_axi_arready) begin
          report("read channel idle but arready low");
        end
      end

      // Transfer state
      if (b_handshake) begin
        aw_taken         = 1'b0;
        w_taken          = 1'b0;
        write_reset_seen = 1'b0;
        write_count      = write_count + 1;
        write_idle_edges = 0;
      end
      if (r_handshake) begin
        ar_taken        = 1'b0;
        read_reset_seen = 1'b0;
        read_count      = read_count + 1;
        read_idle_edges = 0;
      end
      if (aw_handshake) aw_taken = 1'b1;
      if (w_handshake) w_taken = 1'b1;
      if (ar_handshake) ar_taken = 1'b1;
      if (core_in_reset && (aw_taken || w_taken)) write_reset_seen = 1'b1;
      if (core_in_reset && ar_taken) read_reset_seen = 1'b1;
      if (!aw_taken && !w_taken && write_idle_edges < 1000) write_idle_edges = write_idle_edges + 1;
      if (!ar_taken && read_idle_edges < 1000) read_idle_edges = read_idle_edges + 1;
    end

    last_pin_low    = !axi_aresetn;
    last_core_reset = core_in_reset;
    last_awvalid    = s_axi_awvalid;
    last_awready    = s_axi_awready;
    last_aw_payload = {s_axi_awprot, s_axi_awaddr};
    last_wvalid     = s_axi_wvalid;
    last_wready     = s_axi_wready;
    last_w_payload  = {s_axi_wstrb, s_axi_wdata};
    last_arvalid    = s_axi_arvalid;
    last_arready    = s_axi_arready;
    last_ar_payload = {s_axi_arprot, s_axi_araddr};
    last_bvalid     = s_axi_bvalid;
    last_bready     = s_axi_bready;
    last_bresp      = s_axi_bresp;
    last_rvalid     = s_axi_rvalid;
    last_rready     = s_axi_rready;
    last_r_payload  = {s_axi_rresp, s_axi_rdata};
  end

endmodule
