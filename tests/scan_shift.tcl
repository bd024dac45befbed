# Writes the netlist of a database, after the case script, if one is named, has damaged it.
read_db $::env(INPUT)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
write_verilog -remove_cells [list TAPCELL* FILLER*] $::env(OUTPUT)
