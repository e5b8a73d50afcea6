set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source $::env(SETTINGS)
proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $tile_lef
read_def $build_dir/$stage.def

# VIEW
# As the plane's own picture, with the nets that the ECO routed again in blue
# and the cells that it made or resized in red over the standard cells.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}
foreach control {Misc/Regions Misc/Scale\ bar} {
    lappend options -display_option [list $control true]
}
set block [ord::get_db_block]
set new_cells {}
foreach stage_cells {8_2_si_cells 8_3_si_pads 8_4_si_pads} {
    foreach name [exec cat $build_dir/$stage_cells.cells.txt] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend new_cells $inst
        }
    }
}
set rerouted [dict create]
foreach stage_nets {8_1_si_wires 8_2_si_cells 8_3_si_pads 8_4_si_pads} {
    foreach name [exec cat $build_dir/$stage_nets.nets.txt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            dict set rerouted $name $net
        }
    }
}
set image $build_dir/$stage.png
if {[info exists ::env(IMAGE)]} {
    set image [file normalize $::env(IMAGE)]
    set picture_resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $picture_resolution {*}$options $image

# MARKS
# The viewer highlights nothing without its window, so each new cell is
# drawn onto the picture as a red box. The picture has the die in its
# middle, with an equal border all round.
set file [open $image rb]
binary scan [string range [read $file 24] 16 23] II width height
close $file
set die [$block getDieArea]
set border_x [expr {($width - [microns [$die dx]] / $picture_resolution) / 2.0}]
set border_y [expr {($height - [microns [$die dy]] / $picture_resolution) / 2.0}]
proc picture_box {x_min y_min x_max y_max} {
    global border_x border_y picture_resolution die
    format "rectangle %.0f,%.0f %.0f,%.0f " \
        [expr {$border_x + [microns $x_min] / $picture_resolution - 1}] \
        [expr {$border_y + ([microns [$die yMax]] - [microns $y_max]) / $picture_resolution - 1}] \
        [expr {$border_x + [microns $x_max] / $picture_resolution + 1}] \
        [expr {$border_y + ([microns [$die yMax]] - [microns $y_min]) / $picture_resolution + 1}]
}
# Each convert call takes a share of the boxes, within the length of a
# command line.
proc draw_boxes {boxes colour} {
    global image
    set chunk {}
    set draws {}
    foreach box $boxes {
        append chunk [picture_box {*}$box]
        if {[string length $chunk] > 20000} {
            lappend draws -draw $chunk
            set chunk {}
        }
        if {[llength $draws] >= 40} {
            exec convert $image -fill $colour -stroke $colour {*}$draws $image
            set draws {}
        }
    }
    if {$chunk ne ""} {
        lappend draws -draw $chunk
    }
    if {[llength $draws]} {
        exec convert $image -fill $colour -stroke $colour {*}$draws $image
    }
}

set wires {}
dict for {name net} $rerouted {
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
draw_boxes $wires blue
set cells {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
draw_boxes $cells red
puts "nets marked: [dict size $rerouted], cells marked: [llength $new_cells]"
