source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_at 5_2_detail_route $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

# HOLD ON EXTRACTED WIRES
extract_wires $build_dir/5_3_route_repair.routed.spef
global_route -start_incremental
repair_hold_with_hop_margin $hold_margin $scan_hop_hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
check_placement -verbose

# ROUTE THE CHANGES
set markers_file $reports_dir/5_3_route_repair.drc.rpt
# Signals start at M2. An M1 wire that the router laid over a cell's M1 pin
# widened the metal around the cell's own V0, which the kit's deck forbids.
detailed_route -output_drc $markers_file -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
set markers [route_markers $markers_file]
set report [open $reports_dir/5_3_route_repair.rpt w]
puts $report "router markers $markers"
close $report
if {$markers > $drc_markers_allowed} {
    error "routing the hold repair left $markers markers"
}

save_stage 5_3_route_repair def

# TIMING
extract_wires $build_dir/5_3_route_repair.spef
report_stage 5_3_route_repair
report_worst_slack -min
