module mcr_axi_master (
  input  logic        clk_core,
  input  logic        half_phase,
  input  logic        abort,
  output logic        awvalid,
  input  logic        awready,
  output logic [13:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [13:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import mcr_bench_pkg::*;

  // outputs of the AXI block as the fabric's clk_half edge takes them
  logic        awready_seen;
  logic        wready_seen;
  logic        bvalid_seen;
  logic [1:0]  bresp_seen;
  logic        arready_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;

  longint address_cycle;
  longint response_cycle;
  bit abandoned;

  localparam int TIMEOUT_EDGES = 4000;

  // requests from the test sequence, one at a time
  initial begin
    axi_request request;
    forever begin
      @(negedge clk_core);
      while (axi_requests.size() > 0) begin
        request = axi_requests.pop_front();
        case (request.kind)
          ACCESS_WRITE:
            write(request.address, request.data, request.strobe, request.response, request.order, request.delay);
          ACCESS_READ:
            read(request.address, request.read_data, request.response, request.delay);
          ACCESS_WRITE_WITHDRAWN, ACCESS_READ_WITHDRAWN:
            withdraw(request.kind == ACCESS_WRITE_WITHDRAWN, request.address, request.data, request.idle_address,
                     request.idle_data, request.ready_raised);
          default:
            write_and_read(request.address, request.data, request.read_address, request.address_delay,
                           request.data_delay, request.read_delay, request.response, request.read_data,
                           request.read_response);
        endcase
        request.abandoned = abandoned;
        request.address_cycle = address_cycle;
        request.done = 1;
      end
    end
  end

  initial begin
    awvalid = 0;
    awaddr = 14'd0;
    wvalid = 0;
    wdata = 32'd0;
    wstrb = 4'd0;
    bready = 0;
    arvalid = 0;
    araddr = 14'd0;
    rready = 0;
    abandoned = 0;
    address_cycle = 0;
    response_cycle = 0;
  end

  // returns just after a rising edge of the fabric's clk_half, with the values taken at that edge
  task automatic edge_wait();
    do
      @(negedge clk_core);
    while (half_phase != 1'b0);
    awready_seen = awready;
    wready_seen = wready;
    bvalid_seen = bvalid;
    bresp_seen = bresp;
    arready_seen = arready;
    rvalid_seen = rvalid;
    rdata_seen = rdata;
    rresp_seen = rresp;
    @(negedge clk_core);
  endtask

  task automatic idle_bus();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

  // order: 0 address and data together, 1 data two edges after the address, 2 address two edges after
  // the data; neither waits for the other's ready
  task automatic write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int order = 0, input int bready_delay = 0);
    bit address_done = 0;
    bit data_done = 0;
    bit address_offered;
    bit data_offered;
    int edges = 0;
    abandoned = 0;
    response = 2'bxx;
    edge_wait();
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = order != 2;
    wvalid = order != 1;
    while (!(address_done && data_done)) begin
      edge_wait();
      if (abort) begin
        idle_bus();
        abandoned = 1;
        return;
      end
      address_offered = awvalid;
      data_offered = wvalid;
      // address and data may change once taken
      if (address_offered && awready_seen) begin
        awvalid = 0;
        awaddr = 14'(random64());
        address_done = 1;
        address_cycle = cycle;
      end
      if (data_offered && wready_seen) begin
        wvalid = 0;
        wdata = 32'(random64());
        wstrb = 4'(random64());
        data_done = 1;
      end
      edges++;
      if (edges == 2 && order == 1 && !data_done)
        wvalid = 1;
      if (edges == 2 && order == 2 && !address_done)
        awvalid = 1;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI write to %h not accepted", address));
        idle_bus();
        return;
      end
    end
    for (int i = 0; i < bready_delay; i++) begin
      edge_wait();
      if (abort) begin
        idle_bus();
        abandoned = 1;
        return;
      end
    end
    bready = 1;
    edges = 0;
    do begin
      edge_wait();
      if (abort) begin
        idle_bus();
        abandoned = 1;
        return;
      end
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI write to %h got no response", address));
        idle_bus();
        return;
      end
    end while (!bvalid_seen);
    bready = 0;
    response = bresp_seen;
    response_cycle = cycle;
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                      input int rready_delay = 0);
    int edges = 0;
    abandoned = 0;
    response = 2'bxx;
    data = 32'hxxxx_xxxx;
    edge_wait();
    araddr = address;
    arvalid = 1;
    do begin
      edge_wait();
      if (abort) begin
        idle_bus();
        abandoned = 1;
        return;
      end
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI read of %h not accepted", address));
        idle_bus();
        return;
      end
    end while (!arready_seen);
    arvalid = 0;
    address_cycle = cycle;
    araddr = 14'(random64());
    for (int i = 0; i < rready_delay; i++) begin
      edge_wait();
      if (abort) begin
        idle_bus();
        abandoned = 1;
        return;
      end
    end
    rready = 1;
    edges = 0;
    do begin
      edge_wait();
      if (abort) begin
        idle_bus();
        abandoned = 1;
        return;
      end
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI read of %h got no data", address));
        idle_bus();
        return;
      end
    end while (!rvalid_seen);
    rready = 0;
    data = rdata_seen;
    response = rresp_seen;
    response_cycle = cycle;
  endtask

  // An access offered for one clk_half edge and then withdrawn, as a master does when axi_aresetn falls, with
  // every address and data line moved to idle_address and idle_data. The caller drives axi_aresetn.
  task automatic withdraw(input bit write_access, input logic [13:0] address, input logic [31:0] data,
                          input logic [13:0] idle_address, input logic [31:0] idle_data, output bit ready_raised);
    abandoned = 0;
    edge_wait();
    if (write_access) begin
      awaddr = address;
      wdata = data;
      wstrb = 4'b1111;
      awvalid = 1;
      wvalid = 1;
    end else begin
      araddr = address;
      arvalid = 1;
    end
    edge_wait();
    if (write_access && (awready_seen || wready_seen) || !write_access && arready_seen)
      fail($sformatf("AXI %s of %h was taken at the first edge that saw it", write_access ? "write" : "read",
                     address));
    ready_raised = write_access ? awready && wready : arready;
    idle_bus();
    awaddr = idle_address;
    araddr = idle_address;
    wdata = idle_data;
    wstrb = 4'b1111;
  endtask

  // a write and a read overlapping: each channel's valid rises after its own number of edges
  task automatic write_and_read(input logic [13:0] write_address, input logic [31:0] data,
                                input logic [13:0] read_address, input int address_delay, input int data_delay,
                                input int read_delay, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response);
    bit got_b = 0;
    bit got_r = 0;
    bit address_offered;
    bit data_offered;
    bit read_offered;
    int edges = 0;
    edge_wait();
    awaddr = write_address;
    wdata = data;
    wstrb = 4'b1111;
    araddr = read_address;
    awvalid = address_delay == 0;
    wvalid = data_delay == 0;
    arvalid = read_delay == 0;
    bready = 1;
    rready = 1;
    while (!(got_b && got_r)) begin
      edge_wait();
      address_offered = awvalid;
      data_offered = wvalid;
      read_offered = arvalid;
      if (address_offered && awready_seen) begin
        awvalid = 0;
        awaddr = 14'(random64());
        address_delay = -1;
      end
      if (data_offered && wready_seen) begin
        wvalid = 0;
        wdata = 32'(random64());
        data_delay = -1;
      end
      if (read_offered && arready_seen) begin
        arvalid = 0;
        araddr = 14'(random64());
        read_delay = -1;
      end
      if (bvalid_seen && !got_b) begin
        got_b = 1;
        bready = 0;
        write_response = bresp_seen;
      end
      if (rvalid_seen && !got_r) begin
        got_r = 1;
        rready = 0;
        read_data = rdata_seen;
        read_response = rresp_seen;
      end
      edges++;
      if (edges == address_delay)
        awvalid = 1;
      if (edges == data_delay)
        wvalid = 1;
      if (edges == read_delay)
        arvalid = 1;
      if (edges > TIMEOUT_EDGES) begin
        fail("AXI write and read together did not finish");
        idle_bus();
        return;
      end
    end
  endtask

endmodule
