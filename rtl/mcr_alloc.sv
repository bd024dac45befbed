module mcr_alloc
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic table_ready,

  // free list
  input  logic any_free,
  input  logic [CELL_BITS-1:0] first_free,
  output logic allocate_valid,
  input  logic freed_valid,
  input  logic [CELL_BITS-1:0] freed_cell,

  // cells taken by starting flits
  input  logic [PORTS-1:0] take_valid,
  input  logic [PORTS-1:0] take_class,

  // empty cell handed to a port
  output logic [PORTS-1:0] cell_valid,
  output logic [CELL_BITS-1:0] cell_id,
  output logic cell_class
);

  // pair index is port * CLASSES + class
  localparam int PAIRS = PORTS * CLASSES;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int CLASS_BITS = $clog2(CLASSES);
  localparam int HELD_BITS = $clog2(EMPTY_CELLS_HELD + 1);
  localparam int GUARANTEED_BITS = $clog2(CELLS_PER_PORT_CLASS + 1);
  localparam int SHARED_BITS = $clog2(SHARED_CELLS + 1);

  function automatic logic [PAIRS-1:0] first_pair(input logic [PAIRS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < PAIRS; i++) begin
      first_pair[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
  endfunction

  function automatic logic [PAIR_BITS-1:0] pair_index(input logic [PAIRS-1:0] onehot);
    pair_index = '0;
    for (int i = 0; i < PAIRS; i++) begin
      pair_index = pair_index | (PAIR_BITS'(i) & {PAIR_BITS{onehot[i]}});
    end
  endfunction

  logic [PORTS-1:0] taken_valid;
  logic [PORTS-1:0] taken_class;
  logic [PAIRS-1:0][HELD_BITS-1:0] held;
  logic [PAIRS-1:0][GUARANTEED_BITS-1:0] guaranteed;
  logic [SHARED_BITS-1:0] shared_used;
  logic allocation_enabled;
  logic [PAIRS-1:0] after_last_grant;

  logic [PAIRS-1:0] eligible;
  logic [PAIRS-1:0] eligible_after_last;
  logic grant_valid;
  logic [PAIRS-1:0] grant;
  logic [PAIRS-1:0] guaranteed_full;
  logic charge_shared;

  logic handout_valid;
  logic [PAIR_BITS-1:0] handout_pair;
  logic handout_shared;

  logic [CELLS-1:0][PAIR_BITS-1:0] owner_pair;
  logic [CELLS-1:0] owner_shared;
  logic uncharge_valid;
  logic [PAIR_BITS-1:0] uncharge_pair;
  logic uncharge_shared;

  logic [PAIRS-1:0] held_increment;
  logic [PAIRS-1:0] held_decrement;
  logic [PAIRS-1:0] guaranteed_increment;
  logic [PAIRS-1:0] guaranteed_decrement;
  logic shared_increment;
  logic shared_decrement;

  // takes, registered next to the block
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      taken_valid <= '0;
    end else begin
      taken_valid <= take_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    taken_class <= take_class;
  end

  // allocation starts once the table is clear
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      allocation_enabled <= 1'b0;
    end else begin
      allocation_enabled <= table_ready;
    end
  end

  // A pair may get a cell while it holds fewer than two, within its guaranteed cells or the shared ones. Either
  // limit leaves at least one cell free, since every cell in use or granted is charged to one of them, so the
  // free list is not asked.
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      eligible[i] = allocation_enabled && held[i] < HELD_BITS'(EMPTY_CELLS_HELD)
                    && (guaranteed[i] < GUARANTEED_BITS'(CELLS_PER_PORT_CLASS)
                        || shared_used < SHARED_BITS'(SHARED_CELLS));
    end
  end

  // round robin from the pair after the last grant, charged at once
  assign eligible_after_last = eligible & after_last_grant;
  assign grant_valid = eligible != '0;
  assign grant = eligible_after_last != '0 ? first_pair(eligible_after_last) : first_pair(eligible);
  assign charge_shared = (grant & guaranteed_full) != '0;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      after_last_grant <= '0;
    end else if (grant_valid) begin
      for (int i = 0; i < PAIRS; i++) begin
        after_last_grant[i] <= (grant & ((PAIRS'(1) << i) - 1'b1)) != '0;
      end
    end
  end

  // lowest free cell and its owner, one cycle after the grant
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      handout_valid <= 1'b0;
    end else begin
      handout_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    handout_pair <= pair_index(grant);
    handout_shared <= charge_shared;
  end

  assign allocate_valid = handout_valid;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CELLS; c++) begin
      if (handout_valid && first_free == CELL_BITS'(c)) begin
        owner_pair[c] <= handout_pair;
        owner_shared[c] <= handout_shared;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cell_valid <= '0;
      cell_id <= '0;
      cell_class <= 1'b0;
    end else begin
      cell_valid <= (PORTS'(1) << handout_pair[PAIR_BITS-1:CLASS_BITS]) & {PORTS{handout_valid}};
      cell_id <= first_free;
      cell_class <= handout_pair[CLASS_BITS-1:0];
    end
  end

  // The charge is released one cycle after the cell is freed. That only delays a grant, and no cell can be
  // handed out before its owner has been read.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      uncharge_valid <= 1'b0;
    end else begin
      uncharge_valid <= freed_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    uncharge_pair <= owner_pair[freed_cell];
    uncharge_shared <= owner_shared[freed_cell];
  end

  // held, guaranteed and shared counts
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      guaranteed_full[i] = guaranteed[i] == GUARANTEED_BITS'(CELLS_PER_PORT_CLASS);
      held_increment[i] = grant[i];
      held_decrement[i] = taken_valid[i / CLASSES] && taken_class[i / CLASSES] == 1'(i % CLASSES);
      guaranteed_increment[i] = held_increment[i] && !charge_shared;
      guaranteed_decrement[i] = uncharge_valid && !uncharge_shared && uncharge_pair == PAIR_BITS'(i);
    end
  end

  assign shared_increment = grant_valid && charge_shared;
  assign shared_decrement = uncharge_valid && uncharge_shared;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (rst_core) begin
        held[i] <= '0;
      end else if (held_increment[i] && !held_decrement[i]) begin
        held[i] <= held[i] + 1'b1;
      end else if (held_decrement[i] && !held_increment[i]) begin
        held[i] <= held[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (rst_core) begin
        guaranteed[i] <= '0;
      end else if (guaranteed_increment[i] && !guaranteed_decrement[i]) begin
        guaranteed[i] <= guaranteed[i] + 1'b1;
      end else if (guaranteed_decrement[i] && !guaranteed_increment[i]) begin
        guaranteed[i] <= guaranteed[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      shared_used <= '0;
    end else if (shared_increment && !shared_decrement) begin
      shared_used <= shared_used + 1'b1;
    end else if (shared_decrement && !shared_increment) begin
      shared_used <= shared_used - 1'b1;
    end
  end

  logic [PAIRS-1:0] held_underflow;
  logic [PAIRS-1:0] guaranteed_underflow;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      held_underflow[i] = held_decrement[i] && held[i] == '0;
      guaranteed_underflow[i] = guaranteed_decrement[i] && guaranteed[i] == '0;
    end
  end

`ifndef SYNTHESIS
  // The checks wait for a first reset of the minimum length (four edges), because rst_core is
  // itself a register and holds a random value until the reset pin has reached it.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen = 1'b0;
  end

  always @(posedge clk_core) begin
    reset_history <= {reset_history[2:0], rst_core};
    if (reset_history == '1) begin
      reset_seen <= 1'b1;
    end
  end

  alloc_from_free_list: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !handout_valid || any_free);
  alloc_held_underflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    held_underflow == '0);
  alloc_guaranteed_underflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    guaranteed_underflow == '0);
  alloc_shared_underflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !shared_decrement || shared_used != '0);
  alloc_shared_overflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !shared_increment || shared_used != SHARED_BITS'(SHARED_CELLS));
`endif

endmodule
