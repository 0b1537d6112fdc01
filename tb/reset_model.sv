// ============================================================================
// reset_model.sv : expected internal reset of one clock domain
// ============================================================================
`timescale 1ns/1ps

// The design releases and asserts each internal reset two edges of its own
// clock after the pin, so the bench follows the pin through two flops. They
// start released, as the design's reset is not known to act before then.
module reset_model (
  input  logic clk,
  input  logic rst_pin_n,
  output logic in_reset
);

  logic first_stage;
  logic second_stage;

  initial begin
    first_stage  = 1'b1;
    second_stage = 1'b1;
  end

  always @(posedge clk) begin
    first_stage  <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign in_reset = !second_stage;

endmodule
