source [file join [file dirname [info script]] eco_common.tcl]
source $::env(CHANGE_LIST)

load_plane_stage_at 8_1_si_wires $repair_corners
read_plane_constraints_with_tree
index_block
set block [ord::get_db_block]
set_thread_count $route_threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1]
remove_fillers

# LARGER DRIVERS
# Each listed driver of a spine stage takes the next size up, with its own
# threshold voltage, where the kit has one.
set resized 0
foreach name $si_resize {
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:INV|BUF)x[0-9a-z]+)(_ASAP7_75t_\w+)$} $master -> kind vt]} {
        error "listed driver $name is a $master"
    }
    if {![dict exists $si_larger_cells $kind]} {
        puts "listed driver $name ($master) has no larger size here and keeps its own"
        continue
    }
    replace_cell [get_cells [plain_name $name]] [dict get $si_larger_cells $kind]$vt
    mark_inst $inst
    incr resized
}
puts "larger drivers: $resized of [llength $si_resize] listed"

# DELAY CELLS
# A hold pin takes its delay cells beside it: at a register or SRAM pin, or
# at the top's side of a tile pin, so that no other load of the net waits.
proc pin_location {pin} {
    set inst [find_inst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set added 0
foreach {name worst} $si_hold_pins {
    set pin [get_pins $name]
    set cells {}
    dict for {limit masters} $si_hold_steps {
        if {-$worst + 3.0 <= $limit} {
            set cells $masters
            break
        }
    }
    set location [pin_location $pin]
    set load $pin
    foreach cell $cells {
        set inst [insert_buffer -buffer_cell $cell$si_hold_vt -load_pins [list $load] -location $location \
            -buffer_name ${si_cell_prefix}hold -net_name ${si_cell_prefix}hold]
        set db_inst [$block findInst [get_full_name $inst]]
        mark_inst $db_inst
        set load [get_pins -of_objects $inst -filter "direction == input"]
        incr added
    }
}
puts "delay cells: $added at [expr {[llength $si_hold_pins] / 2}] hold pins"

# PLACE AND ROUTE
legalize_eco_cells $si_max_displacement
global_route -start_incremental
set rerouted [route_eco_nets "larger drivers and delay cells" $reports_dir/8_2_si_cells.drc.rpt]
check_wiring -verbose
check_placement -verbose

extract_plane_wires $build_dir/8_2_si_cells.spef
report_stage 8_2_si_cells
report_insertion 8_2_si_cells
set file [open $build_dir/8_2_si_cells.cells.txt w]
puts $file [dict keys $eco_insts]
close $file
set file [open $build_dir/8_2_si_cells.nets.txt w]
puts $file [dict keys $eco_nets]
close $file
save_stage 8_2_si_cells def verilog
