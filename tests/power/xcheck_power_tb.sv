// ============================================================================
// xcheck_power_tb.sv : four-state run of the 90 MHz grade
// ============================================================================
module xcheck_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      OUTPUTS       = 14;
  localparam int      RESET_CYCLES  = 16;
  localparam int      SEARCH_CYCLES = 80000;
  localparam realtime CORE_HALF     = 5.5555ns;
  localparam realtime DDC_HALF      = 12.5ns;
  localparam realtime AXI_LAG       = 0.2ns;

  // Register map
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h00C;
  localparam logic [11:0] REG_GRID_START       = 12'h010;
  localparam logic [11:0] REG_GRID_STEP        = 12'h014;
  localparam logic [11:0] REG_GRID_SPAN        = 12'h018;
  localparam logic [11:0] REG_CAPTURES         = 12'h020;
  localparam logic [11:0] REG_DETECT_THRESHOLD = 12'h024;
  localparam logic [11:0] REG_LOOP_GAIN        = 12'h028;
  localparam logic [11:0] REG_PEAK_VALUE       = 12'h040;
  localparam logic [11:0] REG_PEAK_INFO        = 12'h044;
  localparam logic [11:0] REG_PEAK_STAMP       = 12'h048;
  localparam logic [11:0] REG_PEAK_FREQ        = 12'h04C;
  localparam logic [11:0] REG_SEARCH_CYCLES    = 12'h050;
  localparam logic [11:0] REG_SEARCH_COUNT     = 12'h068;
  localparam logic [11:0] REG_METRIC           = 12'h400;

  localparam int SEARCH_BUSY = 10;
  localparam int CLEAR_BUSY  = 11;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_aclk is core_clk divided by 2, a little behind it as at the pins.
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic ddc_clk  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    axi_aclk <= #(AXI_LAG) ~axi_aclk;
  end

  initial begin
    #3.1ns;
    forever #(DDC_HALF) ddc_clk = ~ddc_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        core_rst_n;
  logic        axi_aresetn;
  logic        ddc_rst_n;
  logic [7:0]  ddc_i;
  logic [7:0]  ddc_q;
  logic        ddc_valid;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_rready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;

  wire  [5:0]  sym_i;
  wire  [5:0]  sym_q;
  wire         sym_valid;
  wire         sym_carrier_lock;
  wire         sym_timing_lock;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  acq u_dut (
    .core_clk         (core_clk),
    .axi_aclk         (axi_aclk),
    .ddc_clk          (ddc_clk),
    .core_rst_n       (core_rst_n),
    .axi_aresetn      (axi_aresetn),
    .ddc_rst_n        (ddc_rst_n),
    .ddc_i            (ddc_i),
    .ddc_q            (ddc_q),
    .ddc_valid        (ddc_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_valid        (sym_valid),
    .sym_carrier_lock (sym_carrier_lock),
    .sym_timing_lock  (sym_timing_lock),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Watched outputs
  // ==========================================================================
  // The data outputs are judged only in the cycles in which their valid is
  // high, and each must be seen valid at least once.
  string names [OUTPUTS] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "sym_valid",
    "sym_carrier_lock", "sym_timing_lock", "scan_out",
    "s_axi_rdata", "sym_i", "sym_q"
  };

  function automatic bit judged(int index);
    case (index)
      11:      return s_axi_rvalid === 1'b1;
      12, 13:  return sym_valid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit unknown(int index);
    case (index)
      0:  return $isunknown(s_axi_awready);
      1:  return $isunknown(s_axi_wready);
      2:  return $isunknown(s_axi_bvalid);
      3:  return $isunknown(s_axi_bresp);
      4:  return $isunknown(s_axi_arready);
      5:  return $isunknown(s_axi_rvalid);
      6:  return $isunknown(s_axi_rresp);
      7:  return $isunknown(sym_valid);
      8:  return $isunknown(sym_carrier_lock);
      9:  return $isunknown(sym_timing_lock);
      10: return $isunknown(scan_out);
      11: return $isunknown(s_axi_rdata);
      12: return $isunknown(sym_i);
      13: return $isunknown(sym_q);
      default: return 1'b1;
    endcase
  endfunction

  bit      watching = 1'b0;
  string   phase    = "start";
  int      samples  [OUTPUTS];
  int      bad      [OUTPUTS];
  realtime first    [OUTPUTS];
  string   first_in [OUTPUTS];

  always @(negedge core_clk) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (judged(index)) begin
          samples[index]++;
          if (unknown(index)) begin
            if (bad[index] == 0) begin
              first[index]    = $realtime;
              first_in[index] = phase;
            end
            bad[index]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Samples at three of four ddc_clk edges on average, so that a bank fills
  // in about 12,000 core cycles. The spacing is random, because at a fixed
  // spacing the tracking loop would take every sample at one timing phase.
  always @(negedge ddc_clk) begin
    if (watching) begin
      ddc_valid = ($urandom_range(3) != 0);
      ddc_i     = 8'($urandom);
      ddc_q     = 8'($urandom);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // AXI transfers
  // --------------------------------------------------------------------------
  int transfers  = 0;
  int unanswered = 0;

  task automatic axi_idle();
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int wait_cycles  = 0;
    @(negedge axi_aclk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    while (!(address_done && data_done) && wait_cycles < 64) begin
      @(posedge axi_aclk);
      address_done |= (s_axi_awready === 1'b1);
      data_done    |= (s_axi_wready === 1'b1);
      @(negedge axi_aclk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      wait_cycles++;
    end
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 64) begin
      @(negedge axi_aclk);
      wait_cycles++;
    end
    transfers++;
    if (wait_cycles >= 64) begin
      unanswered++;
      $display("xcheck_power_tb: write of 0x%03h unanswered in %s", address, phase);
    end
    axi_idle();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit address_done = 1'b0;
    int wait_cycles  = 0;
    @(negedge axi_aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (!address_done && wait_cycles < 64) begin
      @(posedge axi_aclk);
      address_done = (s_axi_arready === 1'b1);
      @(negedge axi_aclk);
      if (address_done) s_axi_arvalid = 1'b0;
      wait_cycles++;
    end
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 64) begin
      @(negedge axi_aclk);
      wait_cycles++;
    end
    transfers++;
    data = s_axi_rdata;
    if (wait_cycles >= 64) begin
      unanswered++;
      data = 'x;
      $display("xcheck_power_tb: read of 0x%03h unanswered in %s", address, phase);
    end
    axi_idle();
  endtask

  // --------------------------------------------------------------------------
  // Search sequence
  // --------------------------------------------------------------------------
  int searches = 0;
  int failures = 0;

  task automatic fail_sequence(string text);
    failures++;
    $display("xcheck_power_tb: %s in %s", text, phase);
  endtask

  task automatic poll(logic [11:0] address, int bit_index, logic value, string what);
    logic [31:0] data;
    int          start_cycles = 0;
    forever begin
      axi_read(address, data);
      if (data[bit_index] === value) return;
      if (start_cycles > SEARCH_CYCLES) begin
        fail_sequence($sformatf("%s not seen within %0d cycles", what, SEARCH_CYCLES));
        return;
      end
      core_cycles(64);
      start_cycles += 64;
    end
  endtask

  // Two passes of span 6, so the second pass runs with four lanes idle,
  // and a detected peak that seeds the tracking loop
  task automatic settings();
    axi_write(REG_GRID_START, 32'hFF80_0000);
    axi_write(REG_GRID_STEP, 32'h0008_0000);
    axi_write(REG_GRID_SPAN, 32'd6);
    axi_write(REG_CAPTURES, 32'd1);
    axi_write(REG_DETECT_THRESHOLD, 32'd0);
    axi_write(REG_LOOP_GAIN, 32'h0206_0E14);
    axi_write(REG_CTRL, 32'h0000_0007);
  endtask

  // Fill, search and the whole metric window, after the clear
  task automatic search_and_read();
    logic [31:0] count;
    logic [31:0] now;
    logic [31:0] data;
    int          waited = 0;

    poll(REG_STATUS, CLEAR_BUSY, 1'b0, "end of the metric clear");
    settings();
    axi_read(REG_SEARCH_COUNT, count);
    forever begin
      core_cycles(256);
      waited += 256;
      axi_read(REG_SEARCH_COUNT, now);
      if (now !== count) break;
      if (waited > SEARCH_CYCLES) begin
        fail_sequence($sformatf("no search completed within %0d cycles", SEARCH_CYCLES));
        break;
      end
    end
    if (now !== count) searches++;

    for (int word = 0; word < 256; word++) begin
      axi_read(REG_METRIC + 12'(4 * word), data);
    end
    axi_read(REG_PEAK_VALUE, data);
    axi_read(REG_PEAK_INFO, data);
    axi_read(REG_PEAK_STAMP, data);
    axi_read(REG_PEAK_FREQ, data);
    axi_read(REG_SEARCH_CYCLES, data);
    $display("xcheck_power_tb: search %0d done and metric window read in %s", searches, phase);
  endtask

  // Each reset alone lands while a search replays
  task automatic reset_in_search(string name, ref logic pin);
    poll(REG_STATUS, SEARCH_BUSY, 1'b1, "search start");
    core_cycles(1000);
    phase = name;
    pin   = 1'b0;
    core_cycles(RESET_CYCLES);
    phase = {"after ", name};
    pin   = 1'b1;
  endtask

  // ==========================================================================
  // Forced unknown, for the demonstration that the check can fail
  // ==========================================================================
  // One macro's read data is driven unknown through the first search, so
  // it reaches the metric words that the window returns.
  bit force_x = 1'b0;

  // The search is followed inside the design, because the AXI port is
  // busy with the sequence's own polling.
  task automatic forced_unknown();
    wait (u_dut.search_busy === 1'b1);
    $display("xcheck_power_tb: g_bank[0].bank_a read data forced unknown in %s", phase);
    force u_dut.g_bank[0].bank_a.u_sram.dout0 = 'x;
    wait (u_dut.search_busy === 1'b0);
    release u_dut.g_bank[0].bank_a.u_sram.dout0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    force_x = $test$plusargs("force_x");
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      bad[index]     = 0;
    end

    // Power-up: every input unknown
    core_rst_n    = 1'bx;
    axi_aresetn   = 1'bx;
    ddc_rst_n     = 1'bx;
    ddc_i         = 'x;
    ddc_q         = 'x;
    ddc_valid     = 1'bx;
    s_axi_awaddr  = 'x;
    s_axi_awprot  = 'x;
    s_axi_awvalid = 1'bx;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_wvalid  = 1'bx;
    s_axi_bready  = 1'bx;
    s_axi_araddr  = 'x;
    s_axi_arprot  = 'x;
    s_axi_arvalid = 1'bx;
    s_axi_rready  = 1'bx;
    test_mode     = 1'bx;
    scan_en       = 1'bx;
    scan_in       = 'x;
    core_cycles(4);

    // All three resets
    // The synchronizers take two cycles of their own clock to pass the
    // assertion, so watching starts once the slowest clock has had eight.
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    ddc_valid   = 1'b0;
    ddc_i       = '0;
    ddc_q       = '0;
    axi_idle();
    core_cycles(2);
    phase       = "all resets";
    core_rst_n  = 1'b0;
    axi_aresetn = 1'b0;
    ddc_rst_n   = 1'b0;
    core_cycles(RESET_CYCLES);
    watching    = 1'b1;
    core_cycles(RESET_CYCLES);
    phase       = "after power-up";
    core_rst_n  = 1'b1;
    axi_aresetn = 1'b1;
    ddc_rst_n   = 1'b1;
    fork
      search_and_read();
      if (force_x) forced_unknown();
    join

    // Each reset alone
    reset_in_search("core reset", core_rst_n);
    search_and_read();
    reset_in_search("AXI reset", axi_aresetn);
    search_and_read();
    reset_in_search("DDC reset", ddc_rst_n);
    search_and_read();
    core_cycles(64);
    watching = 1'b0;

    // Verdicts
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("XCHECK %s never valid fail", names[index]);
      end else if (bad[index] == 0) begin
        $display("XCHECK %s known in %0d samples pass", names[index], samples[index]);
      end else begin
        $display("XCHECK %s unknown in %0d of %0d samples, first at %0.1f ns, %s fail",
                 names[index], bad[index], samples[index], first[index], first_in[index]);
      end
    end
    if (searches == 4 && unanswered == 0 && failures == 0) begin
      $display("XCHECK sequence %0d searches, %0d transfers pass", searches, transfers);
    end else begin
      $display("XCHECK sequence %0d of 4 searches, %0d of %0d transfers unanswered, %0d failures fail",
               searches, unanswered, transfers, failures);
    end
    $display("XCHECK done");
    $finish;
  end

endmodule
