`timescale 1ns/1ps

// Every register, latch, clock gate and macro below sees its data, enable and address inputs
// 1 ps late and changes its outputs at the clock edge itself. A register on a divided clock then
// takes the value from before an edge that it shares with clk_core, as static timing has it with
// hold met, whichever order the simulator runs the cells of that edge in.

// base cells
module agreement_flop #(
  parameter bit FALLING = 1'b0
) (
  input  logic d,
  input  logic clk,
  output logic q
);

  wire data;
  logic clock_before = 1'bx;

  assign #0.001 data = d;

  always @(clk) begin
    if (FALLING ? clock_before === 1'b1 && clk === 1'b0 : clock_before === 1'b0 && clk === 1'b1) begin
      q = data;
    end else if ((clk === 1'bx || clock_before === 1'bx) && q !== data) begin
      q = 1'bx;
    end
    clock_before = clk;
  end

endmodule

module agreement_latch #(
  parameter bit OPEN_LOW = 1'b0
) (
  input  logic d,
  input  logic clk,
  output logic q
);

  wire data;

  assign #0.001 data = d;

  always @(clk or data) begin
    if (clk === !OPEN_LOW) begin
      q = data;
    end else if (clk !== OPEN_LOW && q !== data) begin
      q = 1'bx;
    end
  end

endmodule

// scan selection, known where both inputs agree
module agreement_scan_mux (
  input  logic d,
  input  logic se,
  input  logic si,
  output logic y
);

  assign y = se === 1'b1 ? si : se === 1'b0 ? d : si === d ? d : 1'bx;

endmodule

module agreement_scan_flop #(
  parameter bit FALLING = 1'b0
) (
  input  logic d,
  input  logic se,
  input  logic si,
  input  logic clk,
  output logic qn
);

  logic selected;
  logic q;

  agreement_scan_mux u_mux (.d(d), .se(se), .si(si), .y(selected));
  agreement_flop #(.FALLING(FALLING)) u_flop (.d(selected), .clk(clk), .q(q));
  assign qn = ~q;

endmodule

module agreement_clock_gate (
  input  logic ena,
  input  logic se,
  input  logic clk,
  output logic gclk
);

  logic enable;

  agreement_latch #(.OPEN_LOW(1'b1)) u_latch (.d(ena | se), .clk(clk), .q(enable));
  assign gclk = clk & enable;

endmodule

// cells of the kit, each on its base cell
`define FLOP_QN(CELL, EDGE) \
  module CELL (output logic QN, input logic D, input logic CLK); \
    logic q; \
    agreement_flop #(.FALLING(EDGE)) u_flop (.d(D), .clk(CLK), .q(q)); \
    assign QN = ~q; \
  endmodule

`define FLOP_Q(CELL, EDGE) \
  module CELL (output logic Q, input logic D, input logic CLK); \
    agreement_flop #(.FALLING(EDGE)) u_flop (.d(D), .clk(CLK), .q(Q)); \
  endmodule

`define SCAN_FLOP(CELL, EDGE) \
  module CELL (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    agreement_scan_flop #(.FALLING(EDGE)) u_flop (.d(D), .se(SE), .si(SI), .clk(CLK), .qn(QN)); \
  endmodule

`define LATCH(CELL, LEVEL) \
  module CELL (output logic Q, input logic D, input logic CLK); \
    agreement_latch #(.OPEN_LOW(LEVEL)) u_latch (.d(D), .clk(CLK), .q(Q)); \
  endmodule

`define CLOCK_GATE(CELL) \
  module CELL (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    agreement_clock_gate u_gate (.ena(ENA), .se(SE), .clk(CLK), .gclk(GCLK)); \
  endmodule

`FLOP_QN(DFFHQNx1_ASAP7_75t_R, 1'b0)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, 1'b0)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, 1'b0)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, 1'b0)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, 1'b1)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, 1'b1)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, 1'b1)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, 1'b1)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, 1'b0)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, 1'b0)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, 1'b0)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, 1'b0)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, 1'b1)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, 1'b1)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, 1'b1)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, 1'b1)
`LATCH(DHLx1_ASAP7_75t_R, 1'b0)
`LATCH(DHLx2_ASAP7_75t_R, 1'b0)
`LATCH(DHLx3_ASAP7_75t_R, 1'b0)
`LATCH(DLLx1_ASAP7_75t_R, 1'b1)
`LATCH(DLLx2_ASAP7_75t_R, 1'b1)
`LATCH(DLLx3_ASAP7_75t_R, 1'b1)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// SRAM macros
// A write replaces the word, where the kit's model ORs it into the old one and so leaves the
// cleared group table unknown. As in the kit's model, the read is taken before the write, an
// unknown address or write enable corrupts the whole array, and the output is unknown in a
// cycle without chip enable.
module agreement_ram #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [0:WORD_DEPTH-1];
  wire [ADDR_WIDTH-1:0] address;
  wire write;
  wire [BITS-1:0] data;
  wire enable;

  assign #0.001 address = addr_in;
  assign #0.001 write = we_in;
  assign #0.001 data = wd_in;
  assign #0.001 enable = ce_in;

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (^address === 1'bx || write === 1'bx) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          memory[j] = 'x;
        end
        rd_out = 'x;
      end else begin
        rd_out = memory[address];
        if (write) begin
          memory[address] = data;
        end
      end
    end else begin
      rd_out = 'x;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  agreement_ram #(.BITS(64)) u_ram (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  agreement_ram #(.BITS(32)) u_ram (.*);

endmodule
