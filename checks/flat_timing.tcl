# Usage: tclsh checks/flat_timing.tcl --top-netlist FILE --port-netlist FILE --top-spef FILE
# --port-spef FILE, or with --estimate --top-db FILE --port-db FILE to time placed databases on
# estimated parasitics. Each input may come from the environment instead (TOP_NETLIST and so
# on). In a SPEF name, {corner} stands for slow or fast and {CORNER} for SS or FF, as signoff
# names its extractions. Also --modes, --corners, --case (a script sourced after the
# constraints), --out and --threads.
set options [dict create top_netlist TOP_NETLIST port_netlist PORT_NETLIST top_spef TOP_SPEF port_spef PORT_SPEF \
  top_db TOP_DB port_db PORT_DB]
set settings [dict create modes {func shift} corners {slow fast} case "" out build/own/flat_timing threads 4 estimate 0]
dict for {option variable} $options {
  dict set settings $option [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}
proc corner_names {corner} {
  return [list "{corner}" $corner "{CORNER}" [dict get {slow SS fast FF} $corner]]
}

for {set i 0} {$i < [llength $argv]} {incr i} {
  set option [string map {- _} [string range [lindex $argv $i] 2 end]]
  if {$option eq "estimate"} {
    dict set settings estimate 1
  } elseif {[string match --* [lindex $argv $i]] && [dict exists $settings $option] && $i + 1 < [llength $argv]} {
    dict set settings $option [lindex $argv [incr i]]
  } else {
    puts "FAIL: unknown argument [lindex $argv $i]"
    exit 1
  }
}
dict with settings {}

proc fail {message} {
  puts "FAIL: $message"
  puts "flat_timing: FAIL"
  exit 1
}

# Runs each command line, with its environment and log, at most $width at once. Returns the
# logs of those that failed.
proc run_all {jobs width} {
  set failed {}
  while {[llength $jobs]} {
    set batch [lrange $jobs 0 [expr {$width - 1}]]
    set jobs [lrange $jobs $width end]
    set running {}
    foreach {environment command log} [join $batch] {
      lappend running [open |[list env {*}$environment timeout 3600 {*}$command >& $log] w] $log
    }
    foreach {channel log} $running {
      if {[catch {close $channel}]} {
        lappend failed $log
      }
    }
  }
  return $failed
}

# inputs
foreach tool {sta timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not on PATH"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
if {$case ne ""} {
  if {![file readable $case]} {
    fail "missing case $case"
  }
  puts "flat_timing: case $case"
}
file delete -force $out
file mkdir $out
if {$estimate} {
  puts "flat_timing: parasitics ESTIMATED from placement (--estimate), not extracted; no figure here signs off"
  if {$top_netlist ne "" || $port_netlist ne "" || $top_spef ne "" || $port_spef ne ""} {
    fail "with --estimate the netlists and parasitics are written from the databases"
  }
  foreach {level database} [list top $top_db port $port_db] {
    if {$database eq "" || ![file readable $database]} {
      fail "missing $level database '$database'"
    }
  }
  if {[auto_execok openroad] eq ""} {
    fail "openroad is not on PATH"
  }
  set jobs {}
  foreach {level database} [list top $top_db port $port_db] {
    lappend jobs [list [list INPUT=$database NETLIST=$out/$level.v SPEF=$out/$level.spef] \
      [list openroad -no_init -no_splash -threads 1 -exit checks/estimate_parasitics.tcl] $out/estimate_$level.log]
  }
  foreach log [run_all $jobs [expr {min($threads, 2)}]] {
    fail "estimate of parasitics failed, see $log"
  }
  foreach level {top port} {
    set ${level}_netlist $out/$level.v
    set ${level}_spef $out/$level.spef
  }
  set parasitics estimated
} else {
  foreach {level file} [list top $top_netlist partition $port_netlist] {
    if {$file eq "" || ![file readable $file]} {
      fail "missing $level netlist '$file'"
    }
  }
  foreach {level file} [list top $top_spef partition $port_spef] {
    foreach corner $corners {
      set path [string map [corner_names $corner] $file]
      if {$path eq "" || ![file readable $path]} {
        fail "missing $level SPEF '$path': extract the routed $level, or time on placement with --estimate"
      }
    }
  }
  set parasitics extracted
}

# one session for each mode and corner
set sessions {}
set jobs {}
set width [expr {max(1, min($threads, [llength $modes] * [llength $corners]))}]
set session_threads [expr {max(1, $threads / $width)}]
foreach mode $modes {
  if {$mode ni {func shift}} {
    fail "unknown mode $mode"
  }
  foreach corner $corners {
    if {$corner ni {slow fast}} {
      fail "unknown corner $corner"
    }
    set result $out/${mode}_$corner.txt
    lappend sessions $mode $corner $result
    set corner_name [corner_names $corner]
    lappend jobs [list [list TOP_NETLIST=$top_netlist PORT_NETLIST=$port_netlist \
      TOP_SPEF=[string map $corner_name $top_spef] PORT_SPEF=[string map $corner_name $port_spef] \
      PARASITICS=$parasitics MODE=$mode CORNER=$corner RESULT=$result CASE=$case] \
      [list sta -no_init -threads $session_threads -exit checks/flat_timing_session.tcl] $out/${mode}_$corner.log]
  }
}
set failed [run_all $jobs $width]

# limits in ps: insertion by clock, skew in a domain and at crossings
set insertion_limits {clk_core 600 clk_half 700 port*_clk_mac 700}
set skew_limit 100
set crossing_limit 50
set failures 0
set crossings {}

proc miss {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach {mode corner result} $sessions {
  set where "$mode $corner"
  if {"$out/${mode}_$corner.log" in $failed} {
    miss "$where: the sta session failed, see $out/${mode}_$corner.log"
  }
  if {![file readable $result]} {
    miss "$where: no result, see $out/${mode}_$corner.log"
    continue
  }
  set handle [open $result]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set seen {}
  foreach line $lines {
    if {[regexp {^(session|case|done)( |$)} $line -> key]} {
      dict set seen $key 1
    } elseif {[regexp {^FAIL: (.*)$} $line -> message]} {
      miss "$where: $message"
    } elseif {[regexp {^note: } $line]} {
      puts "$where: $line"
    } elseif {[regexp {^cells (\d+) unknown (\d+)$} $line -> count unknown]} {
      dict set seen cells 1
      if {$unknown} {
        miss "$where: $unknown cells have no Liberty view"
      }
    } elseif {[regexp {^parasitics (\w+)$} $line -> kind]} {
      dict set seen parasitics 1
      if {$kind ne $parasitics} {
        miss "$where: the session read $kind parasitics"
      }
    } elseif {[regexp {^unannotated (\d+) unloaded (\d+)$} $line -> loaded unloaded]} {
      dict set seen unannotated 1
      if {$loaded} {
        miss "$where: $loaded loaded nets have no parasitics"
      }
    } elseif {[regexp {^partially_unannotated (\d+)$} $line -> count]} {
      dict set seen partially_unannotated 1
      if {$count} {
        miss "$where: $count nets are partly without parasitics"
      }
    } elseif {[regexp {^(setup|hold) wns (\S+) tns (\S+) violations (\d+)$} $line -> check wns tns violations]} {
      dict set seen $check 1
      puts [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $where $check $wns $tns $violations]
      if {$wns < 0} {
        miss [format "%s: %s slack %.1f ps" $where $check $wns]
      }
    } elseif {[regexp {^unclocked (\d+)$} $line -> count]} {
      dict set seen unclocked 1
      if {$count} {
        miss "$where: $count registers have no clock"
      }
    } elseif {[regexp {^clock (\S+) sinks (\d+) insertion (\S+) skew (\S+)$} $line -> clock count insertion skew]} {
      dict set seen clock 1
      puts [format "%s: %s %d registers, insertion %.1f ps, skew %.1f ps" $where $clock $count $insertion $skew]
      if {$clock eq "scan_clk"} continue
      set limit ""
      foreach {pattern value} $insertion_limits {
        if {[string match $pattern $clock]} {
          set limit $value
        }
      }
      if {$limit eq ""} {
        miss "$where: no limit for clock $clock"
        continue
      }
      if {$insertion > $limit} {
        miss [format "%s: %s insertion %.1f ps, limit %d ps" $where $clock $insertion $limit]
      }
      if {$skew > $skew_limit} {
        miss [format "%s: %s skew %.1f ps, limit %d ps" $where $clock $skew $skew_limit]
      }
    } elseif {[regexp {^divider (\S+) on (\S+) at (\S+) ps, left out of the domain skew$} $line -> inst clock time]} {
      puts [format "%s: divider %s on %s at %.1f ps, left out of the domain skew" $where $inst $clock $time]
    } elseif {[regexp {^crossing (\S+) (\S+) pairs (\d+) skew (\S+) between (.*)$} $line -> level clock count skew \
        pair]} {
      dict set seen crossing 1
      dict set crossings "$level $clock" $corner [list $skew $count $pair]
      if {$skew > $crossing_limit} {
        miss [format "%s: crossing skew %.1f ps between clk_core and %s in %s, limit %d ps (%s)" $where $skew $clock \
          $level $crossing_limit $pair]
      }
    } else {
      miss "$where: unparsed line in $result: $line"
    }
  }
  set sections {session cells parasitics unannotated partially_unannotated setup hold unclocked clock done}
  if {$mode eq "func"} {
    lappend sections crossing
  }
  foreach section $sections {
    if {![dict exists $seen $section]} {
      miss "$where: no $section section in $result"
    }
  }
}

# crossing skew by partition, the hand-off table
if {[dict size $crossings]} {
  set table [open $out/crossing_skew.txt w]
  set header [format "%-8s %-14s" level clock]
  foreach corner $corners {
    append header [format " %10s" "$corner ps"]
  }
  append header "  limit ps  pairs"
  puts $table $header
  puts "flat_timing: crossing skew between clk_core and the divided clocks ($parasitics parasitics)"
  puts "  $header"
  dict for {key figures} $crossings {
    set row [format "%-8s %-14s" {*}$key]
    set count 0
    foreach corner $corners {
      if {[dict exists $figures $corner]} {
        lassign [dict get $figures $corner] skew count
        append row [format " %10.1f" $skew]
      } else {
        append row [format " %10s" -]
      }
    }
    append row [format "  %8d  %5d" $crossing_limit $count]
    puts $table $row
    puts "  $row"
  }
  close $table
}

if {$failures} {
  puts "flat_timing: FAIL, $failures failures ($parasitics parasitics)"
  exit 1
}
puts "flat_timing: PASS ($parasitics parasitics)"
