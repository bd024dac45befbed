# One view a session: the LEF abstract, or the timing model of one corner, whose name the
# output file carries. The constraints are read without a driver on the clock ports, and with
# SPEF set the model is that of the routed database.
set output $::env(OUTPUT)
if {[regexp {_(slow|typical|fast)\.lib} $output -> view_corner]} {
  set stage_corners [list $view_corner]
  set timing_views 1
}
source flow/open.tcl

if {![info exists view_corner]} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# Liberty text as items: plain lines, timing groups and the closing line of each pin, each
# with the pin that holds it
proc liberty_items {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set items {}
  set pin ""
  set pin_depth 0
  set depth 0
  foreach line $lines {
    if {$depth} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth} {
        lappend items [list timing $pin [join $group \n]]
      }
      continue
    }
    if {$pin_depth && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
      set pin_depth 1
      lappend items [list line $pin $line]
      continue
    }
    if {$pin_depth} {
      incr pin_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$pin_depth} {
        lappend items [list close $pin $line]
        continue
      }
    }
    lappend items [list line $pin $line]
  }
  return $items
}

# The core model is written on clk_core alone: write_timing_model gives the clocks divided
# inside the partition no arcs of their own, and folds their edges into the core clock's
# insertion.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
delete_generated_clock [get_clocks {clk_mac clk_mac_fwd}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$view_corner -cell_name $top $output

# The MAC side is modelled apart: write_timing_model relates arcs only to a clock that starts
# at a port, so a second model has clk_mac start at mac_clk as well, and its arcs related to
# mac_clk join the core model. clk_mac stays ideal there, because mac_clk leaves the tree at the
# level of the MAC-side registers.
set mac_model $output.mac
create_generated_clock -name clk_mac -source [get_ports clk_core] -divide_by 4 \
  [list [get_pins u_clocks/u_mac_mux/clock_root/Y] [get_ports mac_clk]]
set_clock_latency -source 0 [get_clocks clk_mac]
write_timing_model -library_name ${top}_mac -cell_name $top $mac_model
set mac_arcs {}
foreach item [liberty_items $mac_model] {
  lassign $item kind pin text
  if {$kind eq "timing" && $pin ne "mac_clk" && [string match {*related_pin : "mac_clk"*} $text]
      && ![string match *clock_tree_path* $text]} {
    dict lappend mac_arcs $pin $text
  }
}
file delete $mac_model
if {![dict size $mac_arcs]} {
  error "the model of the MAC side has no arcs on mac_clk"
}

# Before the tree the clock pin's insertion is that of an unbuffered net, so the core model is
# left with ideal clocks, as the arcs above already are.
set kept {}
foreach item [liberty_items $output] {
  lassign $item kind pin text
  if {$kind eq "timing" && !$tree_built && [string match *clock_tree_path* $text]} continue
  if {$kind eq "close" && [dict exists $mac_arcs $pin]} {
    lappend kept {*}[dict get $mac_arcs $pin]
  }
  lappend kept $text
}
set handle [open $output w]
puts -nonewline $handle [join $kept \n]
close $handle
