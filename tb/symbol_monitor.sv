// ============================================================================
// symbol_monitor.sv : soft-symbol and lock-flag checks at the port
// ============================================================================
`timescale 1ns/1ps

module symbol_monitor #(
  parameter int DEPTH = 32768
) (
  input  logic       core_clk,
  input  logic       core_in_reset,
  input  logic [5:0] sym_i,
  input  logic [5:0] sym_q,
  input  logic       sym_valid,
  input  logic       sym_carrier_lock,
  input  logic       sym_timing_lock,
  output int         error_count
);

  // Processed samples are at least 8 cycles apart, and a seed can bring
  // two symbols within two processed samples
  localparam int MIN_SPACING = 16;
  // A lock flag changes only at the end of a 256-symbol window
  localparam int MIN_WINDOW  = 255;

  logic [11:0] symbols [0:DEPTH-1];
  int          count;
  int          min_spacing;
  int          carrier_rise_symbol;
  int          timing_rise_symbol;
  int          carrier_fall_symbol;
  int          timing_fall_symbol;
  int          carrier_changes;
  int          timing_changes;

  logic        last_in_reset;
  logic        last_valid;
  logic [11:0] last_symbol;
  logic        last_carrier;
  logic        last_timing;
  int          spacing;
  int          since_carrier;
  int          since_timing;
  int          message_count;
  logic        armed;

  initial begin
    error_count         = 0;
    count               = 0;
    min_spacing         = 1 << 30;
    carrier_rise_symbol = -1;
    timing_rise_symbol  = -1;
    carrier_fall_symbol = -1;
    timing_fall_symbol  = -1;
    carrier_changes     = 0;
    timing_changes      = 0;
    last_in_reset       = 1'b1;
    last_valid          = 1'b0;
    last_symbol         = '0;
    last_carrier        = 1'b0;
    last_timing         = 1'b0;
    spacing             = 1 << 20;
    since_carrier       = 0;
    since_timing        = 0;
    message_count       = 0;
    armed               = 1'b0;
  end

  function automatic void report(input string text);
    error_count   = error_count + 1;
    message_count = message_count + 1;
    if (message_count <= 40) begin
      $error("symbol port at %0t: %s", $realtime, text);
    end
  endfunction

  // Restart the record, for a run that compares from a later point
  function automatic void clear();
    count       = 0;
    min_spacing = 1 << 30;
  endfunction

  always @(posedge core_clk) begin : check
    logic [11:0] symbol;
    symbol = {sym_i, sym_q};

    // Nothing is judged before the core reset has acted
    if (core_in_reset) armed = 1'b1;

    if (!armed) begin
      spacing = 1 << 20;
    end else if (core_in_reset) begin
      if (sym_valid !== 1'b0 || symbol !== 12'h000 || sym_carrier_lock !== 1'b0 || sym_timing_lock !== 1'b0) begin
        report($sformatf("outputs not low in core reset (valid %b i %h q %h carrier %b timing %b)",
                         sym_valid, sym_i, sym_q, sym_carrier_lock, sym_timing_lock));
      end
      spacing       = 1 << 20;
      since_carrier = 0;
      since_timing  = 0;
    end else begin
      if (sym_valid === 1'b1) begin
        if (spacing < MIN_SPACING) begin
          report($sformatf("sym_valid %0d cycles after the previous one, at least %0d expected", spacing, MIN_SPACING));
        end
        if (spacing < min_spacing) min_spacing = spacing;
        if (count < DEPTH) symbols[count] = symbol;
        count         = count + 1;
        spacing       = 0;
        since_carrier = since_carrier + 1;
        since_timing  = since_timing + 1;
      end else if (!last_in_reset && symbol !== last_symbol) begin
        report($sformatf("soft symbol changed from %h to %h without sym_valid", last_symbol, symbol));
      end

      if (!last_in_reset && sym_carrier_lock !== last_carrier) begin
        if (since_carrier < MIN_WINDOW) begin
          report($sformatf("carrier lock changed to %b %0d symbols after its last change", sym_carrier_lock, since_carrier));
        end
        if (sym_carrier_lock === 1'b1) carrier_rise_symbol = count;
        else carrier_fall_symbol = count;
        carrier_changes = carrier_changes + 1;
        since_carrier   = 0;
      end
      if (!last_in_reset && sym_timing_lock !== last_timing) begin
        if (since_timing < MIN_WINDOW) begin
          report($sformatf("timing lock changed to %b %0d symbols after its last change", sym_timing_lock, since_timing));
        end
        if (sym_timing_lock === 1'b1) timing_rise_symbol = count;
        else timing_fall_symbol = count;
        timing_changes = timing_changes + 1;
        since_timing   = 0;
      end
      if (spacing < (1 << 20)) spacing = spacing + 1;
    end

    last_in_reset = core_in_reset;
    last_valid    = sym_valid;
    last_symbol   = symbol;
    last_carrier  = sym_carrier_lock;
    last_timing   = sym_timing_lock;
  end

endmodule
