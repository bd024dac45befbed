module mcr_queue_credit
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,

  // descriptors pushed in lookup cycle 2
  input  logic push_valid,
  input  logic [PORTS-1:0] push_mask,
  input  logic push_class,

  // entries popped by the partitions
  input  logic [PORTS-1:0] qpop_valid,
  input  logic [PORTS-1:0] qpop_class,

  output logic [PORTS-1:0][CLASSES-1:0][QCREDIT_BITS-1:0] queue_credit,
  output logic [PORTS-1:0][CLASSES-1:0] credit_return
);

  logic [PORTS-1:0] popped_valid;
  logic [PORTS-1:0] popped_class;
  logic [PORTS-1:0][CLASSES-1:0] decrement;
  logic [PORTS-1:0][CLASSES-1:0] underflow;
  logic [PORTS-1:0][CLASSES-1:0] overflow;

  // pops, registered next to the block
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      popped_valid <= '0;
    end else begin
      popped_valid <= qpop_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    popped_class <= qpop_class;
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < CLASSES; k++) begin
        credit_return[q][k] = popped_valid[q] && popped_class[q] == 1'(k);
        decrement[q][k] = push_valid && push_mask[q] && push_class == 1'(k);
        underflow[q][k] = decrement[q][k] && queue_credit[q][k] == '0;
        overflow[q][k] = credit_return[q][k] && !decrement[q][k] && queue_credit[q][k] == QCREDIT_BITS'(QDEPTH);
      end
    end
  end

  // free entries of every copy queue
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < CLASSES; k++) begin
        if (rst_core) begin
          queue_credit[q][k] <= QCREDIT_BITS'(QDEPTH);
        end else if (credit_return[q][k] && !decrement[q][k]) begin
          queue_credit[q][k] <= queue_credit[q][k] + 1'b1;
        end else if (decrement[q][k] && !credit_return[q][k]) begin
          queue_credit[q][k] <= queue_credit[q][k] - 1'b1;
        end
      end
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

  queue_credit_underflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    underflow == '0);
  queue_credit_overflow: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    overflow == '0);
`endif

endmodule
