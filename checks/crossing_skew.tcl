# Usage: sta -exit checks/crossing_skew.tcl, with TOP_NETLIST, PORT_NETLIST, TOP_SPEF and
# PORT_SPEF (the routed levels and their extractions), CORNER (slow or fast), RESULT (the CSV
# to write), and optionally CASE (scripts sourced after the constraints). With SYNTHESIS=1 the
# netlists are the synthesized ones, with no parasitics and no tree, and only the SRAM rule
# below counts.
set corner $::env(CORNER)
set result [open $::env(RESULT) w]
puts $result "corner,row,clocks,pairs,skew_ps,launch,launch_ps,capture,capture_ps"

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# libraries of the one corner, with the memories
source flow/platform.tcl
foreach file [concat [cell_libraries {RVT LVT SLVT} [dict get $corner_tags $corner]] $macro_libraries] {
  read_liberty $file
}

# both netlists, the partition's first so that every copy links to its module
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mcr_top
set partitions {}
foreach inst [get_cells -filter "ref_name == mcr_port" *] {
  lappend partitions [get_full_name $inst]
}
set partitions [lsort -dictionary $partitions]
puts "crossing_skew: $corner, partitions $partitions"

# parasitics, the partition's once for every copy
set synthesis [expr {[info exists ::env(SYNTHESIS)] && $::env(SYNTHESIS)}]
if {$synthesis} {
  puts "note: synthesized netlists, no parasitics, skews not measured"
} else {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PORT_SPEF)
  }
}

# the top's functional constraints, with every tree as built
set ::clock_tree_built 1
read_sdc constraints/mcr_top_func.sdc

# The top's constraints time each partition by its timing model, so each copy's clk_mac is
# added here as the partition's own constraints define it.
foreach partition $partitions {
  create_generated_clock -name ${partition}_clk_mac -source [get_ports clk_core] -divide_by 4 \
    [get_pins $partition/u_clocks/u_mac_mux/clock_root/Y]
  set_propagated_clock [get_clocks ${partition}_clk_mac]
}

foreach case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}] {
  puts "crossing_skew: case $case"
  source $case
}

# The late arrival of a register's sampling edge at its clock pin, less the ideal edge, so
# every clock counts from the clk_core port. Returns {clock seconds}, or nothing for a pin that
# no clock reaches.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sampling rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set sampling [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set found {}
  set paths [$vertex path_iterator $sampling max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![llength $found] || $time > [lindex $found 1]} {
      set found [list $clock $time]
    }
  }
  $paths finish
  return $found
}

# Crossing pairs, both ways between clk_core and the divided clock: every timed endpoint of a
# path from one clock to the other, with every register of the launching clock in its fan-in.
# The scan inputs are left out, since the kit times their setup even with scan_en held low. A
# crossing that ends at an SRAM fails, because the SRAMs' clock pins are fed early on purpose for
# their input hold, so the design registers every crossing before a macro.
proc crossing {row divided} {
  global corner result
  set pairs {}
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set captures {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      lappend captures [$end pin]
    }
    foreach capture $captures {
      set register [$capture instance]
      if {[get_property [$register liberty_cell] is_memory]} {
        puts "FAIL: $row $corner: a path from $from to $to ends at SRAM pin [get_full_name $capture]"
        incr ::memory_captures
        continue
      }
      if {[get_name $capture] in {SI SE}} continue
      set capture_time [arrival [lindex [get_pins -of_objects $register -filter is_clock] 0]]
      if {[lindex $capture_time 0] ne $to} continue
      foreach start [get_fanin -to $capture -startpoints_only -flat] {
        if {[$start is_top_level_port]} continue
        set launch_time [arrival $start]
        if {[lindex $launch_time 0] ne $from} continue
        dict set pairs [list [get_full_name [$start instance]] [get_full_name $register]] \
          [list [lindex $launch_time 1] [lindex $capture_time 1]]
      }
    }
  }
  if {![dict size $pairs]} {
    puts "FAIL: $row: no crossing register between clk_core and $divided"
    return
  }
  set worst -1
  dict for {pair times} $pairs {
    lassign $times launch capture
    if {abs($capture - $launch) > $worst} {
      set worst [expr {abs($capture - $launch)}]
      set worst_pair [concat $pair $times]
    }
  }
  lassign $worst_pair launch capture launch_time capture_time
  set line [join [list $corner $row "clk_core $divided" [dict size $pairs] [ps $worst] \
    $launch [ps $launch_time] $capture [ps $capture_time]] ,]
  puts $result $line
  flush $result
  puts "crossing_skew: $line"
}

set memory_captures 0
foreach partition $partitions {
  crossing $partition ${partition}_clk_mac
}
crossing mcr_top clk_half
close $result
if {$memory_captures} {
  exit 1
}
