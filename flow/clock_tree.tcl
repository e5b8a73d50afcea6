source [file join [file dirname [info script]] common.tcl]

load_stage_at 3_3_detail_place $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_span {*}[tool_options clock_tree_synthesis]
report_cts -out_file $reports_dir/4_1_clock_tree.cts.rpt

# LEGALIZATION
# Leaf buffers of neighbouring clusters and the clock gates came to abut,
# and two such buffers on one rail segment made the tile's worst IR drop.
# Padding spreads them as the tree is legalized.
set clock_masters $clock_buffers
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match ICG* [$master getName]]} {
            lappend clock_masters [$master getName]
        }
    }
}
set_placement_padding -masters $clock_masters -left $clock_cell_padding -right $clock_cell_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
# The constraints were read before the tree, so slack here is still against
# the ideal port budgets. The repair stage reads them again.
estimate_parasitics -placement
set latency_report $reports_dir/4_1_clock_tree.latency.rpt
file delete $latency_report
foreach corner $repair_corners {
    report_clock_latency -corner $corner -digits 1 >> $latency_report
    report_clock_skew -corner $corner -digits 1 >> $latency_report
}
report_design_area

save_stage 4_1_clock_tree
