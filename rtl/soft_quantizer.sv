// ============================================================================
// soft_quantizer.sv : 6-bit soft symbols and their valid
// ============================================================================
module soft_quantizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic        [2:0]  soft_shift,
  input  logic signed [11:0] value_i,
  input  logic signed [11:0] value_q,
  output logic               sym_valid,
  output logic signed [5:0]  sym_i,
  output logic signed [5:0]  sym_q
);

  function automatic logic signed [5:0] quantize(logic signed [11:0] value, logic [2:0] shift);
    logic signed [11:0] shifted;
    shifted = value >>> shift;
    if (shifted > 12'sd31) begin
      return 6'sd31;
    end
    if (shifted < -12'sd32) begin
      return -6'sd32;
    end
    return shifted[5:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i     <= '0;
      sym_q     <= '0;
    end else begin
      sym_valid <= load;
      if (load) begin
        sym_i <= quantize(value_i, soft_shift);
        sym_q <= quantize(value_q, soft_shift);
      end
    end
  end

endmodule
