# The clk_half delay line on the routed top, set on the extraction of the last ECO session.
# The tree stage balances the line on its estimate, and its BUFx2 RVT cells scale from FF
# to SS more than the LVT register tree: full22's routed top read 89.7 ps of crossing skew
# at SS and 12.4 ps at FF in flat timing. Each corner is measured in a session of its own
# (HALF_STEP=measure, figures to OUTPUT), since with two corners loaded a divided clock
# takes one corner's latency up to its divider at the other. The edit session
# (HALF_STEP=edit) then takes the number of cells out of the line's middle that gives the
# least crossing skew over both corners, and writes the database with the line's input net
# unrouted, its name in HALF_DESTROY, for flow/mcr_top/eco_route.tcl to route.
set stage_corners [list $::env(CORNER)]
set ::clock_tree_built 1
unset -nocomplain ::env(SDC)
source flow/open.tcl
set ::env(SDC) constraints/mcr_top_func.sdc
set block [ord::get_db_block]
source flow/mcr_top/eco_common.tcl
source flow/clock_arrival.tcl

# the line from the divider to the clk_half mux, in order
set line {}
set net [[[$block findInst u_half_div/u_clock_mux/clock_root] findITerm A1] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {clk_half_delay\d+$} [$driver getName]]} break
  set line [linsert $line 0 $driver]
  set net [[$driver findITerm A] getNet]
}
if {[llength $line] < 3} {
  error "half_line: [llength $line] delay cells on the clk_half line"
}
# the first and the last cell drive or take longer wires, so only the others are taken out
set middle [lrange $line 1 end-1]

if {$::env(HALF_STEP) eq "measure"} {
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  sta::worst_slack_cmd max

  # late rising arrival at a pin over every path, in ps
  proc late_rise {name} {
    set pin [get_pins $name]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set time [expr {[[$paths next] arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "half_line: no arrival at $name"
    }
    return $latest
  }

  set output [open $::env(OUTPUT) w]

  # each middle cell's share of the line, from its input to the next cell's input
  for {set i 0} {$i < [llength $middle]} {incr i} {
    set name [[lindex $middle $i] getName]
    set next [[lindex $line [expr {$i + 2}]] getName]
    puts $output [format "cell %s %.2f" $name [expr {[late_rise $next/A] - [late_rise $name/A]}]]
  }

  # the crossing pairs, as flat timing takes them
  set pairs 0
  foreach {from to} {clk_core clk_half clk_half clk_core} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
      if {![$end is_check]} continue
      if {[get_name [$end pin]] in {SI SE}} continue
      set start_pin [[[$end path] start_path] pin]
      if {[$start_pin is_top_level_port]} continue
      set launch [get_full_name [$start_pin instance]]
      set capture [get_full_name [[$end pin] instance]]
      lassign [expr {$from eq "clk_half" ? [list $launch $capture] : [list $capture $launch]}] half core
      set half_time [clock_late_arrival [get_pins $half/CLK] clk_half]
      set core_time [clock_late_arrival [get_pins $core/CLK] clk_core]
      if {$half_time eq "" || $core_time eq ""} {
        error "half_line: no clock arrival at $half or $core"
      }
      puts $output [format "pair %s %s %.2f %.2f" $half $core $half_time $core_time]
      incr pairs
    }
  }
  close $output
  puts "half_line: $::env(CORNER) corner, [llength $line] delay cells, $pairs crossing pairs"
} elseif {$::env(HALF_STEP) eq "edit"} {
  # figures of both corners
  set worst_of {}
  foreach corner {slow fast} {
    set handle [open $build_dir/half_line_$corner.txt]
    set steps($corner) {}
    set pairs($corner) {}
    foreach text [split [string trim [read $handle]] \n] {
      if {[lindex $text 0] eq "cell"} {
        lappend steps($corner) [lindex $text 2]
      } elseif {[lindex $text 0] eq "pair"} {
        lappend pairs($corner) [expr {[lindex $text 3] - [lindex $text 4]}]
      } else {
        error "half_line: unread line in half_line_$corner.txt: $text"
      }
    }
    close $handle
    if {[llength $steps($corner)] != [llength $middle] || ![llength $pairs($corner)]} {
      error "half_line: half_line_$corner.txt does not match the line"
    }
  }

  # crossing skew at both corners with the first count cells of the middle taken out
  set best_count 0
  set best_skew inf
  for {set count 0} {$count <= [llength $middle]} {incr count} {
    set skew 0.0
    foreach corner {slow fast} {
      set removed [tcl::mathop::+ 0.0 {*}[lrange $steps($corner) 0 [expr {$count - 1}]]]
      foreach offset $pairs($corner) {
        set skew [expr {max($skew, abs($offset - $removed))}]
      }
    }
    puts [format "half_line: %d cells out, crossing skew %.1f ps" $count $skew]
    if {$skew < $best_skew} {
      set best_count $count
      set best_skew $skew
    }
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-M5 $route_adjustment
  set_global_routing_layer_adjustment M6-$max_routing_layer 0
  global_route -start_incremental

  # each cell out: its loads onto its input net
  set input [[[lindex $middle 0] findITerm A] getNet]
  foreach cell [lrange $middle 0 [expr {$best_count - 1}]] {
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $cell} continue
      $iterm disconnect
      $iterm connect $input
    }
    puts "half_line: [$cell getName] taken out"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  if {$best_count && [$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  global_route -end_incremental

  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  set handle [open $::env(HALF_DESTROY) w]
  puts $handle [expr {$best_count ? [$input getName] : ""}]
  close $handle
  puts [format "half_line: %d of %d cells taken out, expected crossing skew %.1f ps" \
    $best_count [llength $line] $best_skew]
  write_db $::env(OUTPUT)
} else {
  error "unknown half_line step $::env(HALF_STEP)"
}
