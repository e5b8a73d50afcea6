source [file join [file dirname [info script]] eco_common.tcl]

# START
# Release 2.1's routed tile, as make rebuilds it, timed on its own extracted
# wires before anything changes.
set ::clock_tree_built 1
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [set libs_$corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $eco_start_dir/6_1_finish.odb
set_dont_use $layout_dont_use
read_constraints
set_wire_rc -clock -layers $clock_wire_layers
set block [ord::get_db_block]
source $eco_change_list

extract_wires $build_dir/7_1_si_netlist.start.spef
set file [open $reports_dir/si_hops.start.tsv w]
foreach name $si_hops {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "the change list names $name, which matches [llength $pin] pins"
    }
    set hold [get_property [find_timing_paths -path_delay min -to $pin -corner fast] slack]
    set setup [get_property [find_timing_paths -path_delay max -to $pin -corner slow] slack]
    puts $file [format "%s\t%.3f\t%.3f" $name $hold $setup]
}
puts $file [format "tile\t%.3f\t%.3f" [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
close $file

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# DELAY CELLS
# Each scan input gets its own net from a delay cell, whose input takes the
# scan input's place on the hop's net. The other readers of that net keep it.
set master [[ord::get_db] findMaster $si_hold_cell]
if {$master eq "NULL"} {
    error "no master $si_hold_cell"
}
set hops {}
set index 0
foreach name $si_hops {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set register [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SI" || ![[$register getMaster] isSequential]} {
        error "$name is not the scan input of a register"
    }
    set hop_net [$iterm getNet]
    if {$hop_net eq "NULL" || [register_behind $hop_net] eq ""} {
        error "$name is not fed by a register"
    }
    set cell [odb::dbInst_create $block $master $eco_cell_prefix$index]
    set cell_net [new_net ${eco_cell_prefix}${index}_Y]
    $iterm disconnect
    [$cell findITerm A] connect $hop_net
    [$cell findITerm Y] connect $cell_net
    $iterm connect $cell_net
    mark_inst $cell
    lappend hops [list $cell $register $iterm]
    incr index
}

# FILL
# Fill is no start cell, so all of it comes out while the new cells are
# legalized, and the finish puts it back around them.
remove_fillers

# PLACES
# A delay cell abuts its register in the same row, on the side nearer the
# scan input where that gap is free. Legalization then only checks it, or
# moves it to the nearest free sites where neither side is free.
proc free_at {x y width height} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
            return 0
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    expr {$x >= [$core xMin] && $x + $width <= [$core xMax]}
}

foreach hop $hops {
    lassign $hop cell register iterm
    set box [$register getBBox]
    set width [$master getWidth]
    set pin_x [[$iterm getBBox] xCenter]
    set sides [list [expr {[$box xMin] - $width}] [$box xMax]]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set sides [lreverse $sides]
    }
    set place [$box xMin]
    foreach x $sides {
        if {[free_at $x [$box yMin] $width [$master getHeight]]} {
            set place $x
            break
        }
    }
    $cell setOrient [$register getOrient]
    $cell setLocation $place [$box yMin]
    $cell setPlacementStatus PLACED
}

# LEGALIZATION
legalize_eco_cells $eco_max_displacement
check_placement -verbose

# Legalization must leave every start cell where it was.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_insts $name]} {
        continue
    }
    if {![dict exists $start_places $name]} {
        error "$name is not a start cell"
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        error "start cell $name moved or changed in legalization"
    }
}

# REPORT
set report [open $reports_dir/7_1_si_netlist.rpt w]
foreach hop $hops {
    lassign $hop cell register iterm
    set cell_box [$cell getBBox]
    set box [$register getBBox]
    set gap [expr {max([$cell_box xMin] - [$box xMax], [$box xMin] - [$cell_box xMax], 0)}]
    puts $report [format "%s %s at (%.3f, %.3f) um, %.3f um from %s, row offset %.3f um" \
        [$cell getName] [$master getName] [microns [$cell_box xMin]] [microns [$cell_box yMin]] \
        [microns $gap] [plain_name [$register getName]] [microns [expr {[$cell_box yMin] - [$box yMin]}]]]
}
puts $report "cells added [dict size $eco_insts], nets made or reconnected [dict size $eco_nets]"
close $report
puts [exec cat $reports_dir/7_1_si_netlist.rpt]

set file [open $build_dir/7_1_si_netlist.cells.txt w]
puts $file [dict keys $eco_insts]
close $file
set file [open $build_dir/7_1_si_netlist.nets.txt w]
puts $file [dict keys $eco_nets]
close $file
save_stage 7_1_si_netlist
