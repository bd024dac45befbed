# group-table SRAM 0 clocked by clk_half, so the clk_core registers in front of it cross into
# clk_half at the macro
set table_clock [get_pins {u_ctrl/u_group_table/macro[0].u_ram/u_macro/clk}]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [list [get_pins u_half_div/u_clock_mux/clock_root/Y] $table_clock]
set_propagated_clock [get_clocks clk_half]
puts "case: clk_half also at [get_full_name $table_clock]"
