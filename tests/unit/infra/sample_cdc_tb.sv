// ============================================================================
// sample_cdc_tb.sv : unit testbench of the sample FIFO across resets
// ============================================================================
`timescale 1ns / 1ps

module sample_cdc_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam int  MAX_SAMPLES = 65536;
  // A sample may be lost when a reset pin falls within this time of it,
  // before or after, because either side can still act on an old view of
  // the other.
  localparam real FLUSH_TIME  = 200.0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic ddc_clk  = 1'b0;
  real  ddc_period;
  real  ddc_phase;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ddc_period = 24.8 + 0.4 * ($urandom_range(1000) / 1000.0);
    ddc_phase  = 25.0 * ($urandom_range(1000) / 1000.0);
    #(ddc_phase);
    forever #(ddc_period / 2.0) ddc_clk = ~ddc_clk;
  end

  // --------------------------------------------------------------------------
  // Resets and design
  // --------------------------------------------------------------------------
  logic        core_rst_pin = 1'b0;
  logic        ddc_rst_pin  = 1'b0;
  logic        core_rst_n;
  logic        ddc_rst_n;
  logic [7:0]  ddc_i = 8'd0;
  logic [7:0]  ddc_q = 8'd0;
  logic        ddc_valid = 1'b0;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [31:0] smp_count;
  logic        ddc_link_up;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ddc_rst (
    .clk       (ddc_clk),
    .rst_in_n  (ddc_rst_pin),
    .test_mode (1'b0),
    .rst_out_n (ddc_rst_n)
  );

  sample_cdc u_dut (
    .ddc_clk     (ddc_clk),
    .ddc_rst_n   (ddc_rst_n),
    .ddc_i       (ddc_i),
    .ddc_q       (ddc_q),
    .ddc_valid   (ddc_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_count   (smp_count),
    .ddc_link_up (ddc_link_up)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int  errors = 0;
  int  outputs = 0;
  int  driven = 0;
  real drive_time [MAX_SAMPLES];
  bit  must_arrive [MAX_SAMPLES];
  bit  forbidden [MAX_SAMPLES];
  bit  arrived [MAX_SAMPLES];
  real reset_times [$];
  real core_release_time = 0.0;
  real ddc_release_time = 0.0;
  int  ddc_edges_since_release = 0;
  bit  long_ddc_reset = 1'b0;
  int  first_sample_checks = 0;
  int  last_seq = -1;
  int  count_expected = 0;
  int  rate_percent;
  bit  burst = 1'b0;
  bit  traffic_done = 1'b0;
  int  ddc_resets = 0;
  int  core_resets = 0;
  int  short_resets = 0;
  int  latency_checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // DDC source
  // --------------------------------------------------------------------------
  // Every sample carries its own sequence number in {I, Q}. The valid is
  // held high around a DDC reset so that the first edge allowed to take a
  // sample always has one.
  initial begin
    if (!$value$plusargs("rate=%d", rate_percent)) begin
      case ($urandom_range(2))
        0:       rate_percent = 100;
        1:       rate_percent = 50;
        default: rate_percent = 20;
      endcase
    end
  end

  always @(posedge ddc_clk) begin
    // Edge bookkeeping
    if (!ddc_rst_pin) begin
      ddc_edges_since_release = 0;
    end else begin
      ddc_edges_since_release++;
    end

    // The sample presented at this edge. The internal reset asserts two
    // edges after the pin, so only its own level and the two edges after
    // the pin's release forbid a sample.
    if (ddc_valid) begin
      int seq;
      seq = int'({ddc_i, ddc_q});
      drive_time[seq] = $realtime;
      if (!ddc_rst_n || (ddc_rst_pin && (ddc_edges_since_release <= 2)) || !core_rst_n) begin
        forbidden[seq] = 1'b1;
      end
      if (u_dut.ddc_up_q && u_dut.core_up_seen && ddc_rst_pin && core_rst_n) begin
        must_arrive[seq] = 1'b1;
      end
      if (ddc_rst_pin && (ddc_edges_since_release == 3) && long_ddc_reset
          && ($realtime - core_release_time > 2000.0)) begin
        must_arrive[seq] = 1'b1;
        first_sample_checks++;
      end
      driven++;
    end

    // Next sample
    #1;
    if (!traffic_done && (driven < MAX_SAMPLES - 1)) begin
      ddc_valid <= burst || !ddc_rst_pin || (ddc_edges_since_release <= 4)
                   || ($urandom_range(99) < rate_percent);
    end else begin
      ddc_valid <= 1'b0;
    end
    {ddc_i, ddc_q} <= driven[15:0];
  end

  // --------------------------------------------------------------------------
  // Core monitor
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_expected = 0;
    end else if (smp_valid) begin
      int  seq;
      real latency;
      seq = int'({smp_i, smp_q});
      outputs++;
      if (!ddc_link_up) begin
        fail("smp_valid while ddc_link_up is low");
      end
      if (smp_count != count_expected) begin
        fail($sformatf("smp_count %0d, expected %0d", smp_count, count_expected));
      end
      count_expected++;
      if (seq <= last_seq) begin
        fail($sformatf("sample %0d after %0d: repeated, stale or out of order", seq, last_seq));
      end
      if (seq >= driven) begin
        fail($sformatf("sample %0d was never driven", seq));
      end else begin
        if (forbidden[seq]) begin
          fail($sformatf("sample %0d was taken while a reset was active", seq));
        end
        latency = ($realtime - CORE_PERIOD) - drive_time[seq];
        if (must_arrive[seq] && (seq == last_seq + 1)
            && ($realtime - core_release_time > 1000.0)
            && ($realtime - ddc_release_time > 1000.0)) begin
          latency_checks++;
          if ((latency < 3.0 * CORE_PERIOD) || (latency > 6.0 * CORE_PERIOD)) begin
            fail($sformatf("sample %0d latency %0.1f ns", seq, latency));
          end
        end
      end
      arrived[seq] = 1'b1;
      last_seq = seq;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic pulse_core_reset(input int cycles);
    #(CORE_PERIOD * ($urandom_range(1000) / 1000.0));
    reset_times.push_back($realtime);
    core_rst_pin = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD * ($urandom_range(900) / 1000.0));
    core_rst_pin = 1'b1;
    core_release_time = $realtime;
    core_resets++;
  endtask

  task automatic pulse_ddc_reset(input int cycles);
    bit link_fell;
    #(25.0 * ($urandom_range(1000) / 1000.0));
    reset_times.push_back($realtime);
    long_ddc_reset = (cycles >= 10);
    ddc_rst_pin = 1'b0;
    link_fell = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge ddc_clk);
        #(ddc_period * ($urandom_range(900) / 1000.0));
        ddc_rst_pin = 1'b1;
        ddc_release_time = $realtime;
      end
      begin
        repeat (200) begin
          @(posedge core_clk);
          if (!ddc_link_up) begin
            link_fell = 1'b1;
          end
        end
      end
    join
    if (!link_fell) begin
      fail($sformatf("a DDC reset of %0d cycles was not seen by the core", cycles));
    end
    ddc_resets++;
  endtask

  task automatic wait_link(input int limit_cycles);
    int waited;
    waited = 0;
    while (!ddc_link_up && (waited < limit_cycles)) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ddc_link_up) begin
      fail("the link did not come back up");
    end
  endtask

  initial begin
    int runs;
    if (!$value$plusargs("resets=%d", runs)) begin
      runs = 40;
    end

    // Power-up
    repeat (10) @(posedge ddc_clk);
    repeat (4) @(posedge core_clk);
    if ($isunknown({smp_valid, ddc_link_up, smp_count})) begin
      fail("outputs unknown in reset");
    end
    #3.1 core_rst_pin = 1'b1;
    #7.7 ddc_rst_pin  = 1'b1;
    core_release_time = $realtime;
    ddc_release_time  = $realtime;
    wait_link(200);
    if ($isunknown({smp_valid, ddc_link_up, smp_count, smp_i, smp_q})) begin
      fail("outputs unknown after reset");
    end

    // Resets in mid-traffic, one side at a time
    repeat (runs) begin
      int cycles;
      bit quick;
      quick = ($urandom_range(3) == 0);
      if (quick) begin
        #(300.0 * ($urandom_range(1000) / 1000.0));
      end else begin
        #(1000.0 + 3000.0 * ($urandom_range(1000) / 1000.0));
      end
      cycles = ($urandom_range(2) == 0) ? 4 : $urandom_range(40, 4);
      if (cycles < 10) begin
        short_resets++;
      end
      if ($urandom_range(1) == 1) begin
        pulse_core_reset(cycles);
      end else begin
        pulse_ddc_reset(cycles);
      end
      wait_link(300);
    end

    // Drain
    #2000.0;
    traffic_done = 1'b1;
    #1000.0;

    // Lost samples
    for (int seq = 0; seq < driven; seq++) begin
      if (must_arrive[seq] && !arrived[seq]) begin
        bit flushed;
        flushed = 1'b0;
        foreach (reset_times[k]) begin
          if ((reset_times[k] >= drive_time[seq] - FLUSH_TIME)
              && (reset_times[k] <= drive_time[seq] + FLUSH_TIME)) begin
            flushed = 1'b1;
          end
        end
        if (!flushed) begin
          fail($sformatf("sample %0d (driven at %0.1f ns) was lost", seq, drive_time[seq]));
        end
      end
    end

    if (outputs < driven / 2) begin
      fail($sformatf("only %0d of %0d samples arrived", outputs, driven));
    end
    if (latency_checks == 0) begin
      fail("no latency was checked");
    end

    $display("FIGURE ddc_period_ns %0.3f", ddc_period);
    $display("FIGURE ddc_phase_ns %0.3f", ddc_phase);
    $display("FIGURE rate_percent %0d", rate_percent);
    $display("FIGURE samples_driven %0d", driven);
    $display("FIGURE samples_arrived %0d", outputs);
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE ddc_resets %0d", ddc_resets);
    $display("FIGURE short_resets %0d", short_resets);
    $display("FIGURE first_sample_checks %0d", first_sample_checks);
    $display("FIGURE latency_checks %0d", latency_checks);
    if (errors == 0) begin
      $display("UNIT PASS sample_cdc");
    end else begin
      $display("UNIT FAIL sample_cdc: %0d errors", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #5ms;
    $display("UNIT FAIL sample_cdc: watchdog");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("sample_cdc: %0d errors", errors);
    end
  end

endmodule
