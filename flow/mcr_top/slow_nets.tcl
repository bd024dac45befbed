# Sourced by flow/mcr_top/eco.tcl.
# Slew that repair_design cannot see. It sizes and buffers a net for the wire of its pins'
# Steiner tree, so a net whose routed wire is much longer keeps its slew: on x1's first ECO
# session the second repair_design found 50 slew violations and changed no cell for them
# (among them u_ctrl/u_engine/net27097, 121.9 um between its pins and 285.1 um routed, at
# 416 ps behind a BUFx16f, and a lane's net of 41 fF behind the BUFx3 of synthesis). Each net
# whose extracted slew is still within slew_split_margin_pct of the limit gets, where its
# driver is a smaller buffer or inverter, a BUFx12f or an INVx8 in its place, and otherwise a
# BUFx12f midway between its driver and its loads, which drives all the loads. New cells and
# nets are named from prefix, which is unique to the session.
proc split_slow_nets {block prefix} {
  # the limit of the worst pin, in the SDC's unit (ps), tightened by the margin for the
  # listing alone
  set unit_limit [sta::max_slew_check_limit]
  set_max_transition [expr {$unit_limit * (1.0 - $::slew_split_margin_pct / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $unit_limit [current_design]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set inst [find_instance $block [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  set resized 0
  set split 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    # nets driven by a port, a macro or a partition are left to the report
    if {$driver eq "" || ![llength $loads]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x(\w+)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
      # BUFx12f and INVx8 and above count as strong: a larger inverter loads its own driver
      # with more input than it saves
      set strong [expr {$kind eq "BUF" ? $size in {12f 16f} : [string is integer $size] && $size >= 8}]
      if {!$strong} {
        set target [expr {$kind eq "BUF" ? "BUFx12f" : "INVx8"}]_ASAP7_75t_$vt
        $inst swapMaster [[ord::get_db] findMaster $target]
        puts "slew: $name, driver [$inst getName] $master now $target"
        incr resized
        continue
      }
    }
    lassign [$driver getAvgXY] ok x0 y0
    set xs 0
    set ys 0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [ord::dbu_to_microns [expr {($x0 + $xs / [llength $loads]) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $ys / [llength $loads]) / 2}]]
    incr split
    insert_buffer -net [get_nets $name] -buffer_cell [get_lib_cells */BUFx12f_ASAP7_75t_R] \
      -location [list $x $y] -buffer_name ${prefix}_split_$split -net_name ${prefix}_split_net_$split
    puts [format "slew: %s, driver %s %s, BUFx12f at (%.1f, %.1f)" $name [$inst getName] $master $x $y]
  }
  puts "slew: [dict size $nets] nets within $::slew_split_margin_pct% of the limit after repair_design, $resized drivers resized, $split nets split"
}


# Setup that the repairs cannot mend on long routed wires. Their rebuffering builds a net's
# tree from its global route, and on x1's sessions after the first it failed on the lanes'
# drivers (RSZ-0075) or stopped on nets that an earlier session had changed (RSZ-0074), while
# the worst path (bank_column[0]'s lane to port_column[7], -21.1 ps) spent 84.8 ps on one net's
# wire behind a BUFx16f (45.8 fF, 253.9 ps of slew at its load). On the failing setup paths,
# each load whose wire delay from its driver exceeds late_net_wire_ps gets a BUFx16f (SLVT)
# midway between the driver and the loads so found on that net, which then drives them alone.
proc split_late_nets {block prefix} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $::late_net_paths -endpoint_path_count 1 \
    -slack_max 0 -fields {slew input_pins} -digits 1
  set text [sta::redirect_string_end]
  # input pins of the paths: slew, delay, time, edge, pin and cell
  set late {}
  foreach line [split $text \n] {
    if {![regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> slew delay time pin cell]} continue
    if {$delay <= $::late_net_wire_ps} continue
    set inst [find_instance $block [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    # an output pin's line has the same three figures, its delay the cell's
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict lappend late [$net getName] [list $iterm $pin $delay]
  }
  set split 0
  dict for {name entries} $late {
    set net [find_net $block $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # nets driven by a port, a macro or a partition are left to the report
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
    lassign [$driver getAvgXY] ok x0 y0
    set xs 0
    set ys 0
    set pins {}
    set iterms {}
    foreach entry [lsort -unique -index 1 $entries] {
      lassign $entry iterm pin delay
      lassign [$iterm getAvgXY] ok x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      # the database's name, whose brackets are escaped as the timer's patterns need
      set load [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $load] != 1} {
        error "late: no single pin $pin in the timer"
      }
      lappend pins $load
      lappend iterms $iterm
    }
    set x [ord::dbu_to_microns [expr {($x0 + $xs / [llength $pins]) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $ys / [llength $pins]) / 2}]]
    incr split
    insert_buffer -load_pins $pins \
      -buffer_cell [get_lib_cells */BUFx16f_ASAP7_75t_SL] -location [list $x $y] \
      -buffer_name ${prefix}_late_$split -net_name ${prefix}_late_net_$split
    # insert_buffer only warns where it does nothing (in one session it found no load pin)
    foreach iterm $iterms {
      if {[[$iterm getNet] getName] eq $name} {
        error "late: no buffer put before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    puts [format "late: %s, driver %s, %d loads (%s) behind a BUFx16f at (%.1f, %.1f)" $name \
      [[$driver getInst] getName] [llength $pins] [join [lmap e $entries {format %.1f [lindex $e 2]}] " "] $x $y]
  }
  puts "late: [dict size $late] nets with a load over $::late_net_wire_ps ps of wire on the failing setup paths, $split split"
}
