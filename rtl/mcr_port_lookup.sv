module mcr_port_lookup
  import mcr_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic [SLOT_BITS-1:0]                phase,
  input  logic                                push_valid,
  input  logic                                push_class,
  input  logic [CELL_BITS-1:0]                push_cell,
  input  logic [GROUP_BITS-1:0]               push_group,
  input  logic                                push_drop,
  input  logic                                end_valid,
  input  logic                                end_class,
  input  logic [RECORD_BITS-1:0]              end_slot,
  input  logic                                end_drop,
  output logic [CLASSES-1:0][RECORD_BITS-1:0] tail_slot,
  output logic [CLASSES-1:0][RECORD_BITS:0]   record_count,
  output logic [CLASSES-1:0]                  refused,
  output logic                                lkup_valid,
  output logic [CELL_BITS-1:0]                lkup_cell,
  output logic [GROUP_BITS-1:0]               lkup_group,
  output logic                                lkup_class,
  output logic                                lkup_drop,
  input  logic                                lkup_done,
  input  logic                                lkup_refused
);

  localparam logic [SLOT_BITS-1:0] RESPONSE_PHASE = SLOT_BITS'(15 + LOOKUP_RESPONSE);

  logic [CELL_BITS-1:0]   record_cell  [CLASSES][LOOKUP_RECORDS];
  logic [GROUP_BITS-1:0]  record_group [CLASSES][LOOKUP_RECORDS];
  logic                   record_drop  [CLASSES][LOOKUP_RECORDS];
  logic                   record_known [CLASSES][LOOKUP_RECORDS];
  logic [1:0]             record_due   [CLASSES][LOOKUP_RECORDS];
  logic [RECORD_BITS-1:0] head [CLASSES];

  logic                   done_q;
  logic                   refused_q;
  logic                   inflight;
  logic                   inflight_class;
  logic                   last_class;
  logic [CLASSES-1:0]     eligible;
  logic                   choice;
  logic                   present;
  logic                   decide;
  logic                   tick;
  logic [CLASSES-1:0]     complete;
  logic [CLASSES-1:0]     pushed;

  // response registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      done_q <= lkup_done;
      refused_q <= lkup_refused;
    end
  end

  // a record is due in the phase-14 cycle after the second phase 15 that
  // follows its word 0 into the staging, which is the cycle before word 31
  // of its write window
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      eligible[k] = record_count[k] != '0 && record_due[k][head[k]] == 2'd2;
    end
  end

  // classes alternate when both have a record due
  assign choice = eligible[1] && (!eligible[0] || !last_class);

  always_ff @(posedge core_clk) begin
    decide <= phase == 4'd13;
    tick <= phase == 4'd14;
  end

  assign present = decide && eligible != '0;

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      pushed[k] = push_valid && push_class == k[0];
      complete[k] = inflight && done_q && inflight_class == k[0];
    end
  end

  // record fifos, one per class
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 0; k < CLASSES; k++) begin
        head[k] <= '0;
        tail_slot[k] <= '0;
        record_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if (pushed[k]) begin
          tail_slot[k] <= tail_slot[k] + 1'b1;
        end
        if (complete[k]) begin
          head[k] <= head[k] + 1'b1;
        end
        record_count[k] <= record_count[k] + (RECORD_BITS + 1)'(pushed[k]) - (RECORD_BITS + 1)'(complete[k]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      for (int i = 0; i < LOOKUP_RECORDS; i++) begin
        if (pushed[k] && tail_slot[k] == i[RECORD_BITS-1:0]) begin
          record_cell[k][i] <= push_cell;
          record_group[k][i] <= push_group;
          record_drop[k][i] <= push_drop;
          record_known[k][i] <= push_drop;
          record_due[k][i] <= 2'd0;
        end else begin
          if (end_valid && end_class == k[0] && end_slot == i[RECORD_BITS-1:0]) begin
            record_drop[k][i] <= record_drop[k][i] || end_drop;
            record_known[k][i] <= 1'b1;
          end
          if (tick && record_due[k][i] != 2'd2) begin
            record_due[k][i] <= record_due[k][i] + 2'd1;
          end
        end
      end
    end
  end

  // request registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lkup_valid <= 1'b0;
      lkup_class <= 1'b0;
      lkup_drop <= 1'b0;
      inflight <= 1'b0;
      last_class <= 1'b0;
      refused <= '0;
    end else begin
      lkup_valid <= present;
      if (present) begin
        lkup_class <= choice;
        lkup_drop <= record_drop[choice][head[choice]];
        inflight <= 1'b1;
        last_class <= choice;
      end else if (done_q || refused_q) begin
        inflight <= 1'b0;
      end
      for (int k = 0; k < CLASSES; k++) begin
        if (inflight && inflight_class == k[0] && refused_q) begin
          refused[k] <= 1'b1;
        end else if (complete[k]) begin
          refused[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (present) begin
      inflight_class <= choice;
      lkup_cell <= record_cell[choice][head[choice]];
      lkup_group <= record_group[choice][head[choice]];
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

  // lookups only at phase 15, one response exactly six cycles later
  always @(posedge core_clk) begin
    if (!core_reset && reset_seen) begin
      assert (!lkup_valid || phase == 4'd15);
      assert (!present || record_known[choice][head[choice]]);
      assert (!(done_q && refused_q));
      assert (!(done_q || refused_q) || inflight && phase == RESPONSE_PHASE);
      assert (!(inflight && phase == RESPONSE_PHASE) || done_q || refused_q);
      for (int k = 0; k < CLASSES; k++) begin
        assert (!pushed[k] || record_count[k] != (RECORD_BITS + 1)'(LOOKUP_RECORDS) || complete[k]);
      end
    end
  end
`endif

endmodule
