// ============================================================================
// carrier_detector.sv : decision-directed carrier phase error
// ============================================================================
module carrier_detector (
  input  logic               clk,
  input  logic               load,
  input  logic               strobe,
  input  logic               qpsk,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  output logic signed [12:0] error,
  output logic        [11:0] lock_plus,
  output logic        [11:0] lock_minus
);

  // Signs and magnitudes
  logic signed [12:0] signed_q;
  logic signed [12:0] signed_i;
  logic        [10:0] magnitude_i;
  logic        [10:0] magnitude_q;

  always_comb begin
    signed_q    = y_i[11] ? -13'(y_q) : 13'(y_q);
    signed_i    = y_q[11] ? -13'(y_i) : 13'(y_i);
    magnitude_i = y_i[11] ? 11'(-y_i) : 11'(y_i);
    magnitude_q = y_q[11] ? 11'(-y_q) : 11'(y_q);
  end

  // Error and lock term
  // The lock term is kept as two magnitudes, 2 * min - max for QPSK and
  // |yi| - |yq| for BPSK, and the lock detector subtracts them.
  logic signed [12:0] error_next;
  logic        [10:0] smaller;
  logic        [10:0] larger;
  logic        [11:0] plus_next;
  logic        [10:0] minus_next;
  logic        [10:0] minus;

  always_comb begin
    if (magnitude_i < magnitude_q) begin
      smaller = magnitude_i;
      larger  = magnitude_q;
    end else begin
      smaller = magnitude_q;
      larger  = magnitude_i;
    end

    if (qpsk) begin
      error_next = signed_q - signed_i;
      plus_next  = {smaller, 1'b0};
      minus_next = larger;
    end else begin
      error_next = signed_q;
      plus_next  = 12'(magnitude_i);
      minus_next = magnitude_q;
    end
  end

  // The error is zero on samples that are not strobes, so the NCO update
  // runs unchanged for every processed sample.
  always_ff @(posedge clk) begin
    if (load) begin
      error      <= strobe ? error_next : 13'sd0;
      lock_plus  <= plus_next;
      minus      <= minus_next;
    end
  end

  assign lock_minus = 12'(minus);

endmodule
