// ============================================================================
// axi_channel.sv : AXI4-Lite channel logic on the AXI clock
// ============================================================================
module axi_channel (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Requests to the register file
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ack,
  input  logic        write_error,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data,
  input  logic        core_up
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_fail_q;
  logic        write_request_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        read_request_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [9:0]  read_address_q;

  logic        aw_held_next;
  logic        w_held_next;
  logic        write_fail_next;
  logic        write_request_next;
  logic        bvalid_next;
  logic [1:0]  bresp_next;
  logic        read_request_next;
  logic        rvalid_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_complete;
  logic        core_lost;

  assign aw_take        = s_axi_awvalid && awready_q;
  assign w_take         = s_axi_wvalid && wready_q;
  assign ar_take        = s_axi_arvalid && arready_q;
  assign write_complete = (aw_held_q || aw_take) && (w_held_q || w_take);
  assign core_lost      = !core_up;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------
  // A write that was partly or wholly accepted when the core went down is
  // answered with SLVERR and never reaches the register file.
  always_comb begin
    aw_held_next       = aw_held_q;
    w_held_next        = w_held_q;
    write_fail_next    = write_fail_q;
    write_request_next = write_request_q;
    bvalid_next        = bvalid_q;
    bresp_next         = bresp_q;

    if (bvalid_q && s_axi_bready) begin
      bvalid_next = 1'b0;
    end

    if (write_request_q) begin
      if (core_lost) begin
        write_request_next = 1'b0;
        bvalid_next        = 1'b1;
        bresp_next         = RESP_SLVERR;
      end else if (write_ack) begin
        write_request_next = 1'b0;
        bvalid_next        = 1'b1;
        bresp_next         = write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end else if (write_complete) begin
      aw_held_next    = 1'b0;
      w_held_next     = 1'b0;
      write_fail_next = 1'b0;
      if (write_fail_q || core_lost) begin
        bvalid_next = 1'b1;
        bresp_next  = RESP_SLVERR;
      end else begin
        write_request_next = 1'b1;
      end
    end else begin
      if (aw_take) begin
        aw_held_next = 1'b1;
      end
      if (w_take) begin
        w_held_next = 1'b1;
      end
      if ((aw_held_q || w_held_q || aw_take || w_take) && core_lost) begin
        write_fail_next = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------
  always_comb begin
    read_request_next = read_request_q;
    rvalid_next       = rvalid_q;
    rresp_next        = rresp_q;
    rdata_next        = rdata_q;

    if (rvalid_q && s_axi_rready) begin
      rvalid_next = 1'b0;
    end

    if (read_request_q) begin
      if (core_lost) begin
        read_request_next = 1'b0;
        rvalid_next       = 1'b1;
        rresp_next        = RESP_SLVERR;
        rdata_next        = 32'd0;
      end else if (read_ack) begin
        read_request_next = 1'b0;
        rvalid_next       = 1'b1;
        rresp_next        = read_error ? RESP_SLVERR : RESP_OKAY;
        rdata_next        = read_data;
      end
    end else if (ar_take) begin
      read_request_next = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // A new request waits until the core has dropped the acknowledgement of
  // the previous one, which closes the four-phase handshake.
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      awready_q       <= 1'b0;
      wready_q        <= 1'b0;
      arready_q       <= 1'b0;
      aw_held_q       <= 1'b0;
      w_held_q        <= 1'b0;
      write_fail_q    <= 1'b0;
      write_request_q <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= RESP_OKAY;
      read_request_q  <= 1'b0;
      rvalid_q        <= 1'b0;
      rresp_q         <= RESP_OKAY;
      rdata_q         <= 32'd0;
    end else begin
      awready_q       <= core_up && !write_ack && !aw_held_next
                         && !write_request_next && !bvalid_next;
      wready_q        <= core_up && !write_ack && !w_held_next
                         && !write_request_next && !bvalid_next;
      arready_q       <= core_up && !read_ack && !read_request_next && !rvalid_next;
      aw_held_q       <= aw_held_next;
      w_held_q        <= w_held_next;
      write_fail_q    <= write_fail_next;
      write_request_q <= write_request_next;
      bvalid_q        <= bvalid_next;
      bresp_q         <= bresp_next;
      read_request_q  <= read_request_next;
      rvalid_q        <= rvalid_next;
      rresp_q         <= rresp_next;
      rdata_q         <= rdata_next;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (aw_take) begin
      write_address_q <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data_q   <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
    if (ar_take) begin
      read_address_q <= s_axi_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  assign write_request = write_request_q;
  assign write_address = write_address_q;
  assign write_data    = write_data_q;
  assign write_strobe  = write_strobe_q;
  assign read_request  = read_request_q;
  assign read_address  = read_address_q;

endmodule
