// ============================================================================
// track_nco.sv : carrier NCO with rate and frequency integrators
// ============================================================================
module track_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [4:0]  carrier_kp,
  input  logic        [4:0]  carrier_ki,
  input  logic        [4:0]  carrier_kr,
  input  logic               shift_load,
  input  logic signed [12:0] error,
  input  logic               update,
  input  logic               seed,
  input  logic        [31:0] seed_freq,
  output logic        [31:0] theta,
  output logic        [31:0] omega,
  output logic        [31:0] alpha
);

  // --------------------------------------------------------------------------
  // Gain shifts
  // --------------------------------------------------------------------------
  // A gain K scales the error by 2^(K-1), and K = 0 turns the term off.
  function automatic logic [31:0] gain_shift(logic signed [12:0] value, logic [4:0] gain);
    logic [31:0] extended;
    logic [4:0]  distance;
    extended = 32'(value);
    distance = gain - 5'd1;
    if (gain == 5'd0) begin
      return 32'd0;
    end
    return extended << distance;
  endfunction

  logic [31:0] rate_term;
  logic [31:0] integral_term;
  logic [31:0] proportional_term;

  always_ff @(posedge clk) begin
    if (shift_load) begin
      rate_term         <= gain_shift(error, carrier_kr);
      integral_term     <= gain_shift(error, carrier_ki);
      proportional_term <= gain_shift(error, carrier_kp);
    end
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------
  // alpha + r, omega + alpha + r + i and theta + omega + alpha + r + i + p
  // are each reduced in carry-save form and resolved by one adder.
  logic [31:0] sum_1;
  logic [31:0] carry_1;
  logic [31:0] sum_2;
  logic [31:0] carry_2;
  logic [31:0] sum_3;
  logic [31:0] carry_3;
  logic [31:0] sum_4;
  logic [31:0] carry_4;
  logic [31:0] sum_5;
  logic [31:0] carry_5;
  logic [31:0] alpha_next;
  logic [31:0] omega_next;
  logic [31:0] theta_next;

  always_comb begin
    sum_1   = omega ^ alpha ^ rate_term;
    carry_1 = ((omega & alpha) | (omega & rate_term) | (alpha & rate_term)) << 1;
    sum_2   = theta ^ integral_term ^ proportional_term;
    carry_2 = ((theta & integral_term) | (theta & proportional_term) | (integral_term & proportional_term)) << 1;

    sum_3   = sum_1 ^ carry_1 ^ integral_term;
    carry_3 = ((sum_1 & carry_1) | (sum_1 & integral_term) | (carry_1 & integral_term)) << 1;

    sum_4   = sum_1 ^ carry_1 ^ sum_2;
    carry_4 = ((sum_1 & carry_1) | (sum_1 & sum_2) | (carry_1 & sum_2)) << 1;
    sum_5   = sum_4 ^ carry_4 ^ carry_2;
    carry_5 = ((sum_4 & carry_4) | (sum_4 & carry_2) | (carry_4 & carry_2)) << 1;

    alpha_next = alpha + rate_term;
    omega_next = sum_3 + carry_3;
    theta_next = sum_5 + carry_5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      omega <= '0;
      alpha <= '0;
    end else if (seed) begin
      omega <= seed_freq;
      alpha <= '0;
    end else if (update) begin
      theta <= theta_next;
      omega <= omega_next;
      alpha <= alpha_next;
    end
  end

endmodule
