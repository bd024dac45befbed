module mcr_port_slot (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       slot_sync,
  output logic [3:0] phase
);

  logic slot_sync_q;
  logic synced;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_sync_q <= 1'b0;
      phase <= 4'd0;
    end else begin
      slot_sync_q <= slot_sync;
      if (slot_sync_q) begin
        phase <= 4'd0;
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  // after the first pulse slot_sync only confirms the running phase
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      synced <= 1'b0;
    end else if (slot_sync_q) begin
      synced <= 1'b1;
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
    if (!core_reset && reset_seen && synced) begin
      assert (!slot_sync_q || phase == 4'd15);
    end
  end
`endif

endmodule
