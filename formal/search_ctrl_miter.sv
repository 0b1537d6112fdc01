// ============================================================================
// search_ctrl_miter.sv : original and mutated search_ctrl compared
// ============================================================================
module search_ctrl_miter #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   search_en,
  input  logic [31:0]            grid_start,
  input  logic [31:0]            grid_step,
  input  logic [5:0]             grid_span,
  input  logic [4:0]             metric_shift,
  input  logic [7:0]             captures,
  input  logic                   sum_restart,
  input  logic [31:0]            detect_threshold,
  input  logic                   ddc_link_up,
  input  logic                   bank_ready,
  input  logic [31:0]            bank_stamp,
  input  logic [31:0]            chain_out,
  input  logic [31:0]            metric_dout,
  input  logic                   win_req,
  input  logic [7:0]             win_addr
);

  // --------------------------------------------------------------------------
  // Outputs of both copies
  // --------------------------------------------------------------------------
  logic                   search_take_original,       search_take_mutant;
  logic                   search_release_original,    search_release_mutant;
  logic                   pass_start_original,        pass_start_mutant;
  logic [LANES-1:0]       lane_en_original,           lane_en_mutant;
  logic [LANES-1:0][31:0] lane_freq_original,         lane_freq_mutant;
  logic                   chain_shift_original,       chain_shift_mutant;
  logic                   metric_csb_original,        metric_csb_mutant;
  logic                   metric_web_original,        metric_web_mutant;
  logic [7:0]             metric_addr_original,       metric_addr_mutant;
  logic [31:0]            metric_din_original,        metric_din_mutant;
  logic                   win_ack_original,           win_ack_mutant;
  logic                   win_error_original,         win_error_mutant;
  logic [31:0]            win_rdata_original,         win_rdata_mutant;
  logic                   peak_valid_original,        peak_valid_mutant;
  logic                   peak_detect_original,       peak_detect_mutant;
  logic [31:0]            peak_value_original,        peak_value_mutant;
  logic [4:0]             peak_bin_original,          peak_bin_mutant;
  logic [1:0]             peak_phase_original,        peak_phase_mutant;
  logic [31:0]            peak_freq_original,         peak_freq_mutant;
  logic [31:0]            peak_stamp_original,        peak_stamp_mutant;
  logic                   search_busy_original,       search_busy_mutant;
  logic                   clear_busy_original,        clear_busy_mutant;
  logic [31:0]            search_cycles_original,     search_cycles_mutant;
  logic [3:0]             search_passes_original,     search_passes_mutant;
  logic [15:0]            search_count_original,      search_count_mutant;
  logic                   ev_search_discard_original, ev_search_discard_mutant;

  search_ctrl #(
    .LANES (LANES)
  ) original (
    .*,
    .search_take       (search_take_original),
    .search_release    (search_release_original),
    .pass_start        (pass_start_original),
    .lane_en           (lane_en_original),
    .lane_freq         (lane_freq_original),
    .chain_shift       (chain_shift_original),
    .metric_csb        (metric_csb_original),
    .metric_web        (metric_web_original),
    .metric_addr       (metric_addr_original),
    .metric_din        (metric_din_original),
    .win_ack           (win_ack_original),
    .win_error         (win_error_original),
    .win_rdata         (win_rdata_original),
    .peak_valid        (peak_valid_original),
    .peak_detect       (peak_detect_original),
    .peak_value        (peak_value_original),
    .peak_bin          (peak_bin_original),
    .peak_phase        (peak_phase_original),
    .peak_freq         (peak_freq_original),
    .peak_stamp        (peak_stamp_original),
    .search_busy       (search_busy_original),
    .clear_busy        (clear_busy_original),
    .search_cycles     (search_cycles_original),
    .search_passes     (search_passes_original),
    .search_count      (search_count_original),
    .ev_search_discard (ev_search_discard_original)
  );

  search_ctrl_mutant #(
    .LANES (LANES)
  ) mutant (
    .*,
    .search_take       (search_take_mutant),
    .search_release    (search_release_mutant),
    .pass_start        (pass_start_mutant),
    .lane_en           (lane_en_mutant),
    .lane_freq         (lane_freq_mutant),
    .chain_shift       (chain_shift_mutant),
    .metric_csb        (metric_csb_mutant),
    .metric_web        (metric_web_mutant),
    .metric_addr       (metric_addr_mutant),
    .metric_din        (metric_din_mutant),
    .win_ack           (win_ack_mutant),
    .win_error         (win_error_mutant),
    .win_rdata         (win_rdata_mutant),
    .peak_valid        (peak_valid_mutant),
    .peak_detect       (peak_detect_mutant),
    .peak_value        (peak_value_mutant),
    .peak_bin          (peak_bin_mutant),
    .peak_phase        (peak_phase_mutant),
    .peak_freq         (peak_freq_mutant),
    .peak_stamp        (peak_stamp_mutant),
    .search_busy       (search_busy_mutant),
    .clear_busy        (clear_busy_mutant),
    .search_cycles     (search_cycles_mutant),
    .search_passes     (search_passes_mutant),
    .search_count      (search_count_mutant),
    .ev_search_discard (ev_search_discard_mutant)
  );

  // --------------------------------------------------------------------------
  // Start from reset
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Equal outputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (search_take_original       == search_take_mutant);
    assert (search_release_original    == search_release_mutant);
    assert (pass_start_original        == pass_start_mutant);
    assert (lane_en_original           == lane_en_mutant);
    assert (lane_freq_original         == lane_freq_mutant);
    assert (chain_shift_original       == chain_shift_mutant);
    assert (metric_csb_original        == metric_csb_mutant);
    assert (metric_web_original        == metric_web_mutant);
    assert (metric_addr_original       == metric_addr_mutant);
    assert (metric_din_original        == metric_din_mutant);
    assert (win_ack_original           == win_ack_mutant);
    assert (win_error_original         == win_error_mutant);
    assert (win_rdata_original         == win_rdata_mutant);
    assert (peak_valid_original        == peak_valid_mutant);
    assert (peak_detect_original       == peak_detect_mutant);
    assert (peak_value_original        == peak_value_mutant);
    assert (peak_bin_original          == peak_bin_mutant);
    assert (peak_phase_original        == peak_phase_mutant);
    assert (peak_freq_original         == peak_freq_mutant);
    assert (peak_stamp_original        == peak_stamp_mutant);
    assert (search_busy_original       == search_busy_mutant);
    assert (clear_busy_original        == clear_busy_mutant);
    assert (search_cycles_original     == search_cycles_mutant);
    assert (search_passes_original     == search_passes_mutant);
    assert (search_count_original      == search_count_mutant);
    assert (ev_search_discard_original == ev_search_discard_mutant);
  end

  // --------------------------------------------------------------------------
  // Inductive invariant
  // --------------------------------------------------------------------------
  // Every other register of the two copies is equal. The mutant's
  // previous_scored is the complement of the original's in phases 1 and 3
  // of an active chain word, and equal to it otherwise. Phase 2, the only
  // phase that reads it, therefore sees the same value in both copies.
  always_comb begin
    assert (mutant.previous_scored == (original.previous_scored
                                       ^ (original.burst_active & original.burst_phase[0])));

    assert (original.start_copy      == mutant.start_copy);
    assert (original.step_copy       == mutant.step_copy);
    assert (original.span_copy       == mutant.span_copy);
    assert (original.shift_copy      == mutant.shift_copy);
    assert (original.stamp_copy      == mutant.stamp_copy);
    assert (original.first_search    == mutant.first_search);
    assert (original.sum_complete    == mutant.sum_complete);
    assert (original.restart_pending == mutant.restart_pending);
    assert (original.link_down_seen  == mutant.link_down_seen);
    assert (original.link_up_prev    == mutant.link_up_prev);
    assert (original.sum_captures    == mutant.sum_captures);
    assert (original.new_sum         == mutant.new_sum);
    assert (original.completes       == mutant.completes);
    assert (original.abandoned       == mutant.abandoned);

    assert (original.state           == mutant.state);
    assert (original.setup_wait      == mutant.setup_wait);
    assert (original.pass_cycle      == mutant.pass_cycle);
    assert (original.pass_index      == mutant.pass_index);
    assert (original.pass_base       == mutant.pass_base);
    assert (original.replaying       == mutant.replaying);
    assert (original.result_pending  == mutant.result_pending);
    assert (original.result_base     == mutant.result_base);
    assert (original.mask_current    == mutant.mask_current);
    assert (original.mask_previous   == mutant.mask_previous);
    assert (original.freq_load       == mutant.freq_load);
    assert (original.cycle_count     == mutant.cycle_count);
    assert (original.next_freq       == mutant.next_freq);

    assert (original.chain_word      == mutant.chain_word);
    assert (original.burst_active    == mutant.burst_active);
    assert (original.burst_step      == mutant.burst_step);
    assert (original.burst_phase     == mutant.burst_phase);
    assert (original.burst_bin       == mutant.burst_bin);
    assert (original.word_scored     == mutant.word_scored);
    assert (original.word_addr       == mutant.word_addr);
    assert (original.previous_addr   == mutant.previous_addr);
    assert (original.metric_word     == mutant.metric_word);
    assert (original.sum_word        == mutant.sum_word);
    assert (original.candidate_valid == mutant.candidate_valid);
    assert (original.candidate_addr  == mutant.candidate_addr);

    assert (original.best_valid      == mutant.best_valid);
    assert (original.best_value      == mutant.best_value);
    assert (original.best_addr       == mutant.best_addr);
    assert (original.peak_step       == mutant.peak_step);
    assert (original.clear_addr      == mutant.clear_addr);
    assert (original.window_pipe     == mutant.window_pipe);
    assert (original.end_cycles      == mutant.end_cycles);
  end

endmodule
