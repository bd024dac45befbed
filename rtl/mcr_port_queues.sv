module mcr_port_queues
  import mcr_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              desc_valid,
  input  logic [CELL_BITS-1:0]              desc_cell,
  input  logic                              desc_class,
  input  logic                              pop_valid,
  input  logic                              pop_class,
  output logic [CLASSES-1:0]                queue_ready,
  output logic [CLASSES-1:0][CELL_BITS-1:0] queue_head
);

  localparam int POINTER_BITS = $clog2(QDEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(QDEPTH - 1);

  logic                      desc_valid_q;
  logic [CELL_BITS-1:0]      desc_cell_q;
  logic                      desc_class_q;
  logic [CELL_BITS-1:0]      entries [CLASSES][QDEPTH];
  logic [POINTER_BITS-1:0]   read_pointer [CLASSES];
  logic [POINTER_BITS-1:0]   write_pointer [CLASSES];
  logic [QCREDIT_BITS-1:0]   count [CLASSES];
  logic [CLASSES-1:0]        pushed;
  logic [CLASSES-1:0]        popped;

  // pin registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
    end
    desc_cell_q <= desc_cell;
    desc_class_q <= desc_class;
  end

  // a descriptor is written at the end of the cycle it spends in the
  // input register
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      pushed[k] = desc_valid_q && desc_class_q == k[0];
      popped[k] = pop_valid && pop_class == k[0];
      queue_ready[k] = count[k] != '0;
      queue_head[k] = entries[k][read_pointer[k]];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      if (pushed[k]) begin
        entries[k][write_pointer[k]] <= desc_cell_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 0; k < CLASSES; k++) begin
        read_pointer[k] <= '0;
        write_pointer[k] <= '0;
        count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if (pushed[k]) begin
          write_pointer[k] <= write_pointer[k] == LAST_ENTRY ? '0 : write_pointer[k] + 1'b1;
        end
        if (popped[k]) begin
          read_pointer[k] <= read_pointer[k] == LAST_ENTRY ? '0 : read_pointer[k] + 1'b1;
        end
        count[k] <= count[k] + QCREDIT_BITS'(pushed[k]) - QCREDIT_BITS'(popped[k]);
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

  // the top's queue credits keep every queue within QDEPTH
  always @(posedge core_clk) begin
    if (!core_reset && reset_seen) begin
      for (int k = 0; k < CLASSES; k++) begin
        assert (!pushed[k] || int'(count[k]) < QDEPTH || popped[k]);
        assert (!popped[k] || count[k] != '0);
      end
    end
  end
`endif

endmodule
