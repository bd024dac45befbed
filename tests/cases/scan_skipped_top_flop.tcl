# Follows chain 5 from its partition's scan_out into the top's flops and reconnects the SI after
# the 300th of them to that flop's own SI net, so that the chain skips one top flop.
set block [ord::get_db_block]
set chain 5
set position 300

# Every SI reached from a net through buffers. A QN also drives functional logic, so the
# buffers that it passes can lead to other loads as well.
proc scan_inputs {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan inputs follow net [$net getName]"
  }
  return [lindex $found 0]
}

set net [[[$block findInst u_port$chain] findITerm scan_out] getNet]
for {set i 0} {$i < $position} {incr i} {
  set input [scan_inputs $net]
  set net [[[$input getInst] findITerm QN] getNet]
}
set skipped [$input getInst]
set next_input [scan_inputs $net]
$next_input disconnect
$next_input connect [[$skipped findITerm SI] getNet]
puts "scan flop [$skipped getName] of chain $chain skipped by [[$next_input getInst] getName]"
