// ============================================================================
// sky130_fd_sc_hd__sdlclkp_2.v : behavioural clock-gate cell for simulation
// ============================================================================
module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  // Enable latch, open while the clock is low
  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
