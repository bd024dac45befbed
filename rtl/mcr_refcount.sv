module mcr_refcount
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic odd_cycle,

  // fan-out written in lookup cycle 2
  input  logic set_valid,
  input  logic [CELL_BITS-1:0] set_cell,
  input  logic [PORT_BITS-1:0] set_value,

  // last read of a cell, release cycle 1
  input  logic release_valid,
  input  logic [CELL_BITS-1:0] release_cell,

  // cell whose count reached zero, release cycle 3
  output logic free_valid,
  output logic [CELL_BITS-1:0] free_cell
);

  logic [CELLS-1:0][PORT_BITS-1:0] count;
  logic decrement_valid;
  logic [CELL_BITS-1:0] decrement_cell;
  logic [PORT_BITS-1:0] current;
  logic [CELL_BITS-1:0] write_cell;
  logic [PORT_BITS-1:0] write_value;

  // read, decrement and write back, release cycle 2
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      decrement_valid <= 1'b0;
    end else begin
      decrement_valid <= release_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    decrement_cell <= release_cell;
  end

  assign current = count[decrement_cell];

  // one write port, since sets come on odd cycles and decrements on even ones
  assign write_cell = set_valid ? set_cell : decrement_cell;
  assign write_value = set_valid ? set_value : current - 1'b1;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CELLS; c++) begin
      if ((set_valid || decrement_valid) && write_cell == CELL_BITS'(c)) begin
        count[c] <= write_value;
      end
    end
  end

  // release cycle 3
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= decrement_valid && current == PORT_BITS'(1);
    end
  end

  always_ff @(posedge clk_core) begin
    free_cell <= decrement_cell;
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

  count_single_update: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !(set_valid && decrement_valid));
  count_set_on_odd_cycle: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !set_valid || odd_cycle);
  count_release_on_odd_cycle: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !release_valid || odd_cycle);
  count_underflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !decrement_valid || current != '0);

  // a count that reaches zero frees its cell in release cycle 3, an odd cycle
  release_freed: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !free_valid || odd_cycle);
`endif

endmodule
