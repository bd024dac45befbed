module mcr_free_list
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic odd_cycle,

  // allocation of the lowest free cell
  input  logic allocate_valid,
  output logic any_free,
  output logic [CELL_BITS-1:0] first_free,

  // drops free cells in lookup cycle 3 (even) and releases in release cycle 3 (odd)
  input  logic drop_free_valid,
  input  logic [CELL_BITS-1:0] drop_free_cell,
  input  logic release_free_valid,
  input  logic [CELL_BITS-1:0] release_free_cell,
  output logic freed_valid,
  output logic [CELL_BITS-1:0] freed_cell
);

  logic [CELLS-1:0] free_cells;

  assign freed_valid = drop_free_valid || release_free_valid;
  assign freed_cell = drop_free_valid ? drop_free_cell : release_free_cell;

  // every cell is free after reset
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CELLS; c++) begin
      if (rst_core) begin
        free_cells[c] <= 1'b1;
      end else if (freed_valid && freed_cell == CELL_BITS'(c)) begin
        free_cells[c] <= 1'b1;
      end else if (allocate_valid && first_free == CELL_BITS'(c)) begin
        free_cells[c] <= 1'b0;
      end
    end
  end

  // lowest free cell, by a tree of pairs
  for (genvar level = 0; level <= CELL_BITS; level++) begin : tree
    localparam int NODES = CELLS >> level;

    logic [NODES-1:0] any;
    logic [NODES-1:0][CELL_BITS-1:0] index;

    if (level == 0) begin : leaf
      assign any = free_cells;
      assign index = '0;
    end else begin : node
      for (genvar n = 0; n < NODES; n++) begin : pair
        assign any[n] = tree[level-1].any[2*n] || tree[level-1].any[2*n+1];
        assign index[n] = tree[level-1].any[2*n] ? tree[level-1].index[2*n]
                                                 : tree[level-1].index[2*n+1] | CELL_BITS'(1 << (level - 1));
      end
    end
  end

  assign any_free = tree[CELL_BITS].any[0];
  assign first_free = tree[CELL_BITS].index[0];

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

  free_single_update: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !(drop_free_valid && release_free_valid));
  free_drop_on_even_cycle: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !drop_free_valid || !odd_cycle);
  free_release_on_odd_cycle: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !release_free_valid || odd_cycle);
  free_allocated_once: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !allocate_valid || (any_free && free_cells[first_free]));
  free_released_once: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !freed_valid || !free_cells[freed_cell]);
`endif

endmodule
