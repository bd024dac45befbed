`define MCR_PORT(N) \
  .p``N``_mac_clk(mac_clk[N]), \
  .p``N``_rx_data(rx_data[N]), \
  .p``N``_rx_valid(rx_valid[N]), \
  .p``N``_rx_sof(rx_sof[N]), \
  .p``N``_rx_eof(rx_eof[N]), \
  .p``N``_rx_credit(rx_credit[N]), \
  .p``N``_rx_ready(rx_ready[N]), \
  .p``N``_tx_data(tx_data[N]), \
  .p``N``_tx_valid(tx_valid[N]), \
  .p``N``_tx_sof(tx_sof[N]), \
  .p``N``_tx_eof(tx_eof[N]), \
  .p``N``_tx_credit(tx_credit[N]), \
  .p``N``_tx_ready(tx_ready[N])

module mcr_top_tb;
  import mcr_model::*;
  import mcr_bench_pkg::*;

  logic clk_core;
  logic rst_n;
  logic half_sync;
  logic half_phase;
  logic irq;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic axi_aresetn;
  logic core_reset;

  logic axi_awvalid;
  logic axi_awready;
  logic [13:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [13:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic mac_clk [8];
  logic [255:0] rx_data [8];
  logic rx_valid [8];
  logic rx_sof [8];
  logic rx_eof [8];
  logic [1:0] rx_credit [8];
  logic rx_ready [8];
  logic [255:0] tx_data [8];
  logic tx_valid [8];
  logic tx_sof [8];
  logic tx_eof [8];
  logic [1:0] tx_credit [8];
  logic tx_ready [8];

  mcr_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .half_sync(half_sync),
    .irq(irq),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    `MCR_PORT(0),
    `MCR_PORT(1),
    `MCR_PORT(2),
    `MCR_PORT(3),
    `MCR_PORT(4),
    `MCR_PORT(5),
    `MCR_PORT(6),
    `MCR_PORT(7)
  );

  for (genvar p = 0; p < 8; p++) begin : g_mac
    mcr_mac #(.PORT(p)) u_mac (
      .clk_core(clk_core),
      .core_reset(core_reset),
      .mac_clk(mac_clk[p]),
      .rx_data(rx_data[p]),
      .rx_valid(rx_valid[p]),
      .rx_sof(rx_sof[p]),
      .rx_eof(rx_eof[p]),
      .rx_credit(rx_credit[p]),
      .rx_ready(rx_ready[p]),
      .tx_data(tx_data[p]),
      .tx_valid(tx_valid[p]),
      .tx_sof(tx_sof[p]),
      .tx_eof(tx_eof[p]),
      .tx_credit(tx_credit[p]),
      .tx_ready(tx_ready[p])
    );
  end

  mcr_axi_master axi (
    .clk_core(clk_core),
    .half_phase(half_phase),
    .abort(!axi_aresetn),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  // clocks
  real period_ns;
  real high_ns;
  real low_ns;
  longint release_cycle;
  longint cycle_limit;
  string test_name;
  int seed;

  initial begin
    clk_core = 0;
    half_phase = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9412;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #(low_ns);
    forever begin
      clk_core = 1;
      cycle++;
      half_phase = !half_phase;
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL: watchdog, no end after %0d cycles", cycle_limit);
        $finish;
      end
      #(high_ns);
      clk_core = 0;
      #(low_ns);
    end
  end

  // the fabric's clk_half phase, as a clk_core data input
  always @(negedge clk_core)
    half_sync = half_phase;

  // helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_half_edge();
    do
      @(negedge clk_core);
    while (half_phase != 1'b1);
  endtask

  task automatic axi_access(axi_request request);
    request.done = 0;
    axi_requests.push_back(request);
    do
      @(negedge clk_core);
    while (!request.done);
  endtask

  task automatic axi_write(logic [13:0] address, logic [31:0] data, output axi_request request,
                           input logic [3:0] strobe = 4'b1111, input int order = 0, input int delay = 0);
    request = new();
    request.kind = ACCESS_WRITE;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.delay = delay;
    axi_access(request);
  endtask

  task automatic axi_read(logic [13:0] address, output axi_request request, input int delay = 0);
    request = new();
    request.kind = ACCESS_READ;
    request.address = address;
    request.delay = delay;
    axi_access(request);
  endtask

  task automatic reg_write(logic [13:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                           int order = 0, int bready_delay = 0, logic [3:0] strobe = 4'b1111);
    axi_request request;
    axi_write(address, data, request, strobe, order, bready_delay);
    if (request.response !== expected)
      fail($sformatf("AXI write of %h to %h returned %b, expected %b", data, address, request.response, expected));
  endtask

  task automatic reg_read(logic [13:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY,
                          input int rready_delay = 0);
    axi_request request;
    axi_read(address, request, rready_delay);
    data = request.read_data;
    if (request.response !== expected)
      fail($sformatf("AXI read of %h returned %b, expected %b", address, request.response, expected));
  endtask

  task automatic reg_expect(logic [13:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            logic [1:0] response = RESP_OKAY);
    logic [31:0] data;
    reg_read(address, data, response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic overlap(logic [13:0] write_address, logic [31:0] data, logic [13:0] read_address,
                         int address_delay, int data_delay, int read_delay, logic [31:0] expected);
    axi_request request = new();
    int group = int'(write_address - REG_GROUP_BASE) / 4;
    bit to_table = write_address >= REG_GROUP_BASE;
    request.kind = ACCESS_WRITE_AND_READ;
    request.address = write_address;
    request.data = data;
    request.read_address = read_address;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.read_delay = read_delay;
    if (to_table)
      board.write_begin(group, data, cycle);
    axi_access(request);
    if (to_table)
      board.write_end(group, cycle);
    if (request.response !== RESP_OKAY || request.read_response !== RESP_OKAY || request.read_data !== expected)
      fail($sformatf("write of %h to %h with read of %h (delays %0d %0d %0d): responses %b %b, read %h, expected %h",
                     data, write_address, read_address, address_delay, data_delay, read_delay, request.response,
                     request.read_response, request.read_data, expected));
  endtask

  task automatic program_group(int group, logic [31:0] value);
    board.write_begin(group, value, cycle);
    reg_write(REG_GROUP_BASE + 14'(4 * group), value);
    board.write_end(group, cycle);
  endtask

  function automatic logic [7:0] ring_children(int parent, int fanout);
    logic [7:0] mask = 8'd0;
    for (int i = 1; i <= fanout; i++)
      mask[(parent + i) % 8] = 1;
    return mask;
  endfunction

  function automatic void mac_all_defaults();
    for (int p = 0; p < 8; p++)
      mac_defaults(p);
  endfunction

  function automatic bit macs_idle();
    for (int p = 0; p < 8; p++)
      if (rx_queue[p].size() > 0 || mac_stat[p].busy)
        return 0;
    return 1;
  endfunction

  // everything sent has been delivered or dropped, with a margin for late duplicates
  task automatic drain(int timeout = 20000);
    longint start = cycle;
    while (!(macs_idle() && board.outstanding() == 0)) begin
      wait_cycles(8);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d flits still undelivered after %0d cycles", board.outstanding(), timeout));
        board.report_outstanding(8);
        return;
      end
    end
    wait_cycles(96);
  endtask

  task automatic check_registers(string label);
    logic [31:0] data;
    int errors_before = errors;
    board.settle();
    for (int i = 0; i < CNT_COUNT; i++) begin
      reg_read(counter_address(i), data);
      if (!board.registers.counter_matches(i, data))
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", label, counter_name(i), data,
                       board.registers.low[i], board.registers.high[i]));
    end
    reg_read(REG_IRQ_STATUS, data);
    if (!board.registers.irq_status_matches(data))
      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data, board.registers.irq_status));
    if (board.registers.irq_possible == 4'd0 && irq !== board.registers.irq_expected())
      fail($sformatf("%s: irq is %b, expected %b", label, irq, board.registers.irq_expected()));
    if (errors == errors_before)
      $display("%s: counters and interrupt status match the model", label);
  endtask

  // with nothing in flight every cell is free again, so each port holds two empty cells per class
  task automatic check_cells_free(string label);
    wait_cycles(200);
    for (int p = 0; p < 8; p++)
      if (mac_stat[p].rx_credit_held[0] != EMPTY_CELLS_CREDITED
          || mac_stat[p].rx_credit_held[1] != EMPTY_CELLS_CREDITED)
        fail($sformatf("%s: idle port %0d holds %0d and %0d RX credits, expected 2 of each", label, p,
                       mac_stat[p].rx_credit_held[0], mac_stat[p].rx_credit_held[1]));
  endtask

  task automatic set_irq_enable(logic [3:0] bits);
    reg_write(REG_IRQ_ENABLE, {28'd0, bits});
    board.registers.irq_enable = bits;
  endtask

  task automatic clear_irq(logic [3:0] bits);
    reg_write(REG_IRQ_STATUS, {28'd0, bits});
    board.registers.clear_irq(bits);
  endtask

  task automatic wait_ready(int timeout = 3000);
    longint start = cycle;
    bit all_ready;
    do begin
      wait_cycles(4);
      all_ready = 1;
      for (int p = 0; p < 8; p++)
        if (!mac_stat[p].ready || mac_stat[p].first_credit < 0)
          all_ready = 0;
      if (cycle - start > timeout) begin
        fail("ports did not drop and raise their readies, with RX credits, after reset");
        return;
      end
    end while (!all_ready);
  endtask

  // rst_n low for length edges; release_cycle is the first edge that takes it high
  task automatic core_reset_pulse(int length, bit with_axi = 0);
    board.core_reset();
    for (int p = 0; p < 8; p++) begin
      rx_queue[p].delete();
      mac_stat[p].first_credit = -1;
    end
    rst_n = 0;
    core_reset = 1;
    if (with_axi)
      axi_aresetn = 0;
    wait_cycles(length);
    rst_n = 1;
    core_reset = 0;
    if (with_axi)
      axi_aresetn = 1;
    release_cycle = cycle + 1;
  endtask

  // The readies rise at the eighth clk_mac edge after the partition's clk_mac domain leaves reset, 39 edges after
  // the partition's rst_n register first reads 1, which is two edges after the top's pin register does.
  localparam longint READY_EDGE = PARTITION_RESET_EDGES + READY_AFTER_PARTITION_RESET;
  longint rx_ready_rise[8];
  longint tx_ready_rise[8];
  logic rx_ready_before[8];
  logic tx_ready_before[8];

  always @(negedge clk_core)
    for (int p = 0; p < 8; p++) begin
      if (rx_ready[p] === 1'b1 && rx_ready_before[p] !== 1'b1)
        rx_ready_rise[p] = cycle;
      if (tx_ready[p] === 1'b1 && tx_ready_before[p] !== 1'b1)
        tx_ready_rise[p] = cycle;
      rx_ready_before[p] = rx_ready[p];
      tx_ready_before[p] = tx_ready[p];
    end

  // clk_half runs in the fabric's phase: the AXI outputs, all registered on clk_half, change only at the
  // fabric's rising clk_half edge, after which half_phase reads 1. The check starts once axi_aresetn has acted
  // at power-up, and is off from scan shift until the resets that follow it, because the divider takes three
  // edges to lock and the clock mux can give clk_half a stray edge when test_mode falls.
  bit half_check;
  bit half_seen;
  logic [40:0] axi_outputs_before;

  always @(negedge clk_core) begin
    logic [40:0] outputs;
    outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
    if (!half_check || test_mode)
      half_seen = 0;
    else begin
      if (half_seen && outputs !== axi_outputs_before && half_phase != 1'b1)
        fail("AXI output changed off the fabric's clk_half edge");
      half_seen = 1;
    end
    axi_outputs_before = outputs;
  end

  // checks of the order of events after rst_n
  task automatic check_restart(string label, bit quiet_start = 1);
    axi_request request;
    axi_read(REG_STATUS, request);
    if (request.response !== RESP_OKAY || request.read_data[0] !== 1'b1)
      fail($sformatf("%s: STATUS read right after reset gave %h, response %b", label, request.read_data,
                     request.response));
    if (request.address_cycle - release_cycle < 256)
      fail($sformatf("%s: AXI read address accepted %0d cycles after rst_n, before the table was cleared",
                     label, request.address_cycle - release_cycle));
    reg_expect(REG_IRQ_ENABLE, {28'd0, board.registers.irq_enable}, 32'hF);
    if (quiet_start)
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
    wait_ready();
    for (int p = 0; p < 8; p++) begin
      longint ready_delay = mac_stat[p].ready_rise - release_cycle;
      longint credit_delay = mac_stat[p].first_credit - release_cycle;
      if (ready_delay < 32 || ready_delay > 64)
        fail($sformatf("%s: port %0d readies rose %0d cycles after rst_n", label, p, ready_delay));
      if (rx_ready_rise[p] - release_cycle != READY_EDGE || tx_ready_rise[p] - release_cycle != READY_EDGE)
        fail($sformatf("%s: port %0d rx_ready and tx_ready rose at edges %0d and %0d after rst_n, expected %0d",
                       label, p, rx_ready_rise[p] - release_cycle, tx_ready_rise[p] - release_cycle, READY_EDGE));
      if (credit_delay < 256)
        fail($sformatf("%s: port %0d gave an RX credit %0d cycles after rst_n, before the table was cleared",
                       label, p, credit_delay));
    end
  endtask

  task automatic axi_reset_pulse(int edges);
    wait_half_edge();
    axi_aresetn = 0;
    repeat (2 * edges) @(negedge clk_core);
    axi_aresetn = 1;
  endtask

  // checks the AXI outputs while axi_aresetn has been low for a whole clk_half edge
  always @(negedge clk_core) begin
    if (!axi_aresetn && axi_low_edges >= 2 && half_phase == 1'b1)
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI handshake output high while axi_aresetn is low");
    if (axi_aresetn)
      axi_low_edges = 0;
    else if (half_phase == 1'b1)
      axi_low_edges++;
  end
  int axi_low_edges;

  // test mode holds every MAC-facing control output and irq low
  task automatic check_test_mode_outputs();
    for (int p = 0; p < 8; p++)
      if (rx_credit[p] !== 2'b00 || rx_ready[p] !== 1'b0 || tx_valid[p] !== 1'b0 || tx_sof[p] !== 1'b0
          || tx_eof[p] !== 1'b0 || tx_ready[p] !== 1'b0)
        fail($sformatf("port %0d MAC control output high in test mode", p));
    if (irq !== 1'b0)
      fail("irq high in test mode");
  endtask

  // a class of a port has sent nothing for span cycles, counted from start at the earliest
  function automatic bit quiet(int port, int class_bit, longint start, int span);
    longint last = mac_stat[port].last_sof_class[class_bit];
    return cycle - (last > start ? last : start) >= span && cycle - start >= 1000;
  endfunction

  // rate figures over a window of clk_mac cycles
  longint base_cycles[8];
  longint base_tx[8];
  longint base_rx[8];
  longint base_tx_class[8][2];

  function automatic void window_open();
    for (int p = 0; p < 8; p++) begin
      base_cycles[p] = mac_stat[p].mac_cycles;
      base_tx[p] = mac_stat[p].tx_beats;
      base_rx[p] = mac_stat[p].rx_beats;
      base_tx_class[p][0] = mac_stat[p].tx_beats_class[0];
      base_tx_class[p][1] = mac_stat[p].tx_beats_class[1];
    end
  endfunction

  function automatic longint window_cycles(int port);
    return mac_stat[port].mac_cycles - base_cycles[port];
  endfunction

  function automatic longint window_tx(int port);
    return mac_stat[port].tx_beats - base_tx[port];
  endfunction

  function automatic longint window_rx(int port);
    return mac_stat[port].rx_beats - base_rx[port];
  endfunction

  function automatic longint window_tx_class(int port, int class_bit);
    return mac_stat[port].tx_beats_class[class_bit] - base_tx_class[port][class_bit];
  endfunction

  function automatic void expect_full_rate(string label, int port, longint beats);
    longint total = window_cycles(port);
    if (total < 64)
      fail($sformatf("%s: port %0d window of %0d clk_mac cycles is too short", label, port, total));
    else if (beats != total)
      fail($sformatf("%s: port %0d carried %0d beats in %0d clk_mac cycles (%s%%)", label, port, beats, total,
                     rate_text(beats, total)));
  endfunction

  // background traffic on a ring of groups 400 to 415
  function automatic int ring_group(int port, int class_bit);
    return 400 + 2 * port + class_bit;
  endfunction

  task automatic program_ring(int fanout);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 2; k++)
        program_group(ring_group(p, k), make_entry(ring_children(p, fanout), 3'(p), 1'(k)));
  endtask

  function automatic int queued(int port, int class_bit);
    int count = 0;
    foreach (rx_queue[port][i])
      if (rx_queue[port][i].credits[class_bit] > 0)
        count++;
    return count;
  endfunction

  function automatic void feed(int port, int group, int class_bit, int level);
    if (queued(port, class_bit) < level)
      send(port, group, class_bit, random_range(1, 15));
  endfunction

  function automatic void feed_ring(int level);
    for (int p = 0; p < 8; p++) begin
      int class_bit = random_range(0, 1);
      feed(p, ring_group(p, class_bit), class_bit, level);
    end
  endfunction

  task automatic run_ring(int count);
    repeat (count) begin
      feed_ring(4);
      wait_cycles(1);
    end
  endtask

  // sustained rate: fan-out 1 to 7 on rings, so every port is the child of exactly f parents, each parent
  // paced to 1/f of the line rate; the offered TX load of every port is then exactly 100%
  task automatic test_workload();
    longint tx_part = 1;
    longint tx_whole = 1;
    longint rx_part = 0;
    longint rx_whole = 1;
    int tx_port = 0;
    int tx_phase = 0;
    real from_ns;
    real to_ns;
    check_restart("power-up");
    for (int f = 1; f <= 7; f++)
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 2; k++)
          program_group(64 * f + 2 * p + k, make_entry(ring_children(p, f), 3'(p), 1'(k)));
    from_ns = $realtime;

    for (int f = 1; f <= 7; f++) begin
      int count = 4 + (40 + f - 1) / f;
      longint sof_base[8];
      longint rx_base[8];
      bit open_window;
      bit close_window;
      longint window_start;
      for (int p = 0; p < 8; p++) begin
        mac_config[p].cost = f == 1 ? 0 : 8 * f;
        mac_config[p].burst = 4;
        mac_config[p].tx_buffer[0] = 8;
        mac_config[p].tx_buffer[1] = 8;
        sof_base[p] = mac_stat[p].tx_sof_count;
        rx_base[p] = mac_stat[p].rx_flits;
        for (int i = 0; i < count; i++)
          send(p, 64 * f + 2 * p + i % 2, i % 2, random_range(1, 15));
      end

      // the window opens once every port has begun its second TX and RX flit of the phase, and closes
      // when the first parent begins its last flit, since from then on not every port has traffic
      do begin
        wait_cycles(1);
        open_window = 1;
        for (int p = 0; p < 8; p++)
          if (mac_stat[p].tx_sof_count - sof_base[p] < 2 || mac_stat[p].rx_flits - rx_base[p] < 2)
            open_window = 0;
        if (cycle > release_cycle + 400000)
          break;
      end while (!open_window);
      window_open();
      window_start = cycle;
      do begin
        wait_cycles(1);
        close_window = 0;
        for (int p = 0; p < 8; p++)
          if (mac_stat[p].rx_flits - rx_base[p] >= count)
            close_window = 1;
      end while (!close_window);

      for (int p = 0; p < 8; p++) begin
        if (window_cycles(p) < 64)
          fail($sformatf("fan-out %0d: window of %0d clk_mac cycles is too short", f, window_cycles(p)));
        if (window_tx(p) * tx_whole < tx_part * window_cycles(p)) begin
          tx_part = window_tx(p);
          tx_whole = window_cycles(p);
          tx_port = p;
          tx_phase = f;
        end
        if (f == 1 && (rx_part == 0 || window_rx(p) * rx_whole < rx_part * window_cycles(p))) begin
          rx_part = window_rx(p);
          rx_whole = window_cycles(p);
        end
      end
      $display("fan-out %0d: cycles %0d to %0d, lowest TX share %s%%, port 0 TX %0d of %0d clk_mac cycles", f,
               window_start, cycle, rate_text(tx_part, tx_whole), window_tx(0), window_cycles(0));
      drain();
      if (f == 7)
        to_ns = $realtime;
    end
    check_registers("workload");
    check_cells_free("workload");

    if (tx_part != tx_whole)
      fail($sformatf("TX share %s%% on port %0d at fan-out %0d", rate_text(tx_part, tx_whole), tx_port, tx_phase));
    if (rx_part != rx_whole)
      fail($sformatf("RX share %s%% at fan-out 1", rate_text(rx_part, rx_whole)));
    $display("FIGURE tx_rate_pct %s", rate_text(tx_part, tx_whole));
    $display("FIGURE rx_rate_pct %s", rate_text(rx_part, rx_whole));
    $display("FIGURE workload_from_ns %0d", longint'(from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(to_ns));
  endtask

  // random groups, classes, faults and TX credit gaps
  task automatic test_random();
    int groups[8][3];
    logic [31:0] entries[8][3];
    // seed modulo 3: light credit gaps, long gaps, or small TX buffers whose credits return at once
    int mode = seed % 3;
    int heavy = mode == 2;
    check_restart("power-up");
    set_irq_enable(4'(random_range(0, 15)));
    for (int p = 0; p < 8; p++)
      for (int j = 0; j < 3; j++) begin
        logic [7:0] mask = 8'(random64());
        if (chance(75))
          mask[p] = 0;
        if (mask == 8'd0 || (chance(90) && (mask & ~(8'd1 << p)) == 8'd0))
          mask[(p + 1 + j) % 8] = 1;
        groups[p][j] = 128 * p + 40 * j + random_range(0, 39);
        entries[p][j] = make_entry(mask, 3'(p), 1'(random_range(0, 1)));
        program_group(groups[p][j], entries[p][j]);
      end
    for (int p = 0; p < 8; p++) begin
      mac_config[p].tx_buffer[0] = random_range(1, mode == 1 ? 15 : 3);
      mac_config[p].tx_buffer[1] = random_range(1, mode == 1 ? 15 : 3);
      mac_config[p].tx_delay_max = mode == 0 ? random_range(0, 6) : random_range(0, heavy ? 60 : 20);
      mac_config[p].cost = chance(50) ? 0 : random_range(8, 24);
      mac_config[p].burst = random_range(1, 4);
      for (int i = 0; i < 120; i++) begin
        int j = random_range(0, 2);
        int group = groups[p][j];
        int class_bit = int'(entries[p][j][11]);
        int roll = random_range(0, 99);
        if (roll < 6)
          rx_queue[p].push_back(fault_script(p, fault_e'(random_range(0, FAULT_NO_CREDIT - 1)), group, class_bit));
        else begin
          if (roll < 10)
            group = groups[(p + random_range(1, 7)) % 8][random_range(0, 2)];
          else if (roll < 13)
            class_bit = 1 - class_bit;
          else if (roll < 15)
            group = 1000 + random_range(0, 23);
          send(p, group, class_bit, random_range(1, 15));
        end
      end
    end

    // TX credit gaps and RX pauses at random
    while (!macs_idle()) begin
      int port = random_range(0, 7);
      int class_bit = random_range(0, 1);
      wait_cycles(random_range(20, 120));
      if (mode != 0 && chance(heavy ? 60 : 30)) begin
        mac_config[port].tx_block[class_bit] = 1;
        fork
          begin
            automatic int hold_port = port;
            automatic int hold_class = class_bit;
            wait_cycles(random_range(40, heavy ? 900 : 300));
            mac_config[hold_port].tx_block[hold_class] = 0;
          end
        join_none
      end
      if (chance(15)) begin
        mac_config[port].paused = 1;
        fork
          begin
            automatic int hold_port = port;
            wait_cycles(random_range(20, 200));
            mac_config[hold_port].paused = 0;
          end
        join_none
      end
      if (cycle > release_cycle + 200000)
        break;
    end
    wait_cycles(1000);
    for (int p = 0; p < 8; p++) begin
      mac_config[p].tx_block[0] = 0;
      mac_config[p].tx_block[1] = 0;
      mac_config[p].paused = 0;
    end
    drain();
    check_registers("random traffic");
    check_cells_free("random traffic");
  endtask

  // every kind of fault, each counted once and dropped, with good traffic around it
  function automatic int good_group(int port, int class_bit);
    return class_bit == 0 ? 100 + port : 110 + port;
  endfunction

  function automatic void send_good_everywhere();
    for (int p = 0; p < 8; p++) begin
      int class_bit = random_range(0, 1);
      send(p, good_group(p, class_bit), class_bit, random_range(1, 15));
    end
  endfunction

  task automatic expect_irq(logic expected, string label);
    wait_cycles(12);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", label, irq, expected));
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] bad_parity;

    // a flit before the first RX credit after reset finds no credit
    rx_queue[2].push_back(fault_script(2, FAULT_NO_CREDIT, 5, 0));
    rx_queue[5].push_back(fault_script(5, FAULT_NO_CREDIT, 6, 1));
    check_restart("power-up", 0);
    for (int p = 2; p < 8; p += 3)
      if (mac_stat[p].first_rx_sof < 0 || mac_stat[p].first_rx_sof >= mac_stat[p].first_credit)
        fail($sformatf("port %0d: the flit without credit was not sent before the first credit", p));

    // flits to unprogrammed groups right after reset all drop, in the drop order
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 3; i++) begin
        int class_bit = random_range(0, 1);
        send(p, random_range(0, 1023), class_bit, random_range(1, 15));
      end
    drain();
    check_registers("unprogrammed groups");

    for (int p = 0; p < 8; p++) begin
      program_group(100 + p, make_entry(8'd1 << ((p + 1) % 8) | 8'd1 << ((p + 3) % 8), 3'(p), 1'b0));
      program_group(110 + p, make_entry(8'd1 << ((p + 2) % 8), 3'(p), 1'b1));
    end
    bad_parity = make_entry(8'b0000_0010, 3'd0, 1'b0) ^ 32'h1000;
    program_group(200, bad_parity);
    program_group(201, make_entry(8'b0000_0010, 3'd1, 1'b0));
    program_group(202, make_entry(8'b0000_0000, 3'd2, 1'b0));
    reg_expect(REG_GROUP_BASE + 14'(4 * 200), bad_parity);
    clear_irq(4'hF);
    set_irq_enable(4'hF);
    expect_irq(1'b0, "before faults");

    // receive faults, one kind per port in turn
    for (int f = 0; f < FAULT_NO_CREDIT; f++) begin
      int port = f % 8;
      int class_bit = random_range(0, 1);
      send_good_everywhere();
      rx_queue[port].push_back(fault_script(port, fault_e'(f), good_group(port, class_bit), class_bit));
      send_good_everywhere();
      wait_cycles(random_range(0, 60));
    end
    // a runt lets the next flit start 16 cycles after it began
    rx_queue[6].push_back(fault_script(6, FAULT_RUNT_THREE, good_group(6, 0), 0));
    send(6, good_group(6, 1), 1, 3);

    // on every port a runt followed at once by a whole flit, the runt starting one to four clk_mac cycles
    // after the flit before, so that the pair starts in each of the four write-slot phases open to the port
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 8; i++) begin
        rx_script runt = fault_script(p, FAULT_RUNT_THREE, good_group(p, 0), 0);
        runt.idle_before = i % 4 + 1;
        rx_queue[p].push_back(runt);
        send(p, good_group(p, 0), 0, 3);
      end

    // lookup drops, and their order
    send(0, 200, 0, 5);
    send(3, 100, 0, 5);
    send(4, 105, 1, 5);
    send(1, 201, 0, 5);
    send(2, 202, 0, 5);
    send(3, 100, 1, 5);
    send(5, 105, 1, 5);
    send(4, 200, 0, 5);
    rx_queue[3].push_back(fault_script(3, FAULT_CRC_PAYLOAD, 100, 0));
    send(1, 201, 1, 5);
    program_group(203, make_entry(8'b0000_0010, 3'd1, 1'b0) ^ 32'h1000);
    program_group(204, make_entry(8'b0000_0100, 3'd1, 1'b0) ^ 32'h1000);
    send(1, 203, 0, 5);
    send(1, 204, 1, 5);
    send(3, 202, 0, 5);
    send(6, 203, 1, 5);
    rx_queue[1].push_back(fault_script(1, FAULT_HOP_ZERO, 204, 0));
    rx_queue[5].push_back(fault_script(5, FAULT_RUNT_ONE, 105, 1));
    rx_queue[2].push_back(fault_script(2, FAULT_GAP, 202, 0));
    send_good_everywhere();
    drain();
    check_registers("faults");
    expect_irq(1'b1, "after faults");

    // interrupt enables and write-one-to-clear
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'hF);
    clear_irq(4'h1);
    reg_expect(REG_IRQ_STATUS, 32'h6, 32'hF);
    expect_irq(1'b1, "tree and parity bits left");
    set_irq_enable(4'h8);
    expect_irq(1'b0, "only the corruption bit enabled");
    set_irq_enable(4'h4);
    expect_irq(1'b1, "parity bit enabled");
    clear_irq(4'h0);
    reg_expect(REG_IRQ_STATUS, 32'h6, 32'hF);
    clear_irq(4'h4);
    expect_irq(1'b0, "parity bit cleared");
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hF);
    set_irq_enable(4'h2);
    expect_irq(1'b1, "tree bit enabled");
    clear_irq(4'hA);
    expect_irq(1'b0, "all cleared");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);

    // traffic goes on after the faults
    set_irq_enable(4'hF);
    repeat (12)
      send_good_everywhere();
    drain();
    check_registers("after faults");
    check_cells_free("after faults");
    expect_irq(1'b0, "clean traffic");
  endtask

  // background traffic from port p to port p + 4, which leaves one child out
  function automatic void feed_cross(int left_out);
    for (int p = 0; p < 8; p++)
      if ((p + 4) % 8 != left_out)
        feed(p, 310 + p, p % 2, 2);
  endfunction

  // A stored bit is flipped while the flit waits in its cell, by the harness around the bench, and every child
  // must send the flit as stored, with its new crc inverted, and count it.
  task automatic corrupt_stored(int parent, int group, int class_bit, int child, int word, int bit_index);
    longint start;
    int unsigned seq = next_seq[parent];
    board.flips[board.key(epoch, parent, seq)] = '{word, bit_index};
    buffer_fault.port = child;
    buffer_fault.word = word;
    buffer_fault.bit_index = bit_index;
    buffer_fault.done = 0;
    buffer_fault.armed = 1;
    send(parent, group, class_bit, random_range(1, 15));
    start = cycle;
    while (!buffer_fault.done) begin
      feed_cross(child);
      wait_cycles(1);
      if (cycle - start > 4000) begin
        fail("no bit was flipped in the buffer; the harness tests/buffer_fault_tb.sv runs this test");
        buffer_fault.armed = 0;
        return;
      end
    end
    $display("flit %0d:%0d: bit %0d of word %0d flipped in cell %0d before port %0d read it", parent, seq,
             bit_index, word, buffer_fault.cell_id, child);
    repeat (200) begin
      feed_cross(child);
      wait_cycles(1);
    end
    drain();
  endtask

  task automatic test_buffer_fault();
    check_restart("power-up");
    for (int p = 0; p < 8; p++)
      program_group(310 + p, make_entry(8'd1 << ((p + 4) % 8), 3'(p), 1'(p % 2)));
    program_group(300, make_entry(8'b0000_0100, 3'd1, 1'b0));
    program_group(301, make_entry(8'b1010_0001, 3'd4, 1'b1));
    program_group(302, make_entry(8'b0000_1000, 3'd6, 1'b1));
    program_group(303, make_entry(8'b0100_0000, 3'd0, 1'b0));
    clear_irq(4'hF);
    set_irq_enable(4'h8);

    // payload bits in both rows of a cell, the crc field, and the header above the hop count
    corrupt_stored(1, 300, 0, 2, random_range(2, 15), random_range(0, 63));
    corrupt_stored(4, 301, 1, 7, random_range(16, 30), random_range(0, 63));
    corrupt_stored(6, 302, 1, 3, 31, random_range(0, 31));
    corrupt_stored(0, 303, 0, 6, 0, random_range(16, 63));
    check_registers("buffer faults");
    expect_irq(1'b1, "after buffer faults");
    clear_irq(4'h8);
    expect_irq(1'b0, "buffer fault bit cleared");

    // clean flits afterwards count nothing
    repeat (8) begin
      send(1, 300, 0, random_range(1, 15));
      send(4, 301, 1, random_range(1, 15));
      send(6, 302, 1, random_range(1, 15));
      send(0, 303, 0, random_range(1, 15));
      feed_cross(-1);
    end
    drain();
    check_registers("clean traffic after buffer faults");
    check_cells_free("clean traffic after buffer faults");
    expect_irq(1'b0, "clean traffic after buffer faults");
  endtask

  // class 1 held at the egress of port 4 while class 0 keeps its rate
  task automatic test_blocked();
    logic [31:0] data;
    longint start;
    check_restart("power-up");
    program_group(20, make_entry(8'b0001_0000, 3'd0, 1'b1));
    program_group(21, make_entry(8'b0010_0000, 3'd0, 1'b0));
    program_group(22, make_entry(8'b0001_0000, 3'd1, 1'b0));
    program_group(23, make_entry(8'b0000_0001, 3'd4, 1'b0));
    mac_config[4].tx_block[1] = 1;

    // port 0 offers both classes, port 1 class 0 to the same child, port 4 class 0 back to port 0
    start = cycle;
    do begin
      feed(0, 20, 1, 4);
      feed(0, 21, 0, 4);
      feed(1, 22, 0, 4);
      feed(4, 23, 0, 4);
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail("class 1 of port 0 never stalled against the blocked child");
        break;
      end
    end while (!quiet(0, 1, start, 600));
    $display("class 1 of port 0 stalled at cycle %0d", cycle);

    window_open();
    start = cycle;
    while (cycle - start < 1200) begin
      feed(0, 20, 1, 4);
      feed(0, 21, 0, 4);
      feed(1, 22, 0, 4);
      feed(4, 23, 0, 4);
      wait_cycles(1);
    end
    expect_full_rate("class 0 at the blocked child", 4, window_tx_class(4, 0));
    expect_full_rate("class 0 of the stalled parent", 5, window_tx_class(5, 0));
    expect_full_rate("class 0 into the stalled parent", 0, window_tx_class(0, 0));
    if (window_tx_class(4, 1) != 0)
      fail("port 4 sent class 1 without a credit");

    // release the class and let every held flit out, in order
    mac_config[4].tx_block[1] = 0;
    drain(40000);
    check_registers("blocked class");
    reg_read(REG_REFUSALS, data);
    if (data[15:0] == 16'd0)
      fail("no lookup was refused while class 1 was blocked");

    // the mirror case: class 0 held at port 6, class 1 from the same parent keeps its rate
    program_group(24, make_entry(8'b0100_0000, 3'd2, 1'b0));
    program_group(25, make_entry(8'b1000_0000, 3'd2, 1'b1));
    program_group(26, make_entry(8'b0100_0000, 3'd3, 1'b1));
    mac_config[6].tx_block[0] = 1;
    start = cycle;
    do begin
      feed(2, 24, 0, 4);
      feed(2, 25, 1, 4);
      feed(3, 26, 1, 4);
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail("class 0 of port 2 never stalled against the blocked child");
        break;
      end
    end while (!quiet(2, 0, start, 600));
    window_open();
    start = cycle;
    while (cycle - start < 1200) begin
      feed(2, 24, 0, 4);
      feed(2, 25, 1, 4);
      feed(3, 26, 1, 4);
      wait_cycles(1);
    end
    expect_full_rate("class 1 at the child blocked for class 0", 6, window_tx_class(6, 1));
    expect_full_rate("class 1 of the parent stalled in class 0", 7, window_tx_class(7, 1));
    mac_config[6].tx_block[0] = 0;
    drain(40000);
    check_registers("blocked class 0");

    // class 1 blocked at every port fills its share of the cells; class 0 keeps its rate
    for (int p = 0; p < 8; p++) begin
      program_group(30 + p, make_entry(8'd1 << ((p + 1) % 8), 3'(p), 1'b1));
      program_group(40 + p, make_entry(8'd1 << ((p + 2) % 8), 3'(p), 1'b0));
      mac_config[p].tx_block[1] = 1;
    end
    start = cycle;
    while (cycle - start < 12000) begin
      for (int p = 0; p < 8; p++) begin
        feed(p, 30 + p, 1, 4);
        feed(p, 40 + p, 0, 2);
      end
      wait_cycles(1);
      if (cycle - start == 8000)
        window_open();
    end
    for (int p = 0; p < 8; p++)
      expect_full_rate("class 0 with class 1 blocked everywhere", p, window_tx_class(p, 0));
    begin
      longint held = 0;
      for (int p = 0; p < 8; p++)
        held += mac_stat[p].rx_flits_class[1] - mac_stat[p].tx_flits_class[1];
      $display("class 1 held %0d flits; class 0 on port 0 carried %0d beats in %0d clk_mac cycles", held,
               window_tx_class(0, 0), window_cycles(0));
    end
    for (int p = 0; p < 8; p++)
      mac_config[p].tx_block[1] = 0;
    drain(40000);
    check_registers("class 1 blocked everywhere");
    check_cells_free("class 1 blocked everywhere");

    refused_credits(0);
    refused_credits(1);
    record_bound();

    // the cell guarantees from a fresh reset, when no empty cell is charged to the shared ones
    core_reset_pulse(8);
    check_restart("rst_n before the guaranteed cells");
    guaranteed_cells();
  endtask

  // While a lookup of a class is refused, the port gives the MAC no new RX credit of that class. Port 3 fills
  // the queue of blocked child 2, six other parents are refused on it with one flit each, and then each sends
  // a second flit, whose cell the port must not credit again.
  task automatic refused_credits(int class_bit);
    int parents[$] = '{0, 1, 4, 5, 6, 7};
    longint credits[8];
    program_group(178, make_entry(8'b0000_0100, 3'd3, 1'(class_bit)));
    foreach (parents[i])
      program_group(180 + parents[i], make_entry(8'b0000_0100, 3'(parents[i]), 1'(class_bit)));
    mac_config[2].tx_block[class_bit] = 1;
    stall(3, 178, class_bit);
    foreach (parents[i])
      send(parents[i], 180 + parents[i], class_bit, 5);
    wait_cycles(400);
    foreach (parents[i]) begin
      credits[parents[i]] = mac_stat[parents[i]].rx_credits_class[class_bit];
      send(parents[i], 180 + parents[i], class_bit, 5);
    end
    wait_cycles(400);
    foreach (parents[i])
      if (mac_stat[parents[i]].rx_credits_class[class_bit] != credits[parents[i]])
        fail($sformatf("port %0d gave a class %0d RX credit while its lookup was refused", parents[i], class_bit));
    mac_config[2].tx_block[class_bit] = 0;
    drain(40000);
    check_registers($sformatf("no RX credit while refused, class %0d", class_bit));
  endtask

  // Port 0 sends at the line rate to group 190 (children 1 and 2), and child 1 drains at about half that rate,
  // so its lookups are refused again and again. At times child 1 is held, port 0 stalls and child 2 falls
  // idle; then every lookup that passed has reached child 2, and port 0's open records and the credits its MAC
  // holds must not exceed four.
  task automatic record_bound();
    longint sent = mac_stat[0].rx_flits_class[0];
    longint delivered = board.tx_from_class[0][2][0];
    longint start;
    longint open_records;
    longint peak = 0;
    program_group(190, make_entry(8'b0000_0110, 3'd0, 1'b0));
    mac_config[1].tx_delay_min = 120;
    mac_config[1].tx_delay_max = 120;
    for (int round = 0; round < 4; round++) begin
      start = cycle;
      while (cycle - start < 2000) begin
        feed(0, 190, 0, 4);
        wait_cycles(1);
      end
      mac_config[1].tx_block[0] = 1;
      start = cycle;
      do begin
        feed(0, 190, 0, 4);
        wait_cycles(1);
      end while (cycle - mac_stat[2].last_tx_sof < 300 || cycle - start < 300);
      open_records = mac_stat[0].rx_flits_class[0] - sent - (board.tx_from_class[0][2][0] - delivered);
      if (open_records + mac_stat[0].rx_credit_held[0] > RECORDS_PER_CLASS)
        fail($sformatf("port 0 holds %0d open class 0 records and its MAC %0d credits", open_records,
                       mac_stat[0].rx_credit_held[0]));
      if (open_records > peak)
        peak = open_records;
      mac_config[1].tx_block[0] = 0;
    end
    $display("port 0 against a slow child: at most %0d open records when stalled, %0d flits sent",
             peak, mac_stat[0].rx_flits_class[0] - sent);
    mac_config[1].tx_delay_min = 0;
    mac_config[1].tx_delay_max = 0;
    drain(40000);
    check_registers("records against a slow child");
    check_cells_free("records against a slow child");
  endtask

  // Straight after reset every cell is charged to a guarantee. Port 0 then floods class 0 to children 1, 2 and
  // 3, whose class-0 TX is blocked, until it runs out of cells, and so holds its 4 guaranteed cells and all 64
  // shared ones. Ports 1 to 4 must still get RX credits for their own guaranteed cells and send class 0 to
  // free children, at half the line rate at least, while port 0 sends class 1 and gets no class-0 cell.
  task automatic guaranteed_cells();
    longint sent = mac_stat[0].rx_flits_class[0];
    longint delivered = 0;
    longint held;
    longint moved[5];
    longint credits;
    longint start;
    int next = 0;
    for (int c = 1; c <= 3; c++) begin
      program_group(190 + c, make_entry(8'd1 << c, 3'd0, 1'b0));
      program_group(195 + c, make_entry(8'd1 << (c + 4), 3'(c), 1'b0));
      mac_config[c].tx_block[0] = 1;
      delivered -= board.tx_from_class[0][c][0];
    end
    program_group(199, make_entry(8'b0000_0001, 3'd4, 1'b0));
    program_group(194, make_entry(8'b0001_0000, 3'd0, 1'b1));
    start = cycle;
    do begin
      if (queued(0, 0) < 4) begin
        send(0, 191 + next, 0, 5);
        next = (next + 1) % 3;
      end
      wait_cycles(1);
    end while (!quiet(0, 0, start, 400));
    for (int c = 1; c <= 3; c++)
      delivered += board.tx_from_class[0][c][0];
    held = mac_stat[0].rx_flits_class[0] - sent - delivered;
    if (held != CELLS_GUARANTEED + CELLS_SHARED || mac_stat[0].rx_credit_held[0] != 0)
      fail($sformatf("port 0 stalled holding %0d class 0 cells and %0d credits, expected %0d and none", held,
                     mac_stat[0].rx_credit_held[0], CELLS_GUARANTEED + CELLS_SHARED));
    for (int c = 1; c <= 3; c++)
      moved[c] = board.tx_from_class[c][c + 4][0];
    moved[4] = board.tx_from_class[4][0][0];
    moved[0] = board.tx_from_class[0][4][1];
    credits = mac_stat[0].rx_credits_class[0];
    start = cycle;
    while (cycle - start < 3000) begin
      for (int c = 1; c <= 3; c++)
        feed(c, 195 + c, 0, 4);
      feed(4, 199, 0, 4);
      feed(0, 194, 1, 4);
      wait_cycles(1);
    end
    for (int c = 1; c <= 3; c++)
      moved[c] = board.tx_from_class[c][c + 4][0] - moved[c];
    moved[4] = board.tx_from_class[4][0][0] - moved[4];
    moved[0] = board.tx_from_class[0][4][1] - moved[0];
    for (int p = 0; p < 5; p++)
      if (moved[p] < 3000 / 32 / 2)
        fail($sformatf("port %0d sent %0d flits in 3000 cycles while port 0 held the shared cells", p, moved[p]));
    if (mac_stat[0].rx_credits_class[0] != credits)
      fail("port 0 got a class 0 cell beyond its guaranteed and the shared ones");
    $display("port 0 held %0d class 0 cells; in 3000 cycles ports 1 to 4 sent %0d, %0d, %0d, %0d flits of class 0",
             held, moved[1], moved[2], moved[3], moved[4]);
    $display("and port 0 sent %0d of class 1", moved[0]);
    for (int c = 1; c <= 3; c++)
      mac_config[c].tx_block[0] = 0;
    drain(40000);
    check_registers("guaranteed cells");
    check_cells_free("guaranteed cells");
  endtask

  // Parents of one class, each with children watched and blocked, are refused in a known order while blocked
  // is full. Once it drains they are served in that order, each joining the end again when served.
  task automatic serve_in_age_order(int group_base, int watched, int blocked, int order[$]);
    int parents[$];
    int first;
    longint start;
    string expected = "";
    foreach (order[i])
      program_group(group_base + order[i], make_entry(8'd1 << watched | 8'd1 << blocked, 3'(order[i]), 1'b0));
    mac_config[blocked].tx_block[0] = 1;
    foreach (order[i]) begin
      start = cycle;
      do begin
        for (int j = 0; j <= i; j++)
          feed(order[j], group_base + order[j], 0, 4);
        wait_cycles(1);
      end while (!quiet(order[i], 0, start, 400));
    end
    first = board.tx_parents[watched].size();
    mac_config[blocked].tx_block[0] = 0;
    start = cycle;
    while (board.tx_parents[watched].size() < first + 10 * order.size()) begin
      foreach (order[j])
        feed(order[j], group_base + order[j], 0, 4);
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail("parents refused in turn were not served");
        break;
      end
    end
    drain();
    parents = board.tx_parents[watched];
    foreach (order[i])
      expected = {expected, $sformatf(" %0d", order[i])};
    for (int i = 0; i < 10 * order.size(); i++)
      if (parents[first + i] != order[i % order.size()]) begin
        string served = "";
        for (int j = 0; j < 2 * order.size(); j++)
          served = {served, $sformatf(" %0d", parents[first + j])};
        fail($sformatf("parents refused in the order%s were served as%s ...", expected, served));
        break;
      end
  endtask

  // two parents on full children: equal shares, a class-1 flow that keeps its rate, and a table write
  // that removes the full child while its lookup is refused
  task automatic test_shared();
    logic [31:0] data;
    int shares[2];
    int first;
    int age_order[$] = '{7, 4, 0, 6, 3, 5};
    longint refused_since;
    int parents[$];
    longint start;
    check_restart("power-up");
    program_group(10, make_entry(8'b0000_0110, 3'd0, 1'b0));
    program_group(13, make_entry(8'b0000_0110, 3'd3, 1'b0));
    program_group(15, make_entry(8'b0100_0000, 3'd5, 1'b1));

    // both parents at full rate into children 1 and 2, which drain at full rate
    start = cycle;
    while (board.tx_parents[1].size() < 200) begin
      feed(0, 10, 0, 4);
      feed(3, 13, 0, 4);
      feed(5, 15, 1, 4);
      wait_cycles(1);
      if (cycle == start + 2000)
        window_open();
      if (cycle - start > 30000) begin
        fail("children of the shared groups stopped");
        break;
      end
    end
    expect_full_rate("child 1 of two parents", 1, window_tx(1));
    expect_full_rate("child 2 of two parents", 2, window_tx(2));
    expect_full_rate("class-1 flow beside the shared children", 6, window_tx(6));
    expect_full_rate("class-1 parent beside the shared children", 5, window_rx(5));
    drain();
    parents = board.tx_parents[1];
    for (int w = 8; w + 32 <= parents.size() - 40; w += 32) begin
      shares[0] = 0;
      shares[1] = 0;
      for (int i = w; i < w + 32; i++)
        shares[parents[i] == 0 ? 0 : 1]++;
      if (shares[0] - shares[1] > 1 || shares[1] - shares[0] > 1)
        fail($sformatf("child 1 flits %0d to %0d: parent 0 has %0d, parent 3 has %0d", w, w + 31, shares[0],
                       shares[1]));
    end
    $display("child 1 took %0d flits from parent 0 and %0d from parent 3", board.tx_from[0][1],
             board.tx_from[3][1]);
    reg_read(REG_REFUSALS, data);
    if (data[15:0] == 16'd0)
      fail("no lookup was refused while two parents shared full children");

    // three parents: each gets a third, within a flit
    program_group(16, make_entry(8'b0000_0110, 3'd6, 1'b0));
    start = cycle;
    first = board.tx_parents[1].size();
    while (board.tx_parents[1].size() < first + 240) begin
      feed(0, 10, 0, 4);
      feed(3, 13, 0, 4);
      feed(6, 16, 0, 4);
      wait_cycles(1);
      if (cycle - start > 40000) begin
        fail("children of three parents stopped");
        break;
      end
    end
    drain();
    parents = board.tx_parents[1];
    for (int w = first + 30; w + 30 <= parents.size() - 40; w += 30) begin
      int count[3] = '{0, 0, 0};
      for (int i = w; i < w + 30; i++)
        count[parents[i] / 3]++;
      for (int k = 0; k < 3; k++)
        if (count[k] < 9 || count[k] > 11)
          fail($sformatf("child 1 flits %0d to %0d: parents 0, 3, 6 have %0d, %0d, %0d", w, w + 29, count[0],
                         count[1], count[2]));
    end

    // the order 7, 0, 3 runs against the order of the ports' slot phases
    serve_in_age_order(70, 1, 2, age_order);

    // child 2 takes no more, so both parents are refused; the class-1 flow keeps its rate
    mac_config[2].tx_block[0] = 1;
    start = cycle;
    do begin
      feed(0, 10, 0, 4);
      feed(3, 13, 0, 4);
      feed(5, 15, 1, 4);
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail("parents of the full child never stalled");
        break;
      end
    end while (!quiet(0, 0, start, 400) || !quiet(3, 0, start, 400));
    refused_since = cycle;
    window_open();
    start = cycle;
    while (cycle - start < 800) begin
      feed(5, 15, 1, 4);
      wait_cycles(1);
    end
    expect_full_rate("class-1 flow while both parents are refused", 6, window_tx(6));

    // software drops the full child from group 10; port 0 then runs at full rate to child 1
    program_group(10, make_entry(8'b0000_0010, 3'd0, 1'b0));
    start = cycle;
    while (cycle - start < 600) begin
      feed(0, 10, 0, 4);
      feed(5, 15, 1, 4);
      wait_cycles(1);
    end
    window_open();
    start = cycle;
    while (cycle - start < 800) begin
      feed(0, 10, 0, 4);
      feed(5, 15, 1, 4);
      wait_cycles(1);
    end
    expect_full_rate("child 1 after the full child was removed", 1, window_tx(1));
    expect_full_rate("class-1 flow after the table write", 6, window_tx(6));
    if (mac_stat[3].last_sof_class[0] > refused_since)
      fail("parent 3 was not held while its child stayed full");

    mac_config[2].tx_block[0] = 0;
    drain(40000);
    check_registers("shared children");
    check_cells_free("shared children");
  endtask

  // waiting rule cases: one age per lookup, claims that follow the table, and a claim on every child
  task automatic test_waiting();
    int last;
    int errors_before;
    longint start;
    longint credits;
    longint served;
    int pops;
    check_restart("power-up");

    // every pair of ports refused in both orders
    fill_queues(8'b0000_0001, 1, 140);
    refusal_order(0, 150, '{1, 2, 3, 4, 5, 6, 7});
    refusal_order(0, 150, '{7, 6, 5, 4, 3, 2, 1});
    mac_config[0].tx_block[0] = 0;
    drain(40000);
    fill_queues(8'b0000_1000, 0, 140);
    refusal_order(3, 160, '{0, 1, 2, 4, 5, 6, 7});
    refusal_order(3, 160, '{7, 6, 5, 4, 2, 1, 0});
    mac_config[3].tx_block[0] = 0;
    drain(40000);
    fill_queues(8'b0010_0000, 6, 140);
    refusal_order(5, 170, '{3, 0});
    refusal_order(5, 170, '{0, 3});
    mac_config[5].tx_block[0] = 0;
    drain(40000);
    check_registers("age order");

    // Ports 0 and 1 both need children 2 and 3 while queue 2 is full and queue 3 has one free entry, and port 4
    // needs that entry too. Port 0 is refused first and claims both queues, so port 4 and then port 1 are
    // refused behind it. As room returns one entry at a time they pass in the order 0, 4, 1, and none waits
    // for ever on a queue that another holds.
    program_group(90, make_entry(8'b0000_1100, 3'd0, 1'b0));
    program_group(91, make_entry(8'b0000_1100, 3'd1, 1'b0));
    program_group(94, make_entry(8'b0000_1000, 3'd4, 1'b0));
    fill_queues(8'b0000_1100, 5, 95);
    mac_config[3].tx_grant[0] = 1;
    wait_cycles(300);
    send(0, 90, 0, 5);
    wait_cycles(300);
    send(4, 94, 0, 5);
    wait_cycles(300);
    send(1, 91, 0, 5);
    wait_cycles(300);
    mac_config[2].tx_grant[0] = 1;
    wait_cycles(300);
    mac_config[3].tx_grant[0] = 1;
    wait_cycles(300);
    mac_config[2].tx_grant[0] = 1;
    mac_config[3].tx_grant[0] = 1;
    wait_cycles(300);
    mac_config[2].tx_block[0] = 0;
    mac_config[3].tx_block[0] = 0;
    drain(40000);
    errors_before = errors;
    last = board.tx_parents[3].size() - 1;
    if (board.tx_parents[3][last - 2] != 0 || board.tx_parents[3][last - 1] != 4 || board.tx_parents[3][last] != 1)
      fail($sformatf("queue 3 took the waiting parents as %0d, %0d, %0d, expected 0, 4, 1",
                     board.tx_parents[3][last - 2], board.tx_parents[3][last - 1], board.tx_parents[3][last]));
    last = board.tx_parents[2].size() - 1;
    if (board.tx_parents[2][last - 1] != 0 || board.tx_parents[2][last] != 1)
      fail($sformatf("queue 2 took the waiting parents as %0d, %0d, expected 0, 1", board.tx_parents[2][last - 1],
                     board.tx_parents[2][last]));
    if (errors == errors_before)
      $display("queues 2 and 3 took parents 0, 4, 1 in the order of their first refusal");
    check_registers("one age per lookup");

    // Port 0 waits on full child 5 and port 3 waits behind it. Software drops child 5 from port 0's group,
    // so port 0 passes and claims queue 5 no more, and the first entry that queue 5 returns goes to port 3.
    program_group(120, make_entry(8'b0010_0010, 3'd0, 1'b0));
    program_group(123, make_entry(8'b0010_0000, 3'd3, 1'b0));
    mac_config[5].tx_block[0] = 1;
    stall(0, 120, 0);
    stall(3, 123, 0);
    credits = mac_stat[3].rx_credits_class[0];
    program_group(120, make_entry(8'b0000_0010, 3'd0, 1'b0));
    served = board.tx_from[0][1];
    start = cycle;
    while (board.tx_from[0][1] < served + 8) begin
      feed(0, 120, 0, 4);
      wait_cycles(1);
      if (cycle - start > 5000) begin
        fail("port 0 did not pass once its group had dropped the full child");
        break;
      end
    end
    if (mac_stat[3].rx_credits_class[0] != credits)
      fail("port 3 passed while queue 5 was still full");
    mac_config[5].tx_grant[0] = 1;
    wait_cycles(400);
    if (mac_stat[3].rx_credits_class[0] == credits)
      fail("queue 5 returned an entry, yet port 3 stayed refused behind the rewritten group of port 0");
    else
      $display("port 3 passed on the first entry that queue 5 returned after port 0's group was rewritten");
    mac_config[5].tx_block[0] = 0;
    drain(40000);
    check_registers("table write during a refusal");

    // Port 2 (children 0 and 1) is the oldest waiter while queues 0 and 1 are full, and ports 0 (child 1) and
    // 1 (children 0 and 2) wait behind it. The two queues then take one entry each in turn. Port 2 claims
    // every child of its lookup, so it passes once both have had one, and the younger parents cannot take
    // the entry of the queue that was not short at its last attempt.
    program_group(130, make_entry(8'b0000_0010, 3'd0, 1'b0));
    program_group(131, make_entry(8'b0000_0101, 3'd1, 1'b0));
    program_group(132, make_entry(8'b0000_0011, 3'd2, 1'b0));
    mac_config[0].tx_block[0] = 1;
    mac_config[1].tx_block[0] = 1;
    stall(2, 132, 0);
    start = cycle;
    do begin
      feed(0, 130, 0, 4);
      feed(1, 131, 0, 4);
      wait_cycles(1);
    end while (!quiet(0, 0, start, 400) || !quiet(1, 0, start, 400));
    credits = mac_stat[2].rx_credits_class[0];
    pops = 0;
    for (int i = 0; i < 12 && mac_stat[2].rx_credits_class[0] == credits; i++) begin
      mac_config[i % 2 == 0 ? 1 : 0].tx_grant[0] = 1;
      pops++;
      start = cycle;
      while (cycle - start < 96) begin
        feed(0, 130, 0, 4);
        feed(1, 131, 0, 4);
        feed(2, 132, 0, 4);
        wait_cycles(1);
      end
    end
    if (mac_stat[2].rx_credits_class[0] == credits)
      fail($sformatf("oldest waiter port 2 still refused after %0d pops shared by its children", pops));
    else if (pops > 2)
      fail($sformatf("oldest waiter port 2 passed only after %0d pops shared by its children, expected 2", pops));
    else
      $display("oldest waiter port 2 passed after %0d pops shared by its children", pops);
    mac_config[0].tx_block[0] = 0;
    mac_config[1].tx_block[0] = 0;
    drain(40000);
    check_registers("waiting rule");
    check_cells_free("waiting rule");
  endtask

  // Each parent in turn sends to the child alone, whose full queue refuses it, until it stalls. The child then
  // takes one entry at a time, and every refusal must end, shown by a new RX credit, in the order in which the
  // parents were first refused. The groups are cleared at the end, so the queue is left full with no port
  // waiting on it.
  task automatic refusal_order(int child, int group_base, int order[$]);
    longint credits[8];
    longint ended[8];
    longint start;
    foreach (order[i])
      program_group(group_base + order[i], make_entry(8'd1 << child, 3'(order[i]), 1'b0));
    foreach (order[i]) begin
      start = cycle;
      do begin
        for (int j = 0; j <= i; j++)
          feed(order[j], group_base + order[j], 0, 4);
        wait_cycles(1);
      end while (!quiet(order[i], 0, start, 400));
    end
    foreach (order[i]) begin
      credits[order[i]] = mac_stat[order[i]].rx_credits_class[0];
      ended[order[i]] = 0;
    end
    mac_config[child].tx_grant[0] = order.size();
    start = cycle;
    while (cycle - start < 64 * order.size() + 400) begin
      foreach (order[j]) begin
        feed(order[j], group_base + order[j], 0, 4);
        if (ended[order[j]] == 0 && mac_stat[order[j]].rx_credits_class[0] != credits[order[j]])
          ended[order[j]] = cycle;
      end
      wait_cycles(1);
    end
    for (int i = 0; i < order.size(); i++)
      if (ended[order[i]] == 0 || (i > 0 && ended[order[i]] <= ended[order[i - 1]])) begin
        string expected = "";
        string seen = "";
        foreach (order[j]) begin
          expected = {expected, $sformatf(" %0d", order[j])};
          seen = {seen, $sformatf(" %0d", ended[order[j]])};
        end
        fail($sformatf("child %0d: parents refused in the order%s passed at cycles%s", child, expected, seen));
        break;
      end
    $display("child %0d: %0d refused parents passed in the order of their first refusal, in %0d cycles", child,
             order.size(), ended[order[order.size() - 1]] - ended[order[0]]);
    foreach (order[i])
      program_group(group_base + order[i], 32'd0);
    foreach (order[i])
      while (rx_queue[order[i]].size() > 0 || mac_stat[order[i]].busy)
        wait_cycles(8);
    wait_cycles(300);
  endtask

  // a parent sends to a group until the class stops, refused or out of cells
  task automatic stall(int port, int group, int class_bit);
    longint start = cycle;
    do begin
      feed(port, group, class_bit, 4);
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail($sformatf("port %0d class %0d never stalled", port, class_bit));
        break;
      end
    end while (!quiet(port, class_bit, start, 400));
  endtask

  // The class-0 queues of the children are left full with no port waiting on them: a filler port sends to all
  // of them until it stalls, so that one cell fills an entry of each, and its group is then cleared so that
  // its refused lookups drop. The children's class-0 TX stays blocked.
  task automatic fill_queues(logic [7:0] children, int filler, int group);
    program_group(group, make_entry(children, 3'(filler), 1'b0));
    for (int p = 0; p < 8; p++)
      if (children[p])
        mac_config[p].tx_block[0] = 1;
    stall(filler, group, 0);
    program_group(group, 32'd0);
    while (rx_queue[filler].size() > 0 || mac_stat[filler].busy)
      wait_cycles(8);
    wait_cycles(300);
  endtask

  // a child that takes nothing of one class: its queue fills, every parent is refused and gets no new
  // credit of that class, and the flits taken until then fill exactly the child's TX credits and queue
  task automatic dead_child(int dead, int alive, int class_bit, int parent_count, output longint accepted);
    int parents[$];
    longint start;
    longint credits[8];
    longint other[8];
    longint sent[8];
    longint taken[8];
    longint alive_base = mac_stat[alive].tx_flits_class[class_bit];
    bit stalled;
    for (int i = 1; parents.size() < parent_count; i++)
      if ((alive + i) % 8 != dead)
        parents.push_back((alive + i) % 8);
    foreach (parents[i]) begin
      program_group(60 + parents[i], make_entry(8'd1 << dead | 8'd1 << alive, 3'(parents[i]), 1'(class_bit)));
      program_group(80 + parents[i], make_entry(8'd1 << alive, 3'(parents[i]), 1'(1 - class_bit)));
    end
    foreach (parents[i]) begin
      sent[parents[i]] = mac_stat[parents[i]].rx_flits_class[class_bit];
      taken[parents[i]] = board.tx_from_class[parents[i]][alive][class_bit];
    end
    mac_config[dead].tx_block[class_bit] = 1;
    start = cycle;
    do begin
      foreach (parents[i]) begin
        feed(parents[i], 60 + parents[i], class_bit, 4);
        feed(parents[i], 80 + parents[i], 1 - class_bit, 2);
      end
      wait_cycles(1);
      stalled = 1;
      foreach (parents[i])
        if (!quiet(parents[i], class_bit, start, 1000))
          stalled = 0;
      if (cycle - start > 30000) begin
        fail($sformatf("parents of dead child %0d never stalled", dead));
        break;
      end
    end while (!stalled);

    // the other class of every refused parent still gets its lookups, and its share of the alive child
    foreach (parents[i]) begin
      credits[parents[i]] = mac_stat[parents[i]].rx_credits_class[class_bit];
      other[parents[i]] = mac_stat[parents[i]].rx_flits_class[1 - class_bit];
    end
    start = cycle;
    while (cycle - start < 1500) begin
      foreach (parents[i])
        feed(parents[i], 80 + parents[i], 1 - class_bit, 2);
      wait_cycles(1);
    end
    foreach (parents[i]) begin
      if (mac_stat[parents[i]].rx_credits_class[class_bit] != credits[parents[i]])
        fail($sformatf("port %0d got %0d class %0d RX credits while refused on dead child %0d", parents[i],
                       mac_stat[parents[i]].rx_credits_class[class_bit] - credits[parents[i]], class_bit, dead));
      if (mac_stat[parents[i]].rx_flits_class[1 - class_bit] - other[parents[i]] < 4)
        fail($sformatf("port %0d sent %0d class %0d flits in 1500 cycles while refused in class %0d", parents[i],
                       mac_stat[parents[i]].rx_flits_class[1 - class_bit] - other[parents[i]], 1 - class_bit,
                       class_bit));
    end
    accepted = mac_stat[alive].tx_flits_class[class_bit] - alive_base;

    // open records and outstanding credits of the refused class stay within four
    foreach (parents[i]) begin
      int port = parents[i];
      longint open_records = mac_stat[port].rx_flits_class[class_bit] - sent[port]
                             - (board.tx_from_class[port][alive][class_bit] - taken[port]);
      if (open_records + mac_stat[port].rx_credit_held[class_bit] > RECORDS_PER_CLASS)
        fail($sformatf("port %0d holds %0d open class %0d flits and %0d credits on dead child %0d", port,
                       open_records, class_bit, mac_stat[port].rx_credit_held[class_bit], dead));
    end
    mac_config[dead].tx_block[class_bit] = 0;
    drain(40000);
  endtask

  task automatic test_dead();
    longint reference;
    longint accepted;
    check_restart("power-up");

    // parents at a sixth of the line rate, so the other class never backs up and the shared cells
    // are not what stops the dead child's class
    for (int p = 0; p < 8; p++)
      mac_config[p].cost = 48;
    dead_child(2, 1, 0, 1, reference);
    $display("a dead child takes %0d flits of one parent before it stalls", reference);
    for (int d = 0; d < 8; d++)
      for (int k = 0; k < 2; k++) begin
        dead_child(d, (d + 1) % 8, k, 6, accepted);
        if (accepted != reference)
          fail($sformatf("dead child %0d class %0d took %0d flits of six parents, %0d of one", d, k, accepted,
                         reference));
      end
    check_registers("dead children");
    check_cells_free("dead children");
  endtask

  // register access, and table writes during traffic
  task automatic test_table();
    logic [31:0] data;
    axi_request request;
    logic [13:0] outside[$] = '{14'h010, 14'h014, 14'h0FC, 14'h118, 14'h11C, 14'h130, 14'h1FC, 14'h280,
                                14'h2FC, 14'h800, 14'h0FFC, 14'h2000, 14'h2014, 14'h3FFC, 14'h001, 14'h006,
                                14'h00B, 14'h103, 14'h209, 14'h1002, 14'h1FFF};
    check_restart("power-up");

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hF);
    for (int i = 0; i < CNT_COUNT; i++)
      reg_expect(counter_address(i), 32'h0);
    foreach (outside[i]) begin
      reg_expect(outside[i], 32'h0, 32'hFFFF_FFFF, RESP_DECERR);
      reg_write(outside[i], 32'hFFFF_FFFF, RESP_DECERR);
    end
    for (int g = 0; g < 1024; g += random_range(1, 90))
      reg_expect(REG_GROUP_BASE + 14'(4 * g), 32'h0);
    reg_expect(REG_GROUP_BASE + 14'(4 * 1023), 32'h0);
    reg_expect(REG_GROUP_BASE + 14'(4 * 5), 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hF);

    // read-only registers refuse writes
    reg_write(REG_ID, 32'h0, RESP_SLVERR);
    reg_write(REG_STATUS, 32'h0, RESP_SLVERR);
    for (int i = 0; i < CNT_COUNT; i++)
      reg_write(counter_address(i), 32'hFFFF, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    for (int i = 0; i < CNT_COUNT; i++)
      reg_expect(counter_address(i), 32'h0);

    // read-write registers, every handshake order
    reg_write(REG_IRQ_ENABLE, 32'h5, RESP_OKAY, 1);
    reg_expect(REG_IRQ_ENABLE, 32'h5, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'hA, RESP_OKAY, 2, 3);
    reg_expect(REG_IRQ_ENABLE, 32'hA, 32'hF, RESP_OKAY);
    reg_write(REG_IRQ_ENABLE, 32'h3, RESP_SLVERR, 0, 0, 4'b0111);
    reg_write(REG_IRQ_ENABLE, 32'h3, RESP_SLVERR, 0, 0, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, 32'hA, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 24; i++) begin
      int group = random_range(500, 899);
      logic [31:0] value = 32'(random64());
      program_group(group, value);
      begin
        logic [31:0] read_value;
        reg_read(REG_GROUP_BASE + 14'(4 * group), read_value, RESP_OKAY, random_range(0, 3));
        if (read_value !== {19'd0, value[12:0]})
          fail($sformatf("GROUP[%0d] reads %h after writing %h", group, read_value, value));
      end
    end
    program_group(7, 32'h0000_0A5A);
    for (int s = 0; s < 15; s++) begin
      logic [3:0] strobe = 4'(s);
      reg_write(REG_GROUP_BASE + 14'(4 * 7), 32'h0000_1F00 | 32'(s), RESP_SLVERR, s % 3, 0, strobe);
    end
    reg_expect(REG_GROUP_BASE + 14'(4 * 7), 32'h0000_0A5A);
    reg_expect(REG_GROUP_BASE + 14'(4 * 5), 32'h0);
    reg_write(14'h2000 + 14'(4 * 7), 32'h1234, RESP_DECERR);
    reg_write(REG_GROUP_BASE + 14'(4 * 7) + 14'd2, 32'h1234, RESP_DECERR);
    reg_write(14'h2000, 32'h1234, RESP_DECERR, 0, 0, 4'b0011);
    reg_write(REG_ID + 14'd1, 32'h1234, RESP_DECERR);
    reg_write(REG_IRQ_ENABLE + 14'd3, 32'h1234, RESP_DECERR, 0, 0, 4'b1000);
    reg_expect(REG_GROUP_BASE + 14'(4 * 7), 32'h0000_0A5A);

    // a write and a read waiting together: the write goes first
    overlap(REG_GROUP_BASE + 14'(4 * 9), 32'h0000_0155, REG_GROUP_BASE + 14'(4 * 9), 0, 0, 0, 32'h0000_0155);

    // writes and reads of different registers overlapping in every order
    for (int i = 0; i < 12; i++) begin
      int group = 20 + i;
      logic [31:0] value = {19'd0, 13'(random64())};
      int read_group = i % 2 == 0 ? 7 : 9;
      overlap(REG_GROUP_BASE + 14'(4 * group), value, REG_GROUP_BASE + 14'(4 * read_group), i % 4, (i / 4) % 3,
              (i * 5) % 4, read_group == 7 ? 32'h0000_0A5A : 32'h0000_0155);
      reg_expect(REG_GROUP_BASE + 14'(4 * group), value);
    end
    overlap(REG_IRQ_ENABLE, 32'h9, REG_ID, 2, 0, 0, ID_VALUE);
    reg_expect(REG_IRQ_ENABLE, 32'h9, 32'hF);
    overlap(REG_IRQ_ENABLE, 32'h0, REG_STATUS, 0, 3, 1, 32'h1);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hF);

    // write-one-to-clear and the irq pin
    send(3, 1000, 0, 4);
    drain();
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hF);
    board.settle();
    expect_irq(1'b0, "tree drop not enabled");
    set_irq_enable(4'h2);
    expect_irq(1'b1, "tree drop enabled");
    clear_irq(4'hD);
    expect_irq(1'b1, "other bits cleared");
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hF);
    clear_irq(4'h2);
    expect_irq(1'b0, "tree drop cleared");
    check_registers("registers");

    // group entries rewritten while their parents send
    program_group(300, make_entry(8'b0000_0110, 3'd0, 1'b0));
    program_group(301, make_entry(8'b0010_0000, 3'd4, 1'b1));
    program_group(302, make_entry(8'b1000_0001, 3'd6, 1'b0));
    for (int round = 0; round < 16; round++) begin
      longint start = cycle;
      int pause = random_range(60, 260);
      while (cycle - start < pause) begin
        feed(0, 300, 0, 4);
        feed(4, 301, 1, 4);
        feed(6, 302, 0, 4);
        wait_cycles(1);
      end
      case (round % 4)
        0: program_group(300, make_entry(8'b0011_1000, 3'd0, 1'b0));
        1: program_group(301, make_entry(8'b1100_0000, 3'd4, 1'b1));
        2: program_group(300, make_entry(8'b0000_0110, 3'd0, 1'b0));
        default: program_group(301, make_entry(8'b0010_0000, 3'd4, 1'b1));
      endcase
      if (round == 9)
        program_group(302, make_entry(8'b1000_0001, 3'd6, 1'b0) ^ 32'h1000);
      if (round == 11)
        program_group(302, make_entry(8'b1000_0001, 3'd6, 1'b0));
    end
    drain();
    check_registers("table writes in traffic");
    check_cells_free("table writes in traffic");
  endtask

  // mac phase of the last rise of port 0's clk_mac
  longint mac_rise;
  logic mac_clk_before;
  always @(negedge clk_core) begin
    if (mac_clk[0] && !mac_clk_before)
      mac_rise = cycle;
    mac_clk_before = mac_clk[0];
  end

  // waits so that the next release of rst_n at a falling edge reaches the pins in clk_mac phase 'phase'
  task automatic wait_mac_phase(int phase, bit on_half_edge);
    do
      wait_cycles(1);
    while (((cycle + 1 - mac_rise) % 4) != longint'(phase) || (on_half_edge && half_phase != 1'b1));
  endtask

  task automatic restart_traffic(string label, int fanout, int run_cycles);
    check_restart(label);
    program_ring(fanout);
    clear_irq(4'hF);
    run_ring(run_cycles);
    drain();
    check_registers(label);
  endtask

  // rst_n alone and axi_aresetn alone in mid-traffic
  task automatic test_resets();
    axi_request request;
    bit holding;
    check_restart("power-up");
    program_ring(3);
    set_irq_enable(4'hA);
    for (int p = 0; p < 8; p++) begin
      mac_config[p].tx_buffer[0] = 15;
      mac_config[p].tx_buffer[1] = 15;
      mac_config[p].tx_delay_max = 30;
    end
    run_ring(600);

    // credits outstanding both ways: ports 4 to 7 hold RX credits, and the ports hold TX credits
    for (int p = 4; p < 8; p++)
      mac_config[p].paused = 1;
    for (int i = 0; i < 300; i++) begin
      for (int p = 0; p < 4; p++) begin
        int class_bit = random_range(0, 1);
        feed(p, ring_group(p, class_bit), class_bit, 4);
      end
      wait_cycles(1);
    end
    holding = 1;
    for (int p = 4; p < 8; p++)
      if (mac_stat[p].rx_credit_held[0] == 0 || mac_stat[p].rx_credit_held[1] == 0)
        holding = 0;
    if (!holding)
      fail("paused ports do not hold RX credits before the reset");
    for (int p = 0; p < 8; p++)
      mac_config[p].junk = 1;
    wait_cycles(random_range(0, 7));
    core_reset_pulse(24);
    for (int p = 0; p < 8; p++) begin
      mac_config[p].paused = 0;
      send(p, ring_group(p, 0), 0, 2);
    end

    // beats while rx_ready is low are ignored; junk stops well before the readies can rise
    fork
      begin
        wait_cycles(16);
        for (int p = 0; p < 8; p++)
          mac_config[p].junk = 0;
      end
    join_none
    check_restart("rst_n in traffic", 0);
    reg_expect(REG_GROUP_BASE + 14'(4 * ring_group(3, 0)), 32'h0);
    drain();
    check_registers("nothing taken in reset");
    program_ring(3);
    run_ring(800);
    drain();
    check_registers("after rst_n");

    // axi_aresetn alone, with a write waiting for its response
    set_irq_enable(4'hA);
    fork
      begin
        axi_request pending;
        axi_write(REG_IRQ_ENABLE, 32'h5, pending, 4'b1111, 0, 8);
        if (!pending.abandoned)
          fail("the AXI write finished before axi_aresetn fell");
      end
      begin
        repeat (5)
          wait_half_edge();
        axi_reset_pulse(3);
      end
      run_ring(60);
    join
    axi_read(REG_IRQ_ENABLE, request);
    if (request.response !== RESP_OKAY || !(request.read_data[3:0] inside {4'hA, 4'h5}))
      fail($sformatf("IRQ_ENABLE after an abandoned write reads %h, response %b", request.read_data,
                     request.response));
    set_irq_enable(4'hA);

    // and a read waiting for its data
    fork
      begin
        axi_request pending;
        axi_read(REG_ID, pending, 8);
        if (!pending.abandoned)
          fail("the AXI read finished before axi_aresetn fell");
      end
      begin
        repeat (4)
          wait_half_edge();
        axi_reset_pulse(2);
      end
      run_ring(60);
    join
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_GROUP_BASE + 14'(4 * ring_group(2, 1)), make_entry(ring_children(2, 3), 3'd2, 1'b1));

    // a write and a read withdrawn by axi_aresetn before their handshake
    withdrawn_access(1, 950, 32'h0000_067E, 32'h0000_0CD4);
    withdrawn_access(0, 951, 32'h0000_0A0B, 32'h0000_1234);

    // axi_aresetn released in either clk_core cycle of a clk_half period: clk_half keeps the fabric's phase,
    // which the phase monitor checks, and the accesses that follow at once are served
    for (int offset = 0; offset < 2; offset++)
      fork
        begin
          wait_half_edge();
          wait_cycles(offset);
          axi_aresetn = 0;
          wait_cycles(5);
          axi_aresetn = 1;
          reg_expect(REG_ID, ID_VALUE);
          reg_write(REG_IRQ_ENABLE, 32'h6);
          reg_expect(REG_IRQ_ENABLE, 32'h6, 32'hF);
          set_irq_enable(4'hA);
        end
        run_ring(80);
      join
    run_ring(400);
    drain();
    clear_irq(4'hF);
    set_irq_enable(4'hA);
    check_registers("after axi_aresetn");
    check_cells_free("after axi_aresetn");
  endtask

  // An access is seen at one clk_half edge with its ready low, and axi_aresetn falls right after that edge while
  // the master withdraws the access and leaves every address and data line on a group entry. No handshake took
  // place, so the entry keeps its value. The withdrawn write of IRQ_ENABLE may land or not.
  task automatic withdrawn_access(bit write_access, int group, logic [31:0] value, logic [31:0] idle_value);
    axi_request request = new();
    logic [31:0] data;
    logic [3:0] enable_before = board.registers.irq_enable;
    program_group(group, value);
    request.kind = write_access ? ACCESS_WRITE_WITHDRAWN : ACCESS_READ_WITHDRAWN;
    request.address = write_access ? REG_IRQ_ENABLE : REG_ID;
    request.data = 32'h5;
    request.idle_address = REG_GROUP_BASE + 14'(4 * group);
    request.idle_data = idle_value;
    axi_access(request);
    axi_aresetn = 0;
    repeat (2)
      wait_half_edge();
    axi_aresetn = 1;
    if (!request.ready_raised)
      fail($sformatf("the AXI block raised no ready for the withdrawn %s", write_access ? "write" : "read"));
    reg_read(REG_GROUP_BASE + 14'(4 * group), data);
    if (data !== value)
      fail($sformatf("GROUP[%0d] reads %h after axi_aresetn withdrew a %s with the lines on it, expected %h", group,
                     data, write_access ? "write" : "read", value));
    if (write_access) begin
      reg_read(REG_IRQ_ENABLE, data);
      if (data !== 32'(enable_before) && data !== 32'h5)
        fail($sformatf("IRQ_ENABLE reads %h after a withdrawn write of 5, expected %h or 5", data, enable_before));
      board.registers.irq_enable = data[3:0];
      set_irq_enable(enable_before);
    end else
      reg_expect(REG_ID, ID_VALUE);
  endtask

  // an AXI access caught by rst_n is answered, with OKAY if it finished first and SLVERR otherwise;
  // a write to IRQ_ENABLE taken before the reset is cleared by it, and one taken after it stays
  task automatic access_across_reset(bit write_access, int lead_edges);
    axi_request pending;
    axi_request request;
    fork
      if (write_access)
        axi_write(REG_IRQ_ENABLE, 32'h3, pending, 4'b1111, 0, 0);
      else
        axi_read(REG_ID, pending, 0);
      begin
        repeat (lead_edges)
          wait_half_edge();
        core_reset_pulse(4);
      end
    join
    $display("%s across rst_n after %0d clk_half edges: address taken at cycle %0d, response %b, rst_n released at %0d",
             write_access ? "write" : "read", lead_edges, pending.address_cycle, pending.response, release_cycle);
    if (!(pending.response inside {RESP_OKAY, RESP_SLVERR}))
      fail($sformatf("AXI access across rst_n answered %b", pending.response));
    if (!write_access && pending.response === RESP_OKAY && pending.read_data !== ID_VALUE)
      fail($sformatf("ID read across rst_n returned %h with OKAY", pending.read_data));
    if (!write_access)
      return;
    axi_read(REG_IRQ_ENABLE, request);
    if (pending.response === RESP_SLVERR && request.read_data[3:0] !== 4'h0)
      fail($sformatf("IRQ_ENABLE reads %h after a write refused across rst_n", request.read_data));
    if (pending.response === RESP_OKAY && pending.address_cycle > release_cycle && request.read_data[3:0] !== 4'h3)
      fail($sformatf("IRQ_ENABLE reads %h after a write taken once rst_n had ended", request.read_data));
    if (pending.response === RESP_OKAY && !(request.read_data[3:0] inside {4'h0, 4'h3}))
      fail($sformatf("IRQ_ENABLE reads %h after a write across rst_n", request.read_data));
    board.registers.irq_enable = request.read_data[3:0];
  endtask

  // Random bits are shifted into every chain until the last 64 bits out match 64 bits shifted in, at the same
  // distance for 32 shifts in a row. The distance is the length of the chain, one register in the RTL and the
  // stitched chain in a netlist, which may also invert.
  task automatic scan_shift(int limit);
    longint unsigned window_in[8];
    longint unsigned window_out[8];
    int shifted_at[8][longint unsigned];
    int length[8];
    int matched[8];
    bit done = 0;
    for (int k = 0; k < 8; k++) begin
      window_in[k] = 0;
      window_out[k] = 0;
      length[k] = 0;
      matched[k] = 0;
    end
    for (int i = 0; i < limit && !done; i++) begin
      scan_in = 8'(random64());
      #(5.0);
      scan_clk = 1;
      #(5.0);
      scan_clk = 0;
      check_test_mode_outputs();
      done = 1;
      for (int k = 0; k < 8; k++) begin
        int distance = 0;
        window_in[k] = {window_in[k][62:0], scan_in[k]};
        window_out[k] = {window_out[k][62:0], scan_out[k]};
        if (i >= 63) begin
          shifted_at[k][window_in[k]] = i;
          if (shifted_at[k].exists(window_out[k]))
            distance = i - shifted_at[k][window_out[k]] + 1;
          else if (shifted_at[k].exists(~window_out[k]))
            distance = i - shifted_at[k][~window_out[k]] + 1;
        end
        if (distance > 0 && distance == length[k])
          matched[k]++;
        else
          matched[k] = 0;
        length[k] = distance;
        if (matched[k] < 32)
          done = 0;
      end
    end
    for (int k = 0; k < 8; k++)
      if (matched[k] < 32)
        fail($sformatf("scan chain %0d: scan_in did not reach scan_out in %0d shifts", k, limit));
      else
        $display("scan chain %0d: %0d registers from scan_in to scan_out", k, length[k]);
  endtask

  // Reset entry at the pins. entry_start (E0 in the messages) is the first edge that samples rst_n low at the
  // top's pin, and the partition's core is in reset from E0+4. From the first rising clk_mac edge at or after
  // E0+4 until their specified rise both readies must be low, so that no beat or credit is taken at that edge.
  // Before that edge both must be high at every port, because only the resets and test_mode lower them and every
  // entry starts from traffic with the readies up.
  longint entry_start;
  int entry_length;
  int entry_phase[8];
  longint entry_fall[8];
  longint entry_edge[8];
  bit entry_failed[8];
  longint entry_early[8];
  logic entry_early_rx[8];
  logic entry_early_tx[8];
  bit entry_offered[8];
  logic entry_clock_before[8];
  logic entry_rx_before[8];
  logic entry_tx_before[8];

  // the MAC drives its pins only at falling edges, so they are steady here
  always @(posedge clk_core)
    for (int p = 0; p < 8; p++)
      entry_offered[p] = rx_valid[p] === 1'b1 && (tx_credit[p][0] === 1'b1 || tx_credit[p][1] === 1'b1);

  // ports of the first one's phase, taken out of the queue
  function automatic string phase_group(ref int group[$]);
    int first = group[0];
    int count = 0;
    string ports = "";
    for (int i = group.size() - 1; i >= 0; i--)
      if (entry_phase[group[i]] == entry_phase[first]) begin
        ports = $sformatf(" %0d%s", group[i], ports);
        group.delete(i);
        count++;
      end
    return count > 1 ? {"s", ports} : ports;
  endfunction

  always @(negedge clk_core) begin
    bit rose;
    bit low;
    bit high;
    int early[$];
    int late[$];
    int first;
    string ports;
    for (int p = 0; p < 8; p++) begin
      rose = mac_clk[p] === 1'b1 && entry_clock_before[p] === 1'b0;
      low = rx_ready[p] === 1'b0 && tx_ready[p] === 1'b0;
      high = rx_ready[p] === 1'b1 && tx_ready[p] === 1'b1;
      if (entry_start >= 0 && cycle >= entry_start) begin
        if (rose && entry_phase[p] < 0)
          entry_phase[p] = int'(cycle - entry_start);
        if (low && entry_fall[p] < 0)
          entry_fall[p] = cycle - entry_start;
        if (rose && entry_edge[p] < 0 && cycle >= entry_start + 4) begin
          entry_edge[p] = cycle - entry_start;
          if (entry_rx_before[p] === 1'b1 && entry_tx_before[p] === 1'b1 && !entry_offered[p])
            fail($sformatf("rst_n of %0d edges, phase %0d: no beat and TX credit offered to port %0d at E0+%0d",
                           entry_length, entry_phase[p], p, entry_edge[p]));
          if (entry_early[p] >= 0)
            early.push_back(p);
        end
        if (entry_edge[p] < 0 && !high && entry_early[p] < 0) begin
          entry_early[p] = cycle - entry_start;
          entry_early_rx[p] = rx_ready[p];
          entry_early_tx[p] = tx_ready[p];
        end
        if (entry_edge[p] >= 0 && !low && !entry_failed[p] && cycle < entry_start + entry_length + READY_EDGE) begin
          late.push_back(p);
          entry_failed[p] = 1;
        end
      end
      entry_clock_before[p] = mac_clk[p];
      entry_rx_before[p] = rx_ready[p];
      entry_tx_before[p] = tx_ready[p];
    end

    // one line for the ports that share a phase
    while (early.size() > 0) begin
      first = early[0];
      ports = phase_group(early);
      fail($sformatf("rst_n of %0d edges, phase %0d: port%s rx_ready %b tx_ready %b at E0+%0d, low before E0+%0d",
                     entry_length, entry_phase[first], ports, entry_early_rx[first], entry_early_tx[first],
                     entry_early[first], entry_edge[first]));
    end
    while (late.size() > 0) begin
      first = late[0];
      ports = phase_group(late);
      fail($sformatf("rst_n of %0d edges, phase %0d: port%s rx_ready %b tx_ready %b at E0+%0d, not low from E0+%0d",
                     entry_length, entry_phase[first], ports, rx_ready[first], tx_ready[first], cycle - entry_start,
                     entry_edge[first]));
    end
  end

  // rst_n of length edges, started so that port 0's clk_mac rises phase edges after the first edge that
  // samples it low, while every MAC offers a beat and a TX credit at each of its edges
  task automatic reset_entry(int length, int phase);
    longint deadline;
    bit settled;
    longint fall_first = FOREVER;
    longint fall_last = -1;
    string falls;

    // The offers start a clk_mac period early, so that the credits already alternate by class at the first
    // edge in reset.
    for (int p = 0; p < 8; p++)
      mac_config[p].offer = 1;
    wait_cycles(4);
    do
      wait_cycles(1);
    while ((cycle + 1 + phase - mac_rise) % 4 != 0);

    // the pulse
    entry_start = cycle + 1;
    entry_length = length;
    for (int p = 0; p < 8; p++) begin
      entry_phase[p] = -1;
      entry_fall[p] = -1;
      entry_edge[p] = -1;
      entry_failed[p] = 0;
      entry_early[p] = -1;
    end
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
    release_cycle = cycle + 1;

    // every port past its first clk_mac edge from E0+4, with the readies low
    deadline = entry_start + 24;
    do begin
      wait_cycles(1);
      settled = 1;
      for (int p = 0; p < 8; p++)
        if (entry_edge[p] < 0 || entry_fall[p] < 0 || rx_ready[p] !== 1'b0 || tx_ready[p] !== 1'b0)
          settled = 0;
    end while (!settled && cycle < deadline);

    // The loop can end at the falling edge at which the MAC takes the port's last beat, so the scoreboard is
    // reset a cycle later.
    wait_cycles(1);
    for (int p = 0; p < 8; p++)
      if (entry_edge[p] < 0)
        fail($sformatf("rst_n of %0d edges: port %0d showed no rising clk_mac edge from E0+4 to E0+24", length, p));
    if (entry_phase[0] != phase)
      fail($sformatf("rst_n of %0d edges was started in clk_mac phase %0d, not %0d", length, entry_phase[0], phase));

    // the MAC and the scoreboard forget what was in flight
    for (int p = 0; p < 8; p++)
      mac_config[p].offer = 0;
    board.core_reset();
    for (int p = 0; p < 8; p++) begin
      rx_queue[p].delete();
      mac_stat[p].first_credit = -1;
    end

    // where the readies fell
    for (int p = 0; p < 8; p++) begin
      if (entry_fall[p] < fall_first)
        fall_first = entry_fall[p];
      if (entry_fall[p] > fall_last)
        fall_last = entry_fall[p];
    end
    if (fall_first < 0)
      falls = "not low at every port";
    else if (fall_first == fall_last)
      falls = $sformatf("low from E0+%0d", fall_first);
    else
      falls = $sformatf("low from E0+%0d to E0+%0d", fall_first, fall_last);
    $display("rst_n of %0d edges, phase %0d: first clk_mac edge from E0+4 at E0+%0d, readies %s", length, phase,
             entry_edge[0], falls);
  endtask

  task automatic reset_entry_sweep();
    // One TX credit per class, so that a credit kept across the reset makes a port send a flit without one.
    for (int p = 0; p < 8; p++) begin
      mac_config[p].tx_buffer[0] = 1;
      mac_config[p].tx_buffer[1] = 1;
    end
    for (int length = 4; length <= 8; length++)
      for (int phase = 0; phase < 4; phase++) begin
        run_ring(random_range(100, 200));
        reset_entry(length, phase);
        restart_traffic($sformatf("rst_n of %0d edges, phase %0d", length, phase), 2, 150);
      end
    check_cells_free("after the reset entries");
  endtask

  // minimum-length resets from a random state, released in each clk_mac phase, alone and together, and rst_n
  // of 4 to 8 edges started in each phase
  task automatic test_reset_sweep();
    check_restart("power-up");
    program_ring(2);
    for (int p = 0; p < 8; p++)
      mac_config[p].tx_delay_max = 12;

    for (int phase = 0; phase < 4; phase++) begin
      run_ring(random_range(100, 500));
      wait_mac_phase(phase, 0);
      core_reset_pulse(4);
      restart_traffic($sformatf("rst_n alone, phase %0d", phase), 2, 300);
    end

    for (int i = 0; i < 4; i++) begin
      run_ring(random_range(50, 200));
      access_across_reset(i % 2, 3 + i / 2);
      restart_traffic($sformatf("AXI access across rst_n, case %0d", i), 2, 200);
    end

    for (int phase = 0; phase < 2; phase++) begin
      run_ring(random_range(50, 200));
      axi_reset_pulse(2);
      reg_expect(REG_ID, ID_VALUE);
      run_ring(100);
    end

    // both at their minimum, asserted together on a clk_half edge; rst_n follows a cycle later when the
    // wanted clk_mac phase falls between clk_half edges
    for (int phase = 0; phase < 4; phase++) begin
      int offset;
      run_ring(random_range(100, 500));
      do
        wait_cycles(1);
      while (!(half_phase == 1'b1 && (((cycle + 1 - mac_rise) % 4) == longint'(phase)
                                      || ((cycle + 2 - mac_rise) % 4) == longint'(phase))));
      offset = ((cycle + 1 - mac_rise) % 4) == longint'(phase) ? 0 : 1;
      board.core_reset();
      for (int p = 0; p < 8; p++) begin
        rx_queue[p].delete();
        mac_stat[p].first_credit = -1;
      end
      axi_aresetn = 0;
      core_reset = 1;
      if (offset == 0)
        rst_n = 0;
      wait_cycles(1);
      rst_n = 0;
      wait_cycles(3);
      axi_aresetn = 1;
      if (offset == 1)
        wait_cycles(1);
      rst_n = 1;
      core_reset = 0;
      release_cycle = cycle + 1;
      restart_traffic($sformatf("both resets, phase %0d", phase), 2, 300);
    end

    // scan shift scrambles every register; test mode holds the MAC controls and irq low
    run_ring(200);
    board.core_reset();
    for (int p = 0; p < 8; p++)
      rx_queue[p].delete();
    core_reset = 1;
    half_check = 0;
    rst_n = 0;
    wait_cycles(4);
    test_mode = 1;
    scan_en = 1;
    wait_cycles(4);
    scan_shift(8192);
    wait_cycles(4);
    check_test_mode_outputs();
    test_mode = 0;
    scan_en = 0;
    wait_cycles(random_range(0, 3));
    rst_n = 0;
    wait_half_edge();
    axi_aresetn = 0;
    wait_cycles(4);
    rst_n = 1;
    axi_aresetn = 1;
    core_reset = 0;
    release_cycle = cycle + 1;
    half_check = 1;
    restart_traffic("after scan shift", 4, 400);
    check_cells_free("after scan shift");

    // reset entry, with every MAC offering at each edge
    reset_entry_sweep();
  endtask

  initial begin
    rst_n = 0;
    core_reset = 1;
    axi_aresetn = 0;
    half_sync = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 8'd0;
    errors = 0;
    epoch = 0;
    buffer_fault.armed = 0;
    buffer_fault.done = 0;
    axi_low_edges = 0;
    half_check = 0;
    half_seen = 0;
    mac_rise = 0;
    mac_clk_before = 0;
    entry_start = -1;
    release_cycle = 0;
    cycle_limit = 400000;
    board = new();
    for (int p = 0; p < 8; p++) begin
      next_seq[p] = 0;
      mac_stat[p] = '{default: 0};
      mac_stat[p].first_rx_sof = -1;
      mac_stat[p].first_credit = -1;
    end
    mac_all_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $display("test %s, seed %0d, clk_core period %.4f ns", test_name, seed, period_ns);

    // power-up: both resets, longer than their minimum
    wait_cycles(12);
    axi_aresetn = 1;
    half_check = 1;
    wait_cycles(4);
    board.core_reset();
    rst_n = 1;
    core_reset = 0;
    release_cycle = cycle + 1;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "blocked": test_blocked();
      "shared": test_shared();
      "waiting": test_waiting();
      "table": test_table();
      "dead": test_dead();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "buffer_fault": test_buffer_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%0d flits checked at the MAC transmit streams", board.checked_tx);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
