module mcr_port_egress
  import mcr_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic [SLOT_BITS-1:0]              phase,
  input  logic [1:0]                        mac_count,
  input  logic [CLASSES-1:0]                tx_credit_mac,
  input  logic [CLASSES-1:0]                queue_ready,
  input  logic [CLASSES-1:0][CELL_BITS-1:0] queue_head,
  output logic                              pop_valid,
  output logic                              pop_class,
  output logic                              rd_valid,
  output logic [BANK_ADDR_BITS-1:0]         rd_addr,
  output logic                              rd_last,
  output logic                              qpop_valid,
  output logic                              qpop_class,
  output logic                              return_valid,
  output logic [WORD_INDEX_BITS-1:0]        return_index
);

  localparam int CREDIT_BITS = 4;
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;

  logic [CLASSES-1:0]         credit_arrived;
  logic [CREDIT_BITS-1:0]     credits [CLASSES];
  logic [CLASSES-1:0]         eligible;
  logic [CLASSES-1:0]         consumed;
  logic                       choice;
  logic                       start;
  logic                       decide;
  logic                       last_class;
  logic [CELL_BITS-1:0]       read_cell;
  logic [WORD_INDEX_BITS-1:0] read_word;
  logic [WORD_INDEX_BITS-1:0] next_word;
  logic                       track_valid [READ_LATENCY];
  logic [WORD_INDEX_BITS-1:0] track_index [READ_LATENCY];
  logic                       previous_valid;
  logic [WORD_INDEX_BITS-1:0] previous_index;

  // tx credits from the mac, taken in the cycle after the clk_mac edge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_arrived <= '0;
    end else if (mac_count == 2'd2) begin
      credit_arrived <= tx_credit_mac;
    end else begin
      credit_arrived <= '0;
    end
  end

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      eligible[k] = queue_ready[k] && credits[k] != '0;
      consumed[k] = start && choice == k[0];
    end
  end

  // counts saturate at 15, the most the mac grants
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 0; k < CLASSES; k++) begin
        credits[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if (credit_arrived[k] && !consumed[k] && credits[k] != CREDIT_MAX) begin
          credits[k] <= credits[k] + 1'b1;
        end else if (consumed[k] && !credit_arrived[k]) begin
          credits[k] <= credits[k] - 1'b1;
        end
      end
    end
  end

  // scheduler, in the cycle before the read slot reaches bank 0
  always_ff @(posedge core_clk) begin
    decide <= phase == 4'd13;
  end

  assign start = decide && (!rd_valid || rd_last) && eligible != '0;
  assign choice = eligible[1] && (!eligible[0] || !last_class);
  assign pop_valid = start;
  assign pop_class = choice;
  assign next_word = read_word + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_class <= 1'b0;
      qpop_valid <= 1'b0;
      qpop_class <= 1'b0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      read_word <= '0;
    end else begin
      qpop_valid <= start;
      qpop_class <= start && choice;
      if (start) begin
        last_class <= choice;
        rd_valid <= 1'b1;
        rd_last <= 1'b0;
        read_word <= '0;
      end else if (rd_valid && !rd_last) begin
        rd_last <= next_word == '1;
        read_word <= next_word;
      end else begin
        rd_valid <= 1'b0;
        rd_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      read_cell <= queue_head[choice];
      rd_addr <= {queue_head[choice], 1'b0};
    end else if (rd_valid && !rd_last) begin
      rd_addr <= {read_cell, next_word[WORD_INDEX_BITS-1]};
    end
  end

  // read data arrive READ_LATENCY cycles after their request
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        track_valid[i] <= 1'b0;
      end
    end else begin
      track_valid[0] <= rd_valid;
      for (int i = 1; i < READ_LATENCY; i++) begin
        track_valid[i] <= track_valid[i - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    track_index[0] <= read_word;
    for (int i = 1; i < READ_LATENCY; i++) begin
      track_index[i] <= track_index[i - 1];
    end
  end

  assign return_valid = track_valid[READ_LATENCY-1];
  assign return_index = track_index[READ_LATENCY-1];

  // returns follow the reads word by word, and word 0 of a cell returns in
  // the cycle with phase 15 + READ_LATENCY
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= return_valid;
    end
    previous_index <= return_index;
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
    if (!core_reset && reset_seen) begin
      assert (!rd_valid || rd_last == (read_word == '1));
      assert (!return_valid || return_index == '0 || previous_valid && return_index == previous_index + 1'b1);
      assert (!(return_valid && return_index == '0) || phase == SLOT_BITS'(15 + READ_LATENCY));
    end
  end
`endif

endmodule
