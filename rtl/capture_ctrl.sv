// ============================================================================
// capture_ctrl.sv : sample packing, bank fill and swap
// ============================================================================
module capture_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             capture_en,
  input  logic             ddc_link_up,
  input  logic             smp_valid,
  input  logic [7:0]       smp_i,
  input  logic [7:0]       smp_q,
  input  logic [31:0]      smp_count,
  output logic             bank_ready,
  output logic [31:0]      bank_stamp,
  input  logic             search_take,
  input  logic             search_release,
  output logic             replay_bank,
  input  logic             replay_rd_en,
  input  logic [10:0]      replay_rd_addr,
  output logic [7:0]       ram_gate_en,
  output logic [7:0]       ram_csb,
  output logic [7:0]       ram_web,
  output logic [7:0][8:0]  ram_addr,
  output logic [31:0]      ram_din,
  output logic             ev_skipped,
  output logic             ev_capture_abort
);

  // --------------------------------------------------------------------------
  // Fill state
  // --------------------------------------------------------------------------
  logic        filling;
  logic        replay_busy;
  logic [11:0] sample_index;
  logic [15:0] held_sample;

  logic        accept;
  logic        start;
  logic        take_sample;
  logic [11:0] index;
  logic        write_word;
  logic        last_sample;
  logic        swap;
  logic        abort;

  logic        replay_bank_next;
  logic        bank_ready_next;
  logic        replay_busy_next;
`ifndef ACQ_POWER_GATES
  logic        fill_on_next;
`endif

  // Capture start on an aligned count
  assign accept      = smp_valid & capture_en & ddc_link_up & ~bank_ready;
  assign start       = accept & ~filling & (smp_count[1:0] == 2'b00);
  assign take_sample = accept & (filling | start);
  assign index       = start ? 12'd0 : sample_index;
  assign write_word  = take_sample & index[0];
  assign last_sample = take_sample & (index == 12'd4095);
  assign swap        = search_take & bank_ready;
  assign abort       = filling & ~ddc_link_up;

  assign replay_bank_next = swap ? ~replay_bank : replay_bank;
  assign bank_ready_next  = (bank_ready & ~swap) | last_sample;
  assign replay_busy_next = (replay_busy & ~search_release) | swap;
`ifndef ACQ_POWER_GATES
  assign fill_on_next     = capture_en & ddc_link_up & ~bank_ready_next;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      sample_index <= '0;
      held_sample  <= '0;
      bank_stamp   <= '0;
    end else begin
      if (take_sample) begin
        sample_index <= index + 12'd1;
      end

      if (take_sample & ~index[0]) begin
        held_sample <= {smp_q, smp_i};
      end

      if (start) begin
        bank_stamp <= smp_count;
      end

      // A clear CAPTURE_EN or a lost link drops the partial capture
      if (!capture_en || !ddc_link_up || last_sample) begin
        filling <= 1'b0;
      end else if (start) begin
        filling <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks and events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_bank      <= 1'b1;
      bank_ready       <= 1'b0;
      replay_busy      <= 1'b0;
      ev_skipped       <= 1'b0;
      ev_capture_abort <= 1'b0;
    end else begin
      replay_bank      <= replay_bank_next;
      bank_ready       <= bank_ready_next;
      replay_busy      <= replay_busy_next;
      ev_skipped       <= last_sample & replay_busy & ~search_release;
      ev_capture_abort <= abort;
    end
  end

  // --------------------------------------------------------------------------
  // RAM commands and clock-gate enables
  // --------------------------------------------------------------------------
  // Index k is bank A column k for k < 4 and bank B column k - 4 otherwise
  logic [7:0] write_select;
  logic [7:0] read_select;
`ifndef ACQ_POWER_GATES
  logic [7:0] bank_on;
`endif

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_select[k] = write_word
                      & (k[2] != replay_bank)
                      & (index[11:10] == k[1:0]);
      read_select[k]  = replay_rd_en
                      & (k[2] == replay_bank)
                      & (replay_rd_addr[10:9] == k[1:0]);
`ifndef ACQ_POWER_GATES
      if (k[2] == replay_bank_next) begin
        bank_on[k] = replay_busy_next;
      end else begin
        bank_on[k] = fill_on_next;
      end
`endif
    end
  end

  // Without access gating, a bank's gates stay on while it fills or
  // replays. The last word of a fill is written after its bank has turned
  // full, and replay reads need no term of their own, because they come
  // only between search_take and search_release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_gate_en <= '0;
      ram_csb     <= '1;
      ram_web     <= '1;
      ram_addr    <= '0;
      ram_din     <= '0;
    end else begin
`ifdef ACQ_POWER_GATES
      // A macro's clock runs for its accesses and for the load of its read
      // register in the cycle after a read.
      ram_gate_en <= write_select | read_select | (~ram_csb & ram_web);
`else
      ram_gate_en <= bank_on | write_select;
`endif
      ram_csb     <= ~(write_select | read_select);
      ram_web     <= ~write_select;

      for (int k = 0; k < 8; k++) begin
        if (write_select[k]) begin
          ram_addr[k] <= index[9:1];
        end else if (read_select[k]) begin
          ram_addr[k] <= replay_rd_addr[8:0];
        end
      end

      if (write_word) begin
        ram_din <= {smp_q, smp_i, held_sample};
      end
    end
  end

endmodule
