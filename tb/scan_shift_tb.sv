// ============================================================================
// scan_shift_tb.sv : flushes the eight scan chains of acq
// ============================================================================
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int FUNC_CYCLES = 64;
  localparam int MIN_OVERLAP = 32;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [5:0]        sym_i;
  wire  [5:0]        sym_q;
  wire               sym_valid;
  wire               sym_carrier_lock;
  wire               sym_timing_lock;
  wire               s_axi_awready;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;

  // Shift mode runs every clock pin at 40 ns, so one clock serves all three.
  always #20 clk = ~clk;

  acq u_dut (
    .core_clk         (clk),
    .axi_aclk         (clk),
    .ddc_clk          (clk),
    .core_rst_n       (rst_n),
    .axi_aresetn      (rst_n),
    .ddc_rst_n        (rst_n),
    .ddc_i            (8'd0),
    .ddc_q            (8'd0),
    .ddc_valid        (1'b0),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_valid        (sym_valid),
    .sym_carrier_lock (sym_carrier_lock),
    .sym_timing_lock  (sym_timing_lock),
    .s_axi_awaddr     (12'd0),
    .s_axi_awprot     (3'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_araddr     (12'd0),
    .s_axi_arprot     (3'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  int length [CHAINS];
  int cycles;

  function automatic void read_lengths();
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k])) begin
        $fatal(1, "scan_shift_tb: no +chain%0d=LENGTH given", k);
      end
      if (length[k] < 1) begin
        $fatal(1, "scan_shift_tb: chain %0d has length %0d", k, length[k]);
      end
      if (length[k] > cycles) begin
        cycles = length[k];
      end
    end
    cycles += MARGIN;
  endfunction

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // A 31-bit LFSR with its own seed on each chain, so that two chains that
  // are swapped or joined do not give the same bits.
  bit   pattern  [CHAINS][];
  logic captured [CHAINS][];

  function automatic void make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      bit [30:0] state;
      state = 31'h1234567 + 31'(k) * 31'h0135_79BD;
      pattern[k]  = new[cycles + 1];
      captured[k] = new[cycles + 1];
      for (int n = 0; n <= cycles; n++) begin
        pattern[k][n] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end

      // The last flop must hold a 1 when test_mode falls, so that the gate
      // on scan_out is seen to block it.
      pattern[k][cycles - length[k]] = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------
  // Bit n of scan_out, taken after n rising edges, must equal the bit given
  // to scan_in before edge n - length + 1.
  function automatic bit shifted_by(int k, int delay);
    for (int n = delay; n <= cycles; n++) begin
      if (captured[k][n] !== logic'(pattern[k][n - delay])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int measured_length(int k);
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      if (shifted_by(k, delay)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int first_mismatch(int k);
    for (int n = length[k]; n <= cycles; n++) begin
      if (captured[k][n] !== logic'(pattern[k][n - length[k]])) begin
        return n;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Functional-mode monitor
  // --------------------------------------------------------------------------
  bit functional = 1'b0;
  int functional_errors = 0;

  always @(scan_out) begin
    if (functional && scan_out !== '0) begin
      functional_errors++;
      if (functional_errors <= 4) begin
        $display("scan_shift_tb: scan_out = %b at %0t in functional mode", scan_out, $time);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  int failures = 0;

  initial begin
    read_lengths();
    make_patterns();

    // Shift mode
    // The resets bypass their synchronizers in test mode, so they are held
    // released or every flop with a reset pin would stay cleared.
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end

    for (int n = 1; n <= cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        captured[k][n] = scan_out[k];
        if (n < cycles) begin
          scan_in[k] = pattern[k][n];
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      bit pass;
      pass     = shifted_by(k, length[k]);
      measured = measured_length(k);
      if (pass) begin
        $display("SCAN chain %0d length %0d measured %0d pass", k, length[k], measured);
      end else begin
        failures++;
        if (measured < 0) begin
          $display("SCAN chain %0d length %0d measured none fail (first wrong bit at cycle %0d, scan_out %b)",
                   k, length[k], first_mismatch(k), captured[k][first_mismatch(k)]);
        end else begin
          $display("SCAN chain %0d length %0d measured %0d fail", k, length[k], measured);
        end
      end
    end

    // Functional mode
    // scan_en is taken high again halfway through, because scan_out must not
    // depend on it.
    functional = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    #1;
    if (scan_out !== '0) begin
      functional_errors++;
    end
    for (int n = 0; n < FUNC_CYCLES; n++) begin
      @(negedge clk);
      if (scan_out !== '0) begin
        functional_errors++;
      end
      scan_en = (n >= FUNC_CYCLES / 2);
      scan_in = CHAINS'($urandom);
    end
    functional = 1'b0;

    if (functional_errors == 0) begin
      $display("SCAN functional scan_out low for %0d cycles pass", FUNC_CYCLES);
    end else begin
      failures++;
      $display("SCAN functional scan_out not low in %0d samples fail", functional_errors);
    end

    $display("SCAN done %0d cycles", cycles);
    if (failures > 0) begin
      $error("scan_shift_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
