// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The stages sample the pin like data, so the internal reset both asserts
  // and releases on an edge of this clock.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
