// ============================================================================
// grid_lane.sv : one Doppler lane of the grid search
// ============================================================================
module grid_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_en,
  input  logic [31:0] freq,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        chain_shift,
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (lane_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------
  // Bit k holds the tags of the sample whose data is k cycles past the input
  // ports: the table output at 1, the derotator output at 3, the filter
  // output at 5, the squares at 6 and the chain load at 7.
  logic [6:1] valid_tag;
  logic [6:1] first_tag;
  logic [7:1] last_tag;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_tag <= '0;
      first_tag <= '0;
      last_tag  <= '0;
    end else begin
      valid_tag <= {valid_tag[5:1], smp_valid};
      first_tag <= {first_tag[5:1], smp_valid & smp_first};
      last_tag  <= {last_tag[6:1], smp_valid & smp_last};
    end
  end

  // --------------------------------------------------------------------------
  // NCO
  // --------------------------------------------------------------------------
  // The phase of the first sample is forced to 0, so theta[n] = n * freq.
  // freq arrives from the far end of the lane strip, so the adder takes a
  // local copy. The copy is one cycle late, which only the first sample of a
  // pass would see, and that sample loads freq directly.
  logic [31:0] freq_local;
  logic [31:0] nco_phase;
  logic [31:0] nco_sum;
  logic [7:0]  table_index;

  always_ff @(posedge gclk) begin
    freq_local <= freq;
  end

  assign table_index = smp_first ? 8'd0 : nco_phase[31:24];
  assign nco_sum     = nco_phase + freq_local;

  always_ff @(posedge gclk) begin
    if (smp_valid) begin
      nco_phase <= smp_first ? freq : nco_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Sine and cosine, sample alignment
  // --------------------------------------------------------------------------
  logic signed [8:0] cos_value;
  logic signed [8:0] sin_value;

  sincos_table u_table (
    .clk       (gclk),
    .index     (table_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  always_ff @(posedge gclk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // --------------------------------------------------------------------------
  // Derotator
  // --------------------------------------------------------------------------
  logic signed [8:0] derotated_i;
  logic signed [8:0] derotated_q;

  derotator u_derotator (
    .clk       (gclk),
    .i         (sample_i),
    .q         (sample_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .di        (derotated_i),
    .dq        (derotated_q)
  );

  // --------------------------------------------------------------------------
  // Matched filter
  // --------------------------------------------------------------------------
  logic signed [11:0] filtered_i;
  logic signed [11:0] filtered_q;

  rrc_filter u_filter_i (
    .clk      (gclk),
    .rst_n    (rst_n),
    .shift_en (valid_tag[3]),
    .clear    (first_tag[3]),
    .din      (derotated_i),
    .dout     (filtered_i)
  );

  rrc_filter u_filter_q (
    .clk      (gclk),
    .rst_n    (rst_n),
    .shift_en (valid_tag[3]),
    .clear    (first_tag[3]),
    .din      (derotated_q),
    .dout     (filtered_q)
  );

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------
  logic signed [21:0] filtered_i_wide;
  logic signed [21:0] filtered_q_wide;
  logic        [20:0] square_i;
  logic        [20:0] square_q;

  assign filtered_i_wide = 22'(filtered_i);
  assign filtered_q_wide = 22'(filtered_q);

  // A square is below 2^21 for every filter output, so bit 21 is dropped.
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;

  assign product_i = filtered_i_wide * filtered_i_wide;
  assign product_q = filtered_q_wide * filtered_q_wide;

  always_ff @(posedge gclk) begin
    square_i <= product_i[20:0];
    square_q <= product_q[20:0];
  end

  // --------------------------------------------------------------------------
  // Phase accumulators
  // --------------------------------------------------------------------------
  // The timing phase of the sample at the squares stage is counted one stage
  // ahead, so the sum select comes straight from a register.
  logic [1:0]  timing_phase;
  logic [31:0] phase_sum [4];
  logic [31:0] selected_sum;
  logic [31:0] updated_sum;

  always_ff @(posedge gclk) begin
    if (valid_tag[5]) begin
      timing_phase <= first_tag[5] ? 2'd0 : timing_phase + 2'd1;
    end
  end

  always_comb begin
    selected_sum = first_tag[6] ? 32'd0 : phase_sum[timing_phase];
    updated_sum  = selected_sum + 32'(square_i) + 32'(square_q);
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 4; f++) begin
      if (valid_tag[6] && timing_phase == f[1:0]) begin
        phase_sum[f] <= updated_sum;
      end else if (first_tag[6]) begin
        phase_sum[f] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result chain
  // --------------------------------------------------------------------------
  // The chain runs on the ungated clock, so it shifts while this lane's gate
  // is off. It loads one cycle after the last sample was summed.
  logic [31:0] chain_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 4; f++) begin
        chain_word[f] <= '0;
      end
    end else if (last_tag[7]) begin
      for (int f = 0; f < 4; f++) begin
        chain_word[f] <= phase_sum[f];
      end
    end else if (chain_shift) begin
      for (int f = 0; f < 3; f++) begin
        chain_word[f] <= chain_word[f+1];
      end
      chain_word[3] <= chain_in;
    end
  end

  assign chain_out = chain_word[0];

endmodule
