# Facts of the crosstalk ECO's start for its change list: each spine and credit
# net with its driver and its tile taps, and the top's nets that run on M7 over
# a tile.
source [file join [file dirname [info script]] eco_common.tcl]
source checks/net_classes.tcl

read_plane_libs
read_db $::env(START_DB)
set block [ord::get_db_block]
set tiles [get_cells -filter "ref_name == $tile_master" *]
classify_nets $tiles

# TILE ROWS
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_row_pattern [$inst getName] -> row]} {
        dict set tile_rows [$inst getName] $row
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pitch [dbu $si_tile_pitch]

# NETS
set out [open $::env(NETS) w]
puts $out [join {net class driver master driver_row taps} \t]
foreach net [$block getNets] {
    set name [$net getName]
    set class [net_class [get_nets -quiet [plain_name $name]]]
    if {$class ni {spine credit}} {
        continue
    }
    set driver ""
    set master ""
    set driver_row ""
    set taps {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [plain_name [$inst getName]]
            set master [[$inst getMaster] getName]
            set driver_row [expr {[lindex [$inst getLocation] 1] / $pitch}]
        } elseif {[dict exists $tile_rows [$inst getName]]} {
            lappend taps [dict get $tile_rows [$inst getName]]
        }
    }
    puts $out [join [list [plain_name $name] $class $driver $master $driver_row [join [lsort -integer -unique $taps] ,]] \t]
}
close $out

# M7 OVER THE TILES
# Wire shapes on M7 that overlap a tile's outline.
set out [open $::env(OVER_TILES) w]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set found 0
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
            continue
        }
        foreach tile $tile_boxes {
            lassign $tile x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {$found} {
        puts $out [join [list [plain_name [$net getName]] [net_class [get_nets -quiet [plain_name [$net getName]]]]] \t]
    }
}
close $out
