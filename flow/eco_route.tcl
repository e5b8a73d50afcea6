source [file join [file dirname [info script]] eco_common.tcl]

load_plane_stage_at 7_1_eco_netlist $repair_corners
read_plane_constraints_with_tree
set block [ord::get_db_block]
set_thread_count $route_threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1]

# ECO CELLS AND NETS
foreach name [exec cat $build_dir/7_1_eco_netlist.cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO cell $name is not in the database"
    }
    dict set eco_insts $name $inst
}
foreach name [exec cat $build_dir/7_1_eco_netlist.nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set eco_nets $name $net
    }
}

# FIRST ROUTE
# The new and reconnected nets are routed before any repair, so that the
# repair sees their extracted wires.
global_route -start_incremental
set rerouted [route_eco_nets "ECO nets" $reports_dir/7_2_eco_route.first.drc.rpt]
extract_plane_wires $build_dir/7_2_eco_route.first.spef
report_stage 7_2_eco_route.first
report_insertion 7_2_eco_route.first

# REPAIR OF THE ECO'S NETS
# Setup, hold, slew and capacitance are repaired on the new and changed nets
# alone, with the margins of the plane's own repair on extracted wires. Every
# other cell and net is untouchable meanwhile. Cells that the repair adds or
# resizes are legalized with all others locked, and their nets routed again.
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc take_changed {before} {
    global eco_insts
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            mark_inst $inst
            lappend changed $inst
        }
    }
    return $changed
}
proc route_changed {changed label} {
    global eco_max_displacement reports_dir route_options
    detailed_placement -max_displacement $eco_max_displacement
    unlock_start_cells
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$label: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/7_2_eco_route.drc.rpt {*}$route_options
    route_again_where_violated $label $reports_dir/7_2_eco_route.drc.rpt
}

set before [cell_masters]
global_route -start_incremental
hold_to_eco 1
lock_start_cells
if {[info commands raise_repair_effort] ne ""} {
    raise_repair_effort
}
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -skip_buffer_removal -skip_last_gasp
repair_hold_by_class $routed_hold_margins -max_buffer_percent $hold_buffer_limit
hold_to_eco 0
set changed [take_changed $before]
route_changed $changed "repair of the ECO's nets"

# SLEW ECO
# As in the plane's own route repair: slew and capacitance once more on the
# extracted routes, at most three rounds.
set slew_rounds 3
for {set round 1} {$round <= $slew_rounds} {incr round} {
    extract_plane_wires $build_dir/7_2_eco_route.eco.spef
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        break
    }
    set before [cell_masters]
    global_route -start_incremental
    hold_to_eco 1
    lock_start_cells
    repair_design
    hold_to_eco 0
    route_changed [take_changed $before] "slew repair of the ECO's nets, round $round"
}
check_wiring -verbose
check_placement -verbose

# TIMING
extract_plane_wires $build_dir/7_2_eco_route.spef
report_stage 7_2_eco_route
report_insertion 7_2_eco_route

set file [open $build_dir/7_2_eco_route.cells.txt w]
puts $file [dict keys $eco_insts]
close $file
set file [open $build_dir/7_2_eco_route.nets.txt w]
puts $file [dict keys $eco_nets]
close $file
save_stage 7_2_eco_route
