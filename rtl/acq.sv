// ============================================================================
// acq.sv : acquisition and tracking block, top level
// ============================================================================
module acq #(
  parameter int LANES = 5
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        axi_aclk,
  input  logic        ddc_clk,
  input  logic        core_rst_n,
  input  logic        axi_aresetn,
  input  logic        ddc_rst_n,

  // Samples from the DDC
  input  logic [7:0]  ddc_i,
  input  logic [7:0]  ddc_q,
  input  logic        ddc_valid,

  // Soft symbols to the decoder
  output logic [5:0]  sym_i,
  output logic [5:0]  sym_q,
  output logic        sym_valid,
  output logic        sym_carrier_lock,
  output logic        sym_timing_lock,

  // AXI4-Lite control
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

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic ddc_rst_sync_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_axi_rst (
    .clk       (axi_aclk),
    .rst_in_n  (axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  reset_sync u_ddc_rst (
    .clk       (ddc_clk),
    .rst_in_n  (ddc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ddc_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Register file outputs (core domain)
  // --------------------------------------------------------------------------
  logic        cfg_capture_en;
  logic        cfg_search_en;
  logic        cfg_track_en;
  logic        cfg_qpsk;
  logic [31:0] cfg_grid_start;
  logic [31:0] cfg_grid_step;
  logic [5:0]  cfg_grid_span;
  logic [4:0]  cfg_metric_shift;
  logic [7:0]  cfg_captures;
  logic [31:0] cfg_detect_threshold;
  logic [4:0]  cfg_carrier_kp;
  logic [4:0]  cfg_carrier_ki;
  logic [4:0]  cfg_carrier_kr;
  logic [4:0]  cfg_timing_kt;
  logic [31:0] cfg_carrier_lock_threshold;
  logic [31:0] cfg_timing_lock_threshold;
  logic [15:0] cfg_holdoff;
  logic [2:0]  cfg_soft_shift;
  logic        cmd_sum_restart;
  logic        seed_request;

  // --------------------------------------------------------------------------
  // Live sample stream
  // --------------------------------------------------------------------------
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [31:0] smp_count;
  logic        ddc_link_up;

  sample_cdc u_sample_cdc (
    .ddc_clk     (ddc_clk),
    .ddc_rst_n   (ddc_rst_sync_n),
    .ddc_i       (ddc_i),
    .ddc_q       (ddc_q),
    .ddc_valid   (ddc_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_count   (smp_count),
    .ddc_link_up (ddc_link_up)
  );

  // --------------------------------------------------------------------------
  // Capture banks
  // --------------------------------------------------------------------------
  logic [7:0]        ram_gate_en;
  logic [7:0]        ram_csb;
  logic [7:0]        ram_web;
  logic [7:0][8:0]   ram_addr;
  logic [31:0]       ram_din;
  logic [7:0][31:0]  ram_dout;

  logic              bank_ready;
  logic [31:0]       bank_stamp;
  logic              search_take;
  logic              search_release;
  logic              replay_bank;
  logic              replay_rd_en;
  logic [10:0]       replay_rd_addr;
  logic              ev_skipped;
  logic              ev_capture_abort;

  capture_ctrl u_capture_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .capture_en     (cfg_capture_en),
    .ddc_link_up    (ddc_link_up),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_count      (smp_count),
    .bank_ready     (bank_ready),
    .bank_stamp     (bank_stamp),
    .search_take    (search_take),
    .search_release (search_release),
    .replay_bank    (replay_bank),
    .replay_rd_en   (replay_rd_en),
    .replay_rd_addr (replay_rd_addr),
    .ram_gate_en    (ram_gate_en),
    .ram_csb        (ram_csb),
    .ram_web        (ram_web),
    .ram_addr       (ram_addr),
    .ram_din        (ram_din),
    .ev_skipped     (ev_skipped),
    .ev_capture_abort (ev_capture_abort)
  );

  for (genvar column = 0; column < 4; column++) begin : g_bank
    capture_ram bank_a (
      .clk       (core_clk),
      .gate_en   (ram_gate_en[column]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .csb       (ram_csb[column]),
      .web       (ram_web[column]),
      .addr      (ram_addr[column]),
      .din       (ram_din),
      .dout_q    (ram_dout[column])
    );

    capture_ram bank_b (
      .clk       (core_clk),
      .gate_en   (ram_gate_en[4 + column]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .csb       (ram_csb[4 + column]),
      .web       (ram_web[4 + column]),
      .addr      (ram_addr[4 + column]),
      .din       (ram_din),
      .dout_q    (ram_dout[4 + column])
    );
  end

  // --------------------------------------------------------------------------
  // Replay broadcast
  // --------------------------------------------------------------------------
  logic                    pass_start;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_last;
  logic [LANES-1:0][7:0]   lane_i;
  logic [LANES-1:0][7:0]   lane_q;

  replay_bus #(
    .LANES (LANES)
  ) u_replay_bus (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .pass_start  (pass_start),
    .replay_bank (replay_bank),
    .rd_en       (replay_rd_en),
    .rd_addr     (replay_rd_addr),
    .ram_dout    (ram_dout),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_i      (lane_i),
    .lane_q      (lane_q)
  );

  // --------------------------------------------------------------------------
  // Grid lanes and result chain
  // --------------------------------------------------------------------------
  logic [LANES-1:0]        lane_en;
  logic [LANES-1:0][31:0]  lane_freq;
  logic                    chain_shift;
  logic [LANES:0][31:0]    chain;

  assign chain[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    grid_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .lane_en     (lane_en[lane]),
      .freq        (lane_freq[lane]),
      .smp_valid   (lane_valid[lane]),
      .smp_first   (lane_first[lane]),
      .smp_last    (lane_last[lane]),
      .smp_i       (lane_i[lane]),
      .smp_q       (lane_q[lane]),
      .chain_shift (chain_shift),
      .chain_in    (chain[lane]),
      .chain_out   (chain[lane + 1])
    );
  end

  // --------------------------------------------------------------------------
  // Search control and metric store
  // --------------------------------------------------------------------------
  logic        metric_csb;
  logic        metric_web;
  logic [7:0]  metric_addr;
  logic [31:0] metric_din;
  logic [31:0] metric_dout;
`ifdef ACQ_POWER_GATES
  logic        metric_gate_en;
`endif

  logic        win_req;
  logic [7:0]  win_addr;
  logic        win_ack;
  logic        win_error;
  logic [31:0] win_rdata;

  logic        peak_valid;
  logic        peak_detect;
  logic [31:0] peak_value;
  logic [4:0]  peak_bin;
  logic [1:0]  peak_phase;
  logic [31:0] peak_freq;
  logic [31:0] peak_stamp;

  logic        search_busy;
  logic        clear_busy;
  logic [31:0] search_cycles;
  logic [3:0]  search_passes;
  logic [15:0] search_count;
  logic        ev_search_discard;

  search_ctrl #(
    .LANES (LANES)
  ) u_search_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .search_en        (cfg_search_en),
    .grid_start       (cfg_grid_start),
    .grid_step        (cfg_grid_step),
    .grid_span        (cfg_grid_span),
    .metric_shift     (cfg_metric_shift),
    .captures         (cfg_captures),
    .sum_restart      (cmd_sum_restart),
    .detect_threshold (cfg_detect_threshold),
    .ddc_link_up      (ddc_link_up),
    .bank_ready       (bank_ready),
    .bank_stamp       (bank_stamp),
    .search_take      (search_take),
    .search_release   (search_release),
    .pass_start       (pass_start),
    .lane_en          (lane_en),
    .lane_freq        (lane_freq),
    .chain_shift      (chain_shift),
    .chain_out        (chain[LANES]),
    .metric_csb       (metric_csb),
    .metric_web       (metric_web),
    .metric_addr      (metric_addr),
    .metric_din       (metric_din),
    .metric_dout      (metric_dout),
`ifdef ACQ_POWER_GATES
    .metric_gate_en   (metric_gate_en),
`endif
    .win_req          (win_req),
    .win_addr         (win_addr),
    .win_ack          (win_ack),
    .win_error        (win_error),
    .win_rdata        (win_rdata),
    .peak_valid       (peak_valid),
    .peak_detect      (peak_detect),
    .peak_value       (peak_value),
    .peak_bin         (peak_bin),
    .peak_phase       (peak_phase),
    .peak_freq        (peak_freq),
    .peak_stamp       (peak_stamp),
    .search_busy      (search_busy),
    .clear_busy       (clear_busy),
    .search_cycles    (search_cycles),
    .search_passes    (search_passes),
    .search_count     (search_count),
    .ev_search_discard (ev_search_discard)
  );

  metric_ram u_metric (
    .clk       (core_clk),
`ifdef ACQ_POWER_GATES
    .gate_en   (metric_gate_en),
    .scan_en   (scan_en),
`endif
    .test_mode (test_mode),
    .csb       (metric_csb),
    .web       (metric_web),
    .addr      (metric_addr),
    .din       (metric_din),
    .dout_q    (metric_dout)
  );

  // --------------------------------------------------------------------------
  // Tracking loop
  // --------------------------------------------------------------------------
  logic        carrier_lock;
  logic        timing_lock;
  logic        ev_overrun;
  logic        ev_seeded;
  logic        ev_lock_lost;
  logic [31:0] track_freq;
  logic [31:0] track_rate;

  track_loop u_track_loop (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .track_en               (cfg_track_en),
    .qpsk                   (cfg_qpsk),
    .carrier_kp             (cfg_carrier_kp),
    .carrier_ki             (cfg_carrier_ki),
    .carrier_kr             (cfg_carrier_kr),
    .timing_kt              (cfg_timing_kt),
    .carrier_lock_threshold (cfg_carrier_lock_threshold),
    .timing_lock_threshold  (cfg_timing_lock_threshold),
    .holdoff                (cfg_holdoff),
    .soft_shift             (cfg_soft_shift),
    .seed_request           (seed_request),
    .smp_valid              (smp_valid),
    .smp_i                  (smp_i),
    .smp_q                  (smp_q),
    .smp_phase              (smp_count[1:0]),
    .peak_valid             (peak_valid),
    .peak_detect            (peak_detect),
    .peak_freq              (peak_freq),
    .peak_phase             (peak_phase),
    .sym_valid              (sym_valid),
    .sym_i                  (sym_i),
    .sym_q                  (sym_q),
    .carrier_lock           (carrier_lock),
    .timing_lock            (timing_lock),
    .ev_overrun             (ev_overrun),
    .ev_seeded              (ev_seeded),
    .ev_lock_lost           (ev_lock_lost),
    .track_freq             (track_freq),
    .track_rate             (track_rate)
  );

  assign sym_carrier_lock = carrier_lock;
  assign sym_timing_lock  = timing_lock;

  // --------------------------------------------------------------------------
  // Control port and register file
  // --------------------------------------------------------------------------
  axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .axi_aclk                   (axi_aclk),
    .axi_rst_n                  (axi_rst_sync_n),
    .s_axi_awaddr               (s_axi_awaddr),
    .s_axi_awprot               (s_axi_awprot),
    .s_axi_awvalid              (s_axi_awvalid),
    .s_axi_awready              (s_axi_awready),
    .s_axi_wdata                (s_axi_wdata),
    .s_axi_wstrb                (s_axi_wstrb),
    .s_axi_wvalid               (s_axi_wvalid),
    .s_axi_wready               (s_axi_wready),
    .s_axi_bresp                (s_axi_bresp),
    .s_axi_bvalid               (s_axi_bvalid),
    .s_axi_bready               (s_axi_bready),
    .s_axi_araddr               (s_axi_araddr),
    .s_axi_arprot               (s_axi_arprot),
    .s_axi_arvalid              (s_axi_arvalid),
    .s_axi_arready              (s_axi_arready),
    .s_axi_rdata                (s_axi_rdata),
    .s_axi_rresp                (s_axi_rresp),
    .s_axi_rvalid               (s_axi_rvalid),
    .s_axi_rready               (s_axi_rready),
    .core_clk                   (core_clk),
    .core_rst_n                 (core_rst_sync_n),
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

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------
  // The chains are stitched after placement, which drives each bit from
  // test_mode AND the chain's last flop. Until then the outputs are low.
  assign scan_out = '0;

endmodule
