// ============================================================================
// axi_regs.sv : AXI4-Lite control port and register file
// ============================================================================
module axi_regs #(
  parameter int LANES = 4
) (
  // AXI clock domain
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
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
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Core clock domain
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Settings and commands
  output logic        cfg_capture_en,
  output logic        cfg_search_en,
  output logic        cfg_track_en,
  output logic        cfg_qpsk,
  output logic [31:0] cfg_grid_start,
  output logic [31:0] cfg_grid_step,
  output logic [5:0]  cfg_grid_span,
  output logic [4:0]  cfg_metric_shift,
  output logic [7:0]  cfg_captures,
  output logic [31:0] cfg_detect_threshold,
  output logic [4:0]  cfg_carrier_kp,
  output logic [4:0]  cfg_carrier_ki,
  output logic [4:0]  cfg_carrier_kr,
  output logic [4:0]  cfg_timing_kt,
  output logic [31:0] cfg_carrier_lock_threshold,
  output logic [31:0] cfg_timing_lock_threshold,
  output logic [15:0] cfg_holdoff,
  output logic [2:0]  cfg_soft_shift,
  output logic        cmd_sum_restart,
  output logic        seed_request,

  // Metric window
  output logic        win_req,
  output logic [7:0]  win_addr,
  input  logic        win_ack,
  input  logic        win_error,
  input  logic [31:0] win_rdata,

  // Status
  input  logic        peak_valid,
  input  logic        peak_detect,
  input  logic [31:0] peak_value,
  input  logic [4:0]  peak_bin,
  input  logic [1:0]  peak_phase,
  input  logic [31:0] peak_freq,
  input  logic [31:0] peak_stamp,
  input  logic        search_busy,
  input  logic        clear_busy,
  input  logic [31:0] search_cycles,
  input  logic [3:0]  search_passes,
  input  logic [15:0] search_count,
  input  logic [31:0] smp_count,
  input  logic        carrier_lock,
  input  logic        timing_lock,
  input  logic [31:0] track_freq,
  input  logic [31:0] track_rate,
  input  logic        ev_overrun,
  input  logic        ev_seeded,
  input  logic        ev_lock_lost,
  input  logic        ev_skipped,
  input  logic        ev_capture_abort,
  input  logic        ev_search_discard
);

  // --------------------------------------------------------------------------
  // Crossing between the two clocks
  // --------------------------------------------------------------------------
  // Both sides are timed as one synchronous clock. Every signal below is a
  // register output of its own side, and each request is a level held until
  // the other side acknowledges it.
  logic        write_request;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ack;
  logic        write_error;
  logic        read_request;
  logic [9:0]  read_address;
  logic        read_ack;
  logic        read_error;
  logic [31:0] read_data;
  logic        core_up;

  // --------------------------------------------------------------------------
  // Channel logic (axi_aclk)
  // --------------------------------------------------------------------------
  axi_channel u_channel (
    .axi_aclk      (axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ack     (write_ack),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_ack      (read_ack),
    .read_error    (read_error),
    .read_data     (read_data),
    .core_up       (core_up)
  );

  // --------------------------------------------------------------------------
  // Register file (core_clk)
  // --------------------------------------------------------------------------
  register_file #(
    .LANES (LANES)
  ) u_registers (
    .core_clk                   (core_clk),
    .core_rst_n                 (core_rst_n),
    .write_request              (write_request),
    .write_address              (write_address),
    .write_data                 (write_data),
    .write_strobe               (write_strobe),
    .write_ack                  (write_ack),
    .write_error                (write_error),
    .read_request               (read_request),
    .read_address               (read_address),
    .read_ack                   (read_ack),
    .read_error                 (read_error),
    .read_data                  (read_data),
    .core_up                    (core_up),
    .cfg_capture_en             (cfg_capture_en),
    .cfg_search_en              (cfg_search_en),
    .cfg_track_en               (cfg_track_en),
    .cfg_qpsk                   (cfg_qpsk),
    .cfg_grid_start             (cfg_grid_start),
    .cfg_grid_step              (cfg_grid_step),
    .cfg_grid_span              (cfg_grid_span),
    .cfg_metric_shift           (cfg_metric_shift),
    .cfg_captures               (cfg_captures),
    .cfg_detect_threshold       (cfg_detect_threshold),
    .cfg_carrier_kp             (cfg_carrier_kp),
    .cfg_carrier_ki             (cfg_carrier_ki),
    .cfg_carrier_kr             (cfg_carrier_kr),
    .cfg_timing_kt              (cfg_timing_kt),
    .cfg_carrier_lock_threshold (cfg_carrier_lock_threshold),
    .cfg_timing_lock_threshold  (cfg_timing_lock_threshold),
    .cfg_holdoff                (cfg_holdoff),
    .cfg_soft_shift             (cfg_soft_shift),
    .cmd_sum_restart            (cmd_sum_restart),
    .seed_request               (seed_request),
    .win_req                    (win_req),
    .win_addr                   (win_addr),
    .win_ack                    (win_ack),
    .win_error                  (win_error),
    .win_rdata                  (win_rdata),
    .peak_valid                 (peak_valid),
    .peak_detect                (peak_detect),
    .peak_value                 (peak_value),
    .peak_bin                   (peak_bin),
    .peak_phase                 (peak_phase),
    .peak_freq                  (peak_freq),
    .peak_stamp                 (peak_stamp),
    .search_busy                (search_busy),
    .clear_busy                 (clear_busy),
    .search_cycles              (search_cycles),
    .search_passes              (search_passes),
    .search_count               (search_count),
    .smp_count                  (smp_count),
    .carrier_lock               (carrier_lock),
    .timing_lock                (timing_lock),
    .track_freq                 (track_freq),
    .track_rate                 (track_rate),
    .ev_overrun                 (ev_overrun),
    .ev_seeded                  (ev_seeded),
    .ev_lock_lost               (ev_lock_lost),
    .ev_skipped                 (ev_skipped),
    .ev_capture_abort           (ev_capture_abort),
    .ev_search_discard          (ev_search_discard)
  );

endmodule
