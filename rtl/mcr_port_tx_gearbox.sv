module mcr_port_tx_gearbox
  import mcr_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic [1:0]                 mac_count,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic [WORD_INDEX_BITS-1:0] in_index,
  input  logic [WORD_BITS-1:0]       in_word,
  output logic [BEAT_BITS-1:0]       hold_data,
  output logic                       hold_valid,
  output logic                       hold_sof,
  output logic                       hold_eof
);

  localparam int LANES = BEAT_BITS / WORD_BITS;
  localparam int DELAYS = LANES - 1;

  logic                       delay_valid [DELAYS];
  logic [WORD_INDEX_BITS-1:0] delay_index [DELAYS];
  logic [WORD_BITS-1:0]       delay_word  [DELAYS];
  logic [1:0]                 first_align;
  logic [1:0]                 align;
  logic [1:0]                 select;
  logic                       lane_valid;
  logic [WORD_INDEX_BITS-1:0] lane_index;
  logic [WORD_BITS-1:0]       lane_word;
  logic [WORD_BITS-1:0]       assembly [DELAYS];
  logic                       handover;

  // the stream is delayed by 0 to 3 cycles so that word 3 of every beat
  // passes in a cycle with count 0; the delay is fixed from reset on, and is
  // taken from the count in the cycle in which word 0 arrives
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int i = 0; i < DELAYS; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= in_valid;
      for (int i = 1; i < DELAYS; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    delay_index[0] <= in_index;
    delay_word[0] <= in_word;
    for (int i = 1; i < DELAYS; i++) begin
      delay_index[i] <= delay_index[i - 1];
      delay_word[i] <= delay_word[i - 1];
    end
  end

  // first_align is 1 - count of the current cycle, taken a cycle ahead
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_align <= 2'd0;
      align <= 2'd0;
    end else begin
      first_align <= 2'd0 - mac_count;
      align <= select;
    end
  end

  assign select = in_valid && in_first ? first_align : align;

  always_comb begin
    lane_valid = in_valid;
    lane_index = in_index;
    lane_word = in_word;
    for (int i = 0; i < DELAYS; i++) begin
      if (select == 2'(i + 1)) begin
        lane_valid = delay_valid[i];
        lane_index = delay_index[i];
        lane_word = delay_word[i];
      end
    end
  end

  // words 0 to 2 of a beat wait here, word 3 joins them on the way out
  always_ff @(posedge core_clk) begin
    assembly[DELAYS-1] <= lane_word;
    for (int i = 0; i < DELAYS - 1; i++) begin
      assembly[i] <= assembly[i + 1];
    end
  end

  // handover register, changed only in cycles with count 0 so that it is
  // stable over the next clk_mac edge
  always_ff @(posedge core_clk) begin
    handover <= mac_count == 2'd3;
  end

  // cleared in reset only on a core edge at which clk_mac does not rise (mac_count 1), as mac_reset is
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      if (mac_count != 2'd1) begin
        hold_valid <= 1'b0;
        hold_sof <= 1'b0;
        hold_eof <= 1'b0;
      end
    end else if (handover) begin
      hold_valid <= lane_valid;
      hold_sof <= lane_valid && lane_index == 5'd3;
      hold_eof <= lane_valid && lane_index == '1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (handover) begin
      hold_data <= {lane_word, assembly[2], assembly[1], assembly[0]};
    end
  end

`ifndef SYNTHESIS
  // The checks wait for a first reset of the minimum length (four edges), because core_reset
  // is itself a register and holds a random value until the reset pin has reached it.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    reset_history <= {reset_history[2:0], core_reset};
    if (reset_history == '1) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset && reset_seen && lane_valid) begin
      assert (handover == (lane_index[1:0] == 2'd3));
      assert (handover == (mac_count == 2'd0));
    end
  end
`endif

endmodule
