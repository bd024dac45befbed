set top mcr_top
set blocks {mcr_port}

# synthesis
set synth_vts {RVT LVT}
set synth_blackboxes {mcr_port}
set synth_period_ps 941

# floorplan: partitions in a row on the south edge, a band of column registers above them,
# and the north band, filled with bank pairs from both ends round the group table
set core_margin 2.16
set partition_count 8
set channel_width 12.0
set strip_end_width 7.5
set column_band_height 17.0
set north_band_height 48.0
set bank_gap 16.0
set bank_spacing 4.0
# The group table's gaps are as wide as the bank pairs'. At 10 um global route overflowed at
# the table's pin edges while the 16 um gaps of the bank pairs stayed clear.
set table_gap 16.0
set table_pair_spacing 4.0
set macro_halo 2.0
set partition_halo 1.08
set pin_layer M5
set side_pin_layer M4
set pin_min_distance 0.096
set north_pin_span 120.0
set clock_pin_offset 0.5
set macro_orientations {fakeram_256x64 {R0 MY} fakeram7_256x32 {R0 MY} mcr_port {R0}}
set minimum_keep_outs 100

# power grid
set strap_pitch 5.4
set strap_offset 1.5

# routing
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M7
set route_adjustment 0.25
# options of the first global route (flow/mcr_top/global_route.tcl). -resistance_aware took
# x1's setup before the repairs from -427.2 ps to -131.1 ps, but the repairs' incremental route
# then stopped with GRT-0183 in every trial, so the stock choice stands until that is solved.
set global_route_options {}

# placement and repair
set timing_vts {RVT LVT SLVT}
# The top's logic is wire-bound and its rows are planned at most 45% full before the tree in
# every region. At a density of 0.40 the placer filled the centre space to 39% and global
# route overflowed across the group table and the centre, so the placer spreads to 32% and
# the control reaches into the column band. A site of padding on each side of a cell keeps
# its pins reachable.
set place_density 0.32
set cell_padding_sites 1
# Long nets get a repeater at least every 150 um.
set max_wire_length 150
# With the stock step bounds (0.95 to 1.05) the placer diverges on the strip (GPL-0305) near an
# overflow of 0.2. Narrower bounds slow the density penalty enough for it to reach 0.1.
# The timing-driven passes only weight nets here and keep no buffers: kept, the second pass
# put about 4,400 buffers into a placement at an overflow of 0.19 and the placer diverged
# (GPL-0324). The repair step buffers the placed netlist instead.
set place_overflow 0.1
set place_options {-max_phi_coef 1.02 -min_phi_coef 0.98 -keep_resize_below_overflow 0}
set slvt_share_limit 0.35
set setup_margin_ps 10
# clk_core insertion at SS, the specification's limit, and the margin that the ECO keeps
# below it against the difference between its extraction and the flat timing's
set clock_insertion_limit_ps 600
set clock_insertion_margin_ps 10
# ECO: a port register is moved to a leaf near the clock's mean arrival only if that leaf is
# this close (Manhattan distance to the leaf buffer); the new clock wire is not repaired
set port_skew_distance_um 60
# ECO: a leaf is fed one level earlier only if it is also this much later than the median leaf
set clock_leaves_outlier_ps 20
# ECO: at most this many leaves move onto one net of the tree
set clock_leaves_per_feed 2
# ECO: a net whose extracted slew is within this share of the limit after repair_design gets
# a stronger driver or a buffer midway (flow/mcr_top/slow_nets.tcl)
set slew_split_margin_pct 5
# ECO: on the worst setup paths (this many, one an endpoint), a load whose wire delay from its
# driver exceeds the bound gets a buffer midway (flow/mcr_top/slow_nets.tcl)
set late_net_paths 20
set late_net_wire_ps 40
# ECO: scan flops this close to a changed cell have their nets routed again
set flop_reroute_radius_um 3.0

# reports
set cut_positions {0.25 0.5 0.58}
