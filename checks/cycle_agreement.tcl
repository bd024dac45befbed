# Usage: tclsh checks/cycle_agreement.tcl --netlist TOP.v PORT.v [--case SCRIPT.sed RTL_FILE]
#   [--netlist-run DIR] [--out DIR]
# A case is a sed script that edits one RTL file for the RTL run alone. --netlist-run takes the
# netlist run from an earlier output folder if it ran the same netlists, bench and models.
set netlists {}
set case_script ""
set case_file ""
set earlier ""
set out build/own/cycle_agreement
for {set i 0} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    --netlist {
      set netlists [lrange $argv [expr {$i + 1}] [expr {$i + 2}]]
      incr i 2
    }
    --case {
      set case_script [lindex $argv [incr i]]
      set case_file [lindex $argv [incr i]]
    }
    --netlist-run {
      set earlier [lindex $argv [incr i]]
    }
    --out {
      set out [lindex $argv [incr i]]
    }
    default {
      puts "FAIL: unknown argument [lindex $argv $i]"
      exit 1
    }
  }
}

proc fail {message} {
  puts "FAIL: $message"
  puts "cycle_agreement: FAIL"
  exit 1
}

proc run {step log args} {
  if {[catch {exec {*}$args >& $log}]} {
    fail "$step failed, see $log"
  }
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# modules of a file, with those that a macro call of the own models defines
proc module_names {text} {
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    lappend names $name
  }
  foreach {match name} [regexp -all -inline -line {^`[A-Z_]+\((\w+),?} $text] {
    lappend names $name
  }
  return $names
}

# inputs
foreach tool {iverilog vvp yosys timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not on PATH"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
if {[llength $netlists] != 2} {
  fail "--netlist needs the top's and the partition's netlist"
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog
set logic_models {}
foreach group {AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020} {
  lappend logic_models $model_dir/stdcell/asap7sc7p5t_$group.v
}
set kit_sequential $model_dir/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
set own_models tests/cycle_agreement_cells.sv
set bench tests/cycle_agreement_tb.sv
set macro_names {fakeram_256x64 fakeram7_256x32}
set inputs [list $bench $own_models rtl/mcr_pkg.sv $kit_sequential {*}$logic_models {*}$netlists]
foreach name $macro_names {
  lappend inputs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
}
if {$case_script ne ""} {
  lappend inputs $case_script $case_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file delete -force $out
file mkdir $out

# Cells of the netlists. Threshold voltages are simulated alike, as their RVT cell. Sequential cells
# and macros take the own models, logic cells the kit's, and a cell that neither covers fails.
set own_cells [module_names [read_text $own_models]]
set sequential_cells [module_names [read_text $kit_sequential]]
set logic_cells {}
foreach file $logic_models {
  lappend logic_cells {*}[module_names [read_text $file]]
}
set netlist_sources {}
set netlist_modules {}
set used {}
foreach netlist $netlists level {top partition} {
  set text [read_text $netlist]
  regsub -all -line {^\s*\S+_ASAP7_75t_\S+\s+\S+\s*\(\);\s*$} $text "" text
  regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text
  lappend netlist_modules {*}[module_names $text]
  foreach {match cell} [regexp -all -inline -line {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} $text] {
    if {$cell ni {module}} {
      dict incr used $cell
    }
  }
  write_text $out/$level.v $text
  lappend netlist_sources $out/$level.v
}
set missing 0
set sequential_count 0
foreach cell [lsort [dict keys $used]] {
  if {$cell in $netlist_modules || $cell in $logic_cells} continue
  if {$cell in $own_cells} {
    if {$cell ni $macro_names} {
      incr sequential_count [dict get $used $cell]
    }
    puts "cycle_agreement: $cell, [dict get $used $cell] in the two netlists, own model"
  } elseif {$cell in $sequential_cells} {
    puts "FAIL: sequential cell $cell, [dict get $used $cell] in the two netlists, has no own model in $own_models"
    incr missing
  } else {
    puts "FAIL: cell $cell, [dict get $used $cell] in the two netlists, has no model"
    incr missing
  }
}
if {$missing} {
  fail "netlist cells without a model: $missing"
}
if {$sequential_count == 0} {
  fail "no register found in the netlists"
}

# RTL: elaborated by read_slang into plain Verilog, as for the four-state run, with the macros as
# Liberty cells that the own models fill
if {[catch {exec tclsh flow/rtl_files.tcl rtl mcr_top} rtl_files]} {
  fail "no RTL file list: $rtl_files"
}
if {$case_script ne ""} {
  if {$case_file ni $rtl_files} {
    fail "case file $case_file is not among the RTL files of mcr_top"
  }
  set edited $out/[file tail $case_file]
  if {[catch {exec sed -f $case_script $case_file > $edited} message]} {
    fail "the case's sed script failed: $message"
  }
  if {[read_text $edited] eq [read_text $case_file]} {
    fail "$case_script changes nothing in $case_file"
  }
  set rtl_files [lreplace $rtl_files [lsearch -exact $rtl_files $case_file] [lsearch -exact $rtl_files $case_file] $edited]
}
set script [open $out/elaborate.ys w]
foreach name $macro_names {
  puts $script "read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib"
}
puts $script "read_slang --top mcr_top --keep-hierarchy --ignore-assertions $rtl_files"
puts $script "hierarchy -check -top mcr_top"
puts $script "bwmuxmap"
puts $script "write_verilog -noattr $out/mcr_top_elaborated.v"
close $script
run elaboration $out/elaborate.log yosys -q -s $out/elaborate.ys

# Each divided clock root of the RTL rises 1 ps after clk_core, so that its registers take the core
# registers of a shared edge already updated, as an RTL simulator that orders a generated clock after
# the registers does. Left alone, Icarus runs some of them first and some after.
set text [read_text $out/mcr_top_elaborated.v]
set roots 0
foreach name [list {mcr_clk_mux$mcr_top.u_half_div.u_clock_mux} \
    {*}[lmap port {0 1 2 3 4 5 6 7} {string cat "mcr_port_clk_mux\$mcr_top.u_port$port.u_clocks.u_mac_mux"}]] {
  set start [string first "\nmodule \\$name " $text]
  set assign [string first "\n  assign clk_out = " $text $start]
  if {$start < 0 || $assign < 0 || [string first "\nendmodule" $text $start] < $assign} {
    fail "no divided clock root $name in the elaborated RTL"
  }
  set text [string replace $text $assign [expr {$assign + 9}] "\n  assign #0.001 "]
  incr roots
}
write_text $out/mcr_top_elaborated.v "`timescale 1ns/1ps\n$text"
puts "cycle_agreement: $roots divided clock roots of the RTL 1 ps after clk_core"
set rtl_design "RTL as elaborated by read_slang"
if {$case_script ne ""} {
  append rtl_design " with $case_file edited by $case_script"
}
puts "cycle_agreement: $rtl_design against netlists [join $netlists {, }]"

# compile and run both levels
proc simulate {level sources {stamp ""}} {
  global out bench own_models earlier
  set start [clock seconds]
  if {$stamp ne "" && $earlier ne "" && [file readable $earlier/$level.stamp]
      && [read_text $earlier/$level.stamp] eq $stamp} {
    file copy $earlier/$level.log $earlier/$level.trace $out
    puts "cycle_agreement: $level run taken from $earlier, which ran the same netlists, bench and models"
  } else {
    run "$level compilation" $out/$level.compile.log iverilog -g2012 -o $out/$level.vvp -s cycle_agreement_tb \
      rtl/mcr_pkg.sv $bench $own_models {*}$sources
    run "the $level run (3600 s at most)" $out/$level.log timeout 3600 vvp -n $out/$level.vvp \
      +trace=$out/$level.trace
    puts "cycle_agreement: $level run [expr {[clock seconds] - $start}] s"
    if {$stamp ne ""} {
      write_text $out/$level.stamp $stamp
    }
  }

  # every line of the run is the bench's own
  set failures 0
  set ended 0
  set taken 0
  set sent 0
  foreach line [split [string trimright [read_text $out/$level.log] "\n"] "\n"] {
    if {[string match "FAIL: *" $line]} {
      puts "$line ($level run)"
      incr failures
    } elseif {[regexp {^cycle_agreement: port \d+ sent (\d+) flits and took (\d+)$} $line -> port_sent port_taken]} {
      incr sent $port_sent
      incr taken $port_taken
    } elseif {[regexp {^cycle_agreement: \d+ AXI accesses, trace of cycles} $line]} {
      puts "$line ($level run)"
      set ended 1
    } elseif {![string match "cycle_agreement: *" $line]} {
      puts "FAIL: unparsed line in $out/$level.log: $line"
      incr failures
    }
  }
  if {!$ended} {
    puts "FAIL: the $level run ended without its summary, see $out/$level.log"
    incr failures
  }
  puts "cycle_agreement: $level run sent $sent flits into the MAC ports and took $taken from them"
  if {$sent == 0 || $taken == 0} {
    puts "FAIL: no flit moved through the MAC ports in the $level run"
    incr failures
  }
  return $failures
}

set failures 0
incr failures [simulate rtl [list $out/mcr_top_elaborated.v]]
set stamp {}
foreach {hash file} [exec sha1sum rtl/mcr_pkg.sv $bench $own_models {*}$logic_models {*}$netlist_sources] {
  lappend stamp $hash
}
incr failures [simulate netlist [list {*}$logic_models {*}$netlist_sources] $stamp]

# traces, line by line: the cycle, then one hexadecimal field for each signal
proc read_trace {file} {
  if {![file readable $file]} {
    fail "no trace $file"
  }
  set lines [split [string trimright [read_text $file] "\n"] "\n"]
  set header [lindex $lines 0]
  if {[lindex $header 0] ne "signals"} {
    fail "$file does not start with its signal list"
  }
  set names {}
  foreach field [lrange $header 1 end] {
    lappend names [lindex [split $field :] 0]
  }
  set records [lrange $lines 1 end]
  if {![llength $records]} {
    fail "$file holds no cycle"
  }
  foreach record $records {
    if {[llength $record] != [llength $names] + 1 || ![string is integer -strict [lindex $record 0]]} {
      fail "unparsed line in $file: [string range $record 0 80]"
    }
  }
  return [list $names $records]
}

lassign [read_trace $out/rtl.trace] names rtl_records
lassign [read_trace $out/netlist.trace] netlist_names netlist_records
if {$names ne $netlist_names} {
  fail "the two traces list different signals"
}
if {[llength $rtl_records] != [llength $netlist_records]} {
  puts "FAIL: the RTL trace has [llength $rtl_records] cycles and the netlist trace [llength $netlist_records]"
  incr failures
}

# An unknown digit in the netlist where the RTL's is known is a difference, as is every other
# mismatch of the printed values.
set shown 0
set differences 0
set signal_count {}
foreach rtl_record $rtl_records netlist_record $netlist_records {
  if {$rtl_record eq $netlist_record || $rtl_record eq "" || $netlist_record eq ""} continue
  set cycle [lindex $rtl_record 0]
  if {[lindex $netlist_record 0] != $cycle} {
    fail "the traces lose step at cycle $cycle"
  }
  foreach name $names rtl_value [lrange $rtl_record 1 end] netlist_value [lrange $netlist_record 1 end] {
    if {$rtl_value eq $netlist_value} continue
    incr differences
    if {![dict exists $signal_count $name]} {
      dict set signal_count $name [list 0 $cycle $rtl_value $netlist_value]
    }
    dict set signal_count $name [lreplace [dict get $signal_count $name] 0 0 \
      [expr {[lindex [dict get $signal_count $name] 0] + 1}]]
    if {$shown < 20} {
      puts "difference: cycle $cycle $name RTL $rtl_value netlist $netlist_value"
      incr shown
    }
  }
}
set listed 0
dict for {name record} $signal_count {
  lassign $record count cycle rtl_value netlist_value
  if {[incr listed] <= 20} {
    puts "FAIL: $name differs in $count cycles, first at cycle $cycle (RTL $rtl_value, netlist $netlist_value)"
  }
  incr failures
}
if {$listed > 20} {
  puts "FAIL: [expr {$listed - 20}] more signals differ"
}
set first [lindex $rtl_records 0 0]
set last [lindex $rtl_records end 0]
puts "cycle_agreement: $differences differences in [dict size $signal_count] of [llength $names] signals over\
  cycles $first to $last"
if {$failures} {
  puts "cycle_agreement: FAIL"
  exit 1
}
puts "cycle_agreement: PASS"
