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
# As the plane's own picture, with the cells that the ECO made and the
# repairs of its nets marked over the standard cells.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}
foreach control {Misc/Regions Misc/Scale\ bar} {
    lappend options -display_option [list $control true]
}
set block [ord::get_db_block]
set new_cells {}
foreach name [exec cat $build_dir/7_2_eco_route.cells.txt] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend new_cells $inst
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
set draws {}
set chunk {}
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {$border_x + [microns [$box xMin]] / $picture_resolution - 1}]
    set x1 [expr {$border_x + [microns [$box xMax]] / $picture_resolution + 1}]
    set y0 [expr {$border_y + ([microns [$die yMax]] - [microns [$box yMax]]) / $picture_resolution - 1}]
    set y1 [expr {$border_y + ([microns [$die yMax]] - [microns [$box yMin]]) / $picture_resolution + 1}]
    append chunk [format "rectangle %.0f,%.0f %.0f,%.0f " $x0 $y0 $x1 $y1]
    if {[string length $chunk] > 20000} {
        lappend draws -draw $chunk
        set chunk {}
    }
}
if {$chunk ne ""} {
    lappend draws -draw $chunk
}
exec convert $image -fill red -stroke red {*}$draws $image
puts "cells marked: [llength $new_cells]"
