source [file join [file dirname [info script]] plane_common.tcl]

load_plane_stage_at 5_2_detail_route $repair_corners
read_plane_constraints_with_tree
set block [ord::get_db_block]
set_thread_count $route_threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1]

# TIMING OF THE ROUTE
extract_plane_wires $build_dir/5_2_detail_route.spef
report_stage 5_3_route_repair.before
report_insertion 5_3_route_repair.before

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired once against the extracted wires. Repair only
# adds and resizes cells, and leaves the clock tree as it stands, and the cells that stand unchanged are locked while
# the new ones are legalized. Each net of a new or resized cell loses its
# wires, and the incremental routes connect it again.
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc route_changed_cells {before label} {
    global max_displacement reports_dir route_options
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
                continue
            }
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "$label: [llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/5_3_route_repair.drc.rpt {*}$route_options
}

set before [cell_masters]
global_route -start_incremental
repair_timing -setup -setup_margin $tree_setup_margin -skip_buffer_removal -skip_last_gasp
repair_hold_by_class $routed_hold_margins -max_buffer_percent $hold_buffer_limit
restore_port_buffers
route_changed_cells $before "repair on extracted wires"

# SLEW ECO
# The incremental routes of the repair can detour through the crowded APB
# corner and leave a driver too weak for its new wire. Slew and capacitance
# are repaired once more on the extracted routes, and only the touched nets
# are routed again. The ECO's own routes can detour too (a scan hop in the
# APB corner came out at 382 ps against the 320 ps limit), so it runs again
# while the extraction after it finds a limit broken, at most three times.
set slew_rounds 3
for {set round 1} {$round <= $slew_rounds} {incr round} {
    extract_plane_wires $build_dir/5_3_route_repair.eco.spef
    if {$round > 1 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        break
    }
    set before [cell_masters]
    global_route -start_incremental
    repair_design
    route_changed_cells $before "slew repair on the routed wires, round $round"
}
check_wiring -verbose
check_placement -verbose

# TIMING
extract_plane_wires $build_dir/5_3_route_repair.spef
report_stage 5_3_route_repair
report_insertion 5_3_route_repair

save_stage 5_3_route_repair
