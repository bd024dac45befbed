source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Each partition forwards scan_clk on mac_clk, to which its timing model relates the MAC side.
# As a generated clock it keeps the latency through the trunk and the partition.
for {set port 0} {$port < 8} {incr port} {
  create_generated_clock -name scan_clk_mac_$port -source [get_ports scan_clk] -divide_by 1 \
    [list [get_pins u_port$port/mac_clk] [get_ports p${port}_mac_clk]]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk_mac_$port]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk_mac_$port]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the clock muxes pass scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops take SI
set_case_analysis 1 [get_ports scan_en]

# on-chip variation; the memories have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports scan_clk]
}
set_load 4 [get_ports {p*_rx_* p*_tx_* p*_mac_clk}]
set_load 10 [get_ports {axi_* irq scan_out*}]

# every other pin is driven and strobed on scan_clk in shift
set tester_input_max 2000
set tester_input_min 0
set tester_output_max 2000
set tester_output_min 0
set shift [at_mean_arrival scan_clk]
set tester_inputs [get_ports [lsearch -all -inline -not -regexp \
  [lmap port [all_inputs -no_clocks] {get_name $port}] {^p\d+_(rx|tx)_}]]
set tester_outputs [get_ports [lsearch -all -inline -not -regexp \
  [lmap port [all_outputs] {get_name $port}] {^p\d+_(mac_clk|rx_|tx_)}]]
set_input_delay {*}$shift -max $tester_input_max $tester_inputs
set_input_delay {*}$shift -min $tester_input_min $tester_inputs
set_output_delay {*}$shift -max $tester_output_max $tester_outputs
set_output_delay {*}$shift -min $tester_output_min $tester_outputs

# The MAC row shifts on the scan clock that each partition forwards, as it runs on clk_mac in
# the functional mode, so the MAC ports keep the tester's budgets against the forwarded clock at
# the pin (the requirements' MAC interface counts from that pin).
for {set port 0} {$port < 8} {incr port} {
  set mac_inputs [get_ports "p${port}_rx_data* p${port}_rx_valid p${port}_rx_sof p${port}_rx_eof p${port}_tx_credit*"]
  set mac_outputs [get_ports "p${port}_rx_credit* p${port}_rx_ready p${port}_tx_data* p${port}_tx_valid
    p${port}_tx_sof p${port}_tx_eof p${port}_tx_ready"]
  set_input_delay -clock scan_clk_mac_$port -max $tester_input_max $mac_inputs
  set_input_delay -clock scan_clk_mac_$port -min $tester_input_min $mac_inputs
  set_output_delay -clock scan_clk_mac_$port -max $tester_output_max $mac_outputs
  set_output_delay -clock scan_clk_mac_$port -min $tester_output_min $mac_outputs
}

# The forwarded clocks are bounded to one scan_clk edge at the pin, as clk_core bounds them in
# the functional mode.
set_output_delay -clock scan_clk 0 [get_ports p*_mac_clk]
