source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_at 5_1_global_route $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

# ROUTE
set markers_file $reports_dir/5_2_detail_route.drc.rpt
# Signals start at M2. An M1 wire that the router laid over a cell's M1 pin
# widened the metal around the cell's own V0, which the kit's deck forbids.
detailed_route -output_drc $markers_file -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]

# MARKERS
# The kit has no antenna rules, so the antenna check is a formality here.
set markers [route_markers $markers_file]
set antennas [check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt]
set report [open $reports_dir/5_2_detail_route.rpt w]
puts $report "router markers $markers, antenna violations $antennas"
close $report
if {$markers > $drc_markers_allowed} {
    error "detailed routing left $markers markers"
}

# The database is saved before extraction, which drops the router's patches.
save_stage 5_2_detail_route def

# TIMING
extract_wires $build_dir/5_2_detail_route.spef
report_stage 5_2_detail_route
report_worst_slack -min
