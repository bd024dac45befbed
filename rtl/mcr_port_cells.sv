module mcr_port_cells
  import mcr_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic [1:0]                          mac_count,
  input  logic                                cell_valid,
  input  logic [CELL_BITS-1:0]                cell_id,
  input  logic                                cell_class,
  output logic                                cell_take,
  output logic                                cell_take_class,
  input  logic                                take_valid,
  input  logic                                take_class,
  input  logic [CLASSES-1:0]                  refused,
  input  logic [CLASSES-1:0][RECORD_BITS:0]   record_count,
  input  logic                                mac_ready,
  output logic [CLASSES-1:0]                  credit_available,
  output logic [CLASSES-1:0][CELL_BITS-1:0]   head_cell,
  output logic [CLASSES-1:0]                  credit_request
);

  localparam int HELD_BITS = $clog2(EMPTY_CELLS_HELD + 1);

  logic                   cell_valid_q;
  logic [CELL_BITS-1:0]   cell_id_q;
  logic                   cell_class_q;
  logic                   ready;
  logic [CELL_BITS-1:0]   cells [CLASSES][EMPTY_CELLS_HELD];
  logic [HELD_BITS-1:0]   held [CLASSES];
  logic [HELD_BITS-1:0]   credited [CLASSES];
  logic [CLASSES-1:0]     arrived;
  logic [CLASSES-1:0]     taken;
  logic [CLASSES-1:0]     grant;

  // pin registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cell_valid_q <= 1'b0;
      cell_take <= 1'b0;
      cell_take_class <= 1'b0;
    end else begin
      cell_valid_q <= cell_valid;
      cell_take <= take_valid;
      cell_take_class <= take_valid && take_class;
    end
    cell_id_q <= cell_id;
    cell_class_q <= cell_class;
  end

  // rx_ready as the mac sees it, taken in the cycle after the clk_mac edge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else if (mac_count == 2'd2) begin
      ready <= mac_ready;
    end
  end

  // one credit per empty cell, in the cycle before the one that the mac
  // side samples; a class gets none while its lookup is refused, and its
  // open lookup records plus its credits stay within LOOKUP_RECORDS, so a
  // burst of short flits cannot overrun the records
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      arrived[k] = cell_valid_q && cell_class_q == k[0];
      taken[k] = take_valid && take_class == k[0];
      credit_available[k] = credited[k] != '0;
      head_cell[k] = cells[k][0];
      grant[k] = mac_count == 2'd0 && ready && held[k] > credited[k] && !refused[k]
          && int'(record_count[k]) + int'(credited[k]) < LOOKUP_RECORDS;
    end
  end

  // cleared in reset only on a core edge at which clk_mac does not rise (mac_count 1), as mac_reset is
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      if (mac_count != 2'd1) begin
        credit_request <= '0;
      end
    end else if (mac_count == 2'd0) begin
      credit_request <= grant;
    end
  end

  // empty cells per class, oldest first, credited in order
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 0; k < CLASSES; k++) begin
        held[k] <= '0;
        credited[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        held[k] <= held[k] + HELD_BITS'(arrived[k]) - HELD_BITS'(taken[k]);
        credited[k] <= credited[k] + HELD_BITS'(grant[k]) - HELD_BITS'(taken[k]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      if (taken[k]) begin
        for (int i = 0; i < EMPTY_CELLS_HELD - 1; i++) begin
          cells[k][i] <= cells[k][i + 1];
        end
      end
      for (int i = 0; i < EMPTY_CELLS_HELD; i++) begin
        if (arrived[k] && int'(held[k]) - int'(taken[k]) == i) begin
          cells[k][i] <= cell_id_q;
        end
      end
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

  // a cell is never taken without a credit, nor handed over to a full class
  always @(posedge core_clk) begin
    if (!core_reset && reset_seen) begin
      for (int k = 0; k < CLASSES; k++) begin
        assert (!taken[k] || credited[k] != '0);
        assert (!arrived[k] || int'(held[k]) < EMPTY_CELLS_HELD || taken[k]);
      end
    end
  end
`endif

endmodule
