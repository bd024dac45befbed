module mcr_regs
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic test_mode,
  input  logic odd_cycle,
  input  logic half_phase,

  // partition events
  input  logic [PORTS-1:0] stat_rx_flit,
  input  logic [PORTS-1:0] stat_crc_error,
  input  logic [PORTS-1:0] stat_length_error,
  input  logic [PORTS-1:0] stat_delimiter_error,
  input  logic [PORTS-1:0] stat_hop_error,
  input  logic [PORTS-1:0] stat_tx_flit,
  input  logic [PORTS-1:0] stat_tx_corrupt,

  // lookup events
  input  logic event_drop_port,
  input  logic event_drop_parity,
  input  logic event_drop_off_tree,
  input  logic event_drop_class,
  input  logic event_drop_empty,
  input  logic event_refused,

  // group table, registered here for its even cycles
  input  logic table_ready,
  output logic table_access_read,
  output logic table_access_write,
  output logic [GROUP_BITS-1:0] table_access_group,
  output logic [ENTRY_BITS-1:0] table_access_data,
  input  logic [31:0] table_read_data,

  // access from the clk_half block, held until access_done
  output logic access_allowed,
  input  logic access_request,
  input  logic access_write,
  input  logic [13:0] access_address,
  input  logic [ENTRY_BITS-1:0] access_data,
  input  logic access_strobe_full,
  output logic access_done,
  output logic [1:0] access_response,
  output logic [31:0] access_read_data,

  output logic irq
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_5231;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int COUNTER_BITS = 16;
  localparam int IRQ_BITS = 4;

  // counter kinds, in address order
  localparam int PORT_KINDS = 4;
  localparam int ERROR_KINDS = 4;
  localparam int LOOKUP_KINDS = 6;

  function automatic logic [3:0] count_ones(input logic [PORTS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < PORTS; i++) begin
      count_ones = count_ones + 4'(bits[i]);
    end
  endfunction

  logic [PORTS-1:0] rx_flit;
  logic [PORTS-1:0] crc_error;
  logic [PORTS-1:0] length_error;
  logic [PORTS-1:0] delimiter_error;
  logic [PORTS-1:0] hop_error;
  logic [PORTS-1:0] tx_flit;
  logic [PORTS-1:0] tx_corrupt;

  logic [PORTS-1:0][PORT_KINDS-1:0] port_event;
  logic [ERROR_KINDS-1:0][3:0] error_increment;
  logic [LOOKUP_KINDS-1:0] lookup_event;
  logic [PORTS-1:0][PORT_KINDS-1:0][COUNTER_BITS-1:0] port_counter;
  logic [ERROR_KINDS-1:0][COUNTER_BITS-1:0] error_counter;
  logic [LOOKUP_KINDS-1:0][COUNTER_BITS-1:0] lookup_counter;

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic irq_pending;

  logic [11:0] word;
  logic hit_id;
  logic hit_status;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_lookup;
  logic hit_error;
  logic hit_port;
  logic hit_group;
  logic mapped;
  logic read_only;
  logic [31:0] read_value;
  logic start;
  logic register_write;
  logic table_slot;
  logic table_read;
  logic table_write;
  logic table_pending;
  logic table_reading;
  logic answer_done;
  logic [1:0] answer_response;
  logic [31:0] answer_read_data;

  // partition events, registered next to the block
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rx_flit <= '0;
      crc_error <= '0;
      length_error <= '0;
      delimiter_error <= '0;
      hop_error <= '0;
      tx_flit <= '0;
      tx_corrupt <= '0;
    end else begin
      rx_flit <= stat_rx_flit;
      crc_error <= stat_crc_error;
      length_error <= stat_length_error;
      delimiter_error <= stat_delimiter_error;
      hop_error <= stat_hop_error;
      tx_flit <= stat_tx_flit;
      tx_corrupt <= stat_tx_corrupt;
    end
  end

  // counter increments
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      port_event[n][0] = rx_flit[n];
      port_event[n][1] = crc_error[n] || length_error[n] || delimiter_error[n] || hop_error[n];
      port_event[n][2] = tx_flit[n];
      port_event[n][3] = tx_corrupt[n];
    end
  end

  assign error_increment[0] = count_ones(crc_error);
  assign error_increment[1] = count_ones(length_error);
  assign error_increment[2] = count_ones(delimiter_error);
  assign error_increment[3] = count_ones(hop_error);

  assign lookup_event[0] = event_drop_off_tree;
  assign lookup_event[1] = event_drop_parity;
  assign lookup_event[2] = event_drop_class;
  assign lookup_event[3] = event_drop_empty;
  assign lookup_event[4] = event_drop_port;
  assign lookup_event[5] = event_refused;

  // counters wrap and are not cleared by a read
  always_ff @(posedge clk_core) begin
    for (int n = 0; n < PORTS; n++) begin
      for (int k = 0; k < PORT_KINDS; k++) begin
        if (rst_core) begin
          port_counter[n][k] <= '0;
        end else if (port_event[n][k]) begin
          port_counter[n][k] <= port_counter[n][k] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < ERROR_KINDS; k++) begin
      if (rst_core) begin
        error_counter[k] <= '0;
      end else begin
        error_counter[k] <= error_counter[k] + COUNTER_BITS'(error_increment[k]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < LOOKUP_KINDS; k++) begin
      if (rst_core) begin
        lookup_counter[k] <= '0;
      end else if (lookup_event[k]) begin
        lookup_counter[k] <= lookup_counter[k] + 1'b1;
      end
    end
  end

  // address decode, by 32-bit word
  assign word = access_address[13:2];
  assign hit_id = word == 12'h000;
  assign hit_status = word == 12'h001;
  assign hit_irq_status = word == 12'h002;
  assign hit_irq_enable = word == 12'h003;
  assign hit_lookup = word[11:3] == 9'h008 && word[2:0] < 3'(LOOKUP_KINDS);
  assign hit_error = word[11:2] == 10'h012;
  assign hit_port = word[11:5] == 7'h04;
  assign hit_group = word[11:10] == 2'b01;
  assign mapped = access_address[1:0] == 2'b00
                  && (hit_id || hit_status || hit_irq_status || hit_irq_enable
                      || hit_lookup || hit_error || hit_port || hit_group);
  assign read_only = hit_id || hit_status || hit_lookup || hit_error || hit_port;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value = 32'(table_ready);
    end
    if (hit_irq_status) begin
      read_value = 32'(irq_status);
    end
    if (hit_irq_enable) begin
      read_value = 32'(irq_enable);
    end
    if (hit_lookup) begin
      read_value = 32'(lookup_counter[word[2:0]]);
    end
    if (hit_error) begin
      read_value = 32'(error_counter[word[1:0]]);
    end
    if (hit_port) begin
      read_value = 32'(port_counter[word[4:2]][word[1:0]]);
    end
  end

  // Each access is taken once, since answer_done stays high until the request falls. In reset an access is
  // answered at once with SLVERR, and it is abandoned if the request falls first (clk_half block reset).
  assign start = access_request && !answer_done && !table_pending && !table_reading;
  assign table_slot = table_ready && odd_cycle;
  assign table_read = start && mapped && hit_group && !access_write && table_slot;
  assign table_write = start && mapped && hit_group && access_write && access_strobe_full && table_slot;
  assign register_write = start && mapped && access_write && access_strobe_full;

  // table access, one cycle before the macros, so that no clk_half path ends at a macro
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      table_access_read <= 1'b0;
      table_access_write <= 1'b0;
    end else begin
      table_access_read <= table_read;
      table_access_write <= table_write;
    end
    if (table_read || table_write) begin
      table_access_group <= word[GROUP_BITS-1:0];
      table_access_data <= access_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      answer_done <= access_request;
      answer_response <= SLVERR;
      answer_read_data <= '0;
      table_pending <= 1'b0;
      table_reading <= 1'b0;
    end else if (!access_request) begin
      answer_done <= 1'b0;
      table_pending <= 1'b0;
      table_reading <= 1'b0;
    end else if (table_reading) begin
      answer_done <= 1'b1;
      answer_response <= OKAY;
      answer_read_data <= table_read_data;
      table_reading <= 1'b0;
    end else if (table_pending) begin
      table_reading <= 1'b1;
      table_pending <= 1'b0;
    end else if (start) begin
      if (!mapped) begin
        answer_done <= 1'b1;
        answer_response <= DECERR;
        answer_read_data <= '0;
      end else if (access_write && (!access_strobe_full || read_only)) begin
        answer_done <= 1'b1;
        answer_response <= SLVERR;
      end else if (!hit_group) begin
        answer_done <= 1'b1;
        answer_response <= OKAY;
        answer_read_data <= read_value;
      end else if (table_slot) begin
        answer_done <= access_write;
        answer_response <= OKAY;
        table_pending <= !access_write;
      end
    end
  end

  // The clk_half block samples these on its rising edges, which fall on clk_core edges. They change only on a
  // clk_core edge that is not a clk_half edge, so that no simulation ordering can take a value from the same edge.
  always_ff @(posedge clk_core) begin
    if (!half_phase) begin
      access_done <= answer_done;
      access_response <= answer_response;
      access_read_data <= answer_read_data;
      access_allowed <= table_ready && !rst_core;
    end
  end

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_set[0] = crc_error != '0 || length_error != '0 || delimiter_error != '0 || hop_error != '0;
  assign irq_set[1] = event_drop_off_tree || event_drop_class || event_drop_empty;
  assign irq_set[2] = event_drop_parity;
  assign irq_set[3] = tx_corrupt != '0;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (register_write && hit_irq_status) begin
        irq_status <= (irq_status & ~access_data[IRQ_BITS-1:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (register_write && hit_irq_enable) begin
        irq_enable <= access_data[IRQ_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= (irq_status & irq_enable) != '0;
    end
  end

  // the register shifts in test mode, so the gate follows it
  assign irq = irq_pending && !test_mode;

endmodule
