module mcr_engine
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic odd_cycle,

  // requests from the partition pins, at most one per cycle
  input  logic [PORTS-1:0] lkup_valid,
  input  logic [PORTS-1:0][CELL_BITS-1:0] lkup_cell,
  input  logic [PORTS-1:0][GROUP_BITS-1:0] lkup_group,
  input  logic [PORTS-1:0] lkup_class,
  input  logic [PORTS-1:0] lkup_drop,

  // group table, address in cycle 0 and entry in cycle 1
  output logic table_lookup_valid,
  output logic [GROUP_BITS-1:0] table_lookup_group,
  input  logic [ENTRY_BITS-1:0] table_entry,

  // waiting records, queried in cycle 0, answered in cycle 1 and updated in cycle 2
  output logic [PORT_BITS-1:0] query_port,
  output logic query_class,
  output logic [PORT_BITS-1:0] changing_port,
  input  logic [PORTS-1:0][PORT_BITS-1:0] older_waiting,
  output logic record_valid,
  output logic [PORT_BITS-1:0] record_port,
  output logic record_class,
  output logic record_refused,
  output logic [PORTS-1:0] record_need,

  // copy-queue credits, compared in cycle 1 and taken in cycle 2
  input  logic [PORTS-1:0][CLASSES-1:0][QCREDIT_BITS-1:0] queue_credit,
  input  logic [PORTS-1:0][CLASSES-1:0] credit_return,
  output logic push_valid,
  output logic [PORTS-1:0] push_mask,
  output logic push_class,

  // reference count in cycle 2, dropped cell in cycle 3
  output logic count_set_valid,
  output logic [CELL_BITS-1:0] count_set_cell,
  output logic [PORT_BITS-1:0] count_set_value,
  output logic drop_free_valid,
  output logic [CELL_BITS-1:0] drop_free_cell,

  // counter events
  output logic event_drop_port,
  output logic event_drop_parity,
  output logic event_drop_off_tree,
  output logic event_drop_class,
  output logic event_drop_empty,
  output logic event_refused,

  // descriptors and responses, cycle 3
  output logic [PORTS-1:0] desc_valid,
  output logic [CELL_BITS-1:0] desc_cell,
  output logic desc_class,
  output logic [PORTS-1:0] lkup_done,
  output logic [PORTS-1:0] lkup_refused
);

  function automatic logic [PORT_BITS-1:0] count_ones(input logic [PORTS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < PORTS; i++) begin
      count_ones = count_ones + PORT_BITS'(bits[i]);
    end
  endfunction

  logic [PORT_BITS-1:0] select_port;
  logic [CELL_BITS-1:0] select_cell;
  logic [GROUP_BITS-1:0] select_group;
  logic select_class;
  logic select_drop;

  logic request_valid;
  logic [PORT_BITS-1:0] request_port;
  logic [CELL_BITS-1:0] request_cell;
  logic [GROUP_BITS-1:0] request_group;
  logic request_class;
  logic request_drop;

  logic read_valid;
  logic [PORT_BITS-1:0] read_port;
  logic [CELL_BITS-1:0] read_cell;
  logic read_class;
  logic read_drop;

  logic [PORTS-1:0] entry_mask;
  logic [PORT_BITS-1:0] entry_parent;
  logic entry_class;
  logic entry_parity;
  logic [PORTS-1:0] child_mask;
  logic reason_parity;
  logic reason_off_tree;
  logic reason_class;
  logic reason_empty;
  logic [PORTS-1:0] room;

  logic check_valid;
  logic [PORT_BITS-1:0] check_port;
  logic [CELL_BITS-1:0] check_cell;
  logic check_class;
  logic [PORTS-1:0] check_mask;
  logic [PORT_BITS-1:0] check_count;
  logic check_drop_port;
  logic check_drop_parity;
  logic check_drop_off_tree;
  logic check_drop_class;
  logic check_drop_empty;
  logic [PORTS-1:0] check_room;

  logic check_drop;
  logic [PORTS-1:0] lacking;
  logic passed;
  logic refused;
  logic dropped;

  // and-or selection of the one valid request, cycle -1
  always_comb begin
    select_port = '0;
    select_cell = '0;
    select_group = '0;
    select_class = 1'b0;
    select_drop = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      select_port = select_port | (PORT_BITS'(p) & {PORT_BITS{lkup_valid[p]}});
      select_cell = select_cell | (lkup_cell[p] & {CELL_BITS{lkup_valid[p]}});
      select_group = select_group | (lkup_group[p] & {GROUP_BITS{lkup_valid[p]}});
      select_class = select_class | (lkup_class[p] & lkup_valid[p]);
      select_drop = select_drop | (lkup_drop[p] & lkup_valid[p]);
    end
  end

  // engine register and table address, cycle 0
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |lkup_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    request_port <= select_port;
    request_cell <= select_cell;
    request_group <= select_group;
    request_class <= select_class;
    request_drop <= select_drop;
  end

  assign table_lookup_valid = request_valid;
  assign table_lookup_group = request_group;
  assign query_port = request_port;
  assign query_class = request_class;
  assign changing_port = check_port;

  // entry checks and child count, cycle 1
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_port <= request_port;
    read_cell <= request_cell;
    read_class <= request_class;
    read_drop <= request_drop;
  end

  assign entry_mask = table_entry[PORTS-1:0];
  assign entry_parent = table_entry[PORTS+PORT_BITS-1:PORTS];
  assign entry_class = table_entry[PORTS+PORT_BITS];
  assign entry_parity = ^table_entry;
  assign child_mask = entry_mask & ~(PORTS'(1) << read_port);

  // drop reasons, each counted only when no earlier one holds
  assign reason_parity = !read_drop && entry_parity;
  assign reason_off_tree = !read_drop && !entry_parity && entry_parent != read_port;
  assign reason_class = !read_drop && !entry_parity && entry_parent == read_port && entry_class != read_class;
  assign reason_empty = !read_drop && !entry_parity && entry_parent == read_port && entry_class == read_class
                        && child_mask == '0;

  // A child queue has room when its credit exceeds the older waiting ports that need it. Credits and waiting
  // records change only on odd cycles and by returns, so the comparison is made here with the return of this
  // cycle counted, and it holds in cycle 2.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      if (credit_return[q][read_class]) begin
        room[q] = queue_credit[q][read_class] >= QCREDIT_BITS'(older_waiting[q]);
      end else begin
        room[q] = queue_credit[q][read_class] > QCREDIT_BITS'(older_waiting[q]);
      end
    end
  end

  // decision, count and credits, cycle 2
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    check_port <= read_port;
    check_cell <= read_cell;
    check_class <= read_class;
    check_mask <= child_mask;
    check_count <= count_ones(child_mask);
    check_drop_port <= read_drop;
    check_drop_parity <= reason_parity;
    check_drop_off_tree <= reason_off_tree;
    check_drop_class <= reason_class;
    check_drop_empty <= reason_empty;
    check_room <= room;
  end

  assign check_drop = check_drop_port | check_drop_parity | check_drop_off_tree | check_drop_class | check_drop_empty;

  assign lacking = check_mask & ~check_room;
  assign passed = check_valid && !check_drop && lacking == '0;
  assign refused = check_valid && !check_drop && lacking != '0;
  assign dropped = check_valid && check_drop;

  assign record_valid = check_valid;
  assign record_port = check_port;
  assign record_class = check_class;
  assign record_refused = refused;

  // A waiting lookup claims every child of its last read, not only those that lacked room.
  // Claiming only the short queues lets other parents keep taking the one it did not claim,
  // so that it is refused forever while both children drain.
  assign record_need = check_mask;

  assign push_valid = passed;
  assign push_mask = check_mask;
  assign push_class = check_class;

  // a refused or dropped cell is never read, so its count may be written as well
  assign count_set_valid = check_valid;
  assign count_set_cell = check_cell;
  assign count_set_value = check_count;

  // descriptors, response, dropped cell and events, cycle 3
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      desc_valid <= '0;
      desc_cell <= '0;
      desc_class <= 1'b0;
      lkup_done <= '0;
      lkup_refused <= '0;
      drop_free_valid <= 1'b0;
      event_drop_port <= 1'b0;
      event_drop_parity <= 1'b0;
      event_drop_off_tree <= 1'b0;
      event_drop_class <= 1'b0;
      event_drop_empty <= 1'b0;
      event_refused <= 1'b0;
    end else begin
      desc_valid <= check_mask & {PORTS{passed}};
      desc_cell <= check_cell;
      desc_class <= check_class;
      lkup_done <= (PORTS'(1) << check_port) & {PORTS{passed || dropped}};
      lkup_refused <= (PORTS'(1) << check_port) & {PORTS{refused}};
      drop_free_valid <= dropped;
      event_drop_port <= check_valid && check_drop_port;
      event_drop_parity <= check_valid && check_drop_parity;
      event_drop_off_tree <= check_valid && check_drop_off_tree;
      event_drop_class <= check_valid && check_drop_class;
      event_drop_empty <= check_valid && check_drop_empty;
      event_refused <= refused;
    end
  end

  always_ff @(posedge clk_core) begin
    drop_free_cell <= check_cell;
  end

  // every request is answered three cycles after the engine register, with its descriptors
  logic [2:0] answer_due;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      answer_due <= '0;
    end else begin
      answer_due <= {answer_due[1:0], request_valid};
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

  lookup_single: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    (lkup_valid & (lkup_valid - 1'b1)) == '0);
  lookup_on_odd_cycle: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !request_valid || odd_cycle);
  lookup_ports_apart: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !(request_valid && check_valid && request_port == check_port));
  lookup_decision_on_odd_cycle: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !check_valid || odd_cycle);
  lookup_answered: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    ((lkup_done | lkup_refused) != '0) == answer_due[2]);
  lookup_descriptors_together: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    desc_valid == '0 || (lkup_done != '0 && !odd_cycle));
`endif

endmodule
