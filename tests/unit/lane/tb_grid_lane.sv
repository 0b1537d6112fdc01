// ============================================================================
// tb_grid_lane.sv : unit testbench of one grid lane
// ============================================================================
module tb_grid_lane;

  localparam int SAMPLES = 4096;
  localparam logic [31:0] CHAIN_PATTERN = 32'hC4A1_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_en = 1'b0;
  logic [31:0] freq = '0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        chain_shift = 1'b0;
  logic [31:0] chain_in = '0;
  logic [31:0] chain_out;

  grid_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lane_en     (lane_en),
    .freq        (freq),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_last    (smp_last),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .chain_shift (chain_shift),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  always #5 clk = ~clk;

  // Stimulus and expected sums
  logic [15:0] samples [SAMPLES];
  logic [31:0] freqs [2];
  logic [31:0] expected [8];
  string       data_dir;
  int          errors = 0;
  int          checked = 0;

  task automatic open_check(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $fclose(fd);
  endtask

  task automatic load_data();
    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = ".";
    end
    open_check({data_dir, "/samples.hex"});
    open_check({data_dir, "/freqs.hex"});
    open_check({data_dir, "/expected.hex"});
    $readmemh({data_dir, "/samples.hex"}, samples);
    $readmemh({data_dir, "/freqs.hex"}, freqs);
    $readmemh({data_dir, "/expected.hex"}, expected);
    if ($isunknown(samples[SAMPLES-1]) || $isunknown(freqs[1]) || $isunknown(expected[7])) begin
      $fatal(1, "stimulus in %s is short", data_dir);
    end
  endtask

  // Inputs change 1 ns after the clock edge to keep clear of the registers
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_cycle();
    next_cycle();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last  = 1'b0;
    smp_i     = 8'($urandom);
    smp_q     = 8'($urandom);
  endtask

  // Replay of one pass, one sample a cycle
  task automatic run_pass(input logic [31:0] pass_freq);
    for (int n = 0; n < SAMPLES; n++) begin
      next_cycle();
      smp_valid = 1'b1;
      smp_first = (n == 0);
      smp_last  = (n == SAMPLES - 1);
      smp_i     = samples[n][7:0];
      smp_q     = samples[n][15:8];
      if (n == 0) begin
        freq = pass_freq;
      end
    end
  endtask

  // Chain read-out, one word a shift; after the lane's four sums come the
  // words shifted in from chain_in
  task automatic read_chain(input int base, input int words);
    for (int k = 0; k < words; k++) begin
      logic [31:0] want;
      next_cycle();
      want = (k < 4) ? expected[base + k] : CHAIN_PATTERN + 32'(k - 4);
      checked++;
      if (chain_out !== want) begin
        errors++;
        $error("chain word %0d: got %08h, expected %08h", k, chain_out, want);
      end
      chain_shift = 1'b1;
      chain_in    = CHAIN_PATTERN + 32'(k);
      next_cycle();
      chain_shift = 1'b0;
    end
  endtask

  initial begin
    load_data();
    repeat (4) idle_cycle();
    rst_n = 1'b1;
    repeat (4) idle_cycle();
    lane_en = 1'b1;
    idle_cycle();

    // Two passes back to back; pass 0 is read out while pass 1 runs
    fork
      begin
        run_pass(freqs[0]);
        run_pass(freqs[1]);
      end
      begin
        repeat (SAMPLES + 60) @(posedge clk);
        read_chain(0, 8);
      end
    join

    // Gate off after the pass, then replay to the gated lane
    repeat (64) idle_cycle();
    lane_en = 1'b0;
    repeat (4) idle_cycle();
    next_cycle();
    smp_valid = 1'b1;
    smp_first = 1'b1;
    next_cycle();
    smp_first = 1'b0;
    smp_last  = 1'b1;
    repeat (40) idle_cycle();
    read_chain(4, 4);

    if (checked != 12) begin
      $fatal(1, "%0d chain words checked, expected 12", checked);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d chain words wrong", errors, checked);
    end
    $display("PASS: %0d chain words match the reference", checked);
    $finish;
  end

endmodule
