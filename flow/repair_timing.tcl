source [file join [file dirname [info script]] common.tcl]

# The port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
load_stage_at 4_1_clock_tree $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_hop_margin $hold_margin $scan_hop_hold_margin

# LEGALIZATION
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 4_2_repair_timing
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_2_repair_timing.limits.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $reports_dir/4_2_repair_timing.hold.rpt

save_stage 4_2_repair_timing
