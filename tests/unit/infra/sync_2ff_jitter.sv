// ============================================================================
// sync_2ff_jitter.sv : testbench model of an unsettled synchronizer
// ============================================================================
`timescale 1ns / 1ps

// Stands in for the synchronizer in the unit benches. An input that changed
// within the window (+sync_window=NS, 3 ns by default) before the clock edge is taken at this edge or the next one,
// chosen at random, as a flop that went metastable would resolve.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;
  real  change_time = -1.0e9;
  real  window = 3.0;

  initial begin
    void'($value$plusargs("sync_window=%f", window));
  end

  always @(posedge d or negedge d) begin
    change_time = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      if ((d != stage1_q) && ($realtime - change_time < window) && ($urandom_range(1) == 1)) begin
        stage1_q <= stage1_q;
      end else begin
        stage1_q <= d;
      end
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
