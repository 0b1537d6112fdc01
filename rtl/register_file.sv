// ============================================================================
// register_file.sv : control and status registers on the core clock
// ============================================================================
module register_file #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Requests from the channel logic
  input  logic        write_request,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_ack,
  output logic        write_error,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_ack,
  output logic        read_error,
  output logic [31:0] read_data,
  output logic        core_up,

  // Settings and commands
  output logic        cfg_capture_en,
  output logic        cfg_search_en,
  output logic        cfg_track_en,
  output logic        cfg_qpsk,
  output logic [31:0] cfg_grid_start,
  output logic [31:0] cfg_grid_step,
  output logic [5:0]  cfg_grid_span,
  output logic [4:0]  cfg_metric_shift,
  output logic [7:0]  cfg_captures,
  output logic [31:0] cfg_detect_threshold,
  output logic [4:0]  cfg_carrier_kp,
  output logic [4:0]  cfg_carrier_ki,
  output logic [4:0]  cfg_carrier_kr,
  output logic [4:0]  cfg_timing_kt,
  output logic [31:0] cfg_carrier_lock_threshold,
  output logic [31:0] cfg_timing_lock_threshold,
  output logic [15:0] cfg_holdoff,
  output logic [2:0]  cfg_soft_shift,
  output logic        cmd_sum_restart,
  output logic        seed_request,

  // Metric window
  output logic        win_req,
  output logic [7:0]  win_addr,
  input  logic        win_ack,
  input  logic        win_error,
  input  logic [31:0] win_rdata,

  // Status
  input  logic        peak_valid,
  input  logic        peak_detect,
  input  logic [31:0] peak_value,
  input  logic [4:0]  peak_bin,
  input  logic [1:0]  peak_phase,
  input  logic [31:0] peak_freq,
  input  logic [31:0] peak_stamp,
  input  logic        search_busy,
  input  logic        clear_busy,
  input  logic [31:0] search_cycles,
  input  logic [3:0]  search_passes,
  input  logic [15:0] search_count,
  input  logic [31:0] smp_count,
  input  logic        carrier_lock,
  input  logic        timing_lock,
  input  logic [31:0] track_freq,
  input  logic [31:0] track_rate,
  input  logic        ev_overrun,
  input  logic        ev_seeded,
  input  logic        ev_lock_lost,
  input  logic        ev_skipped,
  input  logic        ev_capture_abort,
  input  logic        ev_search_discard
);

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID                     = 10'd0;
  localparam logic [9:0] ADDR_CTRL                   = 10'd1;
  localparam logic [9:0] ADDR_COMMAND                = 10'd2;
  localparam logic [9:0] ADDR_STATUS                 = 10'd3;
  localparam logic [9:0] ADDR_GRID_START             = 10'd4;
  localparam logic [9:0] ADDR_GRID_STEP              = 10'd5;
  localparam logic [9:0] ADDR_GRID_SPAN              = 10'd6;
  localparam logic [9:0] ADDR_METRIC_SHIFT           = 10'd7;
  localparam logic [9:0] ADDR_CAPTURES               = 10'd8;
  localparam logic [9:0] ADDR_DETECT_THRESHOLD       = 10'd9;
  localparam logic [9:0] ADDR_LOOP_GAIN              = 10'd10;
  localparam logic [9:0] ADDR_CARRIER_LOCK_THRESHOLD = 10'd11;
  localparam logic [9:0] ADDR_TIMING_LOCK_THRESHOLD  = 10'd12;
  localparam logic [9:0] ADDR_HOLDOFF                = 10'd13;
  localparam logic [9:0] ADDR_SOFT_SHIFT             = 10'd14;
  localparam logic [9:0] ADDR_PEAK_VALUE             = 10'd16;
  localparam logic [9:0] ADDR_PEAK_INFO              = 10'd17;
  localparam logic [9:0] ADDR_PEAK_STAMP             = 10'd18;
  localparam logic [9:0] ADDR_PEAK_FREQ              = 10'd19;
  localparam logic [9:0] ADDR_SEARCH_CYCLES          = 10'd20;
  localparam logic [9:0] ADDR_SEARCH_PASSES          = 10'd21;
  localparam logic [9:0] ADDR_SKIPPED_CAPTURES       = 10'd22;
  localparam logic [9:0] ADDR_SAMPLE_COUNT           = 10'd23;
  localparam logic [9:0] ADDR_TRACK_FREQ             = 10'd24;
  localparam logic [9:0] ADDR_TRACK_RATE             = 10'd25;
  localparam logic [9:0] ADDR_SEARCH_COUNT           = 10'd26;

  localparam logic [31:0] ID_VALUE = 32'h4143_5100 + LANES;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  function automatic logic listed(input logic [9:0] address);
    return (address <= ADDR_SOFT_SHIFT)
        || ((address >= ADDR_PEAK_VALUE) && (address <= ADDR_SEARCH_COUNT));
  endfunction

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  logic        core_up_q;
  logic        write_ack_q;
  logic        write_error_q;
  logic        read_ack_q;
  logic        read_error_q;
  logic [31:0] read_data_q;
  logic        window_busy_q;
  logic        read_abandon_q;
  logic        win_req_q;
  logic [7:0]  win_addr_q;

  logic        write_go;
  logic        read_go;
  logic        read_window;
  logic [31:0] write_merged;

  // A write and a read that arrive together are taken in two cycles, write
  // first, so the read returns the value just written.
  assign write_go     = core_up_q && write_request && !write_ack_q;
  assign read_go      = core_up_q && read_request && !read_ack_q && !window_busy_q && !write_go;
  assign read_window  = (read_address[9:8] == 2'b01);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic [3:0]  ctrl_q;
  logic [31:0] grid_start_q;
  logic [31:0] grid_step_q;
  logic [5:0]  grid_span_q;
  logic [4:0]  metric_shift_q;
  logic [7:0]  captures_q;
  logic [31:0] detect_threshold_q;
  logic [4:0]  carrier_kp_q;
  logic [4:0]  carrier_ki_q;
  logic [4:0]  carrier_kr_q;
  logic [4:0]  timing_kt_q;
  logic [31:0] carrier_lock_threshold_q;
  logic [31:0] timing_lock_threshold_q;
  logic [15:0] holdoff_q;
  logic [2:0]  soft_shift_q;
  logic [31:0] loop_gain_value;

  assign loop_gain_value = {3'd0, timing_kt_q, 3'd0, carrier_kr_q, 3'd0, carrier_ki_q, 3'd0, carrier_kp_q};

  always_comb begin
    write_merged = 32'd0;
    case (write_address)
      ADDR_CTRL:                   write_merged = merge_bytes({28'd0, ctrl_q}, write_data, write_strobe);
      ADDR_GRID_START:             write_merged = merge_bytes(grid_start_q, write_data, write_strobe);
      ADDR_GRID_STEP:              write_merged = merge_bytes(grid_step_q, write_data, write_strobe);
      ADDR_GRID_SPAN:              write_merged = merge_bytes({26'd0, grid_span_q}, write_data, write_strobe);
      ADDR_METRIC_SHIFT:           write_merged = merge_bytes({27'd0, metric_shift_q}, write_data, write_strobe);
      ADDR_CAPTURES:               write_merged = merge_bytes({24'd0, captures_q}, write_data, write_strobe);
      ADDR_DETECT_THRESHOLD:       write_merged = merge_bytes(detect_threshold_q, write_data, write_strobe);
      ADDR_LOOP_GAIN:              write_merged = merge_bytes(loop_gain_value, write_data, write_strobe);
      ADDR_CARRIER_LOCK_THRESHOLD: write_merged = merge_bytes(carrier_lock_threshold_q, write_data, write_strobe);
      ADDR_TIMING_LOCK_THRESHOLD:  write_merged = merge_bytes(timing_lock_threshold_q, write_data, write_strobe);
      ADDR_HOLDOFF:                write_merged = merge_bytes({16'd0, holdoff_q}, write_data, write_strobe);
      ADDR_SOFT_SHIFT:             write_merged = merge_bytes({29'd0, soft_shift_q}, write_data, write_strobe);
      default:                     write_merged = merge_bytes(32'd0, write_data, write_strobe);
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_q                   <= 4'd0;
      grid_start_q             <= 32'd0;
      grid_step_q              <= 32'd0;
      grid_span_q              <= 6'd32;
      metric_shift_q           <= 5'd0;
      captures_q               <= 8'd1;
      detect_threshold_q       <= 32'hFFFF_FFFF;
      carrier_kp_q             <= 5'd0;
      carrier_ki_q             <= 5'd0;
      carrier_kr_q             <= 5'd0;
      timing_kt_q              <= 5'd0;
      carrier_lock_threshold_q <= 32'd0;
      timing_lock_threshold_q  <= 32'd0;
      holdoff_q                <= 16'd0;
      soft_shift_q             <= 3'd0;
    end else if (write_go) begin
      case (write_address)
        ADDR_CTRL:                   ctrl_q                   <= write_merged[3:0];
        ADDR_GRID_START:             grid_start_q             <= write_merged;
        ADDR_GRID_STEP:              grid_step_q              <= write_merged;
        ADDR_GRID_SPAN:              grid_span_q              <= write_merged[5:0];
        ADDR_METRIC_SHIFT:           metric_shift_q           <= write_merged[4:0];
        ADDR_CAPTURES:               captures_q               <= write_merged[7:0];
        ADDR_DETECT_THRESHOLD:       detect_threshold_q       <= write_merged;
        ADDR_LOOP_GAIN: begin
          carrier_kp_q <= write_merged[4:0];
          carrier_ki_q <= write_merged[12:8];
          carrier_kr_q <= write_merged[20:16];
          timing_kt_q  <= write_merged[28:24];
        end
        ADDR_CARRIER_LOCK_THRESHOLD: carrier_lock_threshold_q <= write_merged;
        ADDR_TIMING_LOCK_THRESHOLD:  timing_lock_threshold_q  <= write_merged;
        ADDR_HOLDOFF:                holdoff_q                <= write_merged[15:0];
        ADDR_SOFT_SHIFT:             soft_shift_q             <= write_merged[2:0];
        default:                     ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commands, sticky status and counters
  // --------------------------------------------------------------------------
  logic        sum_restart_q;
  logic        seed_request_q;
  logic [5:0]  sticky_q;
  logic [15:0] skipped_q;
  logic        peak_seeded_q;
  logic        command_write;
  logic        status_write;
  logic [5:0]  sticky_events;
  logic [5:0]  sticky_clear;

  assign command_write = write_go && (write_address == ADDR_COMMAND);
  assign status_write  = write_go && (write_address == ADDR_STATUS);
  assign sticky_events = {ev_lock_lost, ev_seeded, peak_valid, ev_search_discard, ev_capture_abort, ev_overrun};
  assign sticky_clear  = status_write ? write_merged[5:0] : 6'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_restart_q  <= 1'b0;
      seed_request_q <= 1'b0;
      sticky_q       <= 6'd0;
      skipped_q      <= 16'd0;
      peak_seeded_q  <= 1'b0;
    end else begin
      sum_restart_q  <= command_write && write_merged[0];
      seed_request_q <= (seed_request_q && !ev_seeded) || (command_write && write_merged[1]);
      sticky_q       <= (sticky_q & ~sticky_clear) | sticky_events;
      if (ev_skipped && (skipped_q != 16'hFFFF)) begin
        skipped_q <= skipped_q + 16'd1;
      end
      // A seed follows its own peak, possibly in the same cycle.
      peak_seeded_q <= ev_seeded || (peak_seeded_q && !peak_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_ID:                     read_value = ID_VALUE;
      ADDR_CTRL:                   read_value = {28'd0, ctrl_q};
      ADDR_STATUS:                 read_value = {19'd0, seed_request_q, clear_busy, search_busy,
                                                 timing_lock, carrier_lock, 2'd0, sticky_q};
      ADDR_GRID_START:             read_value = grid_start_q;
      ADDR_GRID_STEP:              read_value = grid_step_q;
      ADDR_GRID_SPAN:              read_value = {26'd0, grid_span_q};
      ADDR_METRIC_SHIFT:           read_value = {27'd0, metric_shift_q};
      ADDR_CAPTURES:               read_value = {24'd0, captures_q};
      ADDR_DETECT_THRESHOLD:       read_value = detect_threshold_q;
      ADDR_LOOP_GAIN:              read_value = loop_gain_value;
      ADDR_CARRIER_LOCK_THRESHOLD: read_value = carrier_lock_threshold_q;
      ADDR_TIMING_LOCK_THRESHOLD:  read_value = timing_lock_threshold_q;
      ADDR_HOLDOFF:                read_value = {16'd0, holdoff_q};
      ADDR_SOFT_SHIFT:             read_value = {29'd0, soft_shift_q};
      ADDR_PEAK_VALUE:             read_value = peak_value;
      ADDR_PEAK_INFO:              read_value = {14'd0, peak_seeded_q, peak_detect, 6'd0,
                                                 peak_phase, 3'd0, peak_bin};
      ADDR_PEAK_STAMP:             read_value = peak_stamp;
      ADDR_PEAK_FREQ:              read_value = peak_freq;
      ADDR_SEARCH_CYCLES:          read_value = search_cycles;
      ADDR_SEARCH_PASSES:          read_value = {28'd0, search_passes};
      ADDR_SKIPPED_CAPTURES:       read_value = {16'd0, skipped_q};
      ADDR_SAMPLE_COUNT:           read_value = smp_count;
      ADDR_TRACK_FREQ:             read_value = track_freq;
      ADDR_TRACK_RATE:             read_value = track_rate;
      ADDR_SEARCH_COUNT:           read_value = {16'd0, search_count};
      default:                     read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshakes and metric window
  // --------------------------------------------------------------------------
  // A window read whose request was dropped by an AXI reset still waits for
  // its acknowledgement, and then ends without answering, so that a later
  // request never takes its data.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up_q      <= 1'b0;
      write_ack_q    <= 1'b0;
      write_error_q  <= 1'b0;
      read_ack_q     <= 1'b0;
      read_error_q   <= 1'b0;
      read_data_q    <= 32'd0;
      window_busy_q  <= 1'b0;
      read_abandon_q <= 1'b0;
      win_req_q      <= 1'b0;
      win_addr_q     <= 8'd0;
    end else begin
      core_up_q <= 1'b1;

      if (write_go) begin
        write_ack_q   <= 1'b1;
        write_error_q <= !listed(write_address);
      end else if (!write_request) begin
        write_ack_q <= 1'b0;
      end

      if (read_ack_q && !read_request) begin
        read_ack_q <= 1'b0;
      end

      if (read_go) begin
        if (read_window && !clear_busy) begin
          window_busy_q <= 1'b1;
          win_req_q     <= 1'b1;
          win_addr_q    <= read_address[7:0];
        end else begin
          read_ack_q   <= 1'b1;
          read_error_q <= !listed(read_address);
          read_data_q  <= read_value;
        end
      end

      if (window_busy_q) begin
        if (!read_request) begin
          read_abandon_q <= 1'b1;
        end
        if (win_ack) begin
          window_busy_q  <= 1'b0;
          win_req_q      <= 1'b0;
          read_abandon_q <= 1'b0;
          if (read_request && !read_abandon_q) begin
            read_ack_q   <= 1'b1;
            read_error_q <= win_error;
            read_data_q  <= win_error ? 32'd0 : win_rdata;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign core_up     = core_up_q;
  assign write_ack   = write_ack_q;
  assign write_error = write_error_q;
  assign read_ack    = read_ack_q;
  assign read_error  = read_error_q;
  assign read_data   = read_data_q;
  assign win_req     = win_req_q;
  assign win_addr    = win_addr_q;

  assign cfg_capture_en             = ctrl_q[0];
  assign cfg_search_en              = ctrl_q[1];
  assign cfg_track_en               = ctrl_q[2];
  assign cfg_qpsk                   = ctrl_q[3];
  assign cfg_grid_start             = grid_start_q;
  assign cfg_grid_step              = grid_step_q;
  assign cfg_grid_span              = grid_span_q;
  assign cfg_metric_shift           = metric_shift_q;
  assign cfg_captures               = captures_q;
  assign cfg_detect_threshold       = detect_threshold_q;
  assign cfg_carrier_kp             = carrier_kp_q;
  assign cfg_carrier_ki             = carrier_ki_q;
  assign cfg_carrier_kr             = carrier_kr_q;
  assign cfg_timing_kt              = timing_kt_q;
  assign cfg_carrier_lock_threshold = carrier_lock_threshold_q;
  assign cfg_timing_lock_threshold  = timing_lock_threshold_q;
  assign cfg_holdoff                = holdoff_q;
  assign cfg_soft_shift             = soft_shift_q;
  assign cmd_sum_restart            = sum_restart_q;
  assign seed_request               = seed_request_q;

endmodule
