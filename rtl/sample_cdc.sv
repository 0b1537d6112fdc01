// ============================================================================
// sample_cdc.sv : sample FIFO from the DDC clock to the core
// ============================================================================
module sample_cdc (
  input  logic        ddc_clk,
  input  logic        ddc_rst_n,
  input  logic [7:0]  ddc_i,
  input  logic [7:0]  ddc_q,
  input  logic        ddc_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        smp_valid,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic [31:0] smp_count,
  output logic        ddc_link_up
);

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------
  logic        ddc_up_q;
  logic        core_down_ack_q;
  logic [3:0]  write_gray_q;
  logic [15:0] storage_q [8];

  logic        core_up_q;
  logic        ddc_down_ack_q;
  logic [3:0]  read_gray_q;

  logic        core_up_seen;
  logic        ddc_ack_seen;
  logic [3:0]  read_gray_seen;

  logic        ddc_up_seen;
  logic        core_ack_seen;
  logic [3:0]  write_gray_seen;

  // ==========================================================================
  // DDC side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic       input_valid_q;
  logic [7:0] input_i_q;
  logic [7:0] input_q_q;

  always_ff @(posedge ddc_clk or negedge ddc_rst_n) begin
    if (!ddc_rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= ddc_valid;
    end
  end

  always_ff @(posedge ddc_clk) begin
    if (ddc_valid) begin
      input_i_q <= ddc_i;
      input_q_q <= ddc_q;
    end
  end

  // --------------------------------------------------------------------------
  // Core state seen from the DDC side
  // --------------------------------------------------------------------------
  // These synchronizers have no reset, so they keep following the core
  // through a DDC reset and the link can come up at the first edge after it.
  sync_2ff u_core_up_sync (
    .clk   (ddc_clk),
    .rst_n (1'b1),
    .d     (core_up_q),
    .q     (core_up_seen)
  );

  sync_2ff u_ddc_ack_sync (
    .clk   (ddc_clk),
    .rst_n (1'b1),
    .d     (ddc_down_ack_q),
    .q     (ddc_ack_seen)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
    sync_2ff u_sync (
      .clk   (ddc_clk),
      .rst_n (1'b1),
      .d     (read_gray_q[bit_index]),
      .q     (read_gray_seen[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Up flag and write-pointer clear
  // --------------------------------------------------------------------------
  // The history and the pointers have no reset. A DDC reset drops the up
  // flag, the pointer holds for two edges so that the core sees the link go
  // down before any pointer bit moves, and then it is cleared. The flag
  // rises again only after eight edges down and the core's acknowledgement.
  logic [7:0] up_history_q;
  logic [1:0] clear_history_q;
  logic       pointer_clear;
  logic       up_allowed;

  assign pointer_clear = ddc_up_q ? !core_up_seen : !up_history_q[0];
  assign up_allowed    = (up_history_q == 8'd0) && ddc_ack_seen;

  always_ff @(posedge ddc_clk or negedge ddc_rst_n) begin
    if (!ddc_rst_n) begin
      ddc_up_q <= 1'b0;
    end else begin
      ddc_up_q <= ddc_up_q || up_allowed;
    end
  end

  always_ff @(posedge ddc_clk) begin
    up_history_q    <= {up_history_q[6:0], ddc_up_q};
    clear_history_q <= {clear_history_q[0], pointer_clear};
  end

  // Acknowledge a core reset once the cleared pointer has been stable for
  // two edges, so the core finds it at zero when it comes up.
  always_ff @(posedge ddc_clk) begin
    core_down_ack_q <= !core_up_seen && pointer_clear && (clear_history_q == 2'b11);
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------
  // The binary pointer's top bit equals the Gray pointer's, so only the
  // index bits are kept beside the Gray pointer.
  logic [2:0] write_index_q;
  logic [3:0] write_next;
  logic       fifo_full;
  logic       write_enable;

  assign write_next   = {write_gray_q[3], write_index_q} + 4'd1;
  assign fifo_full    = (write_gray_q == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_enable = input_valid_q && ddc_up_q && core_up_seen && !fifo_full;

  always_ff @(posedge ddc_clk) begin
    if (pointer_clear) begin
      write_index_q <= 3'd0;
      write_gray_q  <= 4'd0;
    end else if (write_enable) begin
      write_index_q <= write_next[2:0];
      write_gray_q  <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge ddc_clk) begin
    if (write_enable) begin
      storage_q[write_index_q] <= {input_i_q, input_q_q};
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // DDC state seen from the core side
  // --------------------------------------------------------------------------
  sync_2ff u_ddc_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ddc_up_q),
    .q     (ddc_up_seen)
  );

  sync_2ff u_core_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_down_ack_q),
    .q     (core_ack_seen)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray_q[bit_index]),
      .q     (write_gray_seen[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Up flag and acknowledgement
  // --------------------------------------------------------------------------
  // Wait 15 cycles after the reset before trusting the acknowledgement,
  // because the DDC side's answer to an earlier rise can still be in flight.
  logic [3:0] release_count_q;
  logic [3:0] ddc_up_history_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_count_q <= 4'd0;
      core_up_q       <= 1'b0;
    end else begin
      if (release_count_q != 4'd15) begin
        release_count_q <= release_count_q + 4'd1;
      end
      core_up_q <= core_up_q || ((release_count_q == 4'd15) && core_ack_seen);
    end
  end

  // Acknowledge a DDC reset four cycles after the read pointer was cleared,
  // so the DDC side sees it at zero when it comes up.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ddc_up_history_q <= 4'hF;
      ddc_down_ack_q   <= 1'b0;
    end else begin
      ddc_up_history_q <= {ddc_up_history_q[2:0], ddc_up_seen};
      ddc_down_ack_q   <= !ddc_up_seen && (ddc_up_history_q == 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO read
  // --------------------------------------------------------------------------
  logic [2:0]  read_index_q;
  logic [3:0]  read_next;
  logic        link_next;
  logic        fifo_empty;
  logic        pop;
  logic        link_up_q;

  assign read_next  = {read_gray_q[3], read_index_q} + 4'd1;
  assign link_next  = core_up_q && ddc_up_seen;
  assign fifo_empty = (read_gray_q == write_gray_seen);
  assign pop        = link_next && !fifo_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_index_q <= 3'd0;
      read_gray_q  <= 4'd0;
      link_up_q    <= 1'b0;
    end else begin
      link_up_q <= link_next;
      if (!ddc_up_seen) begin
        read_index_q <= 3'd0;
        read_gray_q  <= 4'd0;
      end else if (pop) begin
        read_index_q <= read_next[2:0];
        read_gray_q  <= read_next ^ (read_next >> 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample output and counter
  // --------------------------------------------------------------------------
  logic        smp_valid_q;
  logic [7:0]  smp_i_q;
  logic [7:0]  smp_q_q;
  logic [31:0] smp_count_q;
  logic [15:0] read_word;

  // Only entries whose write has come through the pointer synchronizers are
  // read, so the storage is stable when these registers take it.
  assign read_word = storage_q[read_index_q];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid_q <= 1'b0;
      smp_i_q     <= 8'd0;
      smp_q_q     <= 8'd0;
      smp_count_q <= 32'd0;
    end else begin
      smp_valid_q <= pop;
      if (pop) begin
        smp_i_q <= read_word[15:8];
        smp_q_q <= read_word[7:0];
      end
      if (smp_valid_q) begin
        smp_count_q <= smp_count_q + 32'd1;
      end
    end
  end

  assign smp_valid   = smp_valid_q;
  assign smp_i       = smp_i_q;
  assign smp_q       = smp_q_q;
  assign smp_count   = smp_count_q;
  assign ddc_link_up = link_up_q;

endmodule
