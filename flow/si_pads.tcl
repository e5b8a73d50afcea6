source [file join [file dirname [info script]] eco_common.tcl]
source $::env(CHANGE_LIST)
source $::env(PAD_LIST)

set from $::env(PAD_FROM)
set stage $::env(PAD_STAGE)
load_plane_stage_at $from $repair_corners
read_plane_constraints_with_tree
index_block
set block [ord::get_db_block]
set_thread_count $route_threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1]
remove_fillers

# PADS
# Hold pins that still miss with crosstalk after the stage before, the near
# taps of the larger drivers among them, take delay cells as in the cell
# stage. A second round takes the pins whose neighbours' pads moved their
# windows.
proc pin_location {pin} {
    set inst [find_inst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set added 0
foreach {name worst} $si_pad_pins {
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
            -buffer_name ${si_cell_prefix}${stage}_pad -net_name ${si_cell_prefix}${stage}_pad]
        set db_inst [$block findInst [get_full_name $inst]]
        mark_inst $db_inst
        set load [get_pins -of_objects $inst -filter "direction == input"]
        incr added
    }
}
puts "pads: $added at [expr {[llength $si_pad_pins] / 2}] hold pins"

# PLACE AND ROUTE
legalize_eco_cells $si_max_displacement
global_route -start_incremental
set rerouted [route_eco_nets "pads" $reports_dir/$stage.drc.rpt]
check_wiring -verbose
check_placement -verbose

extract_plane_wires $build_dir/$stage.spef
report_stage $stage
report_insertion $stage
set file [open $build_dir/$stage.cells.txt w]
puts $file [dict keys $eco_insts]
close $file
set file [open $build_dir/$stage.nets.txt w]
puts $file [dict keys $eco_nets]
close $file
save_stage $stage def verilog
