source [file join [file dirname [info script]] eco_common.tcl]

read_db $build_dir/7_1_si_netlist.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
# Signals start at M2, as in the tile's own routes.
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -verbose 1]

# ECO CELLS AND NETS
foreach name [exec cat $build_dir/7_1_si_netlist.cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO cell $name is not in the database"
    }
    dict set eco_insts $name $inst
}
foreach name [exec cat $build_dir/7_1_si_netlist.nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the database"
    }
    dict set eco_nets $name $net
}

# ROUTE
# The changed nets lose their wires and are routed again incrementally,
# every other wire staying as the start has it unless the router needs the
# room.
set drc_report $reports_dir/7_2_si_route.drc.rpt
global_route -start_incremental
set rerouted [route_eco_nets "crosstalk ECO nets" $drc_report]
set markers [violation_count $drc_report]
set report [open $reports_dir/7_2_si_route.rpt w]
puts $report "nets routed again $rerouted, router markers $markers"
close $report
if {$markers > $drc_markers_allowed} {
    error "the ECO's routes left $markers markers"
}
check_placement -verbose

save_stage 7_2_si_route
