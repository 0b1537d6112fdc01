// ============================================================================
// lock_detector.sv : 256-symbol lock window and flag
// ============================================================================
module lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               add,
  input  logic        [11:0] plus,
  input  logic        [11:0] minus,
  input  logic signed [31:0] threshold,
  input  logic               clear,
  output logic               lock,
  output logic               fall
);

  // Window sum
  // Each term comes as plus - minus, so the subtraction joins the 32-bit add.
  // The window is judged in the cycle after its last term is added, so the
  // add and the 32-bit compare are not in one path. Terms come at least 8
  // cycles apart, so no term meets the judging cycle.
  logic        [7:0]  window;
  logic signed [31:0] total;
  logic               judge;
  logic               above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      total  <= '0;
      judge  <= 1'b0;
    end else if (clear) begin
      window <= '0;
      total  <= '0;
      judge  <= 1'b0;
    end else if (add) begin
      window <= window + 8'd1;
      total  <= total + 32'(plus) - 32'(minus);
      judge  <= window == 8'd255;
    end else if (judge) begin
      total  <= '0;
      judge  <= 1'b0;
    end
  end

  // Flag
  assign above = total > threshold;
  assign fall  = judge && lock && !above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
    end else if (judge) begin
      lock <= above;
    end
  end

endmodule
