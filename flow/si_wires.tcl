source [file join [file dirname [info script]] eco_common.tcl]
source $::env(CHANGE_LIST)

load_plane_stage_at 8_0_si_start $repair_corners
read_plane_constraints_with_tree
index_block
set_thread_count $route_threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1]

# SPACING RULE OR UPPER LAYERS
# The listed spine nets take twice the spacing from their neighbours on the
# channel's vertical layers, or keep to the upper layers, whose wider pitch
# and thicker metal give them less coupling and resistance than M3. Their
# jogs and pin escapes keep the default rule, because a first run with the
# rule on every layer left 72,819 violations.
if {$si_wire_fix eq "spacing"} {
    set spacing {}
    foreach layer $si_spacing_layers {
        lappend spacing $layer *$si_spacing_factor
    }
    create_ndr -name $si_spacing_rule -spacing $spacing
}
set upper {}
foreach name [expr {$si_wire_fix eq "none" ? {} : $si_wires}] {
    set net [find_net $name]
    if {$si_wire_fix eq "spacing"} {
        assign_ndr -ndr $si_spacing_rule -net [$net getName]
    } else {
        lappend upper [get_nets [plain_name [$net getName]]]
    }
    mark_net $net
}
if {[llength $upper]} {
    set_net_routing -layers $si_upper_layers $upper
}

# OFF M7 OVER THE TILES
# A top wire on M7 over a tile can come down only in the gaps between tiles,
# and its coupling to the tile's M6 is in neither level's extraction.
set over_tiles {}
foreach name $si_over_tiles {
    set net [find_net $name]
    lappend over_tiles [get_nets [plain_name [$net getName]]]
    mark_net $net
}
set_net_routing -layers [lindex $signal_layers 0]-$si_over_tile_top_layer $over_tiles

# ROUTE
global_route -start_incremental
set rerouted [route_eco_nets "spacing rule and M7" $reports_dir/8_1_si_wires.drc.rpt]
report_net_routing -violators > $reports_dir/8_1_si_wires.net_routing.rpt
check_wiring -verbose

extract_plane_wires $build_dir/8_1_si_wires.spef
report_stage 8_1_si_wires
report_insertion 8_1_si_wires
set file [open $build_dir/8_1_si_wires.nets.txt w]
puts $file [dict keys $eco_nets]
close $file
save_stage 8_1_si_wires def
