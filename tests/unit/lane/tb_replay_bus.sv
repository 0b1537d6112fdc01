// ============================================================================
// tb_replay_bus.sv : unit testbench of the replay broadcast
// ============================================================================
module tb_replay_bus;

  localparam int LANES = 4;
  localparam int SAMPLES = 4096;
  localparam int LATENCY = 4;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  pass_start = 1'b0;
  logic                  replay_bank = 1'b0;
  logic                  rd_en;
  logic [10:0]           rd_addr;
  logic [7:0][31:0]      ram_dout;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_first;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0][7:0] lane_i;
  logic [LANES-1:0][7:0] lane_q;

  replay_bus #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pass_start  (pass_start),
    .replay_bank (replay_bank),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .ram_dout    (ram_dout),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_i      (lane_i),
    .lane_q      (lane_q)
  );

  always #5 clk = ~clk;

  // Capture banks: request register, macro, read register
  logic [31:0] memory [8][512];
  logic        pin_en = 1'b0;
  logic [10:0] pin_addr;
  logic        macro_en = 1'b0;
  logic [10:0] macro_addr;
  logic [2:0]  macro_ram;

  initial begin
    for (int r = 0; r < 8; r++) begin
      ram_dout[r] = $urandom;
      for (int a = 0; a < 512; a++) begin
        memory[r][a] = $urandom;
      end
    end
  end

  always @(posedge clk) begin
    pin_en     <= rd_en;
    pin_addr   <= rd_addr;
    macro_en   <= pin_en;
    macro_addr <= pin_addr;
    macro_ram  <= {replay_bank, pin_addr[10:9]};
    if (macro_en) begin
      ram_dout[macro_ram] <= memory[macro_ram][macro_addr[8:0]];
    end
  end

  // Expected stream at every lane
  int          cycle = 0;
  int          pass_cycle [2];
  logic        pass_bank [2];
  int          errors = 0;
  int          samples_seen = 0;
  int          reads_seen = 0;
  int          passes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [15:0] stored_sample(input logic bank, input int n);
    logic [31:0] w;
    w = memory[{bank, 2'(n / 1024)}][(n / 2) % 512];
    return (n % 2 == 1) ? w[31:16] : w[15:0];
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        logic want_valid;
        logic want_first;
        logic want_last;
        int   n;
        int   p;
        want_valid = 1'b0;
        want_first = 1'b0;
        want_last  = 1'b0;
        n = -1;
        p = 0;
        for (int k = 0; k < passes && k < 2; k++) begin
          int offset;
          offset = cycle - pass_cycle[k] - LATENCY - l;
          if (offset >= 0 && offset < SAMPLES) begin
            n = offset;
            p = k;
          end
        end
        if (n >= 0) begin
          want_valid = 1'b1;
          want_first = (n == 0);
          want_last  = (n == SAMPLES - 1);
        end
        if (lane_valid[l] !== want_valid || lane_first[l] !== want_first || lane_last[l] !== want_last) begin
          errors++;
          if (errors < 10) begin
            $error("lane %0d cycle %0d: tags %b%b%b, expected %b%b%b", l, cycle,
                   lane_valid[l], lane_first[l], lane_last[l], want_valid, want_first, want_last);
          end
        end else if (n >= 0) begin
          logic [15:0] want;
          want = stored_sample(pass_bank[p], n);
          samples_seen++;
          if ({lane_q[l], lane_i[l]} !== want) begin
            errors++;
            if (errors < 10) begin
              $error("lane %0d sample %0d: got %04h, expected %04h", l, n, {lane_q[l], lane_i[l]}, want);
            end
          end
        end
      end
    end
  end

  // Read addresses: word w of a pass in cycle 2w
  always @(negedge clk) begin
    if (pass_start === 1'b1) begin
      pass_cycle[passes] = cycle;
      pass_bank[passes]  = replay_bank;
      passes++;
    end
    if (rst_n) begin
      logic want_en;
      int   want_addr;
      want_en = 1'b0;
      want_addr = 0;
      for (int k = 0; k < passes && k < 2; k++) begin
        int offset;
        offset = cycle - pass_cycle[k];
        if (offset >= 0 && offset < SAMPLES && offset % 2 == 0) begin
          want_en = 1'b1;
          want_addr = offset / 2;
        end
      end
      if (rd_en !== want_en || (want_en && rd_addr !== 11'(want_addr))) begin
        errors++;
        if (errors < 10) begin
          $error("cycle %0d: read %b %0d, expected %b %0d", cycle, rd_en, rd_addr, want_en, want_addr);
        end
      end
      if (rd_en === 1'b1) begin
        reads_seen++;
      end
    end
  end

  // Inputs change 1 ns after the clock edge to keep clear of the registers
  task automatic start_pass(input logic bank);
    @(posedge clk);
    #1;
    pass_start  = 1'b1;
    replay_bank = bank;
    @(posedge clk);
    #1;
    pass_start = 1'b0;
  endtask

  // Two passes back to back from bank B, then a gap
  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    start_pass(1'b1);
    repeat (SAMPLES - 2) @(posedge clk);
    start_pass(1'b1);
    repeat (SAMPLES + 40) @(posedge clk);
    if (samples_seen != 2 * SAMPLES * LANES || reads_seen != SAMPLES) begin
      $fatal(1, "%0d samples and %0d reads seen, expected %0d and %0d",
             samples_seen, reads_seen, 2 * SAMPLES * LANES, SAMPLES);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d samples and %0d reads checked", samples_seen, reads_seen);
    $finish;
  end

endmodule
