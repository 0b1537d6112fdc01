// ============================================================================
// xcheck_tb.sv : no unknown control output after the resets
// ============================================================================
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    OUTPUTS       = 11;
  localparam int    SETTLE_CYCLES = 128;
  localparam int    RESET_CYCLES  = 16;
  localparam realtime CORE_HALF   = 6.6665ns;
  localparam realtime DDC_HALF    = 12.5ns;
  localparam realtime AXI_LAG     = 0.2ns;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // axi_aclk is core_clk divided by 2, a little behind it as at the pins.
  // ddc_clk runs at its own rate and phase.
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

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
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

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------
  string names [OUTPUTS] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "sym_valid",
    "sym_carrier_lock", "sym_timing_lock", "scan_out"
  };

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
      default: return 1'b1;
    endcase
  endfunction

  // Every core_clk cycle from the point where all three resets have acted
  bit      watching = 1'b0;
  string   phase    = "start";
  int      samples  = 0;
  int      bad      [OUTPUTS];
  realtime first    [OUTPUTS];
  string   first_in [OUTPUTS];

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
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

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // A sample every fifth ddc_clk cycle, 8 Msample/s
  int ddc_count = 0;

  always @(negedge ddc_clk) begin
    if (watching) begin
      ddc_count = (ddc_count + 1) % 5;
      ddc_valid = (ddc_count == 0);
      ddc_i     = 8'($urandom);
      ddc_q     = 8'($urandom);
    end
  end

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

  // A transfer that gets no answer in 64 cycles is noted and dropped: the
  // check is on unknown outputs, and an unknown ready shows there.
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
    if (wait_cycles >= 64) begin
      $display("xcheck_tb: write of 0x%03h unanswered in %s", address, phase);
    end
    axi_idle();
  endtask

  task automatic axi_read(logic [11:0] address);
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
    if (wait_cycles >= 64) begin
      $display("xcheck_tb: read of 0x%03h unanswered in %s", address, phase);
    end else begin
      $display("xcheck_tb: read of 0x%03h gave %h, response %b, in %s",
               address, s_axi_rdata, s_axi_rresp, phase);
    end
    axi_idle();
  endtask

  // Register traffic after a release: enable capture, search and tracking,
  // read back, and read the metric window while it is cleared.
  task automatic traffic();
    axi_write(12'h010, 32'h0123_4567);
    axi_write(12'h004, 32'h0000_0007);
    axi_read(12'h000);
    axi_read(12'h010);
    axi_read(12'h400);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Forced unknown, for the demonstration that the check can fail
  // --------------------------------------------------------------------------
  bit force_x = 1'b0;

  task automatic forced_unknown();
    core_cycles(40);
    $display("xcheck_tb: sym_valid forced unknown for 3 cycles in %s", phase);
    force u_dut.sym_valid = 1'bx;
    core_cycles(3);
    release u_dut.sym_valid;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    force_x = $test$plusargs("force_x");
    for (int index = 0; index < OUTPUTS; index++) begin
      bad[index] = 0;
    end

    // Unknown start, inputs and resets included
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
    phase       = "after all resets";
    core_rst_n  = 1'b1;
    axi_aresetn = 1'b1;
    ddc_rst_n   = 1'b1;
    fork
      core_cycles(SETTLE_CYCLES);
      traffic();
      if (force_x) forced_unknown();
    join

    // Each reset alone
    phase      = "core reset";
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    phase      = "after core reset";
    core_rst_n = 1'b1;
    fork
      core_cycles(SETTLE_CYCLES);
      traffic();
    join

    phase       = "AXI reset";
    axi_aresetn = 1'b0;
    core_cycles(RESET_CYCLES);
    phase       = "after AXI reset";
    axi_aresetn = 1'b1;
    fork
      core_cycles(SETTLE_CYCLES);
      traffic();
    join

    phase     = "DDC reset";
    ddc_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    phase     = "after DDC reset";
    ddc_rst_n = 1'b1;
    fork
      core_cycles(SETTLE_CYCLES);
      traffic();
    join
    watching = 1'b0;

    // Verdicts
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bad[index] == 0) begin
        $display("XCHECK %s known in %0d samples pass", names[index], samples);
      end else begin
        $display("XCHECK %s unknown in %0d of %0d samples, first at %0.1f ns, %s fail",
                 names[index], bad[index], samples, first[index], first_in[index]);
      end
    end
    $display("XCHECK done");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bad[index] != 0) begin
        $error("xcheck_tb: unknown control outputs");
        break;
      end
    end
    $finish;
  end

endmodule
