source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# AREA AFTER THE SCAN SWAP
proc swapped_area {inst} {
    set master [$inst getMaster]
    if {[scan_twin $master] ne "NULL"} {
        set master [scan_twin $master]
    }
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cell_area 0.0
set swapped_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set swapped_area [expr {$swapped_area + [swapped_area $inst]}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
    }
}

# OUTLINE
# For each pitch the channel between stacked tiles is free from channel_min to
# channel_max in steps of channel_step, and the height is the pitch less the
# channel. Of all these outlines, the one nearest the target aspect ratio wins.
# The plane's track grid may widen a channel by channel_snap, so the widest
# channel taken leaves that much below channel_max.
set choices {}
foreach pitch $pitch_choices {
    set steps [expr {int(floor(($channel_max - $channel_snap - $channel_min) / $channel_step + 1e-9))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set channel [expr {$channel_min + $step * $channel_step}]
        set height [expr {$pitch - $channel}]
        set rows [expr {int(floor(($height - 2 * $core_margin) / $row_height))}]
        set core_height [expr {$rows * $row_height}]
        set core_width [expr {$swapped_area / ($target_utilization / 100.0) / $core_height}]
        set sites [expr {int(ceil($core_width / $site_width))}]
        set core_width [expr {$sites * $site_width}]
        set width [expr {$core_width + 2 * $core_margin}]
        set aspect [expr {$height / $width}]
        lappend choices [list [expr {abs($aspect - $target_aspect)}] $pitch $height $width $core_width $core_height $aspect $channel]
    }
}
if {$choices eq {}} {
    error "no tile height fits a pitch of $pitch_choices with a channel of $channel_min to $channel_max um"
}
lassign [lindex [lsort -real -index 0 $choices] 0] miss pitch height width core_width core_height aspect channel

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "cells %d, flops %d" [llength [$block getInsts]] $flops]
puts $report [format "area after synthesis %.1f um2, after the swap %.1f um2" $cell_area $swapped_area]
foreach pitch_choice $pitch_choices {
    set best [lindex [lsort -real -index 0 [lsearch -all -inline -real -index 1 $choices $pitch_choice]] 0]
    puts $report [format "pitch %.0f: nearest outline %.3f x %.3f um, aspect %.2f, channel %.1f um" \
        [lindex $best 1] [lindex $best 3] [lindex $best 2] [lindex $best 6] [lindex $best 7]]
}
puts $report [format "chosen pitch %.0f um, channel %.1f um, outline %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
    $pitch $channel $width $height $core_width $core_height $aspect]
close $report

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_script
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PIN WINDOWS
# Pins keep clear of the M6 straps that the grid will put on both edges.
# The grid's offset places the centre of the first strap of each pair.
set strap_span [expr {2 * $m6_width + $m6_spacing}]
set excludes {}
for {set y [expr {$core_margin + $m6_offset - $m6_width / 2}]} {$y < $height} {set y [expr {$y + $m6_pitch}]} {
    set low [format %.3f [expr {max(0.0, $y - $pin_strap_clearance)}]]
    set high [format %.3f [expr {min($height, $y + $strap_span + $pin_strap_clearance)}]]
    lappend excludes -exclude left:$low-$high -exclude right:$low-$high
}

# SPINE PINS
# Each spine input gets its own stretch of the west edge, input 0 at the
# bottom, in the order of the ingress rows at the top. Input i holds bits
# [w*i+w-1:w*i] of every spine bus of width w.
set inputs [llength [get_ports [lindex $spine_ports 0]*]]
set window [expr {$height / $inputs}]
for {set input 0} {$input < $inputs} {incr input} {
    set names {}
    foreach bus $spine_ports {
        set bits [expr {[llength [get_ports $bus*]] / $inputs}]
        for {set bit 0} {$bit < $bits} {incr bit} {
            lappend names $bus\[[expr {$input * $bits + $bit}]\]
        }
    }
    set low [format %.3f [expr {$input * $window}]]
    set high [format %.3f [expr {($input + 1) * $window}]]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
}

# OTHER PINS
# The clock enters at mid-height, where the top's trunk taps it.
place_pin -pin_name $clock_port -layer [lindex $west_pin_layers 0] \
    -location [list 0 [expr {$height / 2}]] -force_to_die_boundary
set others {}
foreach pattern $west_ports {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        regsub {\[.*$} $name {} bus
        if {$name ne $clock_port && $bus ni $spine_ports} {
            lappend others $name
        }
    }
}
set_io_pin_constraint -pin_names $others -region left:*
set east {}
foreach pattern $east_ports {
    foreach port [get_ports $pattern] {
        lappend east [get_full_name $port]
    }
}
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $west_pin_layers -ver_layers M5 {*}$excludes

# PLACEMENT BANDS
# Spine capture registers go into a band along the west edge and the output
# registers into one along the east edge. Both are found by their ports, and
# each band is as wide as its registers need at the band utilization.
proc make_band {name cells x_low x_high} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x_low] [$core yMin] [dbu $x_high] [$core yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
}

# A band is at least two of its widest cells wide, so that the end caps
# leave every row room for one.
proc band_width {cells} {
    global core_height band_utilization site_width row_height
    set area 0.0
    set widest 0.0
    foreach inst $cells {
        set area [expr {$area + [swapped_area $inst]}]
        set widest [expr {max($widest, [swapped_area $inst] / $row_height)}]
    }
    set width [expr {max($area / ($band_utilization / 100.0) / $core_height, 2 * $widest)}]
    expr {ceil($width / $site_width) * $site_width}
}

set capture {}
set output {}
foreach bterm [$block getBTerms] {
    regsub {\[.*$} [$bterm getName] {} bus
    if {$bus in $spine_ports} {
        lappend capture {*}[registers_after [$bterm getNet]]
    } elseif {$bus in $east_ports} {
        lappend output [register_behind [$bterm getNet]]
    }
}
set capture [lsort -unique $capture]
set output [lsort -unique [lsearch -all -inline -not -exact $output ""]]
set capture_width [band_width $capture]
set output_width [band_width $output]
make_band capture_band $capture $core_margin [expr {$core_margin + $capture_width}]
make_band output_band $output [expr {$core_right - $output_width}] $core_right

set report [open $reports_dir/floorplan.rpt a]
puts $report [format "capture band %.2f um wide, %d registers; output band %.2f um wide, %d registers" \
    $capture_width [llength $capture] $output_width [llength $output]]
close $report

save_stage 2_1_floorplan def
