// ============================================================================
// acq_tb.sv : self-checking top-level testbench of acq
// ============================================================================
`timescale 1ns/1ps

module acq_tb;

  // acq is built with its default parameters
  localparam int LANES = 5;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID                     = 12'h000;
  localparam logic [11:0] REG_CTRL                   = 12'h004;
  localparam logic [11:0] REG_COMMAND                = 12'h008;
  localparam logic [11:0] REG_STATUS                 = 12'h00C;
  localparam logic [11:0] REG_GRID_START             = 12'h010;
  localparam logic [11:0] REG_GRID_STEP              = 12'h014;
  localparam logic [11:0] REG_GRID_SPAN              = 12'h018;
  localparam logic [11:0] REG_METRIC_SHIFT           = 12'h01C;
  localparam logic [11:0] REG_CAPTURES               = 12'h020;
  localparam logic [11:0] REG_DETECT_THRESHOLD       = 12'h024;
  localparam logic [11:0] REG_LOOP_GAIN              = 12'h028;
  localparam logic [11:0] REG_CARRIER_LOCK_THRESHOLD = 12'h02C;
  localparam logic [11:0] REG_TIMING_LOCK_THRESHOLD  = 12'h030;
  localparam logic [11:0] REG_HOLDOFF                = 12'h034;
  localparam logic [11:0] REG_SOFT_SHIFT             = 12'h038;
  localparam logic [11:0] REG_PEAK_VALUE             = 12'h040;
  localparam logic [11:0] REG_PEAK_INFO              = 12'h044;
  localparam logic [11:0] REG_PEAK_STAMP             = 12'h048;
  localparam logic [11:0] REG_PEAK_FREQ              = 12'h04C;
  localparam logic [11:0] REG_SEARCH_CYCLES          = 12'h050;
  localparam logic [11:0] REG_SEARCH_PASSES          = 12'h054;
  localparam logic [11:0] REG_SKIPPED_CAPTURES       = 12'h058;
  localparam logic [11:0] REG_SAMPLE_COUNT           = 12'h05C;
  localparam logic [11:0] REG_TRACK_FREQ             = 12'h060;
  localparam logic [11:0] REG_TRACK_RATE             = 12'h064;
  localparam logic [11:0] REG_SEARCH_COUNT           = 12'h068;
  localparam logic [11:0] REG_METRIC                 = 12'h400;

  localparam int REG_WORDS = 27;

  // CTRL fields
  localparam logic [31:0] CAPTURE_EN = 32'h1;
  localparam logic [31:0] SEARCH_EN  = 32'h2;
  localparam logic [31:0] TRACK_EN   = 32'h4;

  // STATUS bits
  localparam int OVERRUN        = 0;
  localparam int CAPTURE_ABORT  = 1;
  localparam int SEARCH_DISCARD = 2;
  localparam int PEAK_DONE      = 3;
  localparam int SEEDED         = 4;
  localparam int LOCK_LOST      = 5;
  localparam int CARRIER_LOCK   = 8;
  localparam int TIMING_LOCK    = 9;
  localparam int SEARCH_BUSY    = 10;
  localparam int CLEAR_BUSY     = 11;
  localparam int SEED_PENDING   = 12;
  localparam logic [31:0] STICKY_BITS = 32'h0000_003F;

  // Step flags of the case files
  localparam int FLAG_PEAK     = 0;
  localparam int FLAG_METRIC   = 1;
  localparam int FLAG_MID_REGS = 2;
  localparam int FLAG_RESET    = 3;
  localparam int FLAG_SEED     = 4;

  localparam int SAMPLE_DEPTH = 131072;
  localparam int SYMBOL_DEPTH = 32768;
  localparam int POLL_CYCLES  = 64;

  // Sample link-up, in edges counted from the reset pins
  localparam int LINK_DDC_FALL_EDGES  = 11;
  localparam int LINK_DDC_RISE_EDGES  = 3;
  localparam int LINK_CORE_RISE_EDGES = 18;
  localparam int LINK_CORE_SEEN_EDGES = 2;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic        core_clk;
  logic        axi_aclk;
  logic        ddc_clk;
  logic        core_rst_n;
  logic        axi_aresetn;
  logic        ddc_rst_n;

  logic [7:0]  ddc_i;
  logic [7:0]  ddc_q;
  logic        ddc_valid;

  logic [5:0]  sym_i;
  logic [5:0]  sym_q;
  logic        sym_valid;
  logic        sym_carrier_lock;
  logic        sym_timing_lock;

  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design and bench modules
  // --------------------------------------------------------------------------
  acq dut (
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

  logic core_in_reset;
  logic axi_in_reset;
  logic ddc_in_reset;

  reset_model core_reset_model (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .in_reset  (core_in_reset)
  );

  reset_model axi_reset_model (
    .clk       (axi_aclk),
    .rst_pin_n (axi_aresetn),
    .in_reset  (axi_in_reset)
  );

  reset_model ddc_reset_model (
    .clk       (ddc_clk),
    .rst_pin_n (ddc_rst_n),
    .in_reset  (ddc_in_reset)
  );

  axi_master master (
    .axi_aclk      (axi_aclk),
    .core_clk      (core_clk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  int protocol_errors;
  int protocol_writes;
  int protocol_reads;
  int protocol_reset_errors;

  axi_protocol_checker protocol (
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .core_rst_n        (core_rst_n),
    .axi_in_reset      (axi_in_reset),
    .core_in_reset     (core_in_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .error_count       (protocol_errors),
    .write_count       (protocol_writes),
    .read_count        (protocol_reads),
    .reset_error_count (protocol_reset_errors)
  );

  sample_driver #(
    .DEPTH (SAMPLE_DEPTH)
  ) driver (
    .ddc_clk   (ddc_clk),
    .ddc_i     (ddc_i),
    .ddc_q     (ddc_q),
    .ddc_valid (ddc_valid)
  );

  int symbol_errors;

  symbol_monitor #(
    .DEPTH (SYMBOL_DEPTH)
  ) symbols (
    .core_clk         (core_clk),
    .core_in_reset    (core_in_reset),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_valid        (sym_valid),
    .sym_carrier_lock (sym_carrier_lock),
    .sym_timing_lock  (sym_timing_lock),
    .error_count      (symbol_errors)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real period_ns;
  real half_period_ns;

  // axi_aclk toggles in the same statement group as the rising core_clk,
  // so that its edges coincide with core_clk edges in every simulator
  initial begin
    core_clk = 1'b0;
    axi_aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      core_clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(half_period_ns);
      core_clk = 1'b0;
    end
  end

  // 40 MHz with a phase that never meets a core_clk edge
  initial begin
    ddc_clk = 1'b0;
    #3.71;
    forever begin
      ddc_clk = 1'b1;
      #12.5;
      ddc_clk = 1'b0;
      #12.5;
    end
  end

  initial begin
    core_rst_n  = 1'b0;
    axi_aresetn = 1'b0;
    ddc_rst_n   = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'h00;
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  string       test_name;
  string       case_dir;
  int          error_count;
  int          message_count;
  int          watchdog_cycles;
  int unsigned core_cycle;
  logic        x_check_on;
  int          x_errors;

  logic [31:0] shadow [0:REG_WORDS-1];

  // File buffers; the top bit marks an entry that the file did not fill
  logic [32:0] word_buffer [0:255];
  logic [44:0] reg_lines [0:511];
  logic [12:0] expect_symbols [0:SYMBOL_DEPTH-1];
  logic [4:0]  data_symbols [0:SYMBOL_DEPTH-1];

  logic [31:0] case_meta [0:2];
  logic [31:0] step_meta [0:5];
  logic [31:0] expect_metric [0:255];
  logic [31:0] expect_peak [0:3];
  logic [31:0] expect_track [0:1];
  logic [31:0] metric_seen [0:255];
  logic [31:0] metric_before [0:255];
  int          step_count;
  int          search_span;

  initial begin
    error_count     = 0;
    message_count   = 0;
    watchdog_cycles = 200000;
    core_cycle      = 0;
    x_check_on      = 1'b0;
    x_errors        = 0;
    step_count      = 0;
    search_span     = 32;
    for (int k = 0; k < REG_WORDS; k++) shadow[k] = reset_value(k);
    for (int k = 0; k < 256; k++) begin
      metric_seen[k]   = '0;
      metric_before[k] = '0;
      expect_metric[k] = '0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic void fail(input string text);
    error_count   = error_count + 1;
    message_count = message_count + 1;
    if (message_count <= 200) begin
      $error("%s at %0t: %s", test_name, $realtime, text);
    end
  endfunction

  function automatic void check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register table
  // --------------------------------------------------------------------------
  // Pure functions called from many places are kept out of line, which
  // keeps the Verilator build of the bench short.
  function automatic logic [31:0] reset_value(input int word);
    case (word)
      0:       reset_value = 32'h4143_5100 + LANES;
      6:       reset_value = 32'd32;
      8:       reset_value = 32'd1;
      9:       reset_value = 32'hFFFF_FFFF;
      default: reset_value = 32'h0;
    endcase
  endfunction

  // Fields of the RW registers; 0 for the others
  function automatic logic [31:0] rw_mask(input int word);
    case (word)
      1:       rw_mask = 32'h0000_000F;
      4:       rw_mask = 32'hFFFF_FFFF;
      5:       rw_mask = 32'hFFFF_FFFF;
      6:       rw_mask = 32'h0000_003F;
      7:       rw_mask = 32'h0000_001F;
      8:       rw_mask = 32'h0000_00FF;
      9:       rw_mask = 32'hFFFF_FFFF;
      10:      rw_mask = 32'h1F1F_1F1F;
      11:      rw_mask = 32'hFFFF_FFFF;
      12:      rw_mask = 32'hFFFF_FFFF;
      13:      rw_mask = 32'h0000_FFFF;
      14:      rw_mask = 32'h0000_0007;
      default: rw_mask = 32'h0;
    endcase
  endfunction

  function automatic logic mapped(input int word);
    mapped = (word < REG_WORDS) && (word != 15);
  endfunction

  function automatic string reg_name(input logic [11:0] address);
    case (address[11:2])
      0:       reg_name = "ID";
      1:       reg_name = "CTRL";
      2:       reg_name = "COMMAND";
      3:       reg_name = "STATUS";
      4:       reg_name = "GRID_START";
      5:       reg_name = "GRID_STEP";
      6:       reg_name = "GRID_SPAN";
      7:       reg_name = "METRIC_SHIFT";
      8:       reg_name = "CAPTURES";
      9:       reg_name = "DETECT_THRESHOLD";
      10:      reg_name = "LOOP_GAIN";
      11:      reg_name = "CARRIER_LOCK_THRESHOLD";
      12:      reg_name = "TIMING_LOCK_THRESHOLD";
      13:      reg_name = "HOLDOFF";
      14:      reg_name = "SOFT_SHIFT";
      16:      reg_name = "PEAK_VALUE";
      17:      reg_name = "PEAK_INFO";
      18:      reg_name = "PEAK_STAMP";
      19:      reg_name = "PEAK_FREQ";
      20:      reg_name = "SEARCH_CYCLES";
      21:      reg_name = "SEARCH_PASSES";
      22:      reg_name = "SKIPPED_CAPTURES";
      23:      reg_name = "SAMPLE_COUNT";
      24:      reg_name = "TRACK_FREQ";
      25:      reg_name = "TRACK_RATE";
      26:      reg_name = "SEARCH_COUNT";
      default: reg_name = $sformatf("address %h", address);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic write_reg_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] response;
    int word;
    master.write(address, data, strobes, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %s answered %b, expected OKAY", data, reg_name(address), response));
    end
    word = address[11:2];
    if (word < REG_WORDS && rw_mask(word) != 0) begin
      for (int b = 0; b < 4; b++) begin
        if (strobes[b]) shadow[word][8*b +: 8] = data[8*b +: 8];
      end
      shadow[word] = shadow[word] & rw_mask(word);
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    write_reg_strobed(address, data, 4'hF);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    master.read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %s answered %b, expected OKAY", reg_name(address), response));
    end
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(address, data);
    check_value(reg_name(address), data, expected);
  endtask

  task automatic expect_slverr_read(input logic [11:0] address, input string why);
    logic [31:0] data;
    logic [1:0]  response;
    master.read(address, data, response);
    if (response !== SLVERR) fail($sformatf("read of %s (%s) answered %b, expected SLVERR", reg_name(address), why, response));
    if (response === SLVERR && data !== 32'h0) fail($sformatf("read data %h with SLVERR, expected 0", data));
  endtask

  task automatic expect_slverr_write(input logic [11:0] address, input logic [31:0] data, input string why);
    logic [1:0] response;
    master.write(address, data, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("write of %s (%s) answered %b, expected SLVERR", reg_name(address), why, response));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  task automatic check_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    read_status(status);
    if (status !== expected) fail($sformatf("STATUS %s is %h, expected %h", when, status, expected));
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Polls one STATUS bit at a modest rate
  task automatic poll_status(input int bit_index, input logic value, input int timeout, output logic seen);
    logic [31:0] status;
    int unsigned start;
    start = core_cycle;
    seen  = 1'b0;
    forever begin
      read_status(status);
      if (status[bit_index] === value) begin
        seen = 1'b1;
        return;
      end
      if (core_cycle - start > timeout) begin
        fail($sformatf("STATUS bit %0d not %b within %0d cycles (STATUS %h)", bit_index, value, timeout, status));
        return;
      end
      wait_core_cycles(POLL_CYCLES);
    end
  endtask

  task automatic poll_search_count(input logic [15:0] expected, input int timeout, output logic seen);
    logic [31:0] count;
    int unsigned start;
    start = core_cycle;
    seen  = 1'b0;
    forever begin
      read_reg(REG_SEARCH_COUNT, count);
      if (count === {16'h0, expected}) begin
        seen = 1'b1;
        return;
      end
      if (count[31:16] !== 16'h0) fail($sformatf("SEARCH_COUNT %h has bits above 15", count));
      if (core_cycle - start > timeout) begin
        fail($sformatf("SEARCH_COUNT is %0d after %0d cycles, expected %0d", count, timeout, expected));
        return;
      end
      wait_core_cycles(POLL_CYCLES);
    end
  endtask

  task automatic wait_clear_done();
    logic seen;
    poll_status(CLEAR_BUSY, 1'b0, 4000, seen);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The core and AXI pins change on the falling core_clk edge that follows a
  // falling axi_aclk edge, so their internal resets change on a core_clk
  // edge between two axi_aclk edges.
  task automatic reset_pin_point();
    do begin
      @(posedge core_clk);
    end while (axi_aclk !== 1'b0);
    @(negedge core_clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    reset_pin_point();
    core_rst_n = 1'b0;
    wait_core_cycles(cycles);
    reset_pin_point();
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int cycles);
    reset_pin_point();
    axi_aresetn = 1'b0;
    repeat (cycles) @(posedge axi_aclk);
    reset_pin_point();
    axi_aresetn = 1'b1;
  endtask

  task automatic ddc_reset_pulse(input int cycles);
    @(negedge ddc_clk);
    ddc_rst_n = 1'b0;
    repeat (cycles) @(negedge ddc_clk);
    ddc_rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    wait_core_cycles(12);
    @(negedge ddc_clk);
    ddc_rst_n = 1'b1;
    reset_pin_point();
    core_rst_n  = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  // No output is unknown once the resets have acted, and scan_out is 0
  // outside test mode
  initial begin
    wait (core_in_reset === 1'b1 && axi_in_reset === 1'b1);
    repeat (3) @(posedge axi_aclk);
    x_check_on = 1'b1;
  end

  always @(posedge core_clk) begin
    if (x_check_on) begin
      if ($isunknown({sym_i, sym_q, sym_valid, sym_carrier_lock, sym_timing_lock})) begin
        x_errors = x_errors + 1;
        if (x_errors <= 10) fail($sformatf("soft-symbol outputs unknown: %b %b %b %b %b", sym_i, sym_q, sym_valid, sym_carrier_lock, sym_timing_lock));
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid})) begin
        x_errors = x_errors + 1;
        if (x_errors <= 10) fail($sformatf("AXI outputs unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata));
      end
      if (scan_out !== 8'h00) begin
        x_errors = x_errors + 1;
        if (x_errors <= 10) fail($sformatf("scan_out is %b in functional mode, expected 0", scan_out));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample link-up
  // --------------------------------------------------------------------------
  // A sample offered at a ddc_clk edge is taken once the DDC side is up, at
  // the 11th edge after ddc_rst_n fell and the 3rd after it rose, and the
  // DDC side has seen the core up, from the 2nd ddc_clk edge after the 18th
  // core_clk edge after core_rst_n rose. Every synchronizer takes its input
  // at the first edge in simulation, so the bench expects the earlier end
  // of the one-edge window that the core's synchronizer leaves in silicon.
  int unsigned ddc_edge;
  int          ddc_fall_edges;
  int          ddc_rise_edges;
  logic        ddc_pin_low;
  int          core_rise_edges;
  int          core_seen_edges;
  logic        link_taking;
  int unsigned link_first_edge;
  int unsigned link_last_offer;
  int unsigned link_taken;

  initial begin
    ddc_edge        = 0;
    ddc_fall_edges  = 0;
    ddc_rise_edges  = 0;
    ddc_pin_low     = 1'b0;
    core_rise_edges = 0;
    core_seen_edges = 0;
    link_taking     = 1'b0;
    link_first_edge = 0;
    link_last_offer = 0;
    link_taken      = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) core_rise_edges = 0;
    else if (core_rise_edges < LINK_CORE_RISE_EDGES) core_rise_edges = core_rise_edges + 1;
  end

  always @(posedge ddc_clk) begin
    logic taking;
    ddc_edge = ddc_edge + 1;

    if (ddc_rst_n !== 1'b1) begin
      if (!ddc_pin_low) begin
        ddc_fall_edges = 0;
        ddc_rise_edges = 0;
      end
      ddc_pin_low = 1'b1;
    end else begin
      ddc_pin_low = 1'b0;
      if (ddc_rise_edges < LINK_DDC_RISE_EDGES) ddc_rise_edges = ddc_rise_edges + 1;
    end
    if (ddc_fall_edges < LINK_DDC_FALL_EDGES) ddc_fall_edges = ddc_fall_edges + 1;

    if (core_rise_edges < LINK_CORE_RISE_EDGES) core_seen_edges = 0;
    else if (core_seen_edges < LINK_CORE_SEEN_EDGES) core_seen_edges = core_seen_edges + 1;

    taking = (ddc_fall_edges >= LINK_DDC_FALL_EDGES) && (ddc_rise_edges >= LINK_DDC_RISE_EDGES) &&
             (core_seen_edges >= LINK_CORE_SEEN_EDGES);
    if (taking && !link_taking) link_first_edge = ddc_edge;
    link_taking = taking;

    if (ddc_valid === 1'b1) begin
      link_last_offer = ddc_edge;
      if (taking) link_taken = link_taken + 1;
    end
  end

  // Compares the samples counted since a reset release with those that the
  // link-up time takes. When a sample is offered at every ddc_clk edge from
  // the release on, the count also gives the edge of the first one taken.
  task automatic check_link_up(input string when, input int unsigned release_edge, input int unsigned taken_mark,
                               input logic [31:0] count_before, input logic every_edge);
    logic [31:0] count;
    int          taken;
    int          expected;
    int          seen_edge;
    int          expected_edge;
    read_reg(REG_SAMPLE_COUNT, count);
    taken         = count - count_before;
    expected      = link_taken - taken_mark;
    seen_edge     = link_last_offer - release_edge - taken + 1;
    expected_edge = link_first_edge - release_edge;
    if (every_edge) begin
      if (taken != expected) begin
        fail($sformatf("link-up %s: first sample taken at ddc_clk edge %0d after the release, the link-up time gives edge %0d (%0d samples taken, %0d expected)",
                       when, seen_edge, expected_edge, taken, expected));
      end else begin
        $display("%s: link-up %s, first sample taken at ddc_clk edge %0d after the release, %0d samples taken", test_name, when, seen_edge, taken);
      end
    end else begin
      if (taken != expected) fail($sformatf("link-up %s: %0d samples taken, the link-up time gives %0d", when, taken, expected));
      else $display("%s: link-up %s, %0d samples taken", test_name, when, taken);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  task automatic load_words(input string path, input int count);
    for (int k = 0; k < 256; k++) word_buffer[k] = 33'h1_0000_0000;
    $readmemh(path, word_buffer);
    for (int k = 0; k < count; k++) begin
      if (word_buffer[k][32] !== 1'b0) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, k, count));
        break;
      end
    end
  endtask

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    load_words({case_dir, "/meta.hex"}, 3);
    for (int k = 0; k < 3; k++) case_meta[k] = word_buffer[k][31:0];
    step_count = case_meta[0];
    if (step_count < 1 || step_count > 16) fail($sformatf("case %s has %0d steps", name, step_count));
  endtask

  task automatic load_samples(input int count);
    int loaded;
    driver.load({case_dir, "/samples.hex"}, count, loaded);
    if (loaded < count) fail($sformatf("samples.hex of %s holds %0d samples, expected %0d", case_dir, loaded, count));
  endtask

  task automatic load_step(input int step);
    string dir;
    dir = $sformatf("%s/step%0d", case_dir, step);
    load_words({dir, "/meta.hex"}, 6);
    for (int k = 0; k < 6; k++) step_meta[k] = word_buffer[k][31:0];
    if (step_meta[3][FLAG_METRIC]) begin
      load_words({dir, "/expect_metric.hex"}, 256);
      for (int k = 0; k < 256; k++) expect_metric[k] = word_buffer[k][31:0];
    end
    if (step_meta[3][FLAG_PEAK]) begin
      load_words({dir, "/expect_peak.hex"}, 4);
      for (int k = 0; k < 4; k++) expect_peak[k] = word_buffer[k][31:0];
    end
  endtask

  // Register writes of a file, up to address FFF
  task automatic write_reg_file(input string path);
    logic done;
    for (int k = 0; k < 512; k++) reg_lines[k] = {1'b1, 44'h0};
    $readmemh(path, reg_lines);
    done = 1'b0;
    for (int k = 0; k < 512; k++) begin
      if (reg_lines[k][44] !== 1'b0) break;
      if (reg_lines[k][43:32] == 12'hFFF) begin
        done = 1'b1;
        break;
      end
      write_reg(reg_lines[k][43:32], reg_lines[k][31:0]);
    end
    if (!done) fail($sformatf("%s has no closing line FFF", path));
  endtask

  task automatic load_expect_symbols(input int count);
    for (int k = 0; k < SYMBOL_DEPTH; k++) expect_symbols[k] = 13'h1000;
    $readmemh({case_dir, "/expect_sym.hex"}, expect_symbols);
    for (int k = 0; k < count && k < SYMBOL_DEPTH; k++) begin
      if (expect_symbols[k][12] !== 1'b0) begin
        fail($sformatf("expect_sym.hex holds %0d symbols, expected %0d", k, count));
        break;
      end
    end
  endtask

  task automatic load_data_symbols(input int count);
    for (int k = 0; k < SYMBOL_DEPTH; k++) data_symbols[k] = 5'h10;
    $readmemh({case_dir, "/data.hex"}, data_symbols);
    for (int k = 0; k < count && k < SYMBOL_DEPTH; k++) begin
      if (data_symbols[k][4] !== 1'b0) begin
        fail($sformatf("data.hex holds %0d symbols, expected %0d", k, count));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Search results
  // --------------------------------------------------------------------------
  function automatic int clamp_span(input logic [31:0] raw);
    int span;
    span = raw[5:0];
    if (span < 1) span = 1;
    if (span > 32) span = 32;
    clamp_span = span;
  endfunction

  task automatic read_metric_store();
    for (int k = 0; k < 256; k++) begin
      read_reg(REG_METRIC + 12'(4 * k), metric_seen[k]);
    end
  endtask

  task automatic check_metric_store(input string when);
    int mismatches;
    read_metric_store();
    mismatches = 0;
    for (int k = 0; k < 256; k++) begin
      if (metric_seen[k] !== expect_metric[k]) begin
        mismatches = mismatches + 1;
        fail($sformatf("%s: METRIC[%0d] (bin %0d phase %0d%s) is %h, expected %h", when, k, (k % 128) / 4, k % 4,
                       (k >= 128) ? " running sum" : "", metric_seen[k], expect_metric[k]));
      end
    end
    $display("%s: metric store %0d of 256 words equal to the model", when, 256 - mismatches);
  endtask

  task automatic check_peak(input string when, input logic seeded);
    logic [31:0] value;
    logic [31:0] info;
    logic [31:0] freq;
    logic [31:0] stamp;
    read_reg(REG_PEAK_VALUE, value);
    read_reg(REG_PEAK_INFO, info);
    read_reg(REG_PEAK_FREQ, freq);
    read_reg(REG_PEAK_STAMP, stamp);
    check_value({when, ": PEAK_VALUE"}, value, expect_peak[0]);
    check_value({when, ": PEAK_INFO"}, info & ~32'h0002_0000, expect_peak[1]);
    check_value({when, ": PEAK_FREQ"}, freq, expect_peak[2]);
    check_value({when, ": PEAK_STAMP"}, stamp, expect_peak[3]);
    check_value({when, ": PEAK_INFO.seeded"}, {31'h0, info[17]}, {31'h0, seeded});
    if (info[4:0] >= search_span) fail($sformatf("%s: peak bin %0d outside the span of %0d", when, info[4:0], search_span));
    $display("%s: peak value %h bin %0d phase %0d detected %b seeded %b freq %h stamp %0d",
             when, value, info[4:0], info[9:8], info[16], info[17], freq, stamp);
  endtask

  // Passes and cycles of the last completed search
  task automatic check_search_figures(input string when, output logic [31:0] cycles, output logic [31:0] passes);
    int expected_passes;
    read_reg(REG_SEARCH_CYCLES, cycles);
    read_reg(REG_SEARCH_PASSES, passes);
    expected_passes = (search_span + LANES - 1) / LANES;
    check_value({when, ": SEARCH_PASSES"}, passes, expected_passes);
    if (cycles > 4096 * expected_passes + 256 || cycles < 4096 * expected_passes) begin
      fail($sformatf("%s: SEARCH_CYCLES %0d outside %0d to %0d", when, cycles, 4096 * expected_passes, 4096 * expected_passes + 256));
    end
  endtask

  // --------------------------------------------------------------------------
  // Default step: registers, samples, search, checks
  // --------------------------------------------------------------------------
  task automatic step_registers(input int step);
    load_step(step);
    write_reg_file($sformatf("%s/step%0d/regs.hex", case_dir, step));
    search_span = clamp_span(shadow[6]);
  endtask

  task automatic step_mid_registers(input int step);
    logic seen;
    if (step_meta[3][FLAG_MID_REGS]) begin
      poll_status(SEARCH_BUSY, 1'b1, 20000, seen);
      write_reg_file($sformatf("%s/step%0d/mid_regs.hex", case_dir, step));
    end
  endtask

  task automatic step_results(input int step, input logic check_status_exact);
    string when;
    logic seen;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] passes;
    when = $sformatf("%s step %0d", case_dir, step);
    poll_search_count(step_meta[5][15:0], 4096 * 9 + 20000, seen);
    if (step_meta[3][FLAG_METRIC] && !step_meta[3][FLAG_PEAK]) begin
      check_metric_store(when);
    end
    read_status(status);
    if (step_meta[3][FLAG_PEAK]) begin
      if (!status[PEAK_DONE]) fail($sformatf("%s: STATUS.PEAK_DONE clear after the search (STATUS %h)", when, status));
      check_peak(when, step_meta[3][FLAG_SEED]);
      if (step_meta[3][FLAG_METRIC]) check_metric_store(when);
    end else if (status[PEAK_DONE]) begin
      fail($sformatf("%s: STATUS.PEAK_DONE set by a search that completes no sum (STATUS %h)", when, status));
    end
    check_reg(REG_SAMPLE_COUNT, step_meta[4]);
    check_search_figures(when, cycles, passes);
    if (check_status_exact) begin
      read_status(status);
      check_value({when, ": STATUS after the search"}, status, step_meta[3][FLAG_PEAK] ? 32'h8 : 32'h0);
      check_reg(REG_SKIPPED_CAPTURES, 32'h0);
    end
    write_reg(REG_STATUS, 32'h1 << PEAK_DONE);
    read_status(status);
    if (status[PEAK_DONE]) fail($sformatf("%s: STATUS.PEAK_DONE not cleared by writing 1 (STATUS %h)", when, status));
  endtask

  task automatic run_step(input int step, input logic check_status_exact);
    step_registers(step);
    driver.send(step_meta[0], step_meta[1], step_meta[2]);
    step_mid_registers(step);
    step_results(step, check_status_exact);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // Accepted within 4 axi_aclk cycles of the release
  function automatic void check_first_access(input string what, input int unsigned release_edge, input int unsigned accept_edge);
    int edges;
    edges = accept_edge - release_edge + 1;
    if (edges > 4) fail($sformatf("%s accepted at the %0d-th axi_aclk edge after the release, at most 4 allowed", what, edges));
    else $display("%s: first access accepted at edge %0d after the release", test_name, edges);
  endfunction

  task automatic check_settings(input string when);
    for (int k = 1; k < REG_WORDS; k++) begin
      if (rw_mask(k) != 0) check_reg(12'(4 * k), shadow[k]);
    end
  endtask

  task automatic check_reset_values(input string when, input logic skip_count = 1'b0);
    logic [31:0] data;
    for (int k = 0; k < REG_WORDS; k++) begin
      if (mapped(k) && k != 3 && !(skip_count && k == 23)) begin
        read_reg(12'(4 * k), data);
        if (data !== reset_value(k)) fail($sformatf("%s: %s is %h, reset value %h", when, reg_name(12'(4 * k)), data, reset_value(k)));
      end
      shadow[k] = reset_value(k);
    end
  endtask

  task automatic stop_samples();
    driver.stop_request = 1'b1;
    wait (driver.busy === 1'b0);
    driver.stop_request = 1'b0;
  endtask

  // Reads PEAK_INFO back to back through a search, with DETECT_THRESHOLD
  // unchanged, so every read must give the detected bit of a reported peak.
  // The core takes a read one core_clk cycle later when a write comes with
  // it, so a paired read goes with an ignored write to ID to sample the
  // other core_clk cycle of each axi_aclk period. The offset delays the
  // first read by whole axi_aclk cycles.
  task automatic watch_peak_detected(input logic detected, input logic paired, input int offset, input int cycles);
    logic [31:0] info;
    logic [31:0] status;
    logic [1:0]  response;
    int unsigned start;
    int          reads;
    start = core_cycle;
    reads = 0;
    repeat (offset) @(posedge axi_aclk);
    while (core_cycle - start < cycles) begin
      if (paired) begin
        fork
          master.write(REG_ID, 32'h0, 4'hF, response);
          read_reg(REG_PEAK_INFO, info);
        join
        if (master.aw_edge != master.ar_edge) fail($sformatf("write of ID accepted at edge %0d, PEAK_INFO read at %0d", master.aw_edge, master.ar_edge));
      end else begin
        read_reg(REG_PEAK_INFO, info);
      end
      reads = reads + 1;
      if (info[16] !== detected) fail($sformatf("PEAK_INFO.detected is %b in read %0d of a search, every peak has %b", info[16], reads, detected));
    end
    read_status(status);
    if (!status[PEAK_DONE]) fail($sformatf("no peak within %0d cycles of watching PEAK_INFO (STATUS %h)", cycles, status));
    $display("%s: PEAK_INFO read %0d times in %0d cycles%s", test_name, reads, cycles, paired ? ", each with a write" : "");
  endtask

  // ==========================================================================
  // regs
  // ==========================================================================
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [11:0] address;
    int unsigned release_edge;
    logic        seen;
    logic [11:0] unmapped [0:7];
    logic [11:0] window [0:2];

    watchdog_cycles = 120000;

    // First access, in the first cycle after the release
    release_edge = master.edge_count;
    expect_slverr_read(REG_METRIC, "metric window during the clear");
    check_first_access("metric window read", release_edge, master.ar_edge);
    check_status(32'h1 << CLEAR_BUSY, "during the clear");
    wait_clear_done();
    check_status(32'h0, "after the clear");

    // Reset values and the cleared store
    check_reset_values("after reset");
    for (int k = 0; k < 256; k++) begin
      check_reg(REG_METRIC + 12'(4 * k), 32'h0);
    end

    // Read-back with byte strobes
    for (int k = 1; k < REG_WORDS; k++) begin
      if (rw_mask(k) != 0) begin
        address = 12'(4 * k);
        write_reg(address, 32'hFFFF_FFFF);
        check_reg(address, rw_mask(k));
        expected = rw_mask(k);
        for (int b = 0; b < 4; b++) begin
          write_reg_strobed(address, 32'h0, 4'(1 << b));
          expected[8*b +: 8] = 8'h00;
          check_reg(address, expected);
        end
        write_reg_strobed(address, 32'hA5C3_5A3C, 4'b0101);
        check_reg(address, 32'h00C3_003C & rw_mask(k));
        write_reg_strobed(address, 32'h5A3C_A5C3, 4'b1010);
        check_reg(address, 32'h5AC3_A53C & rw_mask(k));
        write_reg(address, reset_value(k));
        check_reg(address, reset_value(k));
      end
    end

    // Read-only registers and COMMAND
    for (int k = 0; k < REG_WORDS; k++) begin
      if (mapped(k) && rw_mask(k) == 0 && k != 2 && k != 3) begin
        write_reg(12'(4 * k), 32'hFFFF_FFFF);
        check_reg(12'(4 * k), reset_value(k));
      end
    end
    write_reg(REG_COMMAND, 32'h1);
    check_reg(REG_COMMAND, 32'h0);
    check_status(32'h0, "after COMMAND.SUM_RESTART");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    check_status(32'h0, "after writing all ones");

    // Unmapped addresses and the metric window
    unmapped[0] = 12'h03C;
    unmapped[1] = 12'h06C;
    unmapped[2] = 12'h070;
    unmapped[3] = 12'h0FC;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h200;
    unmapped[6] = 12'h3FC;
    unmapped[7] = 12'h080;
    for (int k = 0; k < 8; k++) begin
      expect_slverr_read(unmapped[k], "unmapped");
      expect_slverr_write(unmapped[k], 32'hFFFF_FFFF, "unmapped");
    end
    window[0] = 12'h400;
    window[1] = 12'h5A0;
    window[2] = 12'h7FC;
    for (int k = 0; k < 3; k++) begin
      expect_slverr_write(window[k], 32'hDEAD_BEEF, "metric window");
      check_reg(window[k], 32'h0);
    end
    check_settings("after the refused writes");
    check_status(32'h0, "after the refused writes");

    // Address bits 1 and 0 are ignored
    write_reg(12'h013, 32'h1234_5678);
    check_reg(REG_GRID_START, 32'h1234_5678);
    check_reg(12'h012, 32'h1234_5678);

    // Write and read of one register accepted in the same cycle
    fork
      write_reg(REG_GRID_STEP, 32'h0BAD_CAFE);
      read_reg(REG_GRID_STEP, data);
    join
    if (master.aw_edge != master.ar_edge || master.w_edge != master.ar_edge) begin
      fail($sformatf("write and read not accepted in one cycle (aw %0d w %0d ar %0d)", master.aw_edge, master.w_edge, master.ar_edge));
    end
    check_value("GRID_STEP read in the cycle of its write", data, 32'h0BAD_CAFE);

    // Address and data in either order
    master.write_split(REG_CARRIER_LOCK_THRESHOLD, 32'h8000_0001, 4'hF, 0, 3, response);
    check_value("response of a write with the address first", {30'h0, response}, {30'h0, OKAY});
    shadow[11] = 32'h8000_0001;
    master.write_split(REG_TIMING_LOCK_THRESHOLD, 32'h7FFF_FFFE, 4'hF, 3, 0, response);
    check_value("response of a write with the data first", {30'h0, response}, {30'h0, OKAY});
    shadow[12] = 32'h7FFF_FFFE;
    check_reg(REG_CARRIER_LOCK_THRESHOLD, 32'h8000_0001);
    check_reg(REG_TIMING_LOCK_THRESHOLD, 32'h7FFF_FFFE);

    // Responses held under back-pressure
    master.bready_delay = 4;
    master.rready_delay = 5;
    write_reg(REG_HOLDOFF, 32'h0000_1234);
    check_reg(REG_HOLDOFF, 32'h0000_1234);
    expect_slverr_read(12'h03C, "unmapped, with back-pressure");
    master.bready_delay = 0;
    master.rready_delay = 0;

    // Sticky bits: OVERRUN
    driver.fill_pattern(1024);
    write_reg(REG_CTRL, TRACK_EN);
    driver.send(0, 16, 1);
    wait_core_cycles(100);
    check_status(32'h1 << OVERRUN, "after 16 samples at 40 Msample/s");
    write_reg(REG_STATUS, ~(32'h1 << OVERRUN));
    check_status(32'h1 << OVERRUN, "after writing 1 to the other bits");
    write_reg(REG_STATUS, 32'h1 << OVERRUN);
    check_status(32'h0, "after clearing OVERRUN");
    check_reg(REG_SAMPLE_COUNT, 32'd16);

    // Sticky bits: CAPTURE_ABORT, and a sample at the first edge after the DDC reset
    write_reg(REG_CTRL, CAPTURE_EN);
    driver.send(16, 100, 5);
    ddc_reset_with_offer(6);
    wait_core_cycles(200);
    check_status(32'h1 << CAPTURE_ABORT, "after a DDC reset in a fill");
    check_reg(REG_SAMPLE_COUNT, 32'd116);
    write_reg(REG_STATUS, 32'h1 << CAPTURE_ABORT);
    check_status(32'h0, "after clearing CAPTURE_ABORT");
    write_reg(REG_CTRL, 32'h0);

    // A cleared CAPTURE_EN discards the partial capture, and a full bank
    // waits for SEARCH_EN
    write_reg(REG_GRID_SPAN, 32'd1);
    write_reg(REG_CTRL, CAPTURE_EN);
    driver.fill_pattern(17600);
    driver.send(116, 1000, 1);
    write_reg(REG_CTRL, 32'h0);
    driver.send(1116, 100, 1);
    write_reg(REG_CTRL, CAPTURE_EN);
    driver.send(1216, 4096, 1);
    wait_core_cycles(1000);
    check_status(32'h0, "with a full bank and SEARCH_EN clear");
    check_reg(REG_SEARCH_COUNT, 32'h0);
    write_reg(REG_CTRL, CAPTURE_EN | SEARCH_EN);
    watch_peak_detected(1'b0, 1'b0, 0, 4096 + 600);
    poll_search_count(16'd1, 4096 + 2000, seen);
    check_reg(REG_PEAK_STAMP, 32'd1216);
    read_reg(REG_PEAK_INFO, data);
    check_value("PEAK_INFO bin, detected and seeded with a span of 1", data & 32'h0003_001F, 32'h0);
    check_reg(REG_SEARCH_PASSES, 32'd1);
    check_reg(REG_SKIPPED_CAPTURES, 32'h0);
    check_reg(REG_SAMPLE_COUNT, 32'd5312);
    check_status(32'h1 << PEAK_DONE, "after the search of the kept capture");
    write_reg(REG_STATUS, 32'h1 << PEAK_DONE);

    // Three more searches, each started by the SEARCH_EN write. A read
    // every four or five axi_aclk cycles can miss the few cycles around a
    // peak report, so the four searches differ in pairing and offset.
    for (int search = 1; search < 4; search++) begin
      write_reg(REG_CTRL, CAPTURE_EN);
      driver.send(1216 + 4096 * search, 4096, 1);
      wait_core_cycles(100);
      write_reg(REG_CTRL, CAPTURE_EN | SEARCH_EN);
      watch_peak_detected(1'b0, search >= 2, 2 * (search % 2), 4096 + 600);
      poll_search_count(16'(search + 1), 4096 + 2000, seen);
      check_reg(REG_PEAK_STAMP, 32'(1216 + 4096 * search));
      write_reg(REG_STATUS, 32'h1 << PEAK_DONE);
    end
    write_reg(REG_CTRL, 32'h0);
    write_reg(REG_GRID_SPAN, reset_value(6));

    // AXI reset with a write and a read waiting for their responses
    master.bready_delay = 40;
    master.rready_delay = 40;
    fork
      master.write(REG_HOLDOFF, 32'h0000_BEEF, 4'hF, response);
      master.read(REG_GRID_START, data, read_response);
      begin
        wait_core_cycles(16);
        axi_reset_pulse(6);
        release_edge = master.edge_count;
      end
    join
    master.bready_delay = 0;
    master.rready_delay = 0;
    if (!master.write_aborted) fail($sformatf("write completed with %b across an AXI reset, expected no response", response));
    if (!master.read_aborted) fail($sformatf("read completed with %b across an AXI reset, expected no response", read_response));
    read_reg(REG_HOLDOFF, data);
    check_first_access("read after the AXI reset", release_edge, master.ar_edge);
    if (data !== 32'h0000_BEEF && data !== 32'h0000_1234) fail($sformatf("HOLDOFF is %h after an abandoned write, expected 1234 or beef", data));
    shadow[13] = data;
    check_settings("after the AXI reset");
    check_status(32'h0, "after the AXI reset");

    // Seed request waits for a detected peak
    write_reg(REG_COMMAND, 32'h2);
    check_reg(REG_COMMAND, 32'h0);
    check_status(32'h1 << SEED_PENDING, "after COMMAND.SEED_REQUEST");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    check_status(32'h1 << SEED_PENDING, "after writing all ones");
    check_reg(REG_ID, reset_value(0));
  endtask

  // A sample offered at the first two ddc_clk edges after the release is not taken
  task automatic ddc_reset_with_offer(input int cycles);
    @(negedge ddc_clk);
    ddc_rst_n = 1'b0;
    repeat (cycles) @(negedge ddc_clk);
    ddc_rst_n = 1'b1;
    driver.offer(8'h7F, 8'h81);
    driver.offer(8'h81, 8'h7F);
  endtask
  // Highest sample index that the steps of the case send
  task automatic load_case_samples();
    int needed;
    needed = 0;
    for (int step = 0; step < step_count; step++) begin
      load_step(step);
      if (step_meta[0] + step_meta[1] > needed) needed = step_meta[0] + step_meta[1];
    end
    load_samples(needed);
  endtask

  // ==========================================================================
  // span
  // ==========================================================================
  task automatic run_span();
    int span;
    watchdog_cycles = 200000;
    load_case("span");
    load_case_samples();
    wait_clear_done();
    for (int step = 0; step < step_count; step++) begin
      for (int k = 0; k < 256; k++) metric_before[k] = metric_seen[k];
      run_step(step, 1'b1);
      span = search_span;
      if (step > 0) begin
        for (int k = 0; k < 128; k++) begin
          if (k / 4 >= span) begin
            if (metric_seen[k] !== metric_before[k]) fail($sformatf("step %0d: METRIC[%0d] of unscored bin %0d changed from %h to %h", step, k, k / 4, metric_before[k], metric_seen[k]));
            if (metric_seen[k + 128] !== metric_before[k + 128]) fail($sformatf("step %0d: METRIC[%0d] of unscored bin %0d changed from %h to %h", step, k + 128, k / 4, metric_before[k + 128], metric_seen[k + 128]));
          end
        end
      end
    end
    check_loop_idle();
  endtask

  // ==========================================================================
  // sum
  // ==========================================================================
  task automatic run_sum();
    watchdog_cycles = 500000;
    load_case("sum");
    load_case_samples();
    wait_clear_done();
    for (int step = 0; step < step_count; step++) begin
      run_step(step, 1'b1);
    end
    check_loop_idle();
  endtask

  // With TRACK_EN clear the loop takes no sample and holds its reset state
  task automatic check_loop_idle();
    if (symbols.count != 0) fail($sformatf("%0d soft symbols with CTRL.TRACK_EN clear", symbols.count));
    if (sym_carrier_lock !== 1'b0 || sym_timing_lock !== 1'b0) fail("lock flags high with CTRL.TRACK_EN clear");
    check_reg(REG_TRACK_FREQ, 32'h0);
    check_reg(REG_TRACK_RATE, 32'h0);
  endtask

  // ==========================================================================
  // overrun
  // ==========================================================================
  task automatic run_overrun();
    logic [31:0] status;
    logic [31:0] skipped;
    watchdog_cycles = 200000;
    load_case("overrun");
    load_case_samples();
    wait_clear_done();

    step_registers(0);
    fork
      driver.send(step_meta[0], step_meta[1], step_meta[2]);
    join_none

    // OVERRUN comes back while samples come faster than the loop takes
    wait_core_cycles(2000);
    read_status(status);
    if (!status[OVERRUN]) fail($sformatf("OVERRUN clear at 40 Msample/s with tracking on (STATUS %h)", status));
    write_reg(REG_STATUS, 32'h1 << OVERRUN);
    wait_core_cycles(100);
    read_status(status);
    if (!status[OVERRUN]) fail($sformatf("OVERRUN not set again by later samples (STATUS %h)", status));

    step_results(0, 1'b0);
    wait (driver.busy === 1'b0);
    read_status(status);
    if (status[CAPTURE_ABORT] || status[SEARCH_DISCARD]) fail($sformatf("abort flags set in a run without a DDC reset (STATUS %h)", status));
    if (!status[OVERRUN]) fail($sformatf("OVERRUN clear after the stream (STATUS %h)", status));
    write_reg(REG_STATUS, 32'h1 << OVERRUN);
    read_status(status);
    if (status[OVERRUN]) fail($sformatf("OVERRUN not cleared once the stream stopped (STATUS %h)", status));
    read_reg(REG_SKIPPED_CAPTURES, skipped);
    $display("overrun: SKIPPED_CAPTURES %0d", skipped);
    check_value("SKIPPED_CAPTURES after one wait of a full bank", skipped, 32'd1);

    for (int step = 1; step < step_count; step++) begin
      step_registers(step);
      if (step_meta[1] > 0) driver.send(step_meta[0], step_meta[1], step_meta[2]);
      step_mid_registers(step);
      step_results(step, 1'b0);
    end
  endtask

  // ==========================================================================
  // core_reset
  // ==========================================================================
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [1:0]  id_response;
    logic [31:0] id_data;
    int unsigned release_edge;
    logic        seen;
    int          symbol_mark;
    int          sent_at_release;
    int unsigned link_release;
    int unsigned link_mark;
    int          carrier_changes;
    int          timing_changes;

    watchdog_cycles = 300000;
    load_case("core_reset");
    load_case_samples();
    wait_clear_done();

    // Step 0 from the first reset
    run_step(0, 1'b0);

    // Reset in mid-search and mid-track, with a write and a read in flight
    write_reg(REG_CTRL, CAPTURE_EN | SEARCH_EN | TRACK_EN);
    load_step(0);
    fork
      begin
        driver.send(step_meta[0], 4096, 1);
        driver.send(step_meta[0], step_meta[1], 5);
      end
    join_none
    poll_status(SEARCH_BUSY, 1'b1, 20000, seen);
    wait_core_cycles(3000);
    symbol_mark = symbols.count;
    fork
      master.read(REG_METRIC + 12'h014, data, read_response);
      master.write(REG_HOLDOFF, 32'h0000_0777, 4'hF, write_response);
      begin
        wait (s_axi_arvalid === 1'b1);
        reset_pin_point();
        core_rst_n = 1'b0;
      end
    join
    $display("core_reset: in-flight read answered %b, write answered %b", read_response, write_response);
    if (read_response !== SLVERR && read_response !== OKAY) fail($sformatf("in-flight read answered %b", read_response));
    if (write_response !== SLVERR && write_response !== OKAY) fail($sformatf("in-flight write answered %b", write_response));
    wait_core_cycles(4);
    stop_samples();

    // An access started in reset waits for the release
    fork
      master.read(REG_ID, id_data, id_response);
      begin
        wait_core_cycles(20);
        reset_pin_point();
        core_rst_n = 1'b1;
        release_edge = master.edge_count;
      end
    join
    check_value("ID read across the core reset", id_data, reset_value(0));
    check_value("response of the ID read across the core reset", {30'h0, id_response}, {30'h0, OKAY});
    check_first_access("ID read after the core reset", release_edge, master.ar_edge);
    expect_slverr_read(REG_METRIC, "metric window during the clear");
    check_status(32'h1 << CLEAR_BUSY, "during the clear after a core reset");
    check_reset_values("after a core reset in a search");
    wait_clear_done();
    check_status(32'h0, "after the clear");
    for (int k = 0; k < 256; k++) begin
      check_reg(REG_METRIC + 12'(4 * k), 32'h0);
    end

    // Lock windows from reset: with the lowest thresholds both flags rise
    // at the end of the first 256-symbol window, and not before
    write_reg(REG_CARRIER_LOCK_THRESHOLD, 32'h8000_0000);
    write_reg(REG_TIMING_LOCK_THRESHOLD, 32'h8000_0000);
    write_reg(REG_CTRL, TRACK_EN);
    symbol_mark = symbols.count;
    fork
      driver.send(step_meta[0], 2400, 5);
    join_none
    wait (driver.busy === 1'b1);
    while (symbols.count < symbol_mark + 259 && driver.busy === 1'b1) begin
      @(posedge core_clk);
    end
    if (sym_carrier_lock !== 1'b1 || sym_timing_lock !== 1'b1) begin
      fail($sformatf("lock flags carrier %b timing %b after %0d symbols with the lowest thresholds, expected both high",
                     sym_carrier_lock, sym_timing_lock, symbols.count - symbol_mark));
    end
    if (symbols.carrier_rise_symbol - symbol_mark < 255 || symbols.carrier_rise_symbol - symbol_mark > 257) begin
      fail($sformatf("carrier lock rose at symbol %0d after the reset, expected the end of the first window (256)", symbols.carrier_rise_symbol - symbol_mark));
    end
    if (symbols.timing_rise_symbol - symbol_mark < 255 || symbols.timing_rise_symbol - symbol_mark > 257) begin
      fail($sformatf("timing lock rose at symbol %0d after the reset, expected the end of the first window (256)", symbols.timing_rise_symbol - symbol_mark));
    end
    read_status(status);
    check_value("STATUS with both locks", status, 32'h1 << CARRIER_LOCK | 32'h1 << TIMING_LOCK);

    // With the highest thresholds both fall at the end of the next window
    write_reg(REG_CARRIER_LOCK_THRESHOLD, 32'h7FFF_FFFF);
    write_reg(REG_TIMING_LOCK_THRESHOLD, 32'h7FFF_FFFF);
    while (symbols.count < symbol_mark + 518 && driver.busy === 1'b1) begin
      @(posedge core_clk);
    end
    if (sym_carrier_lock !== 1'b0 || sym_timing_lock !== 1'b0) begin
      fail($sformatf("lock flags carrier %b timing %b after the second window with the highest thresholds, expected both low",
                     sym_carrier_lock, sym_timing_lock));
    end
    if (symbols.carrier_fall_symbol - symbols.carrier_rise_symbol != 256) begin
      fail($sformatf("carrier lock fell %0d symbols after it rose, expected one window (256)", symbols.carrier_fall_symbol - symbols.carrier_rise_symbol));
    end
    if (symbols.timing_fall_symbol - symbols.timing_rise_symbol != 256) begin
      fail($sformatf("timing lock fell %0d symbols after it rose, expected one window (256)", symbols.timing_fall_symbol - symbols.timing_rise_symbol));
    end
    check_status(32'h1 << LOCK_LOST, "after the carrier lock fell");
    write_reg(REG_STATUS, 32'h1 << LOCK_LOST);
    check_status(32'h0, "after clearing LOCK_LOST");

    // Short reset in mid-track, with samples going on through it
    reset_pin_point();
    core_rst_n = 1'b0;
    wait_core_cycles(4);
    reset_pin_point();
    core_rst_n = 1'b1;
    release_edge    = master.edge_count;
    link_release    = ddc_edge;
    link_mark       = link_taken;
    sent_at_release = driver.sent;
    write_reg(REG_GRID_STEP, 32'h0000_0055);
    check_first_access("write after a short core reset", release_edge, master.aw_edge);
    check_reg(REG_GRID_STEP, 32'h0000_0055);
    write_reg(REG_GRID_STEP, 32'h0);
    wait_core_cycles(400);
    stop_samples();
    wait_core_cycles(20);
    $display("core_reset: %0d samples offered since the release of a short core reset", driver.sent - sent_at_release);
    check_link_up("after a short core reset in tracking", link_release, link_mark, 32'h0, 1'b0);
    check_reset_values("after a short core reset in tracking", 1'b1);
    wait_clear_done();
    check_status(32'h0, "after the second clear");

    // Core reset with the DDC side up and a sample at every ddc_clk edge
    fork
      driver.send(0, 120, 1);
    join_none
    wait (driver.sent >= 10);
    core_reset_pulse(4);
    link_release = ddc_edge;
    link_mark    = link_taken;
    wait (driver.busy === 1'b0);
    wait_core_cycles(20);
    check_link_up("after a core reset alone", link_release, link_mark, 32'h0, 1'b1);
    wait_clear_done();

    // DDC reset inside a core reset, the core released last
    fork
      driver.send(0, 120, 1);
    join_none
    wait (driver.sent >= 10);
    reset_pin_point();
    core_rst_n = 1'b0;
    ddc_reset_pulse(8);
    wait_core_cycles(2);
    reset_pin_point();
    core_rst_n   = 1'b1;
    link_release = ddc_edge;
    link_mark    = link_taken;
    wait (driver.busy === 1'b0);
    wait_core_cycles(20);
    check_link_up("after a DDC reset inside a core reset", link_release, link_mark, 32'h0, 1'b1);
    wait_clear_done();
    check_status(32'h0, "after the link-up runs");

    // Lock sums across a core reset. With the loop gains at 0 a constant
    // in-phase input gives every carrier term a positive value, and the
    // reset comes at about 150 strobes into a window. After the reset a
    // stream of zeros gives every term 0, so the first window sums to
    // exactly 0, which is not above the threshold of 0.
    driver.fill_constant(8'd100, 8'd0, 1024);
    write_reg(REG_CTRL, TRACK_EN);
    symbol_mark = symbols.count;
    driver.send(0, 600, 5);
    wait_core_cycles(40);
    if (symbols.count - symbol_mark > 200 || symbols.count == symbol_mark) begin
      fail($sformatf("%0d soft symbols from 600 samples, expected part of one window", symbols.count - symbol_mark));
    end
    core_reset_pulse(8);
    wait_clear_done();
    for (int k = 0; k < REG_WORDS; k++) shadow[k] = reset_value(k);

    driver.fill_constant(8'd0, 8'd0, 4096);
    write_reg(REG_CTRL, TRACK_EN);
    symbol_mark     = symbols.count;
    carrier_changes = symbols.carrier_changes;
    timing_changes  = symbols.timing_changes;
    fork
      driver.send(0, 2200, 5);
    join_none
    wait (driver.busy === 1'b1);
    while (symbols.count < symbol_mark + 259 && driver.busy === 1'b1) begin
      @(posedge core_clk);
    end
    if (symbols.count < symbol_mark + 259) fail($sformatf("%0d soft symbols from zeros, expected a whole window", symbols.count - symbol_mark));
    if (sym_carrier_lock !== 1'b0 || sym_timing_lock !== 1'b0 || symbols.carrier_changes != carrier_changes || symbols.timing_changes != timing_changes) begin
      fail($sformatf("lock flags carrier %b timing %b after a window of zeros that followed a core reset, expected both low throughout",
                     sym_carrier_lock, sym_timing_lock));
    end

    // The same sums of 0 are above a threshold of -1
    write_reg(REG_CARRIER_LOCK_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(REG_TIMING_LOCK_THRESHOLD, 32'hFFFF_FFFF);
    while (symbols.count < symbol_mark + 515 && driver.busy === 1'b1) begin
      @(posedge core_clk);
    end
    if (sym_carrier_lock !== 1'b1 || sym_timing_lock !== 1'b1) begin
      fail($sformatf("lock flags carrier %b timing %b after the second window of zeros with a threshold of -1, expected both high",
                     sym_carrier_lock, sym_timing_lock));
    end
    if (symbols.carrier_rise_symbol - symbol_mark < 511 || symbols.carrier_rise_symbol - symbol_mark > 513) begin
      fail($sformatf("carrier lock rose at symbol %0d after the reset, expected the end of the second window (512)", symbols.carrier_rise_symbol - symbol_mark));
    end
    if (symbols.timing_rise_symbol - symbol_mark < 511 || symbols.timing_rise_symbol - symbol_mark > 513) begin
      fail($sformatf("timing lock rose at symbol %0d after the reset, expected the end of the second window (512)", symbols.timing_rise_symbol - symbol_mark));
    end
    stop_samples();
    write_reg(REG_CTRL, 32'h0);
    load_case_samples();

    // Both banks are empty after a core reset, even one that meets a full
    // bank waiting for SEARCH_EN
    core_reset_pulse(8);
    wait_clear_done();
    write_reg(REG_CTRL, CAPTURE_EN);
    driver.send(0, 4100, 1);
    wait_core_cycles(100);
    check_status(32'h0, "with a full bank and SEARCH_EN clear");
    core_reset_pulse(8);
    wait_clear_done();
    write_reg(REG_CTRL, SEARCH_EN);
    wait_core_cycles(300);
    check_status(32'h0, "with SEARCH_EN set after a core reset that met a full bank");
    check_reg(REG_SEARCH_COUNT, 32'h0);
    write_reg(REG_CTRL, 32'h0);

    // Clean reset before step 1, whose model starts from reset
    core_reset_pulse(8);
    wait_clear_done();
    check_reg(REG_SAMPLE_COUNT, 32'h0);

    // Step 1 from reset, against the model
    for (int step = 1; step < step_count; step++) begin
      run_step(step, 1'b0);
    end
  endtask
  // Waits for both lock flags at the port, at most limit symbols
  task automatic wait_lock(input int limit, output logic locked);
    int start;
    start  = symbols.count;
    locked = 1'b0;
    forever begin
      @(posedge core_clk);
      if (sym_carrier_lock === 1'b1 && sym_timing_lock === 1'b1) begin
        locked = 1'b1;
        return;
      end
      if (symbols.count - start > limit) return;
    end
  endtask

  // Hard decisions against the transmitted symbols, up to the phase
  // ambiguity and a symbol offset
  task automatic check_hard_decisions(input int first, input int last, input int data_count, input logic qpsk);
    int best_offset;
    int best_agree;
    int best_rotation;
    int agree;
    int total;
    int rotations;
    rotations = qpsk ? 4 : 2;
    best_agree    = -1;
    best_offset   = 0;
    best_rotation = 0;
    for (int offset = -64; offset <= 64; offset++) begin
      for (int rotation = 0; rotation < rotations; rotation++) begin
        agree = 0;
        for (int k = first; k < first + 256 && k < last; k++) begin
          if (k + offset >= 0 && k + offset < data_count && decision_matches(symbols.symbols[k], data_symbols[k + offset][1:0], rotation, qpsk)) begin
            agree = agree + 1;
          end
        end
        if (agree > best_agree) begin
          best_agree    = agree;
          best_offset   = offset;
          best_rotation = rotation;
        end
      end
    end
    agree = 0;
    total = 0;
    for (int k = first; k < last; k++) begin
      if (k + best_offset >= 0 && k + best_offset < data_count) begin
        total = total + 1;
        if (decision_matches(symbols.symbols[k], data_symbols[k + best_offset][1:0], best_rotation, qpsk)) agree = agree + 1;
      end
    end
    $display("%s: hard decisions agree on %0d of %0d symbols after lock (offset %0d, rotation %0d)",
             test_name, agree, total, best_offset, best_rotation);
    if (total < 256) fail($sformatf("only %0d symbols after lock to compare", total));
    else if (agree * 100 < total * 99) fail($sformatf("hard decisions agree on %0d of %0d symbols, at least 99%% expected", agree, total));
  endtask

  // The data bit is 1 for +1; rotation k turns the constellation by k * 90 degrees
  function automatic logic decision_matches(input logic [11:0] symbol, input logic [1:0] data, input int rotation, input logic qpsk);
    logic bit_i;
    logic bit_q;
    logic [1:0] turned;
    bit_i = !symbol[11];
    bit_q = !symbol[5];
    if (!qpsk) begin
      decision_matches = (rotation == 0) ? (bit_i == data[0]) : (bit_i != data[0]);
    end else begin
      case (rotation)
        0:       turned = {bit_q, bit_i};
        1:       turned = {bit_i, !bit_q};
        2:       turned = {!bit_q, !bit_i};
        default: turned = {!bit_i, bit_q};
      endcase
      decision_matches = (turned == data);
    end
  endfunction

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic run_workload();
    logic        seen;
    logic        locked;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] passes;
    int          seed_symbol;
    int          lock_symbol;

    watchdog_cycles = 600000;
    load_case("workload");
    load_case_samples();
    load_data_symbols(case_meta[1]);
    wait_clear_done();

    step_registers(0);
    fork
      driver.send(step_meta[0], step_meta[1], step_meta[2]);
    join_none

    // First search: the store is read before the second search writes it
    poll_status(PEAK_DONE, 1'b1, 4096 * 24 + 40000, seen);
    seed_symbol = symbols.count;
    check_peak("workload first search", step_meta[3][FLAG_SEED]);
    check_metric_store("workload first search");
    check_search_figures("workload first search", cycles, passes);
    $display("FIGURE search_cycles %0d", cycles);
    $display("FIGURE search_passes %0d", passes);
    write_reg(REG_STATUS, 32'h1 << PEAK_DONE);

    // Seed, then both locks within 2,048 symbols
    poll_status(SEEDED, 1'b1, 2000, seen);
    wait_lock(2048 - (symbols.count - seed_symbol), locked);
    lock_symbol = symbols.count;
    if (!locked) fail($sformatf("lock flags carrier %b timing %b, not both high within 2048 symbols of the seed", sym_carrier_lock, sym_timing_lock));
    else $display("workload: both locks %0d symbols after the seed", lock_symbol - seed_symbol);

    wait (driver.busy === 1'b0);
    wait_core_cycles(400);
    if (sym_carrier_lock !== 1'b1 || sym_timing_lock !== 1'b1) fail($sformatf("lock flags carrier %b timing %b at the end, expected both high", sym_carrier_lock, sym_timing_lock));
    read_status(status);
    if (!status[CARRIER_LOCK] || !status[TIMING_LOCK]) fail($sformatf("STATUS %h at the end, lock bits expected", status));
    if (status[OVERRUN] || status[CAPTURE_ABORT] || status[SEARCH_DISCARD]) fail($sformatf("STATUS %h: error flags set at 8 Msample/s", status));
    if (symbols.min_spacing < 24) fail($sformatf("soft symbols %0d cycles apart at 8 Msample/s", symbols.min_spacing));
    check_reg(REG_SAMPLE_COUNT, step_meta[4]);
    check_hard_decisions(lock_symbol, symbols.count, case_meta[1], shadow[1][3]);
    poll_search_count(step_meta[5][15:0], 4096 * 9 + 4000, seen);
    if (sym_carrier_lock !== 1'b1 || sym_timing_lock !== 1'b1) fail($sformatf("lock flags carrier %b timing %b after the last search, expected both high", sym_carrier_lock, sym_timing_lock));
  endtask

  // ==========================================================================
  // track_exact
  // ==========================================================================
  task automatic run_track_exact();
    logic        seen;
    logic [31:0] data;
    int          expected_count;
    int          mismatches;
    int          first;
    int          spacing;
    int unsigned wait_start;

    watchdog_cycles = 400000;
    load_case("track_exact");
    load_case_samples();
    expected_count = case_meta[2];
    load_expect_symbols(expected_count);
    load_words({case_dir, "/expect_track.hex"}, 2);
    expect_track[0] = word_buffer[0][31:0];
    expect_track[1] = word_buffer[1][31:0];
    wait_clear_done();

    // Loop state left by earlier traffic must not survive a core reset
    step_registers(0);
    fork
      driver.send(step_meta[0], 1200, step_meta[2]);
    join_none
    wait (driver.sent >= 1000);
    reset_pin_point();
    core_rst_n = 1'b0;
    stop_samples();
    wait_core_cycles(6);
    reset_pin_point();
    core_rst_n = 1'b1;
    wait_core_cycles(4);
    symbols.clear();
    check_reg(REG_TRACK_FREQ, 32'h0);
    check_reg(REG_TRACK_RATE, 32'h0);
    check_reg(REG_SAMPLE_COUNT, 32'h0);
    check_reg(REG_CTRL, 32'h0);
    for (int k = 0; k < REG_WORDS; k++) shadow[k] = reset_value(k);
    wait_clear_done();

    // Samples 0 to 4095, a pause until the seed, then the rest
    step_registers(0);
    first   = step_meta[0];
    spacing = step_meta[2];
    driver.send(first, 4096, spacing);
    poll_status(SEEDED, 1'b1, 4096 * 9 + 20000, seen);
    if (step_meta[3][FLAG_PEAK]) check_peak("track_exact search", step_meta[3][FLAG_SEED]);
    driver.send(first + 4096, step_meta[1] - 4096, spacing);
    wait_start = core_cycle;
    while (symbols.count < expected_count && core_cycle - wait_start < 3000) begin
      @(posedge core_clk);
    end
    wait_core_cycles(300);

    if (symbols.count != expected_count) fail($sformatf("%0d soft symbols, expected %0d", symbols.count, expected_count));
    mismatches = 0;
    for (int k = 0; k < expected_count && k < symbols.count && k < SYMBOL_DEPTH; k++) begin
      if (symbols.symbols[k] !== expect_symbols[k][11:0]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 20) fail($sformatf("soft symbol %0d is i %0d q %0d, expected i %0d q %0d", k,
                                             $signed(symbols.symbols[k][11:6]), $signed(symbols.symbols[k][5:0]),
                                             $signed(expect_symbols[k][11:6]), $signed(expect_symbols[k][5:0])));
      end
    end
    if (mismatches > 20) fail($sformatf("%0d soft symbols differ from the model in all", mismatches));
    $display("track_exact: %0d of %0d soft symbols equal to the model", expected_count - mismatches, expected_count);
    check_reg(REG_TRACK_FREQ, expect_track[0]);
    check_reg(REG_TRACK_RATE, expect_track[1]);
    check_reg(REG_SAMPLE_COUNT, step_meta[4]);
    poll_search_count(step_meta[5][15:0], 4096 * 20, seen);
  endtask

  // ==========================================================================
  // axi_reset
  // ==========================================================================
  task automatic run_axi_reset();
    logic        seen;
    logic        locked;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int unsigned release_edge;
    int          carrier_changes;
    int          timing_changes;
    int          symbol_mark;

    watchdog_cycles = 400000;
    load_case("workload");
    load_case_samples();
    wait_clear_done();
    step_registers(0);
    fork
      driver.send(step_meta[0], step_meta[1], step_meta[2]);
    join_none

    // In mid-search, with a write and a read waiting for their responses
    poll_status(SEARCH_BUSY, 1'b1, 60000, seen);
    wait_core_cycles(5000);
    master.bready_delay = 30;
    master.rready_delay = 30;
    fork
      master.write(REG_CARRIER_LOCK_THRESHOLD, shadow[11], 4'hF, write_response);
      master.read(REG_GRID_SPAN, data, read_response);
      begin
        wait_core_cycles(12);
        axi_reset_pulse(5);
        release_edge = master.edge_count;
      end
    join
    master.bready_delay = 0;
    master.rready_delay = 0;
    if (!master.write_aborted) fail($sformatf("write completed with %b across an AXI reset, expected no response", write_response));
    if (!master.read_aborted) fail($sformatf("read completed with %b across an AXI reset, expected no response", read_response));
    read_status(status);
    check_first_access("STATUS read after the AXI reset", release_edge, master.ar_edge);
    if (!status[SEARCH_BUSY]) fail($sformatf("search not running after an AXI reset in mid-search (STATUS %h)", status));
    check_settings("after an AXI reset in mid-search");

    // The search ran on
    poll_status(PEAK_DONE, 1'b1, 4096 * 10, seen);
    check_peak("search across an AXI reset", step_meta[3][FLAG_SEED]);
    check_metric_store("search across an AXI reset");
    write_reg(REG_STATUS, 32'h1 << PEAK_DONE);

    // In mid-track, once locked
    poll_status(SEEDED, 1'b1, 2000, seen);
    wait_lock(2048, locked);
    if (!locked) fail("no lock within 2048 symbols of the seed");
    wait_core_cycles(500);
    carrier_changes = symbols.carrier_changes;
    timing_changes  = symbols.timing_changes;
    symbol_mark     = symbols.count;
    fork
      master.read(REG_STATUS, data, read_response);
      begin
        wait (s_axi_arvalid === 1'b1);
        axi_reset_pulse(8);
        release_edge = master.edge_count;
      end
    join
    if (!master.read_aborted && read_response !== OKAY) fail($sformatf("STATUS read before an AXI reset answered %b", read_response));
    write_reg(REG_SOFT_SHIFT, shadow[14]);
    check_first_access("write after the AXI reset", release_edge, master.aw_edge);
    wait_core_cycles(200);
    if (symbols.carrier_changes != carrier_changes || symbols.timing_changes != timing_changes) begin
      fail("lock flags changed across an AXI reset");
    end
    if (sym_carrier_lock !== 1'b1 || sym_timing_lock !== 1'b1) fail($sformatf("lock flags carrier %b timing %b after an AXI reset", sym_carrier_lock, sym_timing_lock));
    if (symbols.count - symbol_mark < 4) fail($sformatf("%0d soft symbols across an AXI reset", symbols.count - symbol_mark));
    read_status(status);
    if (!status[CARRIER_LOCK] || !status[TIMING_LOCK]) fail($sformatf("STATUS %h after an AXI reset in tracking, lock bits expected", status));
    check_settings("after an AXI reset in tracking");
    stop_samples();
  endtask

  // ==========================================================================
  // ddc_reset
  // ==========================================================================
  task automatic run_ddc_reset();
    logic        seen;
    logic [31:0] status;
    logic [31:0] count;
    int unsigned link_release;
    int unsigned link_mark;

    watchdog_cycles = 400000;
    load_case("ddc_reset");
    load_case_samples();
    wait_clear_done();

    // Reset in a fill, with a sample at the first edge after the release
    step_registers(0);
    driver.send(step_meta[0], step_meta[1], step_meta[2]);
    wait_core_cycles(20);
    ddc_reset_with_offer(6);
    wait_core_cycles(100);
    read_status(status);
    if (!status[CAPTURE_ABORT]) fail($sformatf("CAPTURE_ABORT clear after a DDC reset in a fill (STATUS %h)", status));
    if (status[SEARCH_DISCARD]) fail($sformatf("SEARCH_DISCARD set with no search running (STATUS %h)", status));
    check_reg(REG_SAMPLE_COUNT, step_meta[4]);

    // After a long reset the link handshake is already done at the
    // release, so only the two-edge release of the internal reset keeps
    // the offered samples out
    ddc_reset_with_offer(24);
    wait_core_cycles(100);
    check_reg(REG_SAMPLE_COUNT, step_meta[4]);
    write_reg(REG_STATUS, 32'h1 << CAPTURE_ABORT);
    check_status(32'h0, "after clearing CAPTURE_ABORT");
    wait_core_cycles(100);

    // Next capture aligned to a multiple of 4
    run_step(1, 1'b0);

    // Reset in mid-search and mid-track
    step_registers(2);
    write_reg(REG_CTRL, shadow[1] | TRACK_EN);
    driver.send(step_meta[0], step_meta[1], step_meta[2]);
    poll_status(SEARCH_BUSY, 1'b1, 20000, seen);
    wait_core_cycles(3000);
    ddc_reset_pulse(6);
    poll_status(SEARCH_BUSY, 1'b0, 6000, seen);
    read_status(status);
    if (!status[SEARCH_DISCARD]) fail($sformatf("SEARCH_DISCARD clear after a DDC reset in a search (STATUS %h)", status));
    if (status[CAPTURE_ABORT]) fail($sformatf("CAPTURE_ABORT set with no fill in progress (STATUS %h)", status));
    if (status[PEAK_DONE]) fail($sformatf("abandoned search reported a peak (STATUS %h)", status));
    wait_core_cycles(100);
    write_reg(REG_CTRL, shadow[1] & ~TRACK_EN);
    write_reg(REG_STATUS, STICKY_BITS);
    poll_search_count(step_meta[5][15:0], 1000, seen);
    check_reg(REG_SAMPLE_COUNT, step_meta[4]);

    // A new running sum after the gap
    for (int step = 3; step < step_count; step++) begin
      run_step(step, 1'b0);
    end

    // Link-up after a DDC reset of the shortest length and a long one, with
    // a sample at every ddc_clk edge from inside the reset on
    write_reg(REG_CTRL, 32'h0);
    ddc_link_up_run(4);
    ddc_link_up_run(24);

    // Core reset inside a DDC reset, the DDC side released last
    @(negedge ddc_clk);
    ddc_rst_n = 1'b0;
    wait_core_cycles(10);
    core_reset_pulse(8);
    wait_core_cycles(40);
    fork
      driver.send(0, 60, 1);
    join_none
    wait (driver.sent >= 4);
    @(negedge ddc_clk);
    ddc_rst_n    = 1'b1;
    link_release = ddc_edge;
    link_mark    = link_taken;
    wait (driver.busy === 1'b0);
    wait_core_cycles(20);
    check_link_up("after a core reset inside a DDC reset", link_release, link_mark, 32'h0, 1'b1);
    wait_clear_done();
  endtask

  task automatic ddc_link_up_run(input int cycles);
    logic [31:0] count;
    int unsigned link_release;
    int unsigned link_mark;
    read_reg(REG_SAMPLE_COUNT, count);
    @(negedge ddc_clk);
    ddc_rst_n = 1'b0;
    fork
      driver.send(0, 60, 1);
    join_none
    repeat (cycles) @(negedge ddc_clk);
    ddc_rst_n    = 1'b1;
    link_release = ddc_edge;
    link_mark    = link_taken;
    wait (driver.busy === 1'b0);
    wait_core_cycles(20);
    check_link_up($sformatf("after a DDC reset of %0d cycles", cycles), link_release, link_mark, count, 1'b1);
  endtask

  // ==========================================================================
  // holdoff
  // ==========================================================================
  task automatic run_holdoff();
    logic [31:0] status;
    logic [31:0] info;
    logic        seen;
    int          peaks;
    logic        seeded [0:7];
    logic        locked [0:7];
    logic [5:0]  expected_seeded;

    // Peaks 0 to 5 seed as yes, no, yes, no, yes, no
    expected_seeded = 6'b010101;
    watchdog_cycles = 600000;
    load_case("holdoff");
    load_case_samples();
    wait_clear_done();
    peaks = 0;
    for (int step = 0; step < step_count; step++) begin
      step_registers(step);
      if (step == 1) begin
        read_status(status);
        if (!status[SEED_PENDING]) fail($sformatf("SEED_PENDING clear after COMMAND.SEED_REQUEST (STATUS %h)", status));
      end
      fork
        driver.send(step_meta[0], step_meta[1], step_meta[2]);
      join_none
      wait_core_cycles(20);
      while (driver.busy === 1'b1) begin
        read_status(status);
        if (status[PEAK_DONE]) begin
          read_reg(REG_PEAK_INFO, info);
          write_reg(REG_STATUS, 32'h1 << PEAK_DONE);
          if (peaks < 8) begin
            seeded[peaks] = info[17];
            locked[peaks] = status[CARRIER_LOCK];
          end
          $display("holdoff step %0d: peak %0d bin %0d detected %b seeded %b, carrier lock %b", step, peaks, info[4:0], info[16], info[17], status[CARRIER_LOCK]);
          if (!info[16]) fail($sformatf("peak %0d not detected", peaks));
          peaks = peaks + 1;
        end
        wait_core_cycles(256);
      end
      read_status(status);
      if (status[PEAK_DONE]) fail($sformatf("a peak reported less than 256 samples before the end of step %0d", step));
      check_reg(REG_SAMPLE_COUNT, step_meta[4]);
      poll_search_count(step_meta[5][15:0], 4096 * 9 + 4000, seen);
    end
    if (peaks != 6) fail($sformatf("%0d peaks reported, expected 6", peaks));
    for (int k = 0; k < 6 && k < peaks; k++) begin
      if (seeded[k] !== expected_seeded[k]) fail($sformatf("peak %0d seeded %b, expected %b", k, seeded[k], expected_seeded[k]));
    end
    if (peaks > 4 && locked[4] !== 1'b1) fail("carrier lock low at the requested seed of peak 4, expected a locked loop");
    read_status(status);
    if (status[SEED_PENDING]) fail($sformatf("SEED_PENDING still set after the requested seed (STATUS %h)", status));
  endtask

  // --------------------------------------------------------------------------
  // Watchdog and verdict
  // --------------------------------------------------------------------------
  initial begin : watchdog
    wait (core_cycle > 0);
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int total;
    @(negedge core_clk);
    total = error_count + protocol_errors + symbol_errors + master.timeout_count;
    $display("%s: %0d bench errors, %0d protocol errors, %0d symbol-port errors, %0d AXI time-outs, %0d writes and %0d reads checked",
             test_name, error_count, protocol_errors, symbol_errors, master.timeout_count, protocol_writes, protocol_reads);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    initial_reset();
    case (test_name)
      "workload":    run_workload();
      "track_exact": run_track_exact();
      "span":        run_span();
      "sum":         run_sum();
      "core_reset":  run_core_reset();
      "axi_reset":   run_axi_reset();
      "ddc_reset":   run_ddc_reset();
      "overrun":     run_overrun();
      "holdoff":     run_holdoff();
      "regs":        run_regs();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
