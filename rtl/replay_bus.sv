// ============================================================================
// replay_bus.sv : replay reads and sample broadcast along the lanes
// ============================================================================
module replay_bus #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pass_start,
  input  logic                   replay_bank,
  output logic                   rd_en,
  output logic [10:0]            rd_addr,
  input  logic [7:0][31:0]       ram_dout,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0][7:0]  lane_i,
  output logic [LANES-1:0][7:0]  lane_q
);

  localparam logic [11:0] LAST_CYCLE = 12'd4095;

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // Word w is read in cycle 2w of the pass. The first read goes out in the
  // pass_start cycle itself.
  logic        read_active;
  logic [11:0] read_count;

  assign rd_en   = pass_start | (read_active & ~read_count[0]);
  assign rd_addr = pass_start ? 11'd0 : read_count[11:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else if (pass_start) begin
      read_active <= 1'b1;
      read_count  <= 12'd1;
    end else if (read_active) begin
      read_active <= (read_count != LAST_CYCLE);
      read_count  <= read_count + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  // A word reaches ram_dout 3 cycles after its read and holds there for the
  // next cycle too, so sample n is taken from ram_dout 3 + n cycles after
  // pass_start: the even sample first, the odd one a cycle later.
  logic [3:1]  start_delay;
  logic        stream_active;
  logic [11:0] stream_count;
  logic [11:0] sample_index;
  logic        sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:1], pass_start};
    end
  end

  assign sample_index = start_delay[3] ? 12'd0 : stream_count;
  assign sample_valid = start_delay[3] | stream_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_count  <= '0;
    end else if (start_delay[3]) begin
      stream_active <= 1'b1;
      stream_count  <= 12'd1;
    end else if (stream_active) begin
      stream_active <= (stream_count != LAST_CYCLE);
      stream_count  <= stream_count + 12'd1;
    end
  end

  // Word of the replay bank's column, then its half
  logic [2:0]  word_select;
  logic [31:0] word;
  logic [15:0] sample;

  assign word_select = {replay_bank, sample_index[11:10]};
  assign word        = ram_dout[word_select];
  assign sample      = sample_index[0] ? word[31:16] : word[15:0];

  // --------------------------------------------------------------------------
  // Broadcast, one register stage a lane
  // --------------------------------------------------------------------------
  // Lane 0 sees sample 0 four cycles after pass_start (R = 4), and lane l
  // one cycle after lane l - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_first <= '0;
      lane_last  <= '0;
    end else begin
      lane_valid[0] <= sample_valid;
      lane_first[0] <= start_delay[3];
      lane_last[0]  <= sample_valid & (sample_index == LAST_CYCLE);
      for (int l = 1; l < LANES; l++) begin
        lane_valid[l] <= lane_valid[l-1];
        lane_first[l] <= lane_first[l-1];
        lane_last[l]  <= lane_last[l-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_i[0] <= sample[7:0];
    lane_q[0] <= sample[15:8];
    for (int l = 1; l < LANES; l++) begin
      lane_i[l] <= lane_i[l-1];
      lane_q[l] <= lane_q[l-1];
    end
  end

endmodule
