source [file join [file dirname [info script]] plane_common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef $tile_lef]] {
    read_lef $lef
}
read_plane_libs
read_verilog $build_dir/1_synth.v
link_design $design
read_plane_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# TILE PITCH
# The pitch is the one of the bump grid's choices that leaves a channel of
# channel_min to channel_max above the tile; the channel is what is left.
set tile_view [interp create]
$tile_view eval [list source $tile_settings]
set channel_min [$tile_view eval {set channel_min}]
set channel_max [$tile_view eval {set channel_max}]
set pitch_choices [$tile_view eval {set pitch_choices}]
interp delete $tile_view
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set pitch 0.0
foreach choice $pitch_choices {
    set gap [expr {$choice - $tile_height}]
    if {$gap >= $channel_min - 1e-6 && $gap <= $channel_max + 1e-6} {
        set pitch $choice
        break
    }
}
if {$pitch == 0.0} {
    error [format "tile %.3f um tall leaves no channel of %.1f to %.1f um in a pitch of %s" \
        $tile_height $channel_min $channel_max $pitch_choices]
}
set tile_channel [expr {$pitch - $tile_height}]

# DIE
# Eight pitches tall. The width is the sum of the strips, rounded up to whole
# bump pitches, and the spine channel takes what the rounding adds.
set die_height [expr {$tile_count * $pitch}]
set strips [expr {$ingress_width + $channel_min_width + $tile_width + $east_width}]
set die_width [expr {$die_step * ceil($strips / $die_step)}]
set channel_width [expr {$die_width - $ingress_width - $tile_width - $east_width}]
set column_x [expr {$ingress_width + $channel_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# TILES
# One column, all R0, tile t in row t from the bottom, centred in its pitch.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_row_pattern [$inst getName] -> row]} {
        dict set tiles $row $inst
    }
}
if {[dict size $tiles] != $tile_count} {
    error "found [dict size $tiles] tiles, not $tile_count"
}
dict for {row inst} $tiles {
    place_macro -macro_name [$inst getName] -orientation R0 \
        -location [list $column_x [expr {$row * $pitch + $tile_channel / 2}]]
    $inst setPlacementStatus FIRM
}

# SRAMS
# Each SRAM sits at the west end of its row, halfway up, turned so that its
# pins face east towards the ingress logic, the scheduler and the channel.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_row_pattern [$inst getName] -> row]} {
        dict set srams $row $inst
    }
}
if {[dict size $srams] != $tile_count} {
    error "found [dict size $srams] SRAMs, not $tile_count"
}
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
dict for {row inst} $srams {
    place_macro -macro_name [$inst getName] -orientation $sram_orientation \
        -location [list $sram_west_gap [expr {$row * $pitch + ($pitch - $sram_height) / 2}]]
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop half a channel short of every macro, so none survives between
# two tiles. A short row piece beside a macro can come out of tapcell with
# no tap, so every piece still without one gets a tap at its west end.
set row_halo [expr {$tile_channel / 2}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo
set tap [$db findMaster $tap_cell]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped && [$box dx] >= [$tap getWidth]} {
        set inst [odb::dbInst_create $block $tap [format "short_row_tap_%d" $added_taps]]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        incr added_taps
    }
}

# BLOCKAGES
# No logic over the tile column. In front of each SRAM's pins the density is
# held down, so that the hold buffers of the next round find room there; the
# band starts behind the endcaps, which no blockage may cover.
create_blockage -region [list [expr {$column_x - $row_halo}] $core_bottom \
    [expr {$column_x + $tile_width + $row_halo}] $core_top]
dict for {row inst} $srams {
    set box [$inst getBBox]
    set sites [expr {ceil(([microns [$box xMax]] + $row_halo - $core_left) / $site_width)}]
    set x_low [expr {$core_left + $sites * $site_width + [microns [$tap getWidth]]}]
    set band [list $x_low [microns [$box yMin]] [expr {$x_low + $sram_hold_band}] [microns [$box yMax]]]
    create_blockage -region $band -max_density $sram_hold_density
}

# REGIONS
# The counters and holding registers of input i and of output i go into the
# ingress strip below SRAM i, beside the ingress unit whose events they
# count, so that every event wire stays within its row. The APB block takes
# the ingress strip above the top SRAM, under its pins. The placer keeps all
# other cells out of these boxes.
proc make_region {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    return [llength $cells]
}

set apb_cells {}
set counter_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $apb_register_pattern $name]} {
        lappend apb_cells $inst
    } elseif {[regexp $counter_register_pattern $name -> counter bit]} {
        dict lappend counter_cells [expr {$bit / $counter_width}] $inst
    }
}
set top_sram [[dict get $srams [expr {$tile_count - 1}]] getBBox]
set apb_box [list $core_left [expr {[microns [$top_sram yMax]] + $row_halo}] $ingress_width $core_top]
set apb_count [make_region apb_block $apb_box $apb_cells]
set counter_boxes {}
dict for {row cells} $counter_cells {
    set y_low [expr {max($row * $pitch + $row_halo, $core_bottom)}]
    set y_high [expr {[microns [[[dict get $srams $row] getBBox] yMin]] - $row_halo}]
    set box [list $core_left $y_low $ingress_width $y_high]
    make_region counters_$row $box $cells
    lappend counter_boxes [list $row [llength $cells] $box]
}

# PINS
# rx_* and rx_credit of input i on the west edge in row i, tx_* of output t
# on the east edge beside tile t, APB on the north edge above its block,
# scan on the south edge, and clk at mid-height of the west edge.
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
set clock_y [expr {$die_height / 2}]
proc bus_bits {names row} {
    global tile_count
    set bits {}
    foreach name $names {
        set ports [get_ports -quiet $name\[*\]]
        if {![llength $ports]} {
            lappend bits $name
            continue
        }
        set width [expr {[llength $ports] / $tile_count}]
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits $name\[[expr {$row * $width + $bit}]\]
        }
    }
    return $bits
}
for {set row 0} {$row < $tile_count} {incr row} {
    set low [expr {$row * $pitch + $pin_edge_gap}]
    set high [expr {($row + 1) * $pitch - $pin_edge_gap}]
    set_io_pin_constraint -pin_names [bus_bits $row_ports $row] -region left:$low-$high
    set tile_box [[dict get $tiles $row] getBBox]
    set_io_pin_constraint -pin_names [bus_bits $tile_row_ports $row] \
        -region right:[microns [$tile_box yMin]]-[microns [$tile_box yMax]]
}
set_io_pin_constraint -pin_names [get_ports rst_n] \
    -region left:[expr {$clock_y - $pitch / 2 + $pin_edge_gap}]-[expr {$clock_y + $pitch / 2 - $pin_edge_gap}]
set apb_pins {}
foreach name $apb_ports {
    lappend apb_pins {*}[lmap port [get_ports $name*] {get_full_name $port}]
}
set_io_pin_constraint -pin_names $apb_pins -region top:[lindex $apb_box 0]-[lindex $apb_box 2]
set scan_pins {}
foreach name $scan_ports {
    lappend scan_pins {*}[lmap port [get_ports $name*] {get_full_name $port}]
}
set_io_pin_constraint -pin_names $scan_pins -region bottom:$core_left-[expr {$column_x - $row_halo}]
place_pins -hor_layers $west_pin_layers -ver_layers $north_pin_layers \
    -exclude left:[expr {$clock_y - 1}]-[expr {$clock_y + 1}]

# REPORT
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "tile %.3f x %.3f um, channel %.3f um, pitch %.1f um" $tile_width $tile_height $tile_channel $pitch]
puts $report [format "die %.1f x %.1f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "strips west to east: ingress %.2f, channel %.2f (at least %.2f), tiles %.3f, east %.2f um" \
    $ingress_width $channel_width $channel_min_width $tile_width $east_width]
dict for {row inst} $tiles {
    set box [$inst getBBox]
    puts $report [format "tile %d: %s at (%.3f, %.3f) %s" $row [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
dict for {row inst} $srams {
    set box [$inst getBBox]
    puts $report [format "sram %d: %s at (%.3f, %.3f) %s" $row [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
puts $report [format "taps added in short rows: %d" $added_taps]
puts $report [format "APB block: %d cells in %s" $apb_count $apb_box]
foreach entry [lsort -integer -index 0 $counter_boxes] {
    puts $report [format "counters of row %d: %d registers in %s" {*}$entry]
}
close $report

save_stage 2_1_floorplan def
