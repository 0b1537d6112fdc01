// ============================================================================
// reset_sync_tb.sv : unit testbench of the reset and data synchronizers
// ============================================================================
`timescale 1ns / 1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic d = 1'b0;
  logic q;
  int   errors = 0;

  always #5 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_out_n),
    .d     (d),
    .q     (q)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // Counts the edges until the output takes the pin's level.
  task automatic expect_edges(input logic level, input int edges);
    for (int k = 1; k <= edges; k++) begin
      @(posedge clk);
      #1;
      if ((k < edges) && (rst_out_n === level)) begin
        fail($sformatf("reset output followed the pin after %0d edges", k));
      end
    end
    if (rst_out_n !== level) begin
      fail($sformatf("reset output is %b %0d edges after the pin", rst_out_n, edges));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    if (rst_out_n !== 1'b0) begin
      fail("reset not asserted after two edges of a low pin");
    end

    // Release and assertion, each two edges after the pin
    repeat (6) begin
      #($urandom_range(8) + 0.5);
      rst_in_n = 1'b1;
      expect_edges(1'b1, 2);
      repeat ($urandom_range(5)) @(posedge clk);
      #($urandom_range(8) + 0.5);
      rst_in_n = 1'b0;
      expect_edges(1'b0, 2);
      repeat (4) @(posedge clk);
    end

    // Scan bypass
    test_mode = 1'b1;
    #1;
    repeat (4) begin
      rst_in_n = ~rst_in_n;
      #0.5;
      if (rst_out_n !== rst_in_n) begin
        fail("test_mode does not bypass the synchronizer");
      end
      #3;
    end
    test_mode = 1'b0;
    rst_in_n  = 1'b1;
    repeat (3) @(posedge clk);

    // Two-flop synchronizer: two edges of latency, cleared by its reset
    #1 d = 1'b1;
    @(posedge clk);
    #1;
    if (q !== 1'b0) begin
      fail("sync_2ff passed its input after one edge");
    end
    @(posedge clk);
    #1;
    if ((q !== 1'b1) || (u_sync.stage1_q !== 1'b1) || (u_sync.stage2_q !== 1'b1)) begin
      fail("sync_2ff did not pass its input after two edges");
    end
    rst_in_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (q !== 1'b0) begin
      fail("sync_2ff not cleared by its reset");
    end

    if (errors == 0) begin
      $display("UNIT PASS reset_sync");
    end else begin
      $display("UNIT FAIL reset_sync: %0d errors", errors);
      $error("reset_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
