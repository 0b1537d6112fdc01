// ============================================================================
// derotator.sv : complex rotation by minus the NCO phase
// ============================================================================
module derotator (
  input  logic              clk,
  input  logic signed [7:0] i,
  input  logic signed [7:0] q,
  input  logic signed [8:0] cos_value,
  input  logic signed [8:0] sin_value,
  output logic signed [8:0] di,
  output logic signed [8:0] dq
);

  // Operands widened to the product width
  logic signed [16:0] i_wide;
  logic signed [16:0] q_wide;
  logic signed [16:0] cos_wide;
  logic signed [16:0] sin_wide;

  assign i_wide   = 17'(i);
  assign q_wide   = 17'(q);
  assign cos_wide = 17'(cos_value);
  assign sin_wide = 17'(sin_value);

  // Products
  logic signed [16:0] i_cos;
  logic signed [16:0] q_sin;
  logic signed [16:0] q_cos;
  logic signed [16:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= i_wide * cos_wide;
    q_sin <= q_wide * sin_wide;
    q_cos <= q_wide * cos_wide;
    i_sin <= i_wide * sin_wide;
  end

  // Sums and scaling
  // The sums fit 17 bits because the table's (c, s) is never longer than 256
  // and (i, q) never longer than 182.
  logic signed [16:0] di_sum;
  logic signed [16:0] dq_sum;

  always_comb begin
    di_sum = i_cos + q_sin;
    dq_sum = q_cos - i_sin;
  end

  always_ff @(posedge clk) begin
    di <= di_sum[16:8];
    dq <= dq_sum[16:8];
  end

endmodule
