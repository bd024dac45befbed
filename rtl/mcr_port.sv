module mcr_port
  import mcr_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      scan_in,
  output logic                      scan_out,
  input  logic                      rst_n,
  input  logic                      slot_sync,
  input  logic                      cell_valid,
  input  logic [CELL_BITS-1:0]      cell_id,
  input  logic                      cell_class,
  output logic                      cell_take,
  output logic                      cell_take_class,
  output logic                      wr_valid,
  output logic [BANK_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]      wr_data,
  output logic                      rd_valid,
  output logic [BANK_ADDR_BITS-1:0] rd_addr,
  output logic                      rd_last,
  input  logic [WORD_BITS-1:0]      rd_data,
  output logic                      lkup_valid,
  output logic [CELL_BITS-1:0]      lkup_cell,
  output logic [GROUP_BITS-1:0]     lkup_group,
  output logic                      lkup_class,
  output logic                      lkup_drop,
  input  logic                      lkup_done,
  input  logic                      lkup_refused,
  input  logic                      desc_valid,
  input  logic [CELL_BITS-1:0]      desc_cell,
  input  logic                      desc_class,
  output logic                      qpop_valid,
  output logic                      qpop_class,
  output logic                      stat_rx_flit,
  output logic                      stat_crc_error,
  output logic                      stat_length_error,
  output logic                      stat_delimiter_error,
  output logic                      stat_hop_error,
  output logic                      stat_tx_flit,
  output logic                      stat_tx_corrupt,
  output logic                      mac_clk,
  input  logic [BEAT_BITS-1:0]      rx_data,
  input  logic                      rx_valid,
  input  logic                      rx_sof,
  input  logic                      rx_eof,
  output logic [CLASSES-1:0]        rx_credit,
  output logic                      rx_ready,
  output logic [BEAT_BITS-1:0]      tx_data,
  output logic                      tx_valid,
  output logic                      tx_sof,
  output logic                      tx_eof,
  input  logic [CLASSES-1:0]        tx_credit,
  output logic                      tx_ready
);

  logic                                core_clk;
  logic [1:0]                          mac_count;
  logic                                core_reset;
  logic                                mac_reset;
  logic                                mac_ready;
  logic [SLOT_BITS-1:0]                phase;

  logic [BEAT_BITS-1:0]                rx_beat_data;
  logic                                rx_beat_valid;
  logic                                rx_beat_sof;
  logic                                rx_beat_eof;
  logic                                rx_ready_q;
  logic [CLASSES-1:0]                  credit_request;

  logic [WORD_BITS-1:0]                rx_word;
  logic [1:0]                          rx_word_lane;
  logic                                rx_word_valid;
  logic                                rx_word_sof;
  logic                                rx_word_eof;
  logic                                rx_word_first;

  logic [CLASSES-1:0]                  credit_available;
  logic [CLASSES-1:0][CELL_BITS-1:0]   head_cell;
  logic                                take_valid;
  logic                                take_class;

  logic [CLASSES-1:0][RECORD_BITS-1:0] tail_slot;
  logic [CLASSES-1:0][RECORD_BITS:0]   record_count;
  logic [CLASSES-1:0]                  refused;
  logic                                push_valid;
  logic                                push_class;
  logic [CELL_BITS-1:0]                push_cell;
  logic [GROUP_BITS-1:0]               push_group;
  logic                                push_drop;
  logic                                end_valid;
  logic                                end_class;
  logic [RECORD_BITS-1:0]              end_slot;
  logic                                end_drop;

  logic                                stage_valid;
  logic [WORD_INDEX_BITS-1:0]          stage_index;
  logic [WORD_BITS-1:0]                stage_word;
  logic [CELL_BITS-1:0]                stage_cell;

  logic                                event_rx_flit;
  logic                                event_crc;
  logic                                event_length;
  logic                                event_delimiter;
  logic                                event_hop;
  logic                                event_tx_flit;
  logic                                event_tx_corrupt;

  logic [CLASSES-1:0]                  queue_ready;
  logic [CLASSES-1:0][CELL_BITS-1:0]   queue_head;
  logic                                pop_valid;
  logic                                pop_class;
  logic [CLASSES-1:0]                  tx_credit_q;
  logic                                return_valid;
  logic [WORD_INDEX_BITS-1:0]          return_index;

  logic                                tx_out_valid;
  logic                                tx_out_first;
  logic [WORD_INDEX_BITS-1:0]          tx_out_index;
  logic [WORD_BITS-1:0]                tx_out_word;
  logic [BEAT_BITS-1:0]                tx_hold_data;
  logic                                tx_hold_valid;
  logic                                tx_hold_sof;
  logic                                tx_hold_eof;

  // clocks, resets and slot phase
  mcr_port_clocks u_clocks (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .core_clk   (core_clk),
    .mac_clk    (mac_clk),
    .mac_count  (mac_count),
    .core_reset (core_reset),
    .mac_reset  (mac_reset),
    .mac_ready  (mac_ready)
  );

  mcr_port_slot u_slot (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .slot_sync  (slot_sync),
    .phase      (phase)
  );

  // receive path
  mcr_port_rx_mac u_rx_mac (
    .mac_clk        (mac_clk),
    .mac_reset      (mac_reset),
    .mac_ready      (mac_ready),
    .test_mode      (test_mode),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sof         (rx_sof),
    .rx_eof         (rx_eof),
    .rx_credit      (rx_credit),
    .rx_ready       (rx_ready),
    .credit_request (credit_request),
    .beat_data      (rx_beat_data),
    .beat_valid     (rx_beat_valid),
    .beat_sof       (rx_beat_sof),
    .beat_eof       (rx_beat_eof),
    .ready          (rx_ready_q)
  );

  mcr_port_rx_gearbox u_rx_gearbox (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .mac_count  (mac_count),
    .beat_data  (rx_beat_data),
    .beat_valid (rx_beat_valid),
    .beat_sof   (rx_beat_sof),
    .beat_eof   (rx_beat_eof),
    .word       (rx_word),
    .word_lane  (rx_word_lane),
    .word_valid (rx_word_valid),
    .word_sof   (rx_word_sof),
    .word_eof   (rx_word_eof),
    .word_first (rx_word_first)
  );

  mcr_port_rx_check u_rx_check (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .word             (rx_word),
    .word_lane        (rx_word_lane),
    .word_valid       (rx_word_valid),
    .word_sof         (rx_word_sof),
    .word_eof         (rx_word_eof),
    .word_first       (rx_word_first),
    .credit_available (credit_available),
    .head_cell        (head_cell),
    .take_valid       (take_valid),
    .take_class       (take_class),
    .tail_slot        (tail_slot),
    .push_valid       (push_valid),
    .push_class       (push_class),
    .push_cell        (push_cell),
    .push_group       (push_group),
    .push_drop        (push_drop),
    .end_valid        (end_valid),
    .end_class        (end_class),
    .end_slot         (end_slot),
    .end_drop         (end_drop),
    .stage_valid      (stage_valid),
    .stage_index      (stage_index),
    .stage_word       (stage_word),
    .stage_cell       (stage_cell),
    .event_rx_flit    (event_rx_flit),
    .event_delimiter  (event_delimiter),
    .event_length     (event_length),
    .event_crc        (event_crc),
    .event_hop        (event_hop)
  );

  mcr_port_cells u_cells (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .mac_count        (mac_count),
    .cell_valid       (cell_valid),
    .cell_id          (cell_id),
    .cell_class       (cell_class),
    .cell_take        (cell_take),
    .cell_take_class  (cell_take_class),
    .take_valid       (take_valid),
    .take_class       (take_class),
    .refused          (refused),
    .record_count     (record_count),
    .mac_ready        (rx_ready_q),
    .credit_available (credit_available),
    .head_cell        (head_cell),
    .credit_request   (credit_request)
  );

  mcr_port_write_stage u_write_stage (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .phase       (phase),
    .stage_valid (stage_valid),
    .stage_index (stage_index),
    .stage_word  (stage_word),
    .stage_cell  (stage_cell),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data)
  );

  mcr_port_lookup u_lookup (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .phase        (phase),
    .push_valid   (push_valid),
    .push_class   (push_class),
    .push_cell    (push_cell),
    .push_group   (push_group),
    .push_drop    (push_drop),
    .end_valid    (end_valid),
    .end_class    (end_class),
    .end_slot     (end_slot),
    .end_drop     (end_drop),
    .tail_slot    (tail_slot),
    .record_count (record_count),
    .refused      (refused),
    .lkup_valid   (lkup_valid),
    .lkup_cell    (lkup_cell),
    .lkup_group   (lkup_group),
    .lkup_class   (lkup_class),
    .lkup_drop    (lkup_drop),
    .lkup_done    (lkup_done),
    .lkup_refused (lkup_refused)
  );

  // transmit path
  mcr_port_queues u_queues (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .desc_valid  (desc_valid),
    .desc_cell   (desc_cell),
    .desc_class  (desc_class),
    .pop_valid   (pop_valid),
    .pop_class   (pop_class),
    .queue_ready (queue_ready),
    .queue_head  (queue_head)
  );

  mcr_port_egress u_egress (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .phase         (phase),
    .mac_count     (mac_count),
    .tx_credit_mac (tx_credit_q),
    .queue_ready   (queue_ready),
    .queue_head    (queue_head),
    .pop_valid     (pop_valid),
    .pop_class     (pop_class),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_last       (rd_last),
    .qpop_valid    (qpop_valid),
    .qpop_class    (qpop_class),
    .return_valid  (return_valid),
    .return_index  (return_index)
  );

  mcr_port_tx_check u_tx_check (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .rd_data          (rd_data),
    .return_valid     (return_valid),
    .return_index     (return_index),
    .out_valid        (tx_out_valid),
    .out_first        (tx_out_first),
    .out_index        (tx_out_index),
    .out_word         (tx_out_word),
    .event_tx_flit    (event_tx_flit),
    .event_tx_corrupt (event_tx_corrupt)
  );

  mcr_port_tx_gearbox u_tx_gearbox (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .mac_count  (mac_count),
    .in_valid   (tx_out_valid),
    .in_first   (tx_out_first),
    .in_index   (tx_out_index),
    .in_word    (tx_out_word),
    .hold_data  (tx_hold_data),
    .hold_valid (tx_hold_valid),
    .hold_sof   (tx_hold_sof),
    .hold_eof   (tx_hold_eof)
  );

  mcr_port_tx_mac u_tx_mac (
    .mac_clk    (mac_clk),
    .mac_reset  (mac_reset),
    .mac_ready  (mac_ready),
    .test_mode  (test_mode),
    .hold_data  (tx_hold_data),
    .hold_valid (tx_hold_valid),
    .hold_sof   (tx_hold_sof),
    .hold_eof   (tx_hold_eof),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_sof     (tx_sof),
    .tx_eof     (tx_eof),
    .tx_credit  (tx_credit),
    .tx_ready   (tx_ready),
    .credit     (tx_credit_q)
  );

  mcr_port_stats u_stats (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .event_rx_flit        (event_rx_flit),
    .event_crc            (event_crc),
    .event_length         (event_length),
    .event_delimiter      (event_delimiter),
    .event_hop            (event_hop),
    .event_tx_flit        (event_tx_flit),
    .event_tx_corrupt     (event_tx_corrupt),
    .stat_rx_flit         (stat_rx_flit),
    .stat_crc_error       (stat_crc_error),
    .stat_length_error    (stat_length_error),
    .stat_delimiter_error (stat_delimiter_error),
    .stat_hop_error       (stat_hop_error),
    .stat_tx_flit         (stat_tx_flit),
    .stat_tx_corrupt      (stat_tx_corrupt)
  );

  // scan_out through one register on the core root, which becomes the
  // lockup stage once chains are stitched; scan_en is used by the scan
  // flops that the flow inserts
  always_ff @(posedge core_clk) begin
    scan_out <= scan_in;
  end

`ifndef SYNTHESIS
  // The checks wait for a first reset of the minimum length (four edges), because core_reset
  // is itself a register and holds a random value until the reset pin has reached it.
  logic [3:0]           reset_history;
  logic                 reset_seen;
  logic [CLASSES-1:0]   credit_request_before;
  logic [BEAT_BITS-1:0] tx_hold_data_before;
  logic [2:0]           tx_hold_control_before;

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

  // core registers that the clk_mac registers of u_rx_mac and u_tx_mac sample, kept from the falling edge
  // before and unchanged at a rising clk_mac edge, as for mac_reset in u_clocks
  always @(negedge core_clk) begin
    credit_request_before <= credit_request;
    tx_hold_data_before <= tx_hold_data;
    tx_hold_control_before <= {tx_hold_valid, tx_hold_sof, tx_hold_eof};
  end

  always @(posedge mac_clk) begin
    if (reset_seen && core_clk && !test_mode) begin
      mac_edge_credit_request: assert (credit_request == credit_request_before);
      mac_edge_hold_data: assert (tx_hold_data == tx_hold_data_before);
      mac_edge_hold_control: assert ({tx_hold_valid, tx_hold_sof, tx_hold_eof} == tx_hold_control_before);
    end
  end
`endif

endmodule
