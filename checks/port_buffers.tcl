# Port buffers of the MAC row through the partition's boundary, from the final netlists of both
# levels. Each MAC port of the top (pN_rx_*, pN_tx_*, pN_mac_clk) must meet only its partition's
# pin, with no other load or driver on the top's net, and inside the partition that pin must
# meet a buffer: an input drives buffer inputs alone, and an output is driven by a buffer. Run
# by sta with TOP_NETLIST and PORT_NETLIST; CASE names a script sourced after linking.
proc fail {message} {
  puts "FAIL: port_buffers: $message"
  exit 1
}

foreach variable {TOP_NETLIST PORT_NETLIST} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable is not set or not readable"
  }
}

source flow/platform.tcl
foreach file [concat [cell_libraries {RVT LVT SLVT} SS] $macro_libraries] {
  read_liberty $file
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mcr_top
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "port_buffers: case $::env(CASE)"
  source $::env(CASE)
}

# every leaf pin on a pin's net, through the hierarchy
proc leaf_pins {pin} {
  set found {}
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} {
    return $found
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_top_level_port] || [$other is_hierarchical]} continue
    lappend found $other
  }
  $pins finish
  return $found
}

set checked 0
set misses 0
proc miss {message} {
  global misses
  incr misses
  if {$misses <= 20} {
    puts "miss: $message"
  }
}

foreach port [get_ports {p*_rx_* p*_tx_* p*_mac_clk}] {
  set name [get_name $port]
  if {![regexp {^p(\d+)_(.*)$} $name -> partition signal]} {
    fail "unparsed port name $name"
  }
  incr checked
  set top_pin [sta::find_pin $name]
  set port_direction [sta::pin_direction $top_pin]
  # The top's net: the port and the partition's pin, and nothing else at this level.
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    miss "$name has no net at the top"
    continue
  }
  set others {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    lappend others [get_full_name $pin]
  }
  $iterator finish
  if {$others ne [list u_port$partition/$signal]} {
    miss "$name meets [join $others {, }] at the top, not u_port$partition/$signal alone"
    continue
  }
  set leaves [leaf_pins $top_pin]
  if {![llength $leaves]} {
    miss "$name reaches no cell inside u_port$partition"
    continue
  }
  foreach leaf $leaves {
    set cell [[$leaf instance] liberty_cell]
    set direction [sta::pin_direction $leaf]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      miss "$name meets [get_full_name $leaf] ([expr {$cell eq "NULL" ? "no Liberty cell" : [get_name $cell]}]), not a buffer"
    } elseif {$port_direction eq "input" && $direction ne "input"} {
      miss "$name is driven by [get_full_name $leaf] inside the partition"
    } elseif {$port_direction eq "output" && $direction ne "output"} {
      miss "$name, an output, meets the buffer input [get_full_name $leaf]"
    }
  }
}

if {!$checked} {
  fail "no MAC port found"
}
if {$misses} {
  fail "$misses of $checked MAC ports meet no buffer inside their partition"
}
puts "port_buffers: PASS, $checked MAC ports each meet a buffer inside their partition"
