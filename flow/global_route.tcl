source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_at 4_2_repair_timing $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

# ROUTE
# The route must end with no overflow, so congestion stops the stage.
global_route -verbose -congestion_report_file $reports_dir/5_1_global_route.congestion.rpt

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_hop_margin $hold_margin $scan_hop_hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -verbose -congestion_report_file $reports_dir/5_1_global_route.congestion.rpt
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
report_stage 5_1_global_route
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_1_global_route.limits.rpt

save_stage 5_1_global_route
