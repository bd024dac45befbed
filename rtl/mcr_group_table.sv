module mcr_group_table
  import mcr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic test_mode,

  // lookups, odd cycles
  input  logic lookup_valid,
  input  logic [GROUP_BITS-1:0] lookup_group,

  // register accesses, even cycles
  input  logic access_read,
  input  logic access_write,
  input  logic [GROUP_BITS-1:0] access_group,
  input  logic [ENTRY_BITS-1:0] access_data,

  // entry read in the previous cycle, zero if none
  output logic [31:0] read_data,
  output logic table_ready
);

  localparam int MACROS = 4;
  localparam int MACRO_ADDR_BITS = GROUP_BITS - $clog2(MACROS);

  logic [MACRO_ADDR_BITS-1:0] clear_address;
  logic [MACRO_ADDR_BITS-1:0] address;
  logic [31:0] write_data;
  logic [MACROS-1:0][31:0] macro_read_data;

  // zero entry into every macro at once after reset
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clear_address <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_address <= clear_address + 1'b1;
      table_ready <= clear_address == '1;
    end
  end

  // shared address and data
  always_comb begin
    if (!table_ready) begin
      address = clear_address;
    end else if (lookup_valid) begin
      address = lookup_group[MACRO_ADDR_BITS-1:0];
    end else begin
      address = access_group[MACRO_ADDR_BITS-1:0];
    end
  end

  assign write_data = table_ready ? 32'(access_data) : '0;

  for (genvar m = 0; m < MACROS; m++) begin : macro
    logic lookup_here;
    logic access_here;

    assign lookup_here = lookup_valid && lookup_group[GROUP_BITS-1:MACRO_ADDR_BITS] == m;
    assign access_here = (access_read || access_write) && access_group[GROUP_BITS-1:MACRO_ADDR_BITS] == m;

    mcr_table_ram u_ram (
      .clk(clk_core),
      .reset(rst_core),
      .test_mode(test_mode),
      .enable(!table_ready || lookup_here || access_here),
      .write(!table_ready || (access_here && access_write)),
      .address(address),
      .write_data(write_data),
      .read_data(macro_read_data[m])
    );
  end

  // only the macro that was read drives its output
  always_comb begin
    read_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_data = read_data | macro_read_data[m];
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

  // lookups and accesses have their own cycles, and none comes before the clear ends
  table_port_shared: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    !(lookup_valid && (access_read || access_write)));
  table_clear_alone: assert property (@(posedge clk_core) disable iff (rst_core || !reset_seen)
    table_ready || !(lookup_valid || access_read || access_write));
`endif

endmodule
