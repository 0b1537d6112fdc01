// ============================================================================
// search_unit_tb.sv : capture and search units against bench models
// ============================================================================

module search_unit_tb #(
  parameter int LANES = 4
);

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  // The stand-in replay path delivers sample 0 to lane 0 this many cycles
  // after pass_start, and a lane loads its sums 40 cycles after its last
  // sample, the latest that the lane interface allows.
  localparam int REPLAY_DELAY = 4;
  localparam int LOAD_DELAY   = 40;
  localparam int MAX_BINS     = 48;
  localparam int LOG_SIZE     = 1 << 18;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_LARGE  = 1;
  localparam int MODE_SMALL  = 2;
  localparam int MODE_ZERO   = 3;
  localparam int MODE_TIE    = 4;

  // --------------------------------------------------------------------------
  // Clock, reset and counters
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cyc = 0;
  int   errors = 0;
  int   checks = 0;

  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      fail(text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus signals
  // --------------------------------------------------------------------------
  logic        capture_en = 1'b0;
  logic        search_en = 1'b0;
  logic [31:0] grid_start = '0;
  logic [31:0] grid_step = '0;
  logic [5:0]  grid_span = 6'd32;
  logic [4:0]  metric_shift = '0;
  logic [7:0]  captures = 8'd1;
  logic        sum_restart = 1'b0;
  logic [31:0] detect_threshold = '1;
  logic        ddc_link_up = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic [31:0] smp_count = '0;
  int          next_count = 0;
  logic [15:0] sample_log [LOG_SIZE];

  logic        win_req = 1'b0;
  logic [7:0]  win_addr = '0;
  bit          win_lock = 1'b0;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic             bank_ready;
  logic [31:0]      bank_stamp;
  logic             search_take;
  logic             search_release;
  logic             replay_bank;
  logic             replay_rd_en;
  logic [10:0]      replay_rd_addr;
  logic [7:0]       ram_gate_en;
  logic [7:0]       ram_csb;
  logic [7:0]       ram_web;
  logic [7:0][8:0]  ram_addr;
  logic [31:0]      ram_din;
  logic [7:0][31:0] ram_dout;
  logic             ev_skipped;
  logic             ev_capture_abort;

  logic                   pass_start;
  logic [LANES-1:0]       lane_en;
  logic [LANES-1:0][31:0] lane_freq;
  logic                   chain_shift;
  logic [31:0]            chain_out;

  logic        metric_csb;
  logic        metric_web;
  logic [7:0]  metric_addr;
  logic [31:0] metric_din;
  logic [31:0] metric_dout;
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

  capture_ctrl u_capture_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .capture_en       (capture_en),
    .ddc_link_up      (ddc_link_up),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_count        (smp_count),
    .bank_ready       (bank_ready),
    .bank_stamp       (bank_stamp),
    .search_take      (search_take),
    .search_release   (search_release),
    .replay_bank      (replay_bank),
    .replay_rd_en     (replay_rd_en),
    .replay_rd_addr   (replay_rd_addr),
    .ram_gate_en      (ram_gate_en),
    .ram_csb          (ram_csb),
    .ram_web          (ram_web),
    .ram_addr         (ram_addr),
    .ram_din          (ram_din),
    .ev_skipped       (ev_skipped),
    .ev_capture_abort (ev_capture_abort)
  );

  for (genvar column = 0; column < 4; column++) begin : g_bank
    capture_ram bank_a (
      .clk       (clk),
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
      .clk       (clk),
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

  search_ctrl #(
    .LANES        (LANES),
    .REPLAY_DELAY (REPLAY_DELAY)
  ) u_search_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .search_en         (search_en),
    .grid_start        (grid_start),
    .grid_step         (grid_step),
    .grid_span         (grid_span),
    .metric_shift      (metric_shift),
    .captures          (captures),
    .sum_restart       (sum_restart),
    .detect_threshold  (detect_threshold),
    .ddc_link_up       (ddc_link_up),
    .bank_ready        (bank_ready),
    .bank_stamp        (bank_stamp),
    .search_take       (search_take),
    .search_release    (search_release),
    .pass_start        (pass_start),
    .lane_en           (lane_en),
    .lane_freq         (lane_freq),
    .chain_shift       (chain_shift),
    .chain_out         (chain_out),
    .metric_csb        (metric_csb),
    .metric_web        (metric_web),
    .metric_addr       (metric_addr),
    .metric_din        (metric_din),
    .metric_dout       (metric_dout),
    .win_req           (win_req),
    .win_addr          (win_addr),
    .win_ack           (win_ack),
    .win_error         (win_error),
    .win_rdata         (win_rdata),
    .peak_valid        (peak_valid),
    .peak_detect       (peak_detect),
    .peak_value        (peak_value),
    .peak_bin          (peak_bin),
    .peak_phase        (peak_phase),
    .peak_freq         (peak_freq),
    .peak_stamp        (peak_stamp),
    .search_busy       (search_busy),
    .clear_busy        (clear_busy),
    .search_cycles     (search_cycles),
    .search_passes     (search_passes),
    .search_count      (search_count),
    .ev_search_discard (ev_search_discard)
  );

  metric_ram u_metric (
    .clk       (clk),
    .test_mode (test_mode),
    .csb       (metric_csb),
    .web       (metric_web),
    .addr      (metric_addr),
    .din       (metric_din),
    .dout_q    (metric_dout)
  );

  // --------------------------------------------------------------------------
  // Fill model
  // --------------------------------------------------------------------------
  // Cycle model of the capture rules: every sample while enabled, a start
  // on a count that is a multiple of 4, a held full bank, a swap at take.
  bit          fill_active = 1'b0;
  bit          fill_full = 1'b0;
  int          fill_index = 0;
  logic [31:0] fill_stamp = '0;
  bit          model_replay_bank = 1'b1;
  bit          model_replay_busy = 1'b0;
  logic [31:0] replay_stamp = '0;
  bit          expect_skipped = 1'b0;
  bit          expect_abort = 1'b0;
  int          count_skipped = 0;
  int          count_abort = 0;
  int          count_discard = 0;
  logic [31:0] stamp_queue [$];

  always @(posedge clk) begin
    if (rst_n) begin
      bit accept;
      bit start;
      check(bank_ready == fill_full, "bank_ready differs from the fill model");
      check(replay_bank == model_replay_bank, "replay_bank differs from the fill model");
      if (fill_full) begin
        check(bank_stamp == fill_stamp, $sformatf("bank_stamp %0d, model %0d", bank_stamp, fill_stamp));
      end
      check(ev_skipped == expect_skipped, "ev_skipped differs from the fill model");
      check(ev_capture_abort == expect_abort, "ev_capture_abort differs from the fill model");
      if (ev_skipped) count_skipped++;
      if (ev_capture_abort) count_abort++;

      accept = smp_valid && capture_en && ddc_link_up && !fill_full;
      start = accept && !fill_active && (smp_count % 4 == 0);
      expect_skipped = 1'b0;
      expect_abort = fill_active && !ddc_link_up;

      if (accept && (fill_active || start)) begin
        if (start) begin
          fill_index = 0;
          fill_stamp = smp_count;
        end
        if (fill_index == 4095) begin
          fill_full = 1'b1;
          expect_skipped = model_replay_busy && !search_release;
        end
        fill_index++;
      end

      if (!capture_en || !ddc_link_up || fill_full) begin
        fill_active = 1'b0;
      end else if (start) begin
        fill_active = 1'b1;
      end

      if (search_release) begin
        model_replay_busy = 1'b0;
      end
      if (search_take && fill_full) begin
        model_replay_bank = !model_replay_bank;
        fill_full = 1'b0;
        model_replay_busy = 1'b1;
        replay_stamp = fill_stamp;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay stand-in
  // --------------------------------------------------------------------------
  // Reads words 0 to 2047 in the cycles t, t + 2, .. of each pass_start and
  // checks each word against the samples of the replayed capture.
  bit          replay_running = 1'b0;
  logic [11:0] replay_cycle = '0;

  assign replay_rd_en   = pass_start | (replay_running & ~replay_cycle[0]);
  assign replay_rd_addr = pass_start ? 11'd0 : replay_cycle[11:1];

  always @(posedge clk) begin
    if (pass_start) begin
      replay_running <= 1'b1;
      replay_cycle   <= 12'd1;
    end else if (replay_running) begin
      replay_cycle <= replay_cycle + 12'd1;
      if (replay_cycle == 12'd4095) begin
        replay_running <= 1'b0;
      end
    end
  end

  int          read_due [$];
  int          read_slot [$];
  logic [31:0] read_expect [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (replay_rd_en) begin
        logic [31:0] first;
        logic [31:0] word;
        first = replay_stamp + 2 * replay_rd_addr;
        word = {sample_log[(first + 1) % LOG_SIZE], sample_log[first % LOG_SIZE]};
        read_due.push_back(cyc + 3);
        read_slot.push_back(4 * replay_bank + replay_rd_addr[10:9]);
        read_expect.push_back(word);
      end
      while (read_due.size() > 0 && read_due[0] == cyc) begin
        int          slot;
        logic [31:0] word;
        void'(read_due.pop_front());
        slot = read_slot.pop_front();
        word = read_expect.pop_front();
        check(ram_dout[slot] === word,
              $sformatf("replay word in RAM %0d is %h, expected %h", slot, ram_dout[slot], word));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Search model
  // --------------------------------------------------------------------------
  logic [31:0] metric_now [256];
  logic [31:0] metric_after [256];
  logic [31:0] lane_sum [MAX_BINS][4];
  int          sum_mode = MODE_RANDOM;

  bit          model_first = 1'b1;
  bit          model_complete = 1'b0;
  bit          restart_seen = 1'b0;
  bit          link_down_seen = 1'b0;
  int          model_captures = 0;
  logic [31:0] copy_start = '0;
  logic [31:0] copy_step = '0;
  int          copy_span = 1;
  int          copy_shift = 0;
  bit          search_new_sum = 1'b0;
  bit          search_completes = 1'b0;
  bit          search_abandon = 1'b0;
  int          search_pass_count = 0;
  int          search_started = 0;
  int          search_finished = 0;
  int          pass_time [8];
  int          passes_seen = 0;
  int          last_sum_write = 0;
  int          peak_time = 0;
  int          peaks_seen = 0;
  int          peak_bin_expect = 0;
  int          peak_phase_expect = 0;
  logic [31:0] peak_value_expect = '0;
  logic [15:0] count_before = '0;
  bit          store_loose = 1'b0;

  logic [31:0] history_start;
  logic [31:0] history_step;
  logic [5:0]  history_span;
  logic [4:0]  history_shift;
  logic [7:0]  history_captures;

  function automatic int clamp_span(input int span);
    if (span < 1) return 1;
    if (span > 32) return 32;
    return span;
  endfunction

  function automatic logic [31:0] draw_sum(input int mode);
    case (mode)
      MODE_LARGE: return 32'hC000_0000 + ($urandom() & 32'h3FFF_FFFF);
      MODE_SMALL: return $urandom() & 32'h000F_FFFF;
      MODE_ZERO:  return '0;
      default:    return $urandom();
    endcase
  endfunction

  // Settings as they stood in the cycle of the start decision
  always @(posedge clk) begin
    history_start    <= grid_start;
    history_step     <= grid_step;
    history_span     <= grid_span;
    history_shift    <= metric_shift;
    history_captures <= captures;
  end

  task automatic model_take();
    int          span;
    int          shift;
    int          wanted;
    bit          changed;
    logic [31:0] best;
    int          best_addr;

    span = clamp_span(history_span);
    shift = history_shift;
    wanted = (history_captures == 0) ? 1 : history_captures;
    changed = (history_start != copy_start) || (history_step != copy_step)
            || (span != copy_span) || (shift != copy_shift);
    search_new_sum = model_first || model_complete || restart_seen || link_down_seen || changed;
    model_captures = search_new_sum ? 1 : model_captures + 1;
    search_completes = model_captures >= wanted;
    model_first = 1'b0;
    model_complete = 1'b0;
    restart_seen = 1'b0;
    link_down_seen = 1'b0;
    copy_start = history_start;
    copy_step = history_step;
    copy_span = span;
    copy_shift = shift;
    search_pass_count = (span + LANES - 1) / LANES;
    search_abandon = 1'b0;
    passes_seen = 0;
    peaks_seen = 0;
    last_sum_write = 0;
    count_before = search_count;

    for (int b = 0; b < MAX_BINS; b++) begin
      for (int f = 0; f < 4; f++) begin
        lane_sum[b][f] = draw_sum(sum_mode);
      end
    end

    // Equal maxima, the higher address shifted out first
    if (sum_mode == MODE_TIE) begin
      lane_sum[LANES - 1][2] = 32'h0100_0000;
      lane_sum[0][2] = 32'h0100_0000;
      lane_sum[1][1] = 32'h00FF_FFFF;
    end

    for (int a = 0; a < 256; a++) begin
      metric_after[a] = metric_now[a];
    end
    for (int b = 0; b < span; b++) begin
      for (int f = 0; f < 4; f++) begin
        logic [31:0] value;
        logic [32:0] total;
        value = lane_sum[b][f] >> shift;
        total = {1'b0, metric_now[128 + 4 * b + f]} + {1'b0, value};
        metric_after[4 * b + f] = value;
        if (search_new_sum) begin
          metric_after[128 + 4 * b + f] = value;
        end else begin
          metric_after[128 + 4 * b + f] = total[32] ? 32'hFFFF_FFFF : total[31:0];
        end
      end
    end

    best = '0;
    best_addr = -1;
    for (int a = 0; a < 4 * span; a++) begin
      if (best_addr < 0 || metric_after[128 + a] > best) begin
        best = metric_after[128 + a];
        best_addr = a;
      end
    end
    peak_value_expect = best;
    peak_bin_expect = best_addr / 4;
    peak_phase_expect = best_addr % 4;

    if (stamp_queue.size() > 0) begin
      logic [31:0] stamp;
      stamp = stamp_queue.pop_front();
      check(bank_stamp == stamp, $sformatf("capture stamp %0d, expected %0d", bank_stamp, stamp));
    end
    check(bank_stamp % 4 == 0, "capture stamp is not a multiple of 4");
    search_started++;
  endtask

  task automatic model_release();
    if (search_abandon) begin
      check(peaks_seen == 0, "an abandoned search reported a peak");
      check(search_count == count_before, "an abandoned search was counted");
      store_loose = 1'b1;
    end else begin
      int finish;
      int bound;
      finish = search_completes ? peak_time : last_sum_write;
      bound = 4096 * search_pass_count + 256;
      check(peaks_seen == (search_completes ? 1 : 0),
            $sformatf("%0d peaks reported, completes %0d", peaks_seen, search_completes));
      check(passes_seen == search_pass_count,
            $sformatf("%0d passes, expected %0d", passes_seen, search_pass_count));
      check(search_passes == 4'(search_pass_count), "search_passes is wrong");
      check(search_count == count_before + 16'd1, "search_count did not step");
      check(search_cycles == 32'(finish - pass_time[0]),
            $sformatf("search_cycles %0d, measured %0d", search_cycles, finish - pass_time[0]));
      check(search_cycles <= 32'(bound), $sformatf("search_cycles %0d over %0d", search_cycles, bound));
      $display("search %0d: span %0d, %0d passes, %0d cycles (bound %0d), new sum %0d, peak %0d",
               search_finished, copy_span, search_pass_count, search_cycles, bound,
               search_new_sum, search_completes);
      model_complete = search_completes;
      for (int a = 0; a < 256; a++) begin
        metric_now[a] = metric_after[a];
      end
    end
    search_finished++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (search_take) begin
        model_take();
      end
      if (sum_restart) begin
        restart_seen = 1'b1;
      end
      if (!ddc_link_up) begin
        link_down_seen = 1'b1;
      end
      if (ev_search_discard) begin
        count_discard++;
        check(search_busy && !search_abandon, "ev_search_discard outside a running search");
        search_abandon = 1'b1;
      end

      if (pass_start) begin
        check(search_busy, "pass_start while no search runs");
        if (passes_seen > 0) begin
          check(cyc - pass_time[passes_seen - 1] == 4096, "passes are not 4,096 cycles apart");
        end
        if (passes_seen < 8) begin
          pass_time[passes_seen] = cyc;
        end
        passes_seen++;
      end

      if (!metric_csb && !metric_web && metric_addr[7] && search_busy) begin
        last_sum_write = cyc;
      end

      if (peak_valid) begin
        logic [31:0] freq;
        freq = copy_start + 32'(peak_bin_expect) * copy_step;
        peaks_seen++;
        peak_time = cyc;
        check(search_completes && !search_abandon, "peak reported by a search that does not end a sum");
        check(peak_value == peak_value_expect,
              $sformatf("peak value %h, expected %h", peak_value, peak_value_expect));
        check(peak_bin == 5'(peak_bin_expect) && peak_phase == 2'(peak_phase_expect),
              $sformatf("peak cell %0d/%0d, expected %0d/%0d",
                        peak_bin, peak_phase, peak_bin_expect, peak_phase_expect));
        check(peak_freq == freq, $sformatf("peak freq %h, expected %h", peak_freq, freq));
        check(peak_stamp == replay_stamp, "peak stamp is wrong");
        check(peak_detect == (peak_value_expect > detect_threshold), "peak detection is wrong");
      end

      if (search_release) begin
        model_release();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane timing checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      if (!search_busy && !search_release) begin
        check(lane_en == '0, "a lane is enabled while no search runs");
      end
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < passes_seen && k < 8; k++) begin
          int rel;
          int bin;
          bit scored;
          rel = cyc - (pass_time[k] + REPLAY_DELAY + l);
          bin = k * LANES + l;
          scored = bin < copy_span;
          if (scored && rel >= -1 && rel <= 4095 + 64) begin
            check(lane_en[l], $sformatf("lane %0d off in pass %0d at sample %0d", l, k, rel));
          end
          if (scored && rel >= 0 && rel <= 4095) begin
            check(lane_freq[l] == copy_start + 32'(bin) * copy_step,
                  $sformatf("lane %0d frequency wrong in pass %0d at sample %0d", l, k, rel));
          end
          if (!scored && rel >= 100 && rel <= 4095) begin
            check(!lane_en[l], $sformatf("lane %0d on in unscored pass %0d", l, k));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result chain stand-in
  // --------------------------------------------------------------------------
  // Four chain registers a lane, loaded with the pass's sums and shifted
  // east on chain_shift. The last lane's first register drives chain_out.
  logic [31:0] chain_reg [LANES][4];
  int          shift_count = 0;
  int          load_groups = 0;
  int          last_load = 0;
  int          last_sample_out = 0;

  assign chain_out = chain_reg[LANES - 1][0];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < 4; j++) begin
          chain_reg[l][j] <= '0;
        end
      end
    end else begin
      if (chain_shift) begin
        check(cyc > last_load, "chain shift during a load");
        check(cyc - last_sample_out >= 48 + LANES, "chain shift too soon after the pass");
        shift_count++;
        for (int l = 0; l < LANES; l++) begin
          chain_reg[l][0] <= chain_reg[l][1];
          chain_reg[l][1] <= chain_reg[l][2];
          chain_reg[l][2] <= chain_reg[l][3];
          chain_reg[l][3] <= (l == 0) ? 32'd0 : chain_reg[l - 1][0];
        end
      end
      for (int k = 0; k < passes_seen && k < 8; k++) begin
        for (int l = 0; l < LANES; l++) begin
          if (cyc == pass_time[k] + REPLAY_DELAY + l + 4095 + LOAD_DELAY) begin
            if (l == 0) begin
              check(load_groups == 0 || shift_count == 4 * LANES,
                    $sformatf("%0d chain shifts between loads", shift_count));
              shift_count = 0;
              load_groups++;
              last_sample_out = pass_time[k] + REPLAY_DELAY + 4095;
            end
            for (int f = 0; f < 4; f++) begin
              chain_reg[l][f] <= lane_sum[k * LANES + l][f];
            end
            last_load = cyc;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  // Stimulus changes 1 ns after the clock edge, clear of the sampling edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic send_samples(input int count, input int max_gap);
    for (int j = 0; j < count; j++) begin
      int         gap;
      logic [7:0] value_i;
      logic [7:0] value_q;
      gap = $urandom_range(max_gap, 0);
      repeat (gap) begin
        tick();
        smp_valid = 1'b0;
      end
      value_i = 8'($urandom());
      value_q = 8'($urandom());
      tick();
      smp_valid = 1'b1;
      smp_i = value_i;
      smp_q = value_q;
      smp_count = next_count;
      sample_log[next_count % LOG_SIZE] = {value_q, value_i};
      next_count++;
    end
    tick();
    smp_valid = 1'b0;
  endtask

  task automatic win_read(input logic [7:0] address, output logic [31:0] data, output logic error);
    while (win_lock) begin
      tick();
    end
    win_lock = 1'b1;
    win_req = 1'b1;
    win_addr = address;
    do begin
      tick();
    end while (!win_ack);
    data = win_rdata;
    error = win_error;
    win_req = 1'b0;
    tick();
    win_lock = 1'b0;
  endtask

  task automatic check_store(input string label);
    logic [31:0] data;
    logic        error;
    int          wrong;
    wrong = 0;
    for (int a = 0; a < 256; a++) begin
      win_read(8'(a), data, error);
      checks++;
      if (error) begin
        wrong++;
        fail($sformatf("%s: window error at word %0d", label, a));
      end else if (store_loose) begin
        if (data !== metric_after[a] && data !== metric_now[a]) begin
          wrong++;
        end
        metric_now[a] = data;
      end else if (data !== metric_now[a]) begin
        wrong++;
        if (wrong < 5) begin
          fail($sformatf("%s: word %0d is %h, expected %h", label, a, data, metric_now[a]));
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d metric words wrong", label, wrong));
    store_loose = 1'b0;
  endtask

  // Random window reads while a search runs: each word is the one before
  // the search or the one after it
  bit background = 1'b0;

  task automatic background_reads();
    logic [31:0] data;
    logic        error;
    logic [7:0]  address;
    while (background) begin
      address = 8'($urandom());
      win_read(address, data, error);
      check(!error, "window error during a search");
      check(data === metric_now[address] || data === metric_after[address],
            $sformatf("window word %0d is %h during a search", address, data));
      repeat ($urandom_range(30, 0)) tick();
    end
  endtask

  task automatic wait_searches(input int target);
    int guard;
    guard = 0;
    while (search_finished < target) begin
      tick();
      guard++;
      if (guard > 200000) begin
        $fatal(1, "no search end after %0d cycles", guard);
      end
    end
    repeat (2) tick();
  endtask

  // Exactly the samples that fill the bank, so that no partial capture
  // is left behind
  function automatic int samples_to_fill();
    if (fill_active) begin
      return 4096 - fill_index;
    end
    return (4 - next_count % 4) % 4 + 4096;
  endfunction

  task automatic fill_capture(input int max_gap);
    send_samples(samples_to_fill(), max_gap);
  endtask

  task automatic fill_and_search(input int max_gap, input bit with_reads);
    int target;
    target = search_finished + 1;
    fill_capture(max_gap);
    if (with_reads) begin
      background = 1'b1;
      fork
        background_reads();
      join_none
    end
    wait_searches(target);
    background = 1'b0;
    while (win_lock) tick();
  endtask

  task automatic settings(input logic [31:0] start, input logic [31:0] step, input int span,
                          input int shift, input int count, input int mode);
    tick();
    grid_start = start;
    grid_step = step;
    grid_span = 6'(span);
    metric_shift = 5'(shift);
    captures = 8'(count);
    sum_mode = mode;
  endtask

  task automatic pulse_restart();
    tick();
    sum_restart = 1'b1;
    tick();
    sum_restart = 1'b0;
  endtask

  function automatic logic [31:0] next_aligned(input int count);
    return 32'((count + 3) / 4 * 4);
  endfunction

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    logic        error;
    int          skipped_before;
    int          abort_before;

    for (int a = 0; a < 256; a++) begin
      metric_now[a] = '0;
      metric_after[a] = '0;
    end
    detect_threshold = 32'h0080_0000;

    repeat (4) tick();
    rst_n = 1'b1;

    // Metric clear after reset
    tick();
    win_read(8'd17, data, error);
    check(error === 1'b1, "window read during the clear did not answer an error");
    check(clear_busy === 1'b1, "clear_busy low during the clear");
    while (clear_busy) tick();
    check_store("after clear");

    // Aligned first capture, full grid
    $display("case: first capture, span 32");
    settings(32'h1000_0000, 32'h0123_4567, 32, 3, 1, MODE_RANDOM);
    send_samples(2, 1);
    capture_en = 1'b1;
    search_en = 1'b1;
    stamp_queue.push_back(32'd4);
    fill_and_search(2, 1);
    check_store("span 32");

    // Running sum of two captures with saturation
    $display("case: span 5, two captures, saturation");
    settings(32'hF000_0000, 32'h0200_0000, 5, 0, 2, MODE_LARGE);
    fill_and_search(1, 1);
    check_store("span 5 first");
    fill_and_search(1, 1);
    check_store("span 5 second");

    // Tie between equal maxima
    $display("case: tie");
    settings(32'h0, 32'h0100_0000, 13, 0, 1, MODE_TIE);
    sum_mode = MODE_SMALL;
    fill_and_search(2, 0);
    sum_mode = MODE_TIE;
    fill_and_search(2, 0);
    check_store("tie");

    // Single bin
    $display("case: span 1");
    settings(32'h7000_0000, 32'h0100_0000, 1, 4, 1, MODE_RANDOM);
    fill_and_search(3, 0);
    check_store("span 1");

    // Restart and a settings write during searches
    $display("case: restart and settings write");
    settings(32'h2000_0000, 32'h0040_0000, 9, 1, 2, MODE_RANDOM);
    fill_capture(1);
    while (!search_busy) tick();
    repeat (1000) tick();
    pulse_restart();
    wait_searches(search_finished + 1);
    fill_capture(1);
    while (!search_busy) tick();
    repeat (3000) tick();
    grid_start = 32'h2100_0000;
    grid_step = 32'h0041_0000;
    grid_span = 6'd10;
    metric_shift = 5'd2;
    wait_searches(search_finished + 1);
    check_store("after restart");
    fill_and_search(1, 0);
    fill_and_search(1, 1);
    check_store("restart sum");

    // Fill faster than the search
    $display("case: skipped capture");
    settings(32'h3000_0000, 32'h0010_0000, 13, 2, 1, MODE_RANDOM);
    skipped_before = count_skipped;
    fill_capture(0);
    fill_capture(0);
    send_samples(4096, 0);
    wait_searches(search_finished + 2);
    check(count_skipped == skipped_before + 1,
          $sformatf("%0d skipped captures, expected 1", count_skipped - skipped_before));
    check_store("skipped");

    // Link loss during a fill
    $display("case: link loss during a fill");
    settings(32'h4000_0000, 32'h0011_0000, 13, 0, 2, MODE_RANDOM);
    abort_before = count_abort;
    send_samples(1001, 1);
    tick();
    ddc_link_up = 1'b0;
    repeat (30) tick();
    ddc_link_up = 1'b1;
    stamp_queue.push_back(next_aligned(next_count));
    fill_and_search(1, 0);
    check(count_abort == abort_before + 1, "link loss did not abort the fill");
    check_store("link loss in fill");

    // Link loss during a search, then a new sum
    $display("case: link loss during a search");
    fill_capture(1);
    while (!search_busy) tick();
    repeat (4096 + 1500) tick();
    ddc_link_up = 1'b0;
    repeat (10) tick();
    ddc_link_up = 1'b1;
    wait_searches(search_finished + 1);
    check(count_discard == 1, "link loss did not discard the search");
    check_store("link loss in search");
    fill_and_search(1, 0);
    fill_and_search(1, 0);
    check_store("new sum after loss");

    // CAPTURE_EN cleared during a fill
    $display("case: capture disabled during a fill");
    settings(32'h5000_0000, 32'h0012_0000, 7, 1, 1, MODE_RANDOM);
    send_samples(501, 1);
    tick();
    capture_en = 1'b0;
    send_samples(9, 1);
    tick();
    capture_en = 1'b1;
    stamp_queue.push_back(next_aligned(next_count));
    fill_and_search(1, 0);
    check_store("capture disabled");

    // A full bank waits while SEARCH_EN is clear
    $display("case: search disabled");
    search_en = 1'b0;
    skipped_before = count_skipped;
    fill_capture(0);
    repeat (500) tick();
    check(bank_ready && !search_busy, "a full bank did not wait for SEARCH_EN");
    search_en = 1'b1;
    wait_searches(search_finished + 1);
    check(count_skipped == skipped_before, "a wait for SEARCH_EN counted as skipped");
    check_store("search disabled");

    $display("search unit bench: LANES %0d, %0d searches, %0d checks, %0d errors",
             LANES, search_finished, checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "search unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(13.333 * 3_000_000);
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
