// ============================================================================
// metric_ram.sv : metric store macro and its read register
// ============================================================================
module metric_ram (
  input  logic        clk,
`ifdef ACQ_POWER_GATES
  input  logic        gate_en,
  input  logic        scan_en,
`endif
  input  logic        test_mode,
  input  logic        csb,
  input  logic        web,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout_q
);

  logic        csb_macro;
  logic        read_done;
  logic [31:0] dout;

`ifdef ACQ_POWER_GATES
  logic        gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Test mode holds the macro deselected
  assign csb_macro = csb | test_mode;

  // Port 1 is disabled by csb1. Its clock pin follows port 0's, because the
  // timer reports a tied clock pin as an unclocked register.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (gclk),
    .csb0   (csb_macro),
    .web0   (web),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (gclk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // Read register
  // dout_q loads only after a read, because the macro's output is not
  // defined after a write or an idle cycle.
  always_ff @(posedge gclk) begin
    read_done <= ~csb_macro & web;
  end

  always_ff @(posedge gclk) begin
    if (read_done) begin
      dout_q <= dout;
    end
  end
`else
  // Test mode holds the macro deselected
  assign csb_macro = csb | test_mode;

  // Port 1 is disabled by csb1. Its clock pin follows port 0's, because the
  // timer reports a tied clock pin as an unclocked register.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb_macro),
    .web0   (web),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // Read register
  // dout_q loads only after a read, because the macro's output is not
  // defined after a write or an idle cycle.
  always_ff @(posedge clk) begin
    read_done <= ~csb_macro & web;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      dout_q <= dout;
    end
  end
`endif

endmodule
