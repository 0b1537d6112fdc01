// ============================================================================
// track_loop.sv : carrier and timing tracking loop
// ============================================================================
module track_loop (
  input  logic        clk,
  input  logic        rst_n,

  // Settings
  input  logic        track_en,
  input  logic        qpsk,
  input  logic [4:0]  carrier_kp,
  input  logic [4:0]  carrier_ki,
  input  logic [4:0]  carrier_kr,
  input  logic [4:0]  timing_kt,
  input  logic [31:0] carrier_lock_threshold,
  input  logic [31:0] timing_lock_threshold,
  input  logic [15:0] holdoff,
  input  logic [2:0]  soft_shift,
  input  logic        seed_request,

  // Live samples
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [1:0]  smp_phase,

  // Peak report
  input  logic        peak_valid,
  input  logic        peak_detect,
  input  logic [31:0] peak_freq,
  input  logic [1:0]  peak_phase,

  // Soft symbols and flags
  output logic        sym_valid,
  output logic [5:0]  sym_i,
  output logic [5:0]  sym_q,
  output logic        carrier_lock,
  output logic        timing_lock,

  // Events and status
  output logic        ev_overrun,
  output logic        ev_seeded,
  output logic        ev_lock_lost,
  output logic [31:0] track_freq,
  output logic [31:0] track_rate
);

  // --------------------------------------------------------------------------
  // Sample acceptance
  // --------------------------------------------------------------------------
  // gap counts the cycles since the last processed sample and stops at 8,
  // the spacing from which a sample is taken.
  logic [3:0] gap;
  logic       gap_full;
  logic       sample_take;

  assign gap_full    = gap[3];
  assign sample_take = smp_valid && track_en && gap_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 4'd8;
    end else if (sample_take) begin
      gap <= 4'd1;
    end else if (!gap_full) begin
      gap <= gap + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overrun <= 1'b0;
    end else begin
      ev_overrun <= smp_valid && track_en && !gap_full;
    end
  end

  // --------------------------------------------------------------------------
  // Stage tags
  // --------------------------------------------------------------------------
  // Bit k is set in the k-th cycle after a sample was taken: the table output
  // at 1, the derotator output at 3, the filter output at 5, the error at 6
  // and the NCO update at 7.
  logic [7:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], sample_take};
    end
  end

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic        [1:0] sample_phase;

  always_ff @(posedge clk) begin
    if (sample_take) begin
      sample_i     <= smp_i;
      sample_q     <= smp_q;
      sample_phase <= smp_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Seed request
  // --------------------------------------------------------------------------
  // A detected peak waits here until no processed sample is in the loop,
  // timing steps included, so the seed falls between two processed samples
  // and no peak is lost. The seed may land at the end of the cycle in which
  // the next sample is taken, because that sample reads the seeded state
  // from cycle 1 on and the seed keeps theta.
  logic        seed_pending;
  logic [31:0] seed_freq;
  logic [1:0]  seed_phase;
  logic        busy;
  logic        timing_busy;
  logic        seed_due;
  logic        seed;
  logic [15:0] hold;

  assign busy     = (|stage) || timing_busy;
  assign seed_due = seed_pending && !busy;
  assign seed     = seed_due && track_en && (seed_request || (!carrier_lock && hold == 16'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= 1'b0;
      seed_freq    <= '0;
      seed_phase   <= '0;
    end else if (peak_valid && peak_detect) begin
      seed_pending <= 1'b1;
      seed_freq    <= peak_freq;
      seed_phase   <= peak_phase;
    end else if (seed_due) begin
      seed_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_seeded <= 1'b0;
    end else begin
      ev_seeded <= seed;
    end
  end

  // --------------------------------------------------------------------------
  // Strobe decision
  // --------------------------------------------------------------------------
  // A sample that interpolates follows a strobe, so its since is 0 and it is
  // never a strobe itself. The decision can therefore use tau before that
  // sample's own timing update.
  logic [1:0]  since;
  logic        strobe_previous;
  logic        strobe_next;
  logic        sample_strobe;
  logic        sample_interpolate;
  logic [15:0] tau;

  assign strobe_next = (sample_phase == tau[15:14]) && since[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since              <= '0;
      strobe_previous    <= 1'b0;
      sample_strobe      <= 1'b0;
      sample_interpolate <= 1'b0;
    end else if (seed) begin
      since           <= 2'd3;
      strobe_previous <= 1'b0;
    end else if (stage[1]) begin
      since              <= strobe_next ? 2'd0 : (since == 2'd3 ? 2'd3 : since + 2'd1);
      strobe_previous    <= strobe_next;
      sample_strobe      <= strobe_next;
      sample_interpolate <= strobe_previous;
    end
  end

  // --------------------------------------------------------------------------
  // Derotator
  // --------------------------------------------------------------------------
  logic        [31:0] theta;
  logic        [31:0] omega;
  logic        [31:0] alpha;
  logic signed [8:0]  cos_value;
  logic signed [8:0]  sin_value;
  logic signed [8:0]  derotated_i;
  logic signed [8:0]  derotated_q;

  sincos_table u_table (
    .clk       (clk),
    .index     (theta[31:24]),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  derotator u_derotator (
    .clk       (clk),
    .i         (sample_i),
    .q         (sample_q),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .di        (derotated_i),
    .dq        (derotated_q)
  );

  // --------------------------------------------------------------------------
  // Matched filter and history
  // --------------------------------------------------------------------------
  // The first sample after reset clears the delay lines.
  logic               first_sample;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= 1'b1;
    end else if (stage[3]) begin
      first_sample <= 1'b0;
    end
  end

  rrc_filter u_filter_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .shift_en (stage[3]),
    .clear    (stage[3] && first_sample),
    .din      (derotated_i),
    .dout     (y_i)
  );

  rrc_filter u_filter_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .shift_en (stage[3]),
    .clear    (stage[3] && first_sample),
    .din      (derotated_q),
    .dout     (y_q)
  );

  logic signed [11:0] y1_i;
  logic signed [11:0] y1_q;
  logic signed [11:0] y2_i;
  logic signed [11:0] y2_q;
  logic signed [11:0] y3_i;
  logic signed [11:0] y3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y1_i <= '0;
      y1_q <= '0;
      y2_i <= '0;
      y2_q <= '0;
      y3_i <= '0;
      y3_q <= '0;
    end else if (stage[7]) begin
      y1_i <= y_i;
      y1_q <= y_q;
      y2_i <= y1_i;
      y2_q <= y1_q;
      y3_i <= y2_i;
      y3_q <= y2_q;
    end
  end

  // --------------------------------------------------------------------------
  // Carrier detector and lock
  // --------------------------------------------------------------------------
  logic signed [12:0] carrier_error;
  logic        [11:0] carrier_plus;
  logic        [11:0] carrier_minus;
  logic               carrier_add;
  logic               carrier_fall;

  carrier_detector u_carrier_detector (
    .clk       (clk),
    .load      (stage[5]),
    .strobe    (sample_strobe),
    .qpsk      (qpsk),
    .y_i       (y_i),
    .y_q       (y_q),
    .error      (carrier_error),
    .lock_plus  (carrier_plus),
    .lock_minus (carrier_minus)
  );

  assign carrier_add = stage[6] && sample_strobe;

  lock_detector u_carrier_lock (
    .clk       (clk),
    .rst_n     (rst_n),
    .add       (carrier_add),
    .plus      (carrier_plus),
    .minus     (carrier_minus),
    .threshold (carrier_lock_threshold),
    .clear     (seed),
    .lock      (carrier_lock),
    .fall      (carrier_fall)
  );

  // Hold-off
  // A fall of the lock flag reloads the hold-off one cycle after the strobe
  // that ended the window, so the load wins over that strobe's count-down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (seed || carrier_fall) begin
      hold <= holdoff;
    end else if (carrier_add && hold != 16'd0) begin
      hold <= hold - 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lock_lost <= 1'b0;
    end else begin
      ev_lock_lost <= carrier_fall;
    end
  end

  // --------------------------------------------------------------------------
  // NCO
  // --------------------------------------------------------------------------
  logic nco_update;

  assign nco_update = stage[7];

  track_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .carrier_kp (carrier_kp),
    .carrier_ki (carrier_ki),
    .carrier_kr (carrier_kr),
    .shift_load (stage[6]),
    .error      (carrier_error),
    .update     (nco_update),
    .seed       (seed),
    .seed_freq  (seed_freq),
    .theta      (theta),
    .omega      (omega),
    .alpha      (alpha)
  );

  assign track_freq = omega;
  assign track_rate = alpha;

  // --------------------------------------------------------------------------
  // Timing recovery
  // --------------------------------------------------------------------------
  logic               ontime_valid;
  logic signed [11:0] ontime_i;
  logic signed [11:0] ontime_q;
  logic               timing_add;
  logic        [11:0] timing_plus;
  logic        [11:0] timing_minus;

  timing_recovery u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .timing_kt      (timing_kt),
    .midpoint_start (stage[1]),
    .midpoint_load  (stage[4] && sample_interpolate),
    .ontime_start   (stage[5] && sample_interpolate),
    .y_i            (y_i),
    .y_q            (y_q),
    .y1_i           (y1_i),
    .y1_q           (y1_q),
    .y2_i           (y2_i),
    .y2_q           (y2_q),
    .y3_i           (y3_i),
    .y3_q           (y3_q),
    .seed           (seed),
    .seed_phase     (seed_phase),
    .tau            (tau),
    .ontime_valid   (ontime_valid),
    .ontime_i       (ontime_i),
    .ontime_q       (ontime_q),
    .lock_valid     (timing_add),
    .lock_plus      (timing_plus),
    .lock_minus     (timing_minus),
    .busy           (timing_busy)
  );

  lock_detector u_timing_lock (
    .clk       (clk),
    .rst_n     (rst_n),
    .add       (timing_add),
    .plus      (timing_plus),
    .minus     (timing_minus),
    .threshold (timing_lock_threshold),
    .clear     (seed),
    .lock      (timing_lock),
    .fall      ()
  );

  // --------------------------------------------------------------------------
  // Soft symbols
  // --------------------------------------------------------------------------
  soft_quantizer u_quantizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (ontime_valid),
    .soft_shift (soft_shift),
    .value_i    (ontime_i),
    .value_q    (ontime_q),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A strobe's carrier update is checked in cycle 7 after the take, the
  // latest cycle that lets the next sample use the new phase. gap is the
  // drop rule's own count, kept apart from the stage tags.
  carrier_round_trip : assert property (
    @(posedge clk) disable iff (!rst_n)
    (sample_strobe && gap == 4'd7) |-> nco_update
  );

  // No processed sample is taken while the previous one is in the carrier loop.
  one_sample_in_loop : assert property (
    @(posedge clk) disable iff (!rst_n)
    sample_take |-> !(|stage)
  );

endmodule
