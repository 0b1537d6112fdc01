// ============================================================================
// search_ctrl.sv : grid search passes, metric store and peak
// ============================================================================
module search_ctrl #(
  parameter int LANES        = 4,
  parameter int REPLAY_DELAY = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Settings
  input  logic                   search_en,
  input  logic [31:0]            grid_start,
  input  logic [31:0]            grid_step,
  input  logic [5:0]             grid_span,
  input  logic [4:0]             metric_shift,
  input  logic [7:0]             captures,
  input  logic                   sum_restart,
  input  logic [31:0]            detect_threshold,
  input  logic                   ddc_link_up,

  // Capture banks
  input  logic                   bank_ready,
  input  logic [31:0]            bank_stamp,
  output logic                   search_take,
  output logic                   search_release,

  // Replay and lanes
  output logic                   pass_start,
  output logic [LANES-1:0]       lane_en,
  output logic [LANES-1:0][31:0] lane_freq,
  output logic                   chain_shift,
  input  logic [31:0]            chain_out,

  // Metric store
  output logic                   metric_csb,
  output logic                   metric_web,
  output logic [7:0]             metric_addr,
  output logic [31:0]            metric_din,
  input  logic [31:0]            metric_dout,
`ifdef ACQ_POWER_GATES
  output logic                   metric_gate_en,
`endif

  // Metric window
  input  logic                   win_req,
  input  logic [7:0]             win_addr,
  output logic                   win_ack,
  output logic                   win_error,
  output logic [31:0]            win_rdata,

  // Peak report and status
  output logic                   peak_valid,
  output logic                   peak_detect,
  output logic [31:0]            peak_value,
  output logic [4:0]             peak_bin,
  output logic [1:0]             peak_phase,
  output logic [31:0]            peak_freq,
  output logic [31:0]            peak_stamp,
  output logic                   search_busy,
  output logic                   clear_busy,
  output logic [31:0]            search_cycles,
  output logic [3:0]             search_passes,
  output logic [15:0]            search_count,
  output logic                   ev_search_discard
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // REPLAY_DELAY is the cycle count from pass_start to sample 0 at lane 0,
  // and must equal that of replay_bus. The chain start and the lane drain
  // below hold for any delay up to 8.
  localparam int          WORDS       = 4 * LANES;
  localparam logic [11:0] PASS_LAST   = 12'd4095;
  localparam logic [11:0] FREQ_LOAD   = 12'(REPLAY_DELAY - 2);
  localparam logic [11:0] SHIFT_START = 12'(LANES + 56);
  localparam logic [11:0] DRAIN_END   = 12'(LANES + 72);
  localparam logic [4:0]  LAST_STEP   = 5'(WORDS);
  localparam logic [5:0]  LANE_COUNT  = 6'(LANES);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_RUN,
    S_PEAK,
    S_DONE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Settings copies and running-sum bookkeeping
  // --------------------------------------------------------------------------
  logic [31:0] start_copy;
  logic [31:0] step_copy;
  logic [5:0]  span_copy;
  logic [4:0]  shift_copy;
  logic [31:0] stamp_copy;

  logic        first_search;
  logic        sum_complete;
  logic        restart_pending;
  logic        link_down_seen;
  logic        link_up_prev;
  logic [7:0]  sum_captures;
  logic        new_sum;
  logic        completes;
  logic        abandoned;

  logic [5:0]  span_clamped;
  logic [7:0]  captures_clamped;
  logic        settings_changed;
  logic        new_sum_next;
  logic [7:0]  sum_captures_next;
  logic        take;
  logic        running;
  logic        abandon_now;
  logic        halted;

  always_comb begin
    if (grid_span == 6'd0) begin
      span_clamped = 6'd1;
    end else if (grid_span > 6'd32) begin
      span_clamped = 6'd32;
    end else begin
      span_clamped = grid_span;
    end
  end

  assign captures_clamped = (captures == 8'd0) ? 8'd1 : captures;

  assign settings_changed = (grid_start != start_copy)
                          | (grid_step != step_copy)
                          | (span_clamped != span_copy)
                          | (metric_shift != shift_copy);

  assign new_sum_next = first_search
                      | sum_complete
                      | restart_pending
                      | sum_restart
                      | settings_changed
                      | link_down_seen
                      | ~ddc_link_up;

  assign sum_captures_next = new_sum_next ? 8'd1 : sum_captures + 8'd1;

  assign take = (state == S_IDLE) & bank_ready & search_en & ~clear_busy;

  // A fall of the link abandons the search at once
  assign running     = (state == S_SETUP) | (state == S_RUN) | (state == S_PEAK);
  assign abandon_now = running & ~abandoned & link_up_prev & ~ddc_link_up;
  assign halted      = abandoned | abandon_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_copy      <= '0;
      step_copy       <= '0;
      span_copy       <= 6'd1;
      shift_copy      <= '0;
      stamp_copy      <= '0;
      first_search    <= 1'b1;
      sum_complete    <= 1'b0;
      restart_pending <= 1'b0;
      link_down_seen  <= 1'b0;
      link_up_prev    <= 1'b0;
      sum_captures    <= '0;
      new_sum         <= 1'b0;
      completes       <= 1'b0;
      abandoned       <= 1'b0;
    end else begin
      link_up_prev <= ddc_link_up;

      if (take) begin
        start_copy      <= grid_start;
        step_copy       <= grid_step;
        span_copy       <= span_clamped;
        shift_copy      <= metric_shift;
        stamp_copy      <= bank_stamp;
        first_search    <= 1'b0;
        sum_complete    <= 1'b0;
        restart_pending <= 1'b0;
        link_down_seen  <= 1'b0;
        sum_captures    <= sum_captures_next;
        new_sum         <= new_sum_next;
        completes       <= sum_captures_next >= captures_clamped;
        abandoned       <= 1'b0;
      end else begin
        if (sum_restart) begin
          restart_pending <= 1'b1;
        end
        if (!ddc_link_up) begin
          link_down_seen <= 1'b1;
        end
        if (abandon_now) begin
          abandoned <= 1'b1;
        end
        if (peak_valid) begin
          sum_complete <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequencing
  // --------------------------------------------------------------------------
  logic [11:0]      pass_cycle;
  logic [3:0]       pass_index;
  logic [5:0]       pass_base;
  logic             replaying;
  logic             result_pending;
  logic [5:0]       result_base;
  logic [LANES-1:0] mask_current;
  logic [LANES-1:0] mask_previous;
  logic [LANES-1:0] freq_load;
  logic [31:0]      next_freq;
  logic             setup_wait;
  logic [15:0]      cycle_count;

  logic             pass_end;
  logic [5:0]       pass_base_next;
  logic             more_passes;
  logic             first_pass;
  logic [LANES-1:0] mask_first;
  logic [LANES-1:0] mask_next;
  logic [LANES-1:0] mask_current_next;
  logic [LANES-1:0] mask_previous_next;

  logic             burst_active;
  logic             burst_done;

  assign pass_end       = (state == S_RUN) & replaying & (pass_cycle == PASS_LAST);
  assign pass_base_next = pass_base + LANE_COUNT;
  assign more_passes    = ~halted & (pass_base_next < span_copy);
  assign first_pass     = (state == S_SETUP) & ~setup_wait & ~halted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mask_first[l] = 6'(l) < span_copy;
      mask_next[l]  = (pass_base_next + 6'(l)) < span_copy;
    end
  end

  // A lane that scored the pass before stays enabled while it drains
  always_comb begin
    mask_current_next  = mask_current;
    mask_previous_next = mask_previous;
    if (first_pass) begin
      mask_current_next  = mask_first;
      mask_previous_next = '0;
    end else if (pass_end) begin
      mask_current_next  = more_passes ? mask_next : '0;
      mask_previous_next = mask_current;
    end else if (pass_cycle == DRAIN_END) begin
      mask_previous_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      setup_wait     <= 1'b0;
      search_take    <= 1'b0;
      search_release <= 1'b0;
      search_busy    <= 1'b0;
      pass_start     <= 1'b0;
      pass_cycle     <= '0;
      pass_index     <= '0;
      pass_base      <= '0;
      replaying      <= 1'b0;
      result_pending <= 1'b0;
      result_base    <= '0;
      mask_current   <= '0;
      mask_previous  <= '0;
      lane_en        <= '0;
      freq_load      <= '0;
      cycle_count    <= '0;
    end else begin
      search_take    <= take;
      search_release <= 1'b0;
      pass_start     <= first_pass | (pass_end & more_passes);
      mask_current   <= mask_current_next;
      mask_previous  <= mask_previous_next;
      lane_en        <= mask_current_next | mask_previous_next;
      freq_load      <= {freq_load[LANES-2:0], replaying & (pass_cycle == FREQ_LOAD)};

      if (state == S_RUN) begin
        pass_cycle <= pass_cycle + 12'd1;
      end

      if (state == S_RUN || state == S_PEAK) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (pass_end) begin
        result_pending <= 1'b1;
        result_base    <= pass_base;
        if (more_passes) begin
          pass_index <= pass_index + 4'd1;
          pass_base  <= pass_base_next;
        end else begin
          replaying <= 1'b0;
        end
      end else if (burst_active) begin
        result_pending <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (take) begin
            state       <= S_SETUP;
            setup_wait  <= 1'b1;
            search_busy <= 1'b1;
          end
        end

        // The swap of banks lands before the first replay read
        S_SETUP: begin
          setup_wait <= 1'b0;
          if (halted) begin
            state <= S_DONE;
          end else if (!setup_wait) begin
            state       <= S_RUN;
            pass_cycle  <= '0;
            pass_index  <= '0;
            pass_base   <= '0;
            replaying   <= 1'b1;
            cycle_count <= '0;
          end
        end

        S_RUN: begin
          if (burst_done && !replaying && !result_pending) begin
            state <= (completes && !halted) ? S_PEAK : S_DONE;
          end
        end

        S_PEAK: begin
          if (halted || peak_valid) begin
            state <= S_DONE;
          end
        end

        default: begin
          state          <= S_IDLE;
          search_release <= 1'b1;
          search_busy    <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Lane frequencies
  // --------------------------------------------------------------------------
  // Lane l takes its new frequency in the cycle of its first sample of a
  // pass, which is also the cycle after its last sample of the pass before.
  logic [2:0]  peak_step;
  logic [31:0] freq_a;
  logic [31:0] freq_b;
  logic [31:0] freq_sum;
  logic        bin_bit;
  logic [6:0]  best_addr;

  // Peak frequency on the same adder
  // GRID_START + bin * GRID_STEP is built over six cycles, bin bits from
  // the top, after the last candidate.
  always_comb begin
    case (peak_step)
      3'd0:    bin_bit = best_addr[6];
      3'd1:    bin_bit = best_addr[5];
      3'd2:    bin_bit = best_addr[4];
      3'd3:    bin_bit = best_addr[3];
      3'd4:    bin_bit = best_addr[2];
      default: bin_bit = 1'b0;
    endcase
  end

  always_comb begin
    freq_a = next_freq;
    freq_b = step_copy;
    if (state == S_PEAK) begin
      if (peak_step == 3'd0) begin
        freq_a = '0;
      end else if (peak_step != 3'd5) begin
        freq_a = {next_freq[30:0], 1'b0};
      end
      if (peak_step == 3'd5) begin
        freq_b = start_copy;
      end else if (!bin_bit) begin
        freq_b = '0;
      end
    end
  end

  assign freq_sum = freq_a + freq_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_freq <= '0;
      lane_freq <= '0;
    end else begin
      if (take) begin
        next_freq <= grid_start;
      end else if ((|freq_load) || (state == S_PEAK && peak_step != 3'd5)) begin
        next_freq <= freq_sum;
      end

      for (int l = 0; l < LANES; l++) begin
        if (freq_load[l]) begin
          lane_freq[l] <= next_freq;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result chain and metric updates
  // --------------------------------------------------------------------------
  // Each chain word takes four cycles: read of its running-sum word, write
  // of its grid word, write of the previous word's running sum, and one
  // cycle left free for the metric window.
  logic [31:0] chain_word;
  logic [4:0]  burst_step;
  logic [1:0]  burst_phase;
  logic [5:0]  burst_bin;
  logic        word_scored;
  logic [6:0]  word_addr;
  logic        previous_scored;
  logic [6:0]  previous_addr;
  logic [31:0] metric_word;
  logic [31:0] sum_word;
  logic        candidate_valid;
  logic [6:0]  candidate_addr;

  logic        step_last;
  logic        step_scored;
  logic [32:0] sum_total;
  logic [31:0] sum_next;

  assign step_last   = burst_step == LAST_STEP;
  assign step_scored = ~step_last & (burst_bin < span_copy);
  assign burst_done  = burst_active & (burst_phase == 2'd3) & step_last;
  assign sum_total   = {1'b0, metric_dout} + {1'b0, metric_word};
  assign sum_next    = new_sum ? metric_word : (sum_total[32] ? '1 : sum_total[31:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_word      <= '0;
      chain_shift     <= 1'b0;
      burst_active    <= 1'b0;
      burst_step      <= '0;
      burst_phase     <= '0;
      burst_bin       <= '0;
      word_scored     <= 1'b0;
      word_addr       <= '0;
      previous_scored <= 1'b0;
      previous_addr   <= '0;
      metric_word     <= '0;
      sum_word        <= '0;
      candidate_valid <= 1'b0;
      candidate_addr  <= '0;
    end else begin
      chain_word  <= chain_out;
      chain_shift <= burst_active & (burst_phase == 2'd0) & ~step_last;

      if (state == S_RUN && result_pending && pass_cycle == SHIFT_START) begin
        burst_active    <= 1'b1;
        burst_step      <= '0;
        burst_phase     <= '0;
        burst_bin       <= result_base + LANE_COUNT - 6'd1;
        previous_scored <= 1'b0;
        candidate_valid <= 1'b0;
      end else if (burst_active) begin
        burst_phase <= burst_phase + 2'd1;

        case (burst_phase)
          2'd0: begin
            metric_word     <= chain_word >> shift_copy;
            word_scored     <= step_scored;
            word_addr       <= {burst_bin[4:0], burst_step[1:0]};
            candidate_valid <= 1'b0;
          end

          2'd3: begin
            sum_word        <= sum_next;
            candidate_valid <= word_scored & completes;
            candidate_addr  <= word_addr;
            previous_scored <= word_scored;
            previous_addr   <= word_addr;
            if (step_last) begin
              burst_active <= 1'b0;
            end else begin
              burst_step <= burst_step + 5'd1;
              if (burst_step[1:0] == 2'd3) begin
                burst_bin <= burst_bin - 6'd1;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------
  // Candidates come in chain order, so a tie is settled by address
  logic        best_valid;
  logic [31:0] best_value;
  logic        candidate_wins;

  assign candidate_wins = ~best_valid
                        | (sum_word > best_value)
                        | ((sum_word == best_value) & (candidate_addr < best_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid  <= 1'b0;
      best_value  <= '0;
      best_addr   <= '0;
      peak_step   <= '0;
      peak_valid  <= 1'b0;
      peak_detect <= 1'b0;
      peak_value  <= '0;
      peak_bin    <= '0;
      peak_phase  <= '0;
      peak_freq   <= '0;
      peak_stamp  <= '0;
    end else begin
      peak_valid <= 1'b0;

      if (take) begin
        best_valid <= 1'b0;
        peak_step  <= '0;
      end else if (burst_active && burst_phase == 2'd0 && candidate_valid) begin
        if (candidate_wins) begin
          best_valid <= 1'b1;
          best_value <= sum_word;
          best_addr  <= candidate_addr;
        end
      end

      if (state == S_PEAK && !peak_valid) begin
        peak_step <= peak_step + 3'd1;
        if (peak_step == 3'd5 && !halted) begin
          peak_valid  <= 1'b1;
          peak_detect <= best_value > detect_threshold;
          peak_value  <= best_value;
          peak_bin    <= best_addr[6:2];
          peak_phase  <= best_addr[1:0];
          peak_freq   <= freq_sum;
          peak_stamp  <= stamp_copy;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metric store port
  // --------------------------------------------------------------------------
  logic [7:0] clear_addr;
  logic [2:0] window_pipe;
  logic       own_read;
  logic       own_grid;
  logic       own_sum;
  logic       own_access;
  logic       window_free;
  logic       window_issue;
  logic       window_reject;

  assign own_read  = burst_active & (burst_phase == 2'd0) & step_scored & ~new_sum & ~halted;
  assign own_grid  = burst_active & (burst_phase == 2'd1) & word_scored & ~halted;
  assign own_sum   = burst_active & (burst_phase == 2'd2) & previous_scored & ~halted;
  assign own_access = own_read | own_grid | own_sum;

  // A request stays up for one cycle after its acknowledge
  assign window_free   = win_req & ~win_ack & ~(|window_pipe);
  assign window_reject = window_free & clear_busy;
  assign window_issue  = window_free & ~clear_busy & ~own_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy  <= 1'b1;
      clear_addr  <= '0;
      metric_csb  <= 1'b1;
      metric_web  <= 1'b1;
      metric_addr <= '0;
      metric_din  <= '0;
    end else begin
      metric_csb <= 1'b1;
      metric_web <= 1'b1;

      if (clear_busy) begin
        metric_csb  <= 1'b0;
        metric_web  <= 1'b0;
        metric_addr <= clear_addr;
        metric_din  <= '0;
        clear_addr  <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clear_busy <= 1'b0;
        end
      end else if (own_read) begin
        metric_csb  <= 1'b0;
        metric_addr <= {1'b1, burst_bin[4:0], burst_step[1:0]};
      end else if (own_grid) begin
        metric_csb  <= 1'b0;
        metric_web  <= 1'b0;
        metric_addr <= {1'b0, word_addr};
        metric_din  <= metric_word;
      end else if (own_sum) begin
        metric_csb  <= 1'b0;
        metric_web  <= 1'b0;
        metric_addr <= {1'b1, previous_addr};
        metric_din  <= sum_word;
      end else if (window_issue) begin
        metric_csb  <= 1'b0;
        metric_addr <= win_addr;
      end
    end
  end

`ifdef ACQ_POWER_GATES
  // Metric gate, open for each access and for the read register's load
  // after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_gate_en <= 1'b0;
    end else begin
      metric_gate_en <= clear_busy | own_access | window_issue | (~metric_csb & metric_web);
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pipe <= '0;
      win_ack     <= 1'b0;
      win_error   <= 1'b0;
      win_rdata   <= '0;
    end else begin
      window_pipe <= {window_pipe[1:0], window_issue};
      win_ack     <= window_reject | window_pipe[2];
      win_error   <= window_reject;
      if (window_reject) begin
        win_rdata <= '0;
      end else if (window_pipe[2]) begin
        win_rdata <= metric_dout;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Search figures
  // --------------------------------------------------------------------------
  // A search ends within 4096 * 8 + 256 cycles, so 16 bits hold the count
  logic [15:0] end_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_cycles        <= '0;
      search_cycles     <= '0;
      search_passes     <= '0;
      search_count      <= '0;
      ev_search_discard <= 1'b0;
    end else begin
      ev_search_discard <= abandon_now;

      if (own_sum || (state == S_PEAK && peak_step == 3'd5)) begin
        end_cycles <= cycle_count + 16'd1;
      end

      if (state == S_DONE && !abandoned) begin
        search_cycles <= {16'd0, end_cycles};
        search_passes <= pass_index + 4'd1;
        search_count  <= search_count + 16'd1;
      end
    end
  end

endmodule
