module mcr_axi
  import mcr_pkg::*;
(
  input  logic clk_half,
  input  logic axi_aresetn,

  // AXI4-Lite slave
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [13:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  // bits 31:13 of every register are ignored on write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic [1:0] axi_rresp,

  // access to the clk_core registers, held until access_done
  input  logic access_allowed,
  output logic access_request,
  output logic access_write,
  output logic [13:0] access_address,
  output logic [ENTRY_BITS-1:0] access_data,
  output logic access_strobe_full,
  input  logic access_done,
  input  logic [1:0] access_response,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    ACCESS,
    RESPONSE
  } state_t;

  state_t state;
  logic axi_reset;
  logic address_taken;
  logic [1:0] response;
  logic [31:0] read_data;

  // reset of this block alone
  always_ff @(posedge clk_half) begin
    axi_reset <= ~axi_aresetn;
  end

  // One access at a time, and a write goes first when both wait. The core's answer to the previous access must
  // have fallen before a new one is taken.
  always_ff @(posedge clk_half) begin
    if (axi_reset) begin
      state <= IDLE;
      access_request <= 1'b0;
      access_write <= 1'b0;
      response <= '0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_allowed && !access_done && axi_awvalid && axi_wvalid) begin
            state <= ADDRESS;
            access_write <= 1'b1;
          end else if (access_allowed && !access_done && !axi_awvalid && axi_arvalid) begin
            state <= ADDRESS;
            access_write <= 1'b0;
          end
        end
        // valid holds until ready, except across axi_aresetn
        ADDRESS: begin
          if (address_taken) begin
            state <= ACCESS;
            access_request <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= RESPONSE;
            access_request <= 1'b0;
            response <= access_response;
            read_data <= access_read_data;
          end
        end
        RESPONSE: begin
          if (access_write ? axi_bready : axi_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // address phase
  assign address_taken = state == ADDRESS && (access_write ? axi_awvalid && axi_wvalid : axi_arvalid);

  always_ff @(posedge clk_half) begin
    if (address_taken && access_write) begin
      access_address <= axi_awaddr;
      access_data <= axi_wdata[ENTRY_BITS-1:0];
      access_strobe_full <= axi_wstrb == 4'b1111;
    end else if (address_taken) begin
      access_address <= axi_araddr;
    end
  end

  // outputs fall on the first edge that samples the reset
  assign axi_awready = state == ADDRESS && access_write && !axi_reset;
  assign axi_wready = state == ADDRESS && access_write && !axi_reset;
  assign axi_arready = state == ADDRESS && !access_write && !axi_reset;
  assign axi_bvalid = state == RESPONSE && access_write && !axi_reset;
  assign axi_rvalid = state == RESPONSE && !access_write && !axi_reset;
  assign axi_bresp = response;
  assign axi_rresp = response;
  assign axi_rdata = read_data;

endmodule
