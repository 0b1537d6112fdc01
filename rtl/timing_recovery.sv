// ============================================================================
// timing_recovery.sv : interpolator, Gardner detector and timing phase
// ============================================================================
module timing_recovery (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [4:0]  timing_kt,
  input  logic               midpoint_start,
  input  logic               midpoint_load,
  input  logic               ontime_start,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  logic signed [11:0] y1_i,
  input  logic signed [11:0] y1_q,
  input  logic signed [11:0] y2_i,
  input  logic signed [11:0] y2_q,
  input  logic signed [11:0] y3_i,
  input  logic signed [11:0] y3_q,
  input  logic               seed,
  input  logic        [1:0]  seed_phase,
  output logic        [15:0] tau,
  output logic               ontime_valid,
  output logic signed [11:0] ontime_i,
  output logic signed [11:0] ontime_q,
  output logic               lock_valid,
  output logic        [11:0] lock_plus,
  output logic        [11:0] lock_minus,
  output logic               busy
);

  // --------------------------------------------------------------------------
  // Stage tags
  // --------------------------------------------------------------------------
  // Bit k is set in the k-th cycle after the sample was taken: the on-time
  // value at 8, the error difference at 9, the partial products at 10, the
  // error at 11 and the tau step at 12.
  logic [12:6] run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
    end else begin
      run <= {run[11:6], ontime_start};
    end
  end

  assign busy = |run;

  // --------------------------------------------------------------------------
  // Interpolators
  // --------------------------------------------------------------------------
  // Each rail's interpolator is used twice a sample: for the mid-point value
  // from (y3, y2) in cycle 1 and for the on-time value from (y1, y) in
  // cycle 5.
  logic signed [11:0] base_i;
  logic signed [11:0] base_q;
  logic signed [11:0] next_i;
  logic signed [11:0] next_q;

  always_comb begin
    if (midpoint_start) begin
      base_i = y3_i;
      base_q = y3_q;
      next_i = y2_i;
      next_q = y2_q;
    end else begin
      base_i = y1_i;
      base_q = y1_q;
      next_i = y_i;
      next_q = y_q;
    end
  end

  logic signed [11:0] value_i;
  logic signed [11:0] value_q;

  timing_interpolator u_interpolator_i (
    .clk   (clk),
    .base  (base_i),
    .next  (next_i),
    .mu    (tau[13:0]),
    .value (value_i)
  );

  timing_interpolator u_interpolator_q (
    .clk   (clk),
    .base  (base_q),
    .next  (next_q),
    .mu    (tau[13:0]),
    .value (value_q)
  );

  // Mid-point value
  logic signed [11:0] midpoint_i;
  logic signed [11:0] midpoint_q;

  always_ff @(posedge clk) begin
    if (midpoint_load) begin
      midpoint_i <= value_i;
      midpoint_q <= value_q;
    end
  end

  assign ontime_valid = run[8];
  assign ontime_i     = value_i;
  assign ontime_q     = value_q;

  // --------------------------------------------------------------------------
  // Previous on-time value and error difference
  // --------------------------------------------------------------------------
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (seed) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (run[8]) begin
      previous_i <= value_i;
      previous_q <= value_q;
    end
  end

  always_ff @(posedge clk) begin
    if (run[8]) begin
      difference_i <= 13'(previous_i) - 13'(value_i);
      difference_q <= 13'(previous_q) - 13'(value_q);
    end
  end

  // --------------------------------------------------------------------------
  // Timing lock term
  // --------------------------------------------------------------------------
  // The term |zi| + |zq| - (|mi| + |mq|) goes to the lock detector as its two
  // sums. The mid-point sum is formed in cycle 5.
  logic [10:0] magnitude_zi;
  logic [10:0] magnitude_zq;
  logic [10:0] magnitude_mi;
  logic [10:0] magnitude_mq;
  logic [11:0] midpoint_sum;

  always_comb begin
    magnitude_zi = value_i[11]    ? 11'(-value_i)    : 11'(value_i);
    magnitude_zq = value_q[11]    ? 11'(-value_q)    : 11'(value_q);
    magnitude_mi = midpoint_i[11] ? 11'(-midpoint_i) : 11'(midpoint_i);
    magnitude_mq = midpoint_q[11] ? 11'(-midpoint_q) : 11'(midpoint_q);
  end

  always_ff @(posedge clk) begin
    if (ontime_start) begin
      midpoint_sum <= 12'(magnitude_mi) + 12'(magnitude_mq);
    end
  end

  always_ff @(posedge clk) begin
    if (run[8]) begin
      lock_plus  <= 12'(magnitude_zi) + 12'(magnitude_zq);
      lock_minus <= midpoint_sum;
    end
  end

  assign lock_valid = run[9];

  // --------------------------------------------------------------------------
  // Gardner error
  // --------------------------------------------------------------------------
  // The difference is split into a signed upper and an unsigned lower half,
  // so that each of the four products fits one cycle.
  logic signed [19:0] product_high_i;
  logic signed [19:0] product_low_i;
  logic signed [19:0] product_high_q;
  logic signed [19:0] product_low_q;

  always_ff @(posedge clk) begin
    if (run[9]) begin
      product_high_i <= 20'(midpoint_i) * 20'(signed'(difference_i[12:7]));
      product_low_i  <= 20'(midpoint_i) * 20'(signed'({1'b0, difference_i[6:0]}));
      product_high_q <= 20'(midpoint_q) * 20'(signed'(difference_q[12:7]));
      product_low_q  <= 20'(midpoint_q) * 20'(signed'({1'b0, difference_q[6:0]}));
    end
  end

  logic signed [25:0] error;

  always_ff @(posedge clk) begin
    if (run[10]) begin
      error <= (26'(product_high_i) <<< 7) + 26'(product_low_i) + (26'(product_high_q) <<< 7) + 26'(product_low_q);
    end
  end

  // --------------------------------------------------------------------------
  // Tau step and update
  // --------------------------------------------------------------------------
  logic signed [25:0] error_shifted;
  logic signed [12:0] step_next;
  logic signed [12:0] step;

  always_comb begin
    error_shifted = error >>> timing_kt;
    if (timing_kt == 5'd0) begin
      step_next = '0;
    end else if (error_shifted > 26'sd4095) begin
      step_next = 13'sd4095;
    end else if (error_shifted < -26'sd4096) begin
      step_next = -13'sd4096;
    end else begin
      step_next = error_shifted[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (run[11]) begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
    end else if (seed) begin
      tau <= {seed_phase, 14'd0};
    end else if (run[12]) begin
      tau <= tau + 16'(step);
    end
  end

endmodule
