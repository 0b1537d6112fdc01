// ============================================================================
// axi_regs_tb.sv : unit testbench of the control port and registers
// ============================================================================
`timescale 1ns / 1ps

module axi_regs_tb;

  localparam int  LANES       = 4;
  localparam real CORE_PERIOD = 13.333;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks change in one process, so every flop of either domain sees
  // the other's values from before the edge, as timing closure will make it.
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    axi_aclk = ($urandom_range(1) == 1);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets and design
  // --------------------------------------------------------------------------
  logic core_rst_pin = 1'b0;
  logic axi_rst_pin  = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_rst (
    .clk       (axi_aclk),
    .rst_in_n  (axi_rst_pin),
    .test_mode (1'b0),
    .rst_out_n (axi_rst_n)
  );

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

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

  logic        win_req;
  logic [7:0]  win_addr;
  logic        win_ack   = 1'b0;
  logic        win_error = 1'b0;
  logic [31:0] win_rdata = '0;

  logic        peak_valid        = 1'b0;
  logic        peak_detect       = 1'b0;
  logic [31:0] peak_value        = '0;
  logic [4:0]  peak_bin          = '0;
  logic [1:0]  peak_phase        = '0;
  logic [31:0] peak_freq         = '0;
  logic [31:0] peak_stamp        = '0;
  logic        search_busy       = 1'b0;
  logic        clear_busy        = 1'b0;
  logic [31:0] search_cycles     = '0;
  logic [3:0]  search_passes     = '0;
  logic [15:0] search_count      = '0;
  logic [31:0] smp_count         = '0;
  logic        carrier_lock      = 1'b0;
  logic        timing_lock       = 1'b0;
  logic [31:0] track_freq        = '0;
  logic [31:0] track_rate        = '0;
  logic        ev_overrun        = 1'b0;
  logic        ev_seeded         = 1'b0;
  logic        ev_lock_lost      = 1'b0;
  logic        ev_skipped        = 1'b0;
  logic        ev_capture_abort  = 1'b0;
  logic        ev_search_discard = 1'b0;

  axi_regs #(
    .LANES (LANES)
  ) u_dut (
    .axi_aclk                   (axi_aclk),
    .axi_rst_n                  (axi_rst_n),
    .s_axi_awaddr               (s_axi_awaddr),
    .s_axi_awprot               (3'b000),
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
    .s_axi_arprot               (3'b000),
    .s_axi_arvalid              (s_axi_arvalid),
    .s_axi_arready              (s_axi_arready),
    .s_axi_rdata                (s_axi_rdata),
    .s_axi_rresp                (s_axi_rresp),
    .s_axi_rvalid               (s_axi_rvalid),
    .s_axi_rready               (s_axi_rready),
    .core_clk                   (core_clk),
    .core_rst_n                 (core_rst_n),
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
  // Bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;
  int writes_done = 0;
  int reads_done = 0;
  int slverr_seen = 0;
  int abandoned = 0;
  int max_delay = 3;
  bit abort_axi = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } rw_register_t;

  rw_register_t rw_registers [13];
  logic [31:0]  model [13];

  initial begin
    rw_registers[0]  = '{12'h004, 32'h0000_000F, 32'h0000_0000};
    rw_registers[1]  = '{12'h010, 32'hFFFF_FFFF, 32'h0000_0000};
    rw_registers[2]  = '{12'h014, 32'hFFFF_FFFF, 32'h0000_0000};
    rw_registers[3]  = '{12'h018, 32'h0000_003F, 32'h0000_0020};
    rw_registers[4]  = '{12'h01C, 32'h0000_001F, 32'h0000_0000};
    rw_registers[5]  = '{12'h020, 32'h0000_00FF, 32'h0000_0001};
    rw_registers[6]  = '{12'h024, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    rw_registers[7]  = '{12'h028, 32'h1F1F_1F1F, 32'h0000_0000};
    rw_registers[8]  = '{12'h02C, 32'hFFFF_FFFF, 32'h0000_0000};
    rw_registers[9]  = '{12'h030, 32'hFFFF_FFFF, 32'h0000_0000};
    rw_registers[10] = '{12'h034, 32'h0000_FFFF, 32'h0000_0000};
    rw_registers[11] = '{12'h038, 32'h0000_0007, 32'h0000_0000};
    rw_registers[12] = '{12'h03C, 32'h0000_0000, 32'h0000_0000};
  end

  // The last entry is the unlisted word between SOFT_SHIFT and PEAK_VALUE.
  localparam int RW_COUNT = 12;

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic model_reset();
    for (int k = 0; k < RW_COUNT; k++) begin
      model[k] = rw_registers[k].reset_value;
    end
  endtask

  function automatic logic [31:0] model_write(input int k, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = strobe_mask(strobe) & rw_registers[k].mask;
    return (model[k] & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] config_value(input int k);
    case (k)
      0:       return {28'd0, cfg_qpsk, cfg_track_en, cfg_search_en, cfg_capture_en};
      1:       return cfg_grid_start;
      2:       return cfg_grid_step;
      3:       return {26'd0, cfg_grid_span};
      4:       return {27'd0, cfg_metric_shift};
      5:       return {24'd0, cfg_captures};
      6:       return cfg_detect_threshold;
      7:       return {3'd0, cfg_timing_kt, 3'd0, cfg_carrier_kr, 3'd0, cfg_carrier_ki, 3'd0, cfg_carrier_kp};
      8:       return cfg_carrier_lock_threshold;
      9:       return cfg_timing_lock_threshold;
      10:      return {16'd0, cfg_holdoff};
      default: return {29'd0, cfg_soft_shift};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  task automatic random_wait();
    repeat ($urandom_range(max_delay)) @(posedge axi_aclk);
    #1;
  endtask

  task automatic send_address(input logic [11:0] address);
    random_wait();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    do @(posedge axi_aclk); while (!s_axi_awready && !abort_axi);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'($urandom);
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    random_wait();
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_aclk); while (!s_axi_wready && !abort_axi);
    #1;
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = $urandom;
  endtask

  task automatic take_response(output logic [1:0] response);
    forever begin
      s_axi_bready = ($urandom_range(2) != 0);
      @(posedge axi_aclk);
      if ((s_axi_bvalid && s_axi_bready) || abort_axi) begin
        response = s_axi_bresp;
        #1;
        s_axi_bready = 1'b0;
        break;
      end
      #1;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    fork
      send_address(address);
      send_data(data, strobe);
    join
    take_response(response);
    if (!abort_axi) begin
      writes_done++;
      if (response == SLVERR) begin
        slverr_seen++;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    random_wait();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_aclk); while (!s_axi_arready && !abort_axi);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);
    forever begin
      s_axi_rready = ($urandom_range(2) != 0);
      @(posedge axi_aclk);
      if ((s_axi_rvalid && s_axi_rready) || abort_axi) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
        #1;
        s_axi_rready = 1'b0;
        break;
      end
      #1;
    end
    if (!abort_axi) begin
      reads_done++;
      if (response == SLVERR) begin
        slverr_seen++;
      end
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write 0x%03h: response %0b, expected %0b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("read 0x%03h: response %0b, expected %0b", address, response, expected_response));
    end
    if (data !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Metric window responder
  // --------------------------------------------------------------------------
  int  window_delay_min = 0;
  int  window_delay_max = 12;
  int  window_acks = 0;
  bit  window_fail = 1'b0;

  function automatic logic [31:0] window_word(input logic [7:0] address);
    return 32'hA500_0000 | ({24'd0, address} * 32'h0001_0101);
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (win_req && core_rst_n) begin
        int wait_cycles;
        logic [7:0] address;
        address = win_addr;
        wait_cycles = $urandom_range(window_delay_max, window_delay_min);
        repeat (wait_cycles) begin
          @(posedge core_clk);
          if (!win_req || !core_rst_n) begin
            break;
          end
          if (win_addr !== address) begin
            fail("win_addr changed while win_req was held");
          end
        end
        if (win_req && core_rst_n) begin
          #1;
          win_ack   = 1'b1;
          win_error = window_fail;
          win_rdata = window_fail ? 32'hDEAD_BEEF : window_word(address);
          @(posedge core_clk);
          #1;
          win_ack   = 1'b0;
          win_error = 1'b0;
          win_rdata = $urandom;
          window_acks++;
          if (win_req) begin
            fail("win_req still high in the cycle after win_ack");
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol monitors
  // --------------------------------------------------------------------------
  logic        bvalid_last = 1'b0;
  logic        bready_last = 1'b0;
  logic [1:0]  bresp_last;
  logic        rvalid_last = 1'b0;
  logic        rready_last = 1'b0;
  logic [1:0]  rresp_last;
  logic [31:0] rdata_last;
  logic        core_reset_seen = 1'b0;
  int          sum_restart_pulses = 0;
  logic        sum_restart_last = 1'b0;

  always @(posedge axi_aclk) begin
    if (axi_rst_n) begin
      if (bvalid_last && !bready_last && (!s_axi_bvalid || (s_axi_bresp !== bresp_last))) begin
        fail("bvalid or bresp changed before the response was taken");
      end
      if (rvalid_last && !rready_last
          && (!s_axi_rvalid || (s_axi_rresp !== rresp_last) || (s_axi_rdata !== rdata_last))) begin
        fail("rvalid, rresp or rdata changed before the response was taken");
      end
      if (s_axi_rvalid && (s_axi_rresp == SLVERR) && (s_axi_rdata != 32'd0)) begin
        fail("read data not zero with SLVERR");
      end
    end
    if ((!axi_rst_n || (!core_rst_n && core_reset_seen))
        && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("a ready is high while a reset is asserted");
    end
    core_reset_seen = !core_rst_n;
    bvalid_last = s_axi_bvalid && axi_rst_n;
    bready_last = s_axi_bready;
    bresp_last  = s_axi_bresp;
    rvalid_last = s_axi_rvalid && axi_rst_n;
    rready_last = s_axi_rready;
    rresp_last  = s_axi_rresp;
    rdata_last  = s_axi_rdata;
  end

  always @(posedge core_clk) begin
    if (cmd_sum_restart) begin
      sum_restart_pulses++;
      if (sum_restart_last) begin
        fail("cmd_sum_restart longer than one cycle");
      end
    end
    sum_restart_last = cmd_sum_restart;
  end

  // --------------------------------------------------------------------------
  // Event helpers
  // --------------------------------------------------------------------------
  task automatic pulse_event(input int bit_index);
    @(posedge core_clk);
    #1;
    case (bit_index)
      0:       ev_overrun        = 1'b1;
      1:       ev_capture_abort  = 1'b1;
      2:       ev_search_discard = 1'b1;
      3:       peak_valid        = 1'b1;
      4:       ev_seeded         = 1'b1;
      default: ev_lock_lost      = 1'b1;
    endcase
    @(posedge core_clk);
    #1;
    {ev_overrun, ev_capture_abort, ev_search_discard, peak_valid, ev_seeded, ev_lock_lost} = '0;
  endtask

  // Pulses an event in the cycle in which a STATUS write takes effect.
  bit   collide_armed = 1'b0;
  int   collide_bit = 0;
  int   collisions = 0;

  always @(negedge core_clk) begin
    if (collide_armed && u_dut.u_registers.status_write) begin
      case (collide_bit)
        0:       ev_overrun        = 1'b1;
        1:       ev_capture_abort  = 1'b1;
        2:       ev_search_discard = 1'b1;
        3:       peak_valid        = 1'b1;
        4:       ev_seeded         = 1'b1;
        default: ev_lock_lost      = 1'b1;
      endcase
      collide_armed = 1'b0;
      collisions++;
      @(posedge core_clk);
      #1;
      {ev_overrun, ev_capture_abort, ev_search_discard, peak_valid, ev_seeded, ev_lock_lost} = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic core_reset_pulse(input int cycles);
    core_rst_pin = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD * ($urandom_range(900) / 1000.0));
    core_rst_pin = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int cycles);
    axi_rst_pin = 1'b0;
    repeat (cycles) @(posedge axi_aclk);
    #(2.0 * CORE_PERIOD * ($urandom_range(900) / 1000.0));
    axi_rst_pin = 1'b1;
  endtask

  // Counts axi_aclk edges from now until all three readies are high.
  task automatic check_ready_after_release(input string which);
    int edges;
    edges = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready) && (edges < 20)) begin
      @(posedge axi_aclk);
      edges++;
    end
    if (edges > 4) begin
      fail($sformatf("ready %0d axi_aclk edges after the %s reset release", edges, which));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic check_reset_values();
    model_reset();
    read_expect(12'h000, 32'h4143_5100 + LANES, OKAY);
    for (int k = 0; k < RW_COUNT; k++) begin
      read_expect(rw_registers[k].address, model[k], OKAY);
      if (config_value(k) !== model[k]) begin
        fail($sformatf("cfg output of 0x%03h is 0x%08h after reset", rw_registers[k].address, config_value(k)));
      end
    end
    read_expect(12'h008, 32'd0, OKAY);
    read_expect(12'h00C, 32'd0, OKAY);
    read_expect(12'h058, 32'd0, OKAY);
    read_expect(12'h044, {14'd0, 1'b0, peak_detect, 6'd0, peak_phase, 3'd0, peak_bin}, OKAY);
    if (seed_request !== 1'b0) begin
      fail("seed_request set after reset");
    end
  endtask

  task automatic random_register_writes(input int count);
    repeat (count) begin
      int k;
      logic [31:0] data;
      logic [3:0]  strobe;
      k      = $urandom_range(RW_COUNT - 1);
      data   = $urandom;
      strobe = 4'($urandom);
      write_expect(rw_registers[k].address, data, strobe, OKAY);
      model[k] = model_write(k, data, strobe);
      if (config_value(k) !== model[k]) begin
        fail($sformatf("cfg output of 0x%03h is 0x%08h, expected 0x%08h",
                       rw_registers[k].address, config_value(k), model[k]));
      end
      read_expect(rw_registers[k].address, model[k], OKAY);
    end
  endtask

  task automatic read_back_all();
    for (int k = 0; k < RW_COUNT; k++) begin
      read_expect(rw_registers[k].address, model[k], OKAY);
    end
  endtask

  task automatic check_status_inputs();
    peak_value    = $urandom;
    peak_bin      = 5'($urandom);
    peak_phase    = 2'($urandom);
    peak_detect   = 1'($urandom);
    peak_freq     = $urandom;
    peak_stamp    = $urandom;
    search_cycles = $urandom;
    search_passes = 4'($urandom);
    search_count  = 16'($urandom);
    smp_count     = $urandom;
    track_freq    = $urandom;
    track_rate    = $urandom;
    read_expect(12'h040, peak_value, OKAY);
    read_expect(12'h044, {14'd0, u_dut.u_registers.peak_seeded_q, peak_detect, 6'd0, peak_phase, 3'd0, peak_bin}, OKAY);
    read_expect(12'h048, peak_stamp, OKAY);
    read_expect(12'h04C, peak_freq, OKAY);
    read_expect(12'h050, search_cycles, OKAY);
    read_expect(12'h054, {28'd0, search_passes}, OKAY);
    read_expect(12'h05C, smp_count, OKAY);
    read_expect(12'h060, track_freq, OKAY);
    read_expect(12'h064, track_rate, OKAY);
    read_expect(12'h068, {16'd0, search_count}, OKAY);
    write_expect(12'h040, $urandom, 4'hF, OKAY);
    write_expect(12'h000, $urandom, 4'hF, OKAY);
    read_expect(12'h040, peak_value, OKAY);
    read_expect(12'h000, 32'h4143_5100 + LANES, OKAY);
  endtask

  task automatic check_status_bits();
    logic [31:0] live;
    for (int b = 0; b < 6; b++) begin
      pulse_event(b);
      read_expect(12'h00C, 32'd1 << b, OKAY);
      write_expect(12'h00C, 32'd1 << b, 4'h1, OKAY);
      read_expect(12'h00C, 32'd0, OKAY);
    end

    // Writing 1 in the cycle that sets the bit leaves it set
    for (int b = 0; b < 6; b++) begin
      pulse_event(b);
      collide_bit   = b;
      collide_armed = 1'b1;
      write_expect(12'h00C, 32'h3F, 4'h1, OKAY);
      read_expect(12'h00C, 32'd1 << b, OKAY);
      write_expect(12'h00C, 32'h3F, 4'hE, OKAY);
      read_expect(12'h00C, 32'd1 << b, OKAY);
      write_expect(12'h00C, 32'h3F, 4'h1, OKAY);
      read_expect(12'h00C, 32'd0, OKAY);
    end

    // Live bits
    repeat (8) begin
      {carrier_lock, timing_lock, search_busy} = 3'($urandom);
      live = {19'd0, 1'b0, 1'b0, search_busy, timing_lock, carrier_lock, 8'd0};
      read_expect(12'h00C, live, OKAY);
      write_expect(12'h00C, 32'hFFFF_FFFF, 4'hF, OKAY);
      read_expect(12'h00C, live, OKAY);
    end
    {carrier_lock, timing_lock, search_busy} = 3'd0;
  endtask

  task automatic check_commands();
    int pulses;

    // SUM_RESTART pulses once per write with bit 0
    pulses = sum_restart_pulses;
    write_expect(12'h008, 32'h1, 4'h1, OKAY);
    write_expect(12'h008, 32'h1, 4'h2, OKAY);
    write_expect(12'h008, 32'h0, 4'h1, OKAY);
    write_expect(12'h008, 32'hFFFF_FFFD, 4'hF, OKAY);
    repeat (4) @(posedge core_clk);
    if (sum_restart_pulses - pulses != 2) begin
      fail($sformatf("%0d sum restart pulses, expected 2", sum_restart_pulses - pulses));
    end
    read_expect(12'h008, 32'd0, OKAY);

    // SEED_REQUEST is held until a seed
    write_expect(12'h008, 32'h2, 4'h1, OKAY);
    if (seed_request !== 1'b1) begin
      fail("seed_request not set");
    end
    read_expect(12'h00C, 32'h0000_1000, OKAY);
    repeat (20) @(posedge core_clk);
    if (seed_request !== 1'b1) begin
      fail("seed_request did not hold");
    end
    pulse_event(4);
    @(posedge core_clk);
    if (seed_request !== 1'b0) begin
      fail("seed_request not cleared by ev_seeded");
    end
    read_expect(12'h00C, 32'h0000_0010, OKAY);
    write_expect(12'h00C, 32'h10, 4'h1, OKAY);

    // PEAK_INFO.seeded follows its own peak
    pulse_event(3);
    read_expect(12'h044, {14'd0, 1'b0, peak_detect, 6'd0, peak_phase, 3'd0, peak_bin}, OKAY);
    pulse_event(4);
    read_expect(12'h044, {14'd0, 1'b1, peak_detect, 6'd0, peak_phase, 3'd0, peak_bin}, OKAY);
    pulse_event(3);
    read_expect(12'h044, {14'd0, 1'b0, peak_detect, 6'd0, peak_phase, 3'd0, peak_bin}, OKAY);

    // A seed in the cycle of its own peak
    @(posedge core_clk);
    #1;
    peak_valid = 1'b1;
    ev_seeded  = 1'b1;
    @(posedge core_clk);
    #1;
    peak_valid = 1'b0;
    ev_seeded  = 1'b0;
    read_expect(12'h044, {14'd0, 1'b1, peak_detect, 6'd0, peak_phase, 3'd0, peak_bin}, OKAY);
    pulse_event(3);
    write_expect(12'h00C, 32'h3F, 4'h1, OKAY);
  endtask

  task automatic check_skipped();
    @(posedge core_clk);
    #1 ev_skipped = 1'b1;
    repeat (5) @(posedge core_clk);
    #1 ev_skipped = 1'b0;
    read_expect(12'h058, 32'd5, OKAY);
    @(posedge core_clk);
    #1 ev_skipped = 1'b1;
    repeat (65540) @(posedge core_clk);
    #1 ev_skipped = 1'b0;
    read_expect(12'h058, 32'h0000_FFFF, OKAY);
  endtask

  task automatic check_errors();
    logic [11:0] unlisted [6] = '{12'h03C, 12'h06C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unlisted[k]) begin
      write_expect(unlisted[k], $urandom, 4'hF, SLVERR);
      read_expect(unlisted[k], 32'd0, SLVERR);
    end
    write_expect(12'h400, $urandom, 4'hF, SLVERR);
    write_expect(12'h7FC, $urandom, 4'hF, SLVERR);
    read_back_all();
  endtask

  task automatic check_window();
    int acks;
    repeat (20) begin
      logic [7:0] word;
      word = 8'($urandom);
      read_expect(12'h400 + {2'b00, word, 2'b00}, window_word(word), OKAY);
    end
    read_expect(12'h7FC, window_word(8'hFF), OKAY);

    window_fail = 1'b1;
    read_expect(12'h404, 32'd0, SLVERR);
    window_fail = 1'b0;

    acks = window_acks;
    clear_busy = 1'b1;
    read_expect(12'h00C, 32'h0000_0800, OKAY);
    read_expect(12'h408, 32'd0, SLVERR);
    clear_busy = 1'b0;
    if (window_acks != acks) begin
      fail("a window request was made while the store was being cleared");
    end
  endtask

  // A write and a read of one register accepted at the same edge
  task automatic same_cycle_pair(input int k);
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic        accepted_together;

    data = $urandom;
    wait (s_axi_awready && s_axi_wready && s_axi_arready);
    @(posedge axi_aclk);
    #1;
    s_axi_awaddr  = rw_registers[k].address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = rw_registers[k].address;
    s_axi_arvalid = 1'b1;
    @(posedge axi_aclk);
    accepted_together = s_axi_awready && s_axi_wready && s_axi_arready;
    #1;
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = 3'b000;
    if (!accepted_together) begin
      fail("the same-cycle write and read were not accepted together");
    end
    fork
      take_response(write_response);
      begin
        forever begin
          s_axi_rready = ($urandom_range(2) != 0);
          @(posedge axi_aclk);
          if (s_axi_rvalid && s_axi_rready) begin
            read_data     = s_axi_rdata;
            read_response = s_axi_rresp;
            #1;
            s_axi_rready = 1'b0;
            break;
          end
          #1;
        end
      end
    join
    model[k] = model_write(k, data, 4'hF);
    if ((write_response !== OKAY) || (read_response !== OKAY) || (read_data !== model[k])) begin
      fail($sformatf("same-cycle pair on 0x%03h: read 0x%08h, expected 0x%08h",
                     rw_registers[k].address, read_data, model[k]));
    end
  endtask

  // Writes of settings beside reads of status and the window
  task automatic concurrent_traffic(input int count);
    fork
      begin
        repeat (count) begin
          int k;
          logic [31:0] data;
          logic [3:0]  strobe;
          k      = $urandom_range(RW_COUNT - 1);
          data   = $urandom;
          strobe = 4'($urandom);
          write_expect(rw_registers[k].address, data, strobe, OKAY);
          model[k] = model_write(k, data, strobe);
        end
      end
      begin
        repeat (count) begin
          logic [7:0] word;
          word = 8'($urandom);
          if ($urandom_range(1) == 1) begin
            read_expect(12'h400 + {2'b00, word, 2'b00}, window_word(word), OKAY);
          end else begin
            read_expect(12'h050, search_cycles, OKAY);
          end
        end
      end
    join
    read_back_all();
  endtask

  // AXI reset while transfers are in flight
  task automatic axi_reset_in_traffic();
    int k;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] read_data;
    k = $urandom_range(RW_COUNT - 1);
    data = $urandom;
    window_delay_max = 40;
    fork
      begin
        axi_write(rw_registers[k].address, data, 4'hF, response);
      end
      begin
        axi_read(12'h400 + {2'b00, 8'($urandom), 2'b00}, read_data, response);
      end
      begin
        repeat ($urandom_range(8)) @(posedge axi_aclk);
        #(CORE_PERIOD * ($urandom_range(1000) / 1000.0));
        abort_axi = 1'b1;
        axi_reset_pulse($urandom_range(12, 4));
      end
    join
    abandoned++;
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '0;
    abort_axi = 1'b0;
    window_delay_max = 12;

    // The write may or may not have reached the register file
    if (config_value(k) === model_write(k, data, 4'hF)) begin
      model[k] = model_write(k, data, 4'hF);
    end
    check_ready_after_release("AXI");
    read_back_all();
    read_expect(12'h400 + 12'h3C, window_word(8'h0F), OKAY);
  endtask

  // Core reset while a read waits for the window and a write is half taken
  task automatic core_reset_in_traffic();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    window_delay_min = 50;
    window_delay_max = 60;
    fork
      begin
        fork
          send_address(rw_registers[1].address);
          begin
            repeat (30) @(posedge axi_aclk);
            send_data($urandom, 4'hF);
          end
        join
        take_response(write_response);
      end
      begin
        axi_read(12'h400 + 12'h10, read_data, read_response);
      end
      begin
        wait (u_dut.u_channel.aw_held_q && u_dut.u_channel.read_request_q);
        repeat ($urandom_range(4)) @(posedge axi_aclk);
        #(CORE_PERIOD * ($urandom_range(1000) / 1000.0));
        core_reset_pulse($urandom_range(12, 4));
      end
    join
    window_delay_min = 0;
    window_delay_max = 12;
    if (write_response !== SLVERR) begin
      fail("a write taken before the core reset did not answer SLVERR");
    end
    if ((read_response !== SLVERR) || (read_data !== 32'd0)) begin
      fail("a read taken before the core reset did not answer SLVERR");
    end
    check_reset_values();
  endtask

  // First access after each reset ends
  task automatic first_access_after(input bit core_side);
    if (core_side) begin
      core_reset_pulse($urandom_range(8, 4));
      model_reset();
    end else begin
      axi_reset_pulse($urandom_range(8, 4));
    end
    check_ready_after_release(core_side ? "core" : "AXI");
    max_delay = 0;
    read_expect(rw_registers[5].address, model[5], OKAY);
    max_delay = 3;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 4;
    end

    // Power-up
    repeat (6) @(posedge core_clk);
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                    win_req, cmd_sum_restart, seed_request, cfg_capture_en, cfg_search_en,
                    cfg_track_en})) begin
      fail("control outputs unknown in reset");
    end
    #2.3 core_rst_pin = 1'b1;
    #5.1 axi_rst_pin  = 1'b1;
    check_ready_after_release("power-up");
    check_reset_values();

    repeat (rounds) begin
      random_register_writes(30);
      check_status_inputs();
      check_status_bits();
      check_commands();
      check_errors();
      check_window();
      for (int k = 0; k < RW_COUNT; k++) begin
        same_cycle_pair(k);
      end
      max_delay = 6;
      concurrent_traffic(30);
      max_delay = 3;
      repeat (3) axi_reset_in_traffic();
      core_reset_in_traffic();
      first_access_after(1'b1);
      first_access_after(1'b0);
    end
    check_skipped();

    $display("FIGURE writes %0d", writes_done);
    $display("FIGURE reads %0d", reads_done);
    $display("FIGURE slverr %0d", slverr_seen);
    $display("FIGURE window_acks %0d", window_acks);
    $display("FIGURE abandoned %0d", abandoned);
    $display("FIGURE status_collisions %0d", collisions);
    if (errors == 0) begin
      $display("UNIT PASS axi_regs");
    end else begin
      $display("UNIT FAIL axi_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL axi_regs: watchdog");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("axi_regs: %0d errors", errors);
    end
  end

endmodule
