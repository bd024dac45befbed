module mcr_ctrl
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic clk_half,
  input  logic rst_core,
  input  logic test_mode,
  // only the parity of the slot is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0] slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic half_phase,

  // lookup requests, straight from the partition pins
  input  logic [PORTS-1:0] lkup_valid,
  input  logic [PORTS-1:0][CELL_BITS-1:0] lkup_cell,
  input  logic [PORTS-1:0][GROUP_BITS-1:0] lkup_group,
  input  logic [PORTS-1:0] lkup_class,
  input  logic [PORTS-1:0] lkup_drop,

  // release cycle 1
  input  logic release_valid,
  input  logic [CELL_BITS-1:0] release_cell,

  // queue pops, cell takes and events
  input  logic [PORTS-1:0] qpop_valid,
  input  logic [PORTS-1:0] qpop_class,
  input  logic [PORTS-1:0] take_valid,
  input  logic [PORTS-1:0] take_class,
  input  logic [PORTS-1:0] stat_rx_flit,
  input  logic [PORTS-1:0] stat_crc_error,
  input  logic [PORTS-1:0] stat_length_error,
  input  logic [PORTS-1:0] stat_delimiter_error,
  input  logic [PORTS-1:0] stat_hop_error,
  input  logic [PORTS-1:0] stat_tx_flit,
  input  logic [PORTS-1:0] stat_tx_corrupt,

  // descriptors and responses, lookup cycle 3
  output logic [PORTS-1:0] desc_valid,
  output logic [CELL_BITS-1:0] desc_cell,
  output logic desc_class,
  output logic [PORTS-1:0] lkup_done,
  output logic [PORTS-1:0] lkup_refused,

  // empty cells
  output logic [PORTS-1:0] cell_valid,
  output logic [CELL_BITS-1:0] cell_id,
  output logic cell_class,

  output logic irq,

  // AXI4-Lite on clk_half
  input  logic axi_aresetn,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [13:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [13:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  logic odd_cycle;

  logic table_lookup_valid;
  logic [GROUP_BITS-1:0] table_lookup_group;
  logic table_access_read;
  logic table_access_write;
  logic [GROUP_BITS-1:0] table_access_group;
  logic [ENTRY_BITS-1:0] table_access_data;
  logic [31:0] table_read_data;
  logic table_ready;

  logic [PORT_BITS-1:0] query_port;
  logic query_class;
  logic [PORT_BITS-1:0] changing_port;
  logic [PORTS-1:0][PORT_BITS-1:0] older_waiting;
  logic record_valid;
  logic [PORT_BITS-1:0] record_port;
  logic record_class;
  logic record_refused;
  logic [PORTS-1:0] record_need;

  logic [PORTS-1:0][CLASSES-1:0][QCREDIT_BITS-1:0] queue_credit;
  logic [PORTS-1:0][CLASSES-1:0] credit_return;
  logic push_valid;
  logic [PORTS-1:0] push_mask;
  logic push_class;

  logic count_set_valid;
  logic [CELL_BITS-1:0] count_set_cell;
  logic [PORT_BITS-1:0] count_set_value;
  logic drop_free_valid;
  logic [CELL_BITS-1:0] drop_free_cell;
  logic release_free_valid;
  logic [CELL_BITS-1:0] release_free_cell;
  logic freed_valid;
  logic [CELL_BITS-1:0] freed_cell;
  logic any_free;
  logic [CELL_BITS-1:0] first_free;
  logic allocate_valid;

  logic event_drop_port;
  logic event_drop_parity;
  logic event_drop_off_tree;
  logic event_drop_class;
  logic event_drop_empty;
  logic event_refused;

  logic access_allowed;
  logic access_request;
  logic access_write;
  logic [13:0] access_address;
  logic [ENTRY_BITS-1:0] access_data;
  logic access_strobe_full;
  logic access_done;
  logic [1:0] access_response;
  logic [31:0] access_read_data;

  // lookups, releases and table accesses keep to the parity of the slot
  assign odd_cycle = slot[0];

  // lookup pipeline
  mcr_engine u_engine (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .odd_cycle(odd_cycle),
    .lkup_valid(lkup_valid),
    .lkup_cell(lkup_cell),
    .lkup_group(lkup_group),
    .lkup_class(lkup_class),
    .lkup_drop(lkup_drop),
    .table_lookup_valid(table_lookup_valid),
    .table_lookup_group(table_lookup_group),
    .table_entry(table_read_data[ENTRY_BITS-1:0]),
    .query_port(query_port),
    .query_class(query_class),
    .changing_port(changing_port),
    .older_waiting(older_waiting),
    .record_valid(record_valid),
    .record_port(record_port),
    .record_class(record_class),
    .record_refused(record_refused),
    .record_need(record_need),
    .queue_credit(queue_credit),
    .credit_return(credit_return),
    .push_valid(push_valid),
    .push_mask(push_mask),
    .push_class(push_class),
    .count_set_valid(count_set_valid),
    .count_set_cell(count_set_cell),
    .count_set_value(count_set_value),
    .drop_free_valid(drop_free_valid),
    .drop_free_cell(drop_free_cell),
    .event_drop_port(event_drop_port),
    .event_drop_parity(event_drop_parity),
    .event_drop_off_tree(event_drop_off_tree),
    .event_drop_class(event_drop_class),
    .event_drop_empty(event_drop_empty),
    .event_refused(event_refused),
    .desc_valid(desc_valid),
    .desc_cell(desc_cell),
    .desc_class(desc_class),
    .lkup_done(lkup_done),
    .lkup_refused(lkup_refused)
  );

  mcr_group_table u_group_table (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .test_mode(test_mode),
    .lookup_valid(table_lookup_valid),
    .lookup_group(table_lookup_group),
    .access_read(table_access_read),
    .access_write(table_access_write),
    .access_group(table_access_group),
    .access_data(table_access_data),
    .read_data(table_read_data),
    .table_ready(table_ready)
  );

  mcr_waiting u_waiting (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .query_port(query_port),
    .query_class(query_class),
    .changing_port(changing_port),
    .older_waiting(older_waiting),
    .record_valid(record_valid),
    .record_port(record_port),
    .record_class(record_class),
    .record_refused(record_refused),
    .record_need(record_need)
  );

  mcr_queue_credit u_queue_credit (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .push_valid(push_valid),
    .push_mask(push_mask),
    .push_class(push_class),
    .qpop_valid(qpop_valid),
    .qpop_class(qpop_class),
    .queue_credit(queue_credit),
    .credit_return(credit_return)
  );

  // cells
  mcr_refcount u_refcount (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .odd_cycle(odd_cycle),
    .set_valid(count_set_valid),
    .set_cell(count_set_cell),
    .set_value(count_set_value),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .free_valid(release_free_valid),
    .free_cell(release_free_cell)
  );

  mcr_free_list u_free_list (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .odd_cycle(odd_cycle),
    .allocate_valid(allocate_valid),
    .any_free(any_free),
    .first_free(first_free),
    .drop_free_valid(drop_free_valid),
    .drop_free_cell(drop_free_cell),
    .release_free_valid(release_free_valid),
    .release_free_cell(release_free_cell),
    .freed_valid(freed_valid),
    .freed_cell(freed_cell)
  );

  mcr_alloc u_alloc (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .table_ready(table_ready),
    .any_free(any_free),
    .first_free(first_free),
    .allocate_valid(allocate_valid),
    .freed_valid(freed_valid),
    .freed_cell(freed_cell),
    .take_valid(take_valid),
    .take_class(take_class),
    .cell_valid(cell_valid),
    .cell_id(cell_id),
    .cell_class(cell_class)
  );

  // registers
  mcr_regs u_regs (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .test_mode(test_mode),
    .odd_cycle(odd_cycle),
    .half_phase(half_phase),
    .stat_rx_flit(stat_rx_flit),
    .stat_crc_error(stat_crc_error),
    .stat_length_error(stat_length_error),
    .stat_delimiter_error(stat_delimiter_error),
    .stat_hop_error(stat_hop_error),
    .stat_tx_flit(stat_tx_flit),
    .stat_tx_corrupt(stat_tx_corrupt),
    .event_drop_port(event_drop_port),
    .event_drop_parity(event_drop_parity),
    .event_drop_off_tree(event_drop_off_tree),
    .event_drop_class(event_drop_class),
    .event_drop_empty(event_drop_empty),
    .event_refused(event_refused),
    .table_ready(table_ready),
    .table_access_read(table_access_read),
    .table_access_write(table_access_write),
    .table_access_group(table_access_group),
    .table_access_data(table_access_data),
    .table_read_data(table_read_data),
    .access_allowed(access_allowed),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_strobe_full(access_strobe_full),
    .access_done(access_done),
    .access_response(access_response),
    .access_read_data(access_read_data),
    .irq(irq)
  );

  mcr_axi u_axi (
    .clk_half(clk_half),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .access_allowed(access_allowed),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_strobe_full(access_strobe_full),
    .access_done(access_done),
    .access_response(access_response),
    .access_read_data(access_read_data)
  );

`ifndef SYNTHESIS
  // The checks wait for a first reset of the minimum length (four edges), because rst_core is
  // itself a register and holds a random value until the reset pin has reached it.
  logic [3:0] reset_history;
  logic       reset_seen;
  logic       done_before;
  logic [1:0] response_before;
  logic [31:0] read_data_before;
  logic       allowed_before;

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

  // Static timing gives u_axi the core's answer from before a shared clk_core and clk_half edge. In RTL clk_half
  // rises after the core registers of that edge have updated, so the answer is kept from the falling edge before
  // and must not have changed at a rising clk_half edge.
  always @(negedge clk_core) begin
    done_before <= access_done;
    response_before <= access_response;
    read_data_before <= access_read_data;
    allowed_before <= access_allowed;
  end

  always @(posedge clk_half) begin
    if (reset_seen && clk_core && !test_mode) begin
      half_edge_done: assert (access_done == done_before);
      half_edge_response: assert (access_response == response_before);
      half_edge_read_data: assert (access_read_data == read_data_before);
      half_edge_allowed: assert (access_allowed == allowed_before);
    end
  end
`endif

endmodule
