// ============================================================================
// track_loop_tb.sv : bit-exact unit testbench of track_loop
// ============================================================================
`timescale 1ns / 1ps

module track_loop_tb;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  localparam int MAX_SAMPLES = 16384;

  string       case_dir;
  logic [31:0] config_words [14];
  logic [23:0] samples      [MAX_SAMPLES];
  logic [75:0] peaks        [16];
  logic [11:0] expect_sym   [MAX_SAMPLES];
  logic [131:0] expect_state [MAX_SAMPLES];

  int n_samples;
  int n_peaks;
  int n_symbols;
  int n_processed;
  int n_dropped;
  int n_seeds;
  int n_lock_lost;
  int peak_delay;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        track_en = 1'b0;
  logic        qpsk = 1'b0;
  logic [4:0]  carrier_kp = '0;
  logic [4:0]  carrier_ki = '0;
  logic [4:0]  carrier_kr = '0;
  logic [4:0]  timing_kt = '0;
  logic [31:0] carrier_lock_threshold = '0;
  logic [31:0] timing_lock_threshold = '0;
  logic [15:0] holdoff = '0;
  logic [2:0]  soft_shift = '0;
  logic        seed_request = 1'b0;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic [1:0]  smp_phase = '0;
  logic        peak_valid = 1'b0;
  logic        peak_detect = 1'b0;
  logic [31:0] peak_freq = '0;
  logic [1:0]  peak_phase = '0;
  logic        sym_valid;
  logic [5:0]  sym_i;
  logic [5:0]  sym_q;
  logic        carrier_lock;
  logic        timing_lock;
  logic        ev_overrun;
  logic        ev_seeded;
  logic        ev_lock_lost;
  logic [31:0] track_freq;
  logic [31:0] track_rate;

  always #6.667 clk = ~clk;

  track_loop dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .track_en               (track_en),
    .qpsk                   (qpsk),
    .carrier_kp             (carrier_kp),
    .carrier_ki             (carrier_ki),
    .carrier_kr             (carrier_kr),
    .timing_kt              (timing_kt),
    .carrier_lock_threshold (carrier_lock_threshold),
    .timing_lock_threshold  (timing_lock_threshold),
    .holdoff                (holdoff),
    .soft_shift             (soft_shift),
    .seed_request           (seed_request),
    .smp_valid              (smp_valid),
    .smp_i                  (smp_i),
    .smp_q                  (smp_q),
    .smp_phase              (smp_phase),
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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int symbols = 0;
  int takes = 0;
  int checked_carrier = 0;
  int checked_timing = 0;
  int overruns = 0;
  int seeds = 0;
  int lock_losses = 0;
  logic [15:0] take_history = '0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s", message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      take_history = {take_history[14:0], dut.sample_take};
      if (dut.sample_take) begin
        takes++;
      end
      if (ev_overrun) begin
        overruns++;
      end
      if (ev_lock_lost) begin
        lock_losses++;
      end
      if (ev_seeded) begin
        seeds++;
        seed_request <= 1'b0;
      end

      // Soft symbols
      if (sym_valid) begin
        if (symbols >= n_symbols) begin
          fail($sformatf("symbol %0d beyond the expected %0d", symbols, n_symbols));
        end else if ({sym_i, sym_q} !== expect_sym[symbols]) begin
          fail($sformatf("symbol %0d: got %03h, expected %03h", symbols, {sym_i, sym_q}, expect_sym[symbols]));
        end
        symbols++;
      end

      // Carrier state, 8 cycles after the take
      if (take_history[8]) begin
        logic [131:0] state;
        state = expect_state[checked_carrier];
        if (dut.theta !== state[131:100] || dut.omega !== state[99:68] || dut.alpha !== state[67:36]) begin
          fail($sformatf("sample %0d: theta %08h omega %08h alpha %08h, expected %08h %08h %08h",
                         checked_carrier, dut.theta, dut.omega, dut.alpha,
                         state[131:100], state[99:68], state[67:36]));
        end
        if (dut.hold !== state[19:4] || carrier_lock !== state[1]) begin
          fail($sformatf("sample %0d: hold %0d carrier_lock %0b, expected %0d %0b",
                         checked_carrier, dut.hold, carrier_lock, state[19:4], state[1]));
        end
        if (!state[2] && (dut.tau !== state[35:20] || timing_lock !== state[0])) begin
          fail($sformatf("sample %0d: tau %04h timing_lock %0b, expected %04h %0b",
                         checked_carrier, dut.tau, timing_lock, state[35:20], state[0]));
        end
        checked_carrier++;
      end

      // Timing state of an interpolating sample, 13 cycles after the take
      if (take_history[13]) begin
        logic [131:0] state;
        state = expect_state[checked_timing];
        if (state[2] && (dut.tau !== state[35:20] || timing_lock !== state[0])) begin
          fail($sformatf("sample %0d: tau %04h timing_lock %0b, expected %04h %0b",
                         checked_timing, dut.tau, timing_lock, state[35:20], state[0]));
        end
        checked_timing++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    int next_peak;
    int wait_cycles;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "TRACK FAIL: no +case=FOLDER");
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/peaks.hex"}, peaks);
    $readmemh({case_dir, "/expect_sym.hex"}, expect_sym);
    $readmemh({case_dir, "/expect_state.hex"}, expect_state);
    if ($isunknown(config_words[13])) begin
      $fatal(1, "TRACK FAIL: config.hex is short");
    end
    n_samples   = config_words[0];
    n_peaks     = config_words[1];
    n_symbols   = config_words[2];
    n_processed = config_words[3];
    n_dropped   = config_words[4];
    n_seeds     = config_words[5];
    n_lock_lost = config_words[6];
    qpsk                   = config_words[7][20];
    carrier_kp             = config_words[7][19:15];
    carrier_ki             = config_words[7][14:10];
    carrier_kr             = config_words[7][9:5];
    timing_kt              = config_words[7][4:0];
    carrier_lock_threshold = config_words[8];
    timing_lock_threshold  = config_words[9];
    holdoff                = config_words[10][15:0];
    soft_shift             = config_words[11][2:0];
    peak_delay             = config_words[12];

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    track_en = 1'b1;

    // Reset state of the outputs
    if (sym_valid !== 1'b0 || sym_i !== '0 || sym_q !== '0 || carrier_lock !== 1'b0 || timing_lock !== 1'b0) begin
      fail("outputs not low after reset");
    end

    next_peak = 0;
    for (int k = 0; k < n_samples; k++) begin
      wait_cycles = samples[k][23:16];

      // Peak report while the previous sample is in the loop
      if (k > 0 && next_peak < n_peaks && peaks[next_peak][75:44] == k - 1) begin
        repeat (peak_delay - 1) @(negedge clk);
        peak_valid  = 1'b1;
        peak_detect = peaks[next_peak][40];
        peak_phase  = peaks[next_peak][33:32];
        peak_freq   = peaks[next_peak][31:0];
        if (peaks[next_peak][36]) begin
          seed_request = 1'b1;
        end
        @(negedge clk);
        peak_valid = 1'b0;
        wait_cycles = wait_cycles - peak_delay;
        next_peak++;
      end

      repeat (wait_cycles - 1) @(negedge clk);
      smp_valid = 1'b1;
      smp_i     = samples[k][15:8];
      smp_q     = samples[k][7:0];
      smp_phase = k[1:0];
      @(negedge clk);
      smp_valid = 1'b0;
    end
    repeat (60) @(negedge clk);

    // Totals
    if (symbols != n_symbols) fail($sformatf("%0d symbols, expected %0d", symbols, n_symbols));
    if (takes != n_processed) fail($sformatf("%0d samples processed, expected %0d", takes, n_processed));
    if (checked_carrier != n_processed) fail($sformatf("%0d states checked, expected %0d", checked_carrier, n_processed));
    if (overruns != n_dropped) fail($sformatf("%0d overruns, expected %0d", overruns, n_dropped));
    if (seeds != n_seeds) fail($sformatf("%0d seeds, expected %0d", seeds, n_seeds));
    if (lock_losses != n_lock_lost) fail($sformatf("%0d lock losses, expected %0d", lock_losses, n_lock_lost));
    if (n_symbols == 0 || n_processed == 0) fail("empty case");

    $display("symbols %0d processed %0d dropped %0d seeds %0d lock_lost %0d track_freq %08h track_rate %08h",
             symbols, takes, overruns, seeds, lock_losses, track_freq, track_rate);
    if (errors != 0) begin
      $fatal(1, "TRACK FAIL: %0d mismatches", errors);
    end
    $display("TRACK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "TRACK FAIL: watchdog");
  end

endmodule
