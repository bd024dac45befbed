module mcr_port_write_stage
  import mcr_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic [SLOT_BITS-1:0]       phase,
  input  logic                       stage_valid,
  input  logic [WORD_INDEX_BITS-1:0] stage_index,
  input  logic [WORD_BITS-1:0]       stage_word,
  input  logic [CELL_BITS-1:0]       stage_cell,
  output logic                       wr_valid,
  output logic [BANK_ADDR_BITS-1:0]  wr_addr,
  output logic [WORD_BITS-1:0]       wr_data
);

  localparam int ENTRIES = BANKS;

  logic [WORD_BITS-1:0]       staging [ENTRIES];
  logic                       pending;
  logic [CELL_BITS-1:0]       pending_cell;
  logic                       active;
  logic [CELL_BITS-1:0]       window_cell;
  logic [WORD_INDEX_BITS-1:0] window_word;
  logic                       start;
  logic                       new_flit;
  logic [WORD_INDEX_BITS:0]   latest_count;
  logic                       window_live;
  logic [WORD_INDEX_BITS:0]   window_limit;
  logic [WORD_INDEX_BITS:0]   window_count;
  logic                       writing;
  logic                       last_slot;
  logic [SLOT_BITS-1:0]       read_entry;
  logic [WORD_INDEX_BITS-1:0] current_word;
  logic [CELL_BITS-1:0]       current_cell;

  // word w waits in entry w mod 16 until the write slot of bank w mod 16
  always_ff @(posedge core_clk) begin
    if (stage_valid) begin
      staging[stage_index[SLOT_BITS-1:0]] <= stage_word;
    end
  end

  // a flit starts at the first phase 15 after its word 0 arrived, so word w
  // is written 1 to 16 cycles after it arrived; a new flit takes over from
  // one that is pending or still being written, which can only be a flit
  // that ended early and is dropped
  assign new_flit = stage_valid && stage_index == '0;
  assign start = last_slot && pending;

  // phase 15 and the entry of the bank written next, taken a cycle ahead
  always_ff @(posedge core_clk) begin
    last_slot <= phase == 4'd14;
    read_entry <= phase + 4'd2;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending <= 1'b0;
    end else if (new_flit) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_flit) begin
      pending_cell <= stage_cell;
    end
  end

  // words received of the newest flit; a short flit is written only as far
  // as it arrived, so its count is kept once a newer flit starts
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      latest_count <= '0;
    end else if (stage_valid) begin
      latest_count <= {1'b0, stage_index} + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      window_live <= 1'b0;
    end else if (new_flit) begin
      window_live <= 1'b0;
    end else if (start) begin
      window_live <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_flit && (window_live || start)) begin
      window_limit <= latest_count;
    end
  end

  assign window_count = window_live ? latest_count : window_limit;
  assign current_word = start ? '0 : window_word;
  assign current_cell = start ? pending_cell : window_cell;
  assign writing = start || active && window_count > {1'b0, window_word};

  // write window of 32 cycles
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active <= 1'b0;
      window_word <= '0;
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= writing;
      if (start) begin
        active <= 1'b1;
        window_word <= 5'd1;
      end else if (active) begin
        active <= window_word != 5'd31;
        window_word <= window_word + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      window_cell <= pending_cell;
    end
    if (writing) begin
      wr_addr <= {current_cell, current_word[WORD_INDEX_BITS-1]};
      wr_data <= staging[read_entry];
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

  // staging overrun: word w may only arrive once word w - 16 of its own
  // flit is written, in this cycle at the latest
  always @(posedge core_clk) begin
    if (!core_reset && reset_seen && stage_valid && stage_index[4]) begin
      assert ((start || active) && current_cell == stage_cell && current_word >= stage_index - 5'd16);
    end
    if (!core_reset && reset_seen && active && !start) begin
      assert (window_word[3:0] == read_entry);
    end
  end
`endif

endmodule
