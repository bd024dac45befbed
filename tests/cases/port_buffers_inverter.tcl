# Bad case for checks/port_buffers.tcl: the buffer that p3_rx_data[7] meets inside u_port3 is
# replaced by an inverter, so the check must name that port.
set net [get_nets {p3_rx_data[7]}]
set pins [$net connected_pin_iterator]
set replaced 0
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_top_level_port] || [$pin is_hierarchical]} continue
  replace_cell [$pin instance] [get_lib_cells */INVx2_ASAP7_75t_R]
  incr replaced
}
$pins finish
if {$replaced != 1} {
  error "the case replaced $replaced cells, 1 expected"
}
