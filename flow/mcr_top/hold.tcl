# hold repair in one mode and one corner, on the placement estimate
set stage_corners [list $::env(CORNER)]
set ::env(SDC) constraints/$::env(LEVEL)_$::env(MODE).sdc
source flow/open.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
report_worst_slack -min
report_tns -min

set hold_margin_ps 8
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps

# The register block and the group table fill the centre of the north band, and the legalizer
# had to move a few of their cells further than its default of 500 sites to fit the hold buffers.
detailed_placement -max_displacement {2000 200}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

global_connect
write_db $::env(OUTPUT)
