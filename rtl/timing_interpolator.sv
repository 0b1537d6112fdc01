// ============================================================================
// timing_interpolator.sv : linear interpolator of one rail
// ============================================================================
module timing_interpolator (
  input  logic               clk,
  input  logic signed [11:0] base,
  input  logic signed [11:0] next,
  input  logic        [13:0] mu,
  output logic signed [11:0] value
);

  // Difference
  logic signed [12:0] difference;
  logic signed [11:0] base_1;
  logic        [13:0] mu_1;

  always_ff @(posedge clk) begin
    difference <= 13'(next) - 13'(base);
    base_1     <= base;
    mu_1       <= mu;
  end

  // Partial products
  // The 14-bit fraction is split into two 7-bit halves so that each product
  // and its adder fit one cycle.
  logic signed [20:0] product_high;
  logic signed [20:0] product_low;
  logic signed [11:0] base_2;

  always_ff @(posedge clk) begin
    product_high <= 21'(difference) * 21'(signed'({1'b0, mu_1[13:7]}));
    product_low  <= 21'(difference) * 21'(signed'({1'b0, mu_1[6:0]}));
    base_2       <= base_1;
  end

  // Sum and scaling
  logic signed [27:0] product;
  logic signed [27:0] sum;

  always_comb begin
    product = (28'(product_high) <<< 7) + 28'(product_low);
    sum     = (28'(base_2) <<< 14) + product;
  end

  always_ff @(posedge clk) begin
    value <= sum[25:14];
  end

endmodule
