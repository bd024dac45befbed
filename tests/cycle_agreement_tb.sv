`timescale 1ns/1ps

`define MAC_PORT(N) \
  wire p``N``_mac_clk; \
  wire [BEAT_BITS-1:0] p``N``_rx_data = rx_data[N]; \
  wire p``N``_rx_valid = rx_valid[N]; \
  wire p``N``_rx_sof = rx_sof[N]; \
  wire p``N``_rx_eof = rx_eof[N]; \
  wire [CLASSES-1:0] p``N``_rx_credit; \
  wire p``N``_rx_ready; \
  wire [BEAT_BITS-1:0] p``N``_tx_data; \
  wire p``N``_tx_valid; \
  wire p``N``_tx_sof; \
  wire p``N``_tx_eof; \
  wire [CLASSES-1:0] p``N``_tx_credit = tx_credit[N]; \
  wire p``N``_tx_ready; \
  assign mac_clk[N] = p``N``_mac_clk; \
  assign rx_credit[N] = p``N``_rx_credit; \
  assign rx_ready[N] = p``N``_rx_ready; \
  assign tx_data[N] = p``N``_tx_data; \
  assign tx_valid[N] = p``N``_tx_valid; \
  assign tx_sof[N] = p``N``_tx_sof; \
  assign tx_eof[N] = p``N``_tx_eof; \
  assign tx_ready[N] = p``N``_tx_ready;

module cycle_agreement_tb;
  import mcr_pkg::*;

  localparam realtime HIGH_NS = 0.470;
  localparam realtime LOW_NS = 0.471;
  localparam realtime RECORD_NS = 0.2;

  localparam int RESET_EDGES = 4;
  localparam int POWER_UP_EDGES = 40;
  localparam int EPOCHS = 8;
  localparam int AXI_TIMEOUT_EDGES = 2000;
  localparam int CYCLE_LIMIT = 40000;
  localparam int TX_BUFFER = 3;
  localparam int QUEUE = 16;

  // registers
  localparam logic [13:0] REG_ID = 14'h000;
  localparam logic [13:0] REG_STATUS = 14'h004;
  localparam logic [13:0] REG_IRQ_STATUS = 14'h008;
  localparam logic [13:0] REG_IRQ_ENABLE = 14'h00C;
  localparam logic [13:0] REG_DROP_OFF_TREE = 14'h100;
  localparam logic [13:0] REG_DROP_EMPTY = 14'h10C;
  localparam logic [13:0] REG_CRC_ERRORS = 14'h120;
  localparam logic [13:0] REG_PORT = 14'h200;
  localparam logic [13:0] REG_GROUP = 14'h1000;

  // system, test and control fabric
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic half_sync = 1'b0;
  wire irq;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  logic axi_aresetn = 1'b0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [13:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [13:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // MAC ports
  logic [PORTS-1:0][BEAT_BITS-1:0] rx_data = '0;
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_sof = '0;
  logic [PORTS-1:0] rx_eof = '0;
  logic [PORTS-1:0][CLASSES-1:0] tx_credit = '0;
  wire [PORTS-1:0] mac_clk;
  wire [PORTS-1:0][CLASSES-1:0] rx_credit;
  wire [PORTS-1:0] rx_ready;
  wire [PORTS-1:0][BEAT_BITS-1:0] tx_data;
  wire [PORTS-1:0] tx_valid;
  wire [PORTS-1:0] tx_sof;
  wire [PORTS-1:0] tx_eof;
  wire [PORTS-1:0] tx_ready;

  `MAC_PORT(0)
  `MAC_PORT(1)
  `MAC_PORT(2)
  `MAC_PORT(3)
  `MAC_PORT(4)
  `MAC_PORT(5)
  `MAC_PORT(6)
  `MAC_PORT(7)

  mcr_top dut (.*);

  // clk_core, and the fabric's clk_half phase, which half_phase reads 1 after each rising edge
  int cycle = 0;
  logic half_phase = 1'b0;

  initial begin
    forever begin
      #(LOW_NS);
      clk_core = 1'b1;
      cycle++;
      half_phase = !half_phase;
      #(HIGH_NS);
      clk_core = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    half_sync = half_phase;
  end

  // filler for idle data and address lines, the same sequence in every run
  logic [63:0] filler_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] filler();
    filler_state = filler_state ^ (filler_state << 13);
    filler_state = filler_state ^ (filler_state >> 7);
    filler_state = filler_state ^ (filler_state << 17);
    return filler_state;
  endfunction

  // trace of every AXI and MAC output, recorded after each rising clk_core edge
  string trace_name;
  int trace;
  int trace_from = -1;

  task automatic trace_port(input int port);
    $fwrite(trace, " %h %h %h %h %h %h %h %h", mac_clk[port], rx_credit[port], rx_ready[port], tx_data[port],
      tx_valid[port], tx_sof[port], tx_eof[port], tx_ready[port]);
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("FAIL: no +trace=FILE given");
      $finish(1);
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("FAIL: cannot write %s", trace_name);
      $finish(1);
    end
    $fwrite(trace, "signals irq:1 scan_out:8 axi_awready:1 axi_wready:1 axi_bvalid:1 axi_bresp:2 axi_arready:1");
    $fwrite(trace, " axi_rvalid:1 axi_rdata:32 axi_rresp:2");
    for (int port = 0; port < PORTS; port++) begin
      $fwrite(trace, " p%0d_mac_clk:1 p%0d_rx_credit:2 p%0d_rx_ready:1 p%0d_tx_data:256", port, port, port, port);
      $fwrite(trace, " p%0d_tx_valid:1 p%0d_tx_sof:1 p%0d_tx_eof:1 p%0d_tx_ready:1", port, port, port, port);
    end
    $fwrite(trace, "\n");
  end

  always @(posedge clk_core) begin
    #(RECORD_NS);
    if (trace_from >= 0) begin
      $fwrite(trace, "%0d %h %h %h %h %h %h %h %h %h %h", cycle, irq, scan_out, axi_awready, axi_wready, axi_bvalid,
        axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp);
      for (int port = 0; port < PORTS; port++) begin
        trace_port(port);
      end
      $fwrite(trace, "\n");
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL: no end after %0d cycles", CYCLE_LIMIT);
      $fclose(trace);
      $finish(1);
    end
  end

  // flits
  function automatic logic [31:0] flit_crc(input logic [32*WORD_BITS-1:0] flit);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int w = 0; w < WORDS - 1; w++) begin
      for (int b = 0; b < 8; b++) begin
        crc = crc ^ {24'd0, flit[WORD_BITS * w + 8 * b +: 8]};
        for (int i = 0; i < 8; i++) begin
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic logic [32*WORD_BITS-1:0] make_flit(input int port, input int number, input int group,
                                                         input int class_bit, input bit good_crc);
    logic [32*WORD_BITS-1:0] flit;
    logic [31:0] crc;
    flit[63:0] = {42'(filler()), 6'd30, 4'd3, 1'b0, 1'(class_bit), 10'(group)};
    for (int w = 1; w < WORDS; w++) begin
      flit[WORD_BITS * w +: WORD_BITS] = {8'(port), 8'(number), 8'(w), 8'hA5, 32'(filler())};
    end
    crc = flit_crc(flit);
    flit[WORD_BITS * (WORDS - 1) +: 32] = good_crc ? crc : ~crc;
    return flit;
  endfunction

  // receive queues of the MAC ports
  int queue_group [PORTS][QUEUE];
  int queue_class [PORTS][QUEUE];
  bit queue_good [PORTS][QUEUE];
  int queue_head [PORTS];
  int queue_tail [PORTS];
  int sent_flits [PORTS];
  int seen_flits [PORTS];

  task automatic send(input int port, input int group, input int class_bit, input bit good_crc = 1'b1);
    int slot = queue_tail[port] % QUEUE;
    if (queue_tail[port] - queue_head[port] >= QUEUE) begin
      $display("FAIL: receive queue of port %0d is full", port);
      return;
    end
    queue_group[port][slot] = group;
    queue_class[port][slot] = class_bit;
    queue_good[port][slot] = good_crc;
    queue_tail[port]++;
  endtask

  // MAC models: values seen at the falling edge before a clk_mac edge are the ones its registers take,
  // and the MAC drives its inputs at the falling edge after it
  logic [PORTS-1:0] mac_clk_before;
  logic [CLASSES-1:0] rx_credit_before [PORTS];
  logic [PORTS-1:0] rx_ready_before;
  logic [BEAT_BITS-1:0] tx_data_before [PORTS];
  logic [PORTS-1:0] tx_valid_before;
  logic [PORTS-1:0] tx_sof_before;
  logic [PORTS-1:0] tx_eof_before;
  logic [PORTS-1:0] tx_ready_before;

  int rx_credits [PORTS][CLASSES];
  bit rx_open [PORTS];
  int rx_beat [PORTS];
  logic [32*WORD_BITS-1:0] rx_flit [PORTS];
  int tx_pending [PORTS][CLASSES];
  int tx_gap [PORTS][CLASSES];
  int tx_class [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      queue_head[port] = 0;
      queue_tail[port] = 0;
      sent_flits[port] = 0;
      seen_flits[port] = 0;
      rx_open[port] = 1'b0;
      rx_beat[port] = 0;
      tx_class[port] = 0;
      for (int k = 0; k < CLASSES; k++) begin
        rx_credits[port][k] = 0;
        tx_pending[port][k] = 0;
        tx_gap[port][k] = 0;
      end
    end
  end

  task automatic receive_edge(input int port);
    int slot;
    if (rx_ready_before[port] !== 1'b1) begin
      for (int k = 0; k < CLASSES; k++) begin
        rx_credits[port][k] = 0;
      end
      if (rx_open[port]) begin
        rx_open[port] = 1'b0;
        queue_head[port]++;
      end
      rx_valid[port] = 1'b0;
      rx_sof[port] = 1'b0;
      rx_eof[port] = 1'b0;
      rx_data[port] = {4{filler()}};
      return;
    end
    for (int k = 0; k < CLASSES; k++) begin
      if (rx_credit_before[port][k] === 1'b1) begin
        rx_credits[port][k]++;
      end
    end
    slot = queue_head[port] % QUEUE;
    if (!rx_open[port] && queue_head[port] < queue_tail[port] && rx_credits[port][queue_class[port][slot]] > 0) begin
      rx_credits[port][queue_class[port][slot]]--;
      rx_flit[port] = make_flit(port, queue_head[port], queue_group[port][slot], queue_class[port][slot],
        queue_good[port][slot]);
      rx_open[port] = 1'b1;
      rx_beat[port] = 0;
    end
    if (rx_open[port]) begin
      rx_valid[port] = 1'b1;
      rx_sof[port] = rx_beat[port] == 0;
      rx_eof[port] = rx_beat[port] == 7;
      rx_data[port] = rx_flit[port][BEAT_BITS * rx_beat[port] +: BEAT_BITS];
      rx_beat[port]++;
      if (rx_beat[port] == 8) begin
        rx_open[port] = 1'b0;
        queue_head[port]++;
        sent_flits[port]++;
      end
    end else begin
      rx_valid[port] = 1'b0;
      rx_sof[port] = 1'b0;
      rx_eof[port] = 1'b0;
      rx_data[port] = {4{filler()}};
    end
  endtask

  // the MAC grants its whole buffer when tx_ready rises, and a credit again for each flit that it takes
  task automatic transmit_edge(input int port);
    logic [CLASSES-1:0] pulses;
    if (tx_ready_before[port] !== 1'b1) begin
      for (int k = 0; k < CLASSES; k++) begin
        tx_pending[port][k] = TX_BUFFER;
        tx_gap[port][k] = 0;
      end
      tx_credit[port] = '0;
      return;
    end
    if (tx_valid_before[port] === 1'b1 && tx_sof_before[port] === 1'b1) begin
      tx_class[port] = tx_data_before[port][CLASS_BIT] === 1'b1;
    end
    if (tx_valid_before[port] === 1'b1 && tx_eof_before[port] === 1'b1) begin
      tx_pending[port][tx_class[port]]++;
      seen_flits[port]++;
    end
    for (int k = 0; k < CLASSES; k++) begin
      pulses[k] = 1'b0;
      if (tx_gap[port][k] > 0) begin
        tx_gap[port][k]--;
      end else if (tx_pending[port][k] > 0) begin
        pulses[k] = 1'b1;
        tx_pending[port][k]--;
        tx_gap[port][k] = 1;
      end
    end
    tx_credit[port] = pulses;
  endtask

  always @(negedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (mac_clk[port] === 1'b1 && mac_clk_before[port] === 1'b0) begin
        receive_edge(port);
        transmit_edge(port);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      rx_credit_before[port] = rx_credit[port];
      tx_data_before[port] = tx_data[port];
    end
    mac_clk_before = mac_clk;
    rx_ready_before = rx_ready;
    tx_valid_before = tx_valid;
    tx_sof_before = tx_sof;
    tx_eof_before = tx_eof;
    tx_ready_before = tx_ready;
  end

  // AXI4-Lite master, on the fabric's clk_half
  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic arready_seen;
  logic rvalid_seen;
  int accesses = 0;

  // returns at the falling edge after a rising clk_half edge, with the outputs that edge took
  task automatic half_edge();
    do
      @(negedge clk_core);
    while (half_phase != 1'b0);
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    bvalid_seen = axi_bvalid;
    arready_seen = axi_arready;
    rvalid_seen = axi_rvalid;
    @(negedge clk_core);
  endtask

  task automatic idle_bus();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 14'(filler());
    axi_araddr = 14'(filler());
    axi_wdata = 32'(filler());
    axi_wstrb = 4'(filler());
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int edges = 0;
    half_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do begin
      half_edge();
      edges++;
    end while (!(awready_seen === 1'b1 && wready_seen === 1'b1) && edges < AXI_TIMEOUT_EDGES);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 14'(filler());
    axi_wdata = 32'(filler());
    while (bvalid_seen !== 1'b1 && edges < AXI_TIMEOUT_EDGES) begin
      half_edge();
      edges++;
    end
    if (edges >= AXI_TIMEOUT_EDGES) begin
      $display("FAIL: AXI write to %h not answered in %0d clk_half cycles", address, AXI_TIMEOUT_EDGES);
    end
    idle_bus();
    accesses++;
  endtask

  task automatic axi_read(input logic [13:0] address);
    int edges = 0;
    half_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
      half_edge();
      edges++;
    end while (arready_seen !== 1'b1 && edges < AXI_TIMEOUT_EDGES);
    axi_arvalid = 1'b0;
    axi_araddr = 14'(filler());
    while (rvalid_seen !== 1'b1 && edges < AXI_TIMEOUT_EDGES) begin
      half_edge();
      edges++;
    end
    if (edges >= AXI_TIMEOUT_EDGES) begin
      $display("FAIL: AXI read of %h not answered in %0d clk_half cycles", address, AXI_TIMEOUT_EDGES);
    end
    idle_bus();
    accesses++;
  endtask

  // a write offered for one clk_half edge and withdrawn by axi_aresetn, held low for two edges
  task automatic axi_reset_withdrawn(input logic [13:0] address, input logic [31:0] data);
    half_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    half_edge();
    idle_bus();
    axi_aresetn = 1'b0;
    repeat (2) half_edge();
    axi_aresetn = 1'b1;
  endtask

  // group-table entry with its parity bit
  function automatic logic [31:0] entry(input int children, input int parent, input int class_bit);
    logic [11:0] fields;
    fields = {1'(class_bit), 3'(parent), 8'(children)};
    return {19'd0, ^fields, fields};
  endfunction

  // rst_n low at a chosen clk_mac phase, released on a chosen clk_half phase
  int release_cycle = 0;

  task automatic core_reset(input int mac_phase, input int half_parity, input int extra_edges);
    int edges;
    do
      @(negedge clk_core);
    while ((cycle - release_cycle) % 4 != mac_phase);
    rst_n = 1'b0;
    edges = RESET_EDGES + extra_edges;
    if ((cycle + edges + 1) % 2 != half_parity) begin
      edges++;
    end
    repeat (edges) @(negedge clk_core);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
  endtask

  // one reset and what follows it
  task automatic epoch(input int number);
    int mac_phase = number % 4;
    int half_parity = (number + number / 4) % 2;
    int base = 16 * number;
    fork
      core_reset(mac_phase, half_parity, number % 3);
      if (number % 2 == 1) begin
        axi_read(REG_PORT + 14'h010);
      end
    join
    $display("cycle_agreement: epoch %0d, rst_n low at clk_mac phase %0d, released at cycle %0d", number, mac_phase,
      release_cycle);

    // access in the first cycles after the reset, answered once the table is clear
    axi_read(REG_STATUS);
    axi_read(REG_ID);
    axi_write(REG_IRQ_ENABLE, 32'h0000_000F);
    axi_read(REG_IRQ_ENABLE);

    // groups: port 0 to ports 1 and 2, port 1 to 0, 3 and 5, port 2 to 7, port 3 to 2 and 6
    axi_write(REG_GROUP + 14'(4 * (base + 1)), entry(8'b0000_0110, 0, 0));
    axi_write(REG_GROUP + 14'(4 * (base + 2)), entry(8'b0010_1001, 1, 1));
    axi_read(REG_GROUP + 14'(4 * (base + 1)));
    axi_write(REG_GROUP + 14'(4 * (base + 3)), entry(8'b1000_0000, 2, 0));
    axi_write(REG_GROUP + 14'(4 * (base + 4)), entry(8'b0100_0100, 3, 1));
    axi_read(REG_GROUP + 14'(4 * (base + 2)));
    axi_read(REG_GROUP + 14'(4 * (base + 3)));
    axi_read(REG_GROUP + 14'(4 * (base + 4)));
    axi_read(REG_GROUP + 14'(4 * (base + 5)));

    // errors: a read-only register, a partial strobe, outside the map, unaligned
    axi_write(REG_ID, 32'h1234_5678);
    axi_write(REG_GROUP + 14'(4 * (base + 6)), entry(8'b0000_0010, 0, 0), 4'b0011);
    axi_read(14'h2000);
    axi_read(REG_STATUS + 14'h2);

    // traffic, with a bad CRC and an unprogrammed group among it
    send(0, base + 1, 0);
    send(1, base + 2, 1);
    send(2, base + 3, 0);
    send(3, base + 4, 1);
    send(0, base + 1, 0);
    send(2, base + 3, 0, 1'b0);
    send(3, base + 7, 1);
    send(1, base + 2, 1);
    send(0, base + 1, 0);

    // registers read and a group rewritten while the flits move
    for (int i = 0; i < 4; i++) begin
      axi_read(REG_PORT + 14'(16 * i + 8 * (i % 2)));
    end
    axi_write(REG_GROUP + 14'(4 * (base + 3)), entry(8'b1001_0000, 2, 0));
    send(2, base + 3, 0);
    if (number % 3 == 2) begin
      axi_reset_withdrawn(REG_GROUP + 14'(4 * (base + 8)), entry(8'b0000_0001, 1, 0));
    end
    axi_read(REG_GROUP + 14'(4 * (base + 8)));
    axi_read(REG_CRC_ERRORS);
    axi_read(REG_DROP_OFF_TREE);
    axi_read(REG_DROP_EMPTY);
    axi_read(REG_IRQ_STATUS);
    axi_write(REG_IRQ_STATUS, 32'h0000_000F);
    axi_read(REG_IRQ_STATUS);

    // even epochs drain, odd ones are reset in mid-traffic
    if (number % 2 == 0) begin
      repeat (100) @(negedge clk_core);
      axi_read(REG_PORT + 14'h018);
      axi_read(REG_PORT + 14'h058);
    end else begin
      send(0, base + 1, 0);
      send(1, base + 2, 1);
      repeat (60) @(negedge clk_core);
    end
  endtask

  initial begin
    for (int k = 0; k < 200; k++) begin
      void'(filler());
    end
    idle_bus();

    // power-up: both resets, so that the dividers and every domain are defined before the trace starts
    repeat (POWER_UP_EDGES) @(negedge clk_core);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    repeat (8) half_edge();
    axi_aresetn = 1'b1;
    repeat (60) @(negedge clk_core);
    trace_from = cycle + 1;
    $display("cycle_agreement: trace from cycle %0d", trace_from);

    for (int number = 0; number < EPOCHS; number++) begin
      epoch(number);
    end

    repeat (20) @(negedge clk_core);
    for (int port = 0; port < PORTS; port++) begin
      $display("cycle_agreement: port %0d sent %0d flits and took %0d", port, sent_flits[port], seen_flits[port]);
    end
    $display("cycle_agreement: %0d AXI accesses, trace of cycles %0d to %0d in %s", accesses, trace_from, cycle,
      trace_name);
    $fclose(trace);
    $finish(0);
  end

endmodule
