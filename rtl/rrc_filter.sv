// ============================================================================
// rrc_filter.sv : 17-tap root-raised-cosine matched filter rail
// ============================================================================
module rrc_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               shift_en,
  input  logic               clear,
  input  logic signed [8:0]  din,
  output logic signed [11:0] dout
);

  // Delay line, newest sample first
  logic signed [8:0] line [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        line[k] <= '0;
      end
    end else if (shift_en) begin
      line[0] <= din;
      for (int k = 1; k < 16; k++) begin
        line[k] <= clear ? '0 : line[k-1];
      end
    end
  end

  // Symmetric pair sums of the line after the shift
  // The pairs are formed in the shift cycle, from din and the line before it
  // moves, because the oldest sample leaves the line at that edge.
  logic signed [9:0] pair_next [8];
  logic signed [9:0] pair [8];

  always_comb begin
    pair_next[0] = 10'(din) + 10'(line[15]);
    for (int k = 1; k < 8; k++) begin
      pair_next[k] = 10'(line[k-1]) + 10'(line[15-k]);
    end
    if (clear) begin
      pair_next[0] = 10'(din);
      for (int k = 1; k < 8; k++) begin
        pair_next[k] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        pair[k] <= '0;
      end
    end else if (shift_en) begin
      for (int k = 0; k < 8; k++) begin
        pair[k] <= pair_next[k];
      end
    end
  end

  // Tap products
  logic signed [18:0] pair_wide [8];
  logic signed [18:0] centre_wide;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_wide[k] = 19'(pair[k]);
    end
    centre_wide = 19'(line[8]);
  end

  logic signed [18:0] product [9];

  always_comb begin
    product[0] = 19'sd7 * pair_wide[0];
    product[1] = -19'sd3 * pair_wide[1];
    product[2] = -19'sd16 * pair_wide[2];
    product[3] = -19'sd22 * pair_wide[3];
    product[4] = -19'sd10 * pair_wide[4];
    product[5] = 19'sd24 * pair_wide[5];
    product[6] = 19'sd70 * pair_wide[6];
    product[7] = 19'sd111 * pair_wide[7];
    product[8] = 19'sd127 * centre_wide;
  end

  // Sum and scaling
  logic signed [18:0] sum;

  always_comb begin
    sum = '0;
    for (int k = 0; k < 9; k++) begin
      sum = sum + product[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= sum[18:7];
    end
  end

endmodule
