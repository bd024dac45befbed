source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc place_at {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# a copy of a gate, its output on a new net and one input moved to another net
proc copy_gate {original name output_name from to} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$original getITerms] {
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $pin connect $output
    } elseif {[$iterm isInputSignal]} {
      $pin connect [expr {[$iterm getNet] eq $from ? $to : [$iterm getNet]}]
    }
  }
  return $copy
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_mux [$block findInst u_clocks/u_core_mux/clock_root]
set mac_mux [$block findInst u_clocks/u_mac_mux/clock_root]
set core_root [output_net $core_mux]
set mac_root [output_net $mac_mux]

# The divider reaches the mac mux through the count's inverter and a placement buffer shared
# with the count's logic. It gets an LVT flop and an inverter of its own, so that the clk_mac
# path from the partition pin fits the core tree's insertion.
set stage [driver_of [[$mac_mux findITerm A1] getNet]]
set inversions 0
while {![string match SDFH* [[$stage getMaster] getName]]} {
  if {[string match INV* [[$stage getMaster] getName]]} {
    incr inversions
  }
  set input ""
  foreach iterm [$stage getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set stage [driver_of [$input getNet]]
}
set divider $stage
$divider swapMaster [$db findMaster SDFHx1_ASAP7_75t_L]
set divider_cell [expr {$inversions % 2 ? "INVx3_ASAP7_75t_L" : "BUFx3_ASAP7_75t_L"}]
set divider_driver [odb::dbInst_create $block [$db findMaster $divider_cell] mac_divider_driver]
place_at $divider_driver [centre $mac_mux]
[$divider_driver findITerm A] connect [[$divider findITerm QN] getNet]
set divider_clock [odb::dbNet_create $block mac_divider_clock]
[$divider_driver findITerm Y] connect $divider_clock
[$mac_mux findITerm A1] disconnect
[$mac_mux findITerm A1] connect $divider_clock

# the count's logic moves behind a buffer, which leaves the divider output lightly loaded
set count_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $divider_driver} {
    lappend count_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -net [get_nets [[[$divider findITerm QN] getNet] getName]] -load_pins $count_loads \
  -buffer_cell BUFx2_ASAP7_75t_L -buffer_name mac_divider_count
puts "clk_mac divider: [$divider getName], [expr {$inversions % 2 ? "inverting" : "buffered"}] to the mac mux"

# clk_core tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -clk_nets [$core_root getName] -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# The divider is clocked ahead of the tree, so that the clk_mac tree starts early enough to
# meet the core sinks. Its clock comes from a copy of the core mux whose scan_clk leg is taken
# from the core tree's leaf nearest to it, so that in shift the divider is clocked with the
# other scan_clk sinks. Both legs carry the core root's clock, so the function is unchanged.
set scan_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$core_mux getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [driver_of [$iterm getNet]]
  if {$gate eq "NULL"} continue
  foreach gate_iterm [$gate getITerms] {
    if {[$gate_iterm getNet] eq $scan_net} {
      set scan_gate $gate
    }
  }
}

lassign [centre $divider] divider_x divider_y
set nearest_leaf ""
set nearest_distance inf
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
  if {$distance < $nearest_distance} {
    set nearest_leaf $inst
    set nearest_distance $distance
  }
}

set divider_gate [copy_gate $scan_gate divider_scan_gate divider_scan_clock $scan_net [output_net $nearest_leaf]]
set divider_mux [copy_gate $core_mux divider_clock_mux divider_clock [output_net $scan_gate] \
  [output_net $divider_gate]]
[output_net $divider_gate] setSigType CLOCK
[output_net $divider_mux] setSigType CLOCK
place_at $divider_gate [centre $divider]
place_at $divider_mux [centre $divider]
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect [output_net $divider_mux]
puts "clk_mac divider: scan_clk leg from [$nearest_leaf getName]"

# The clock pin now has two loads, the core mux and its copy, so a buffer takes them both
# and the pin keeps a single load.
set clock_net [[$core_mux findITerm A1] getNet]
insert_buffer -net [get_nets [$clock_net getName]] -buffer_cell BUFx12_ASAP7_75t_L \
  -buffer_name clk_core_buffer -net_name clk_core_buffered

# clk_mac tree: one root buffer and a level of leaf buffers over clusters of about 28 sinks,
# two levels in all, which keeps the path from the divider short
set sinks {}
foreach iterm [$mac_root getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend sinks $iterm
  }
}
set clusters [expr {int(ceil([llength $sinks] / 28.0))}]
set points {}
foreach iterm $sinks {
  lappend points [centre [$iterm getInst]]
}
set sorted [lsort -integer -index 0 $points]
set centres {}
for {set i 0} {$i < $clusters} {incr i} {
  lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $clusters)}]]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $clusters {}]
  set index 0
  foreach point $points {
    set best 0
    set best_distance inf
    for {set i 0} {$i < $clusters} {incr i} {
      lassign [lindex $centres $i] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] $index]
    incr index
  }
  for {set i 0} {$i < $clusters} {incr i} {
    set group [lindex $members $i]
    if {![llength $group]} continue
    set x 0
    set y 0
    foreach index $group {
      lassign [lindex $points $index] px py
      incr x $px
      incr y $py
    }
    lset centres $i [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
}
set trunk [odb::dbNet_create $block clk_mac_trunk]
set leaf_centres {}
for {set i 0} {$i < $clusters} {incr i} {
  set group [lindex $members $i]
  if {![llength $group]} continue
  set leaf [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clk_mac_leaf_$i]
  place_at $leaf [lindex $centres $i]
  lappend leaf_centres [lindex $centres $i]
  set leaf_net [odb::dbNet_create $block clk_mac_$i]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk
  [$leaf findITerm Y] connect $leaf_net
  foreach index $group {
    set iterm [lindex $sinks $index]
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
set x 0
set y 0
foreach point $leaf_centres {
  incr x [lindex $point 0]
  incr y [lindex $point 1]
}
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clk_mac_root]
place_at $root [list [expr {$x / [llength $leaf_centres]}] [expr {$y / [llength $leaf_centres]}]]
$trunk setSigType CLOCK
[$root findITerm A] connect $mac_root
[$root findITerm Y] connect $trunk

# The forwarded clock leaves from the leaf nearest its pin, at the level of the MAC-side
# registers, so that the MAC budgets at the pin hold.
set pin_box [[lindex [[$block findBTerm mac_clk] getBPins] 0] getBBox]
set nearest ""
set nearest_distance inf
for {set i 0} {$i < $clusters} {incr i} {
  set leaf [$block findInst clk_mac_leaf_$i]
  if {$leaf eq "NULL"} continue
  lassign [centre $leaf] x y
  set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
  if {$distance < $nearest_distance} {
    set nearest $leaf
    set nearest_distance $distance
  }
}
set forward_buffer [driver_of [[$block findBTerm mac_clk] getNet]]
[$forward_buffer findITerm A] disconnect
[$forward_buffer findITerm A] connect [output_net $nearest]
puts "mac_clk forwarded from [$nearest getName], [llength $leaf_centres] leaves over [llength $sinks] sinks"

# In shift both roots take scan_clk, and the clk_mac tree then misses the divider's clock to
# output and inverter. A delay line of three buffers on the scan_clk input of the mac mux takes
# their place, so that the trees stay balanced in shift too.
set scan_clock_pins {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[string match u_clocks/u_mac_mux/* [[$iterm getInst] getName]]} {
    lappend scan_clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
for {set i 0} {$i < 3} {incr i} {
  insert_buffer -load_pins $scan_clock_pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clk_mac_scan_delay
}

detailed_placement

# Setup repair on the built tree, with the port budgets now at the mean arrival. Hold is
# repaired after this stage with one corner loaded at a time, because with both loaded the
# fast corner takes the slow corner's latency up to the divider.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(OUTPUT)
