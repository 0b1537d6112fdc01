// ============================================================================
// sample_driver.sv : DDC sample stream from a case file
// ============================================================================
`timescale 1ns/1ps

module sample_driver #(
  parameter int DEPTH = 65536
) (
  input  logic       ddc_clk,
  output logic [7:0] ddc_i,
  output logic [7:0] ddc_q,
  output logic       ddc_valid
);

  // Bit 16 marks an entry that the file did not fill
  logic [16:0] samples [0:DEPTH-1];
  int          loaded;
  int          sent;
  logic        busy;
  logic        stop_request;

  initial begin
    ddc_i        = '0;
    ddc_q        = '0;
    ddc_valid    = 1'b0;
    loaded       = 0;
    sent         = 0;
    busy         = 1'b0;
    stop_request = 1'b0;
  end

  // Returns the number of entries from the start that the file filled
  task automatic load(input string path, input int expected, output int count);
    for (int k = 0; k < DEPTH; k++) begin
      samples[k] = 17'h10000;
    end
    $readmemh(path, samples);
    count = 0;
    while (count < DEPTH && samples[count][16] === 1'b0) begin
      count = count + 1;
    end
    loaded = count;
    if (count < expected) begin
      $error("sample driver: %s holds %0d samples, expected %0d", path, count, expected);
    end
  endtask

  // A ramp for runs that take no case file
  task automatic fill_pattern(input int count);
    for (int k = 0; k < DEPTH; k++) begin
      samples[k] = (k < count) ? {1'b0, 8'(k * 7), 8'(8'd100 - k * 3)} : 17'h10000;
    end
    loaded = count;
  endtask

  // One value repeated, for runs that need a known filter output
  task automatic fill_constant(input logic [7:0] sample_i, input logic [7:0] sample_q, input int count);
    for (int k = 0; k < DEPTH; k++) begin
      samples[k] = (k < count) ? {1'b0, sample_i, sample_q} : 17'h10000;
    end
    loaded = count;
  endtask

  task automatic drive_point();
    @(negedge ddc_clk);
  endtask

  // One sample every spacing edges of ddc_clk
  task automatic send(input int first, input int count, input int spacing);
    busy = 1'b1;
    for (int k = first; k < first + count; k++) begin
      if (stop_request) break;
      drive_point();
      if (k >= loaded) begin
        $error("sample driver: sample %0d is past the end of the file (%0d)", k, loaded);
        break;
      end
      ddc_i     = samples[k][15:8];
      ddc_q     = samples[k][7:0];
      ddc_valid = 1'b1;
      sent      = sent + 1;
      if (spacing > 1) begin
        drive_point();
        ddc_valid = 1'b0;
        repeat (spacing - 2) drive_point();
      end
    end
    if (ddc_valid) begin
      drive_point();
      ddc_valid = 1'b0;
    end
    busy = 1'b0;
  endtask

  // One sample at the next rising edge only
  task automatic offer(input logic [7:0] sample_i, input logic [7:0] sample_q);
    ddc_i     = sample_i;
    ddc_q     = sample_q;
    ddc_valid = 1'b1;
    drive_point();
    ddc_valid = 1'b0;
  endtask

endmodule
