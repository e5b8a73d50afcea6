source [file join [file dirname [info script]] plane_common.tcl]

load_plane_stage 2_2_scan_swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD bumps on the bump grid, VSS bumps on the same grid moved half a pitch
# in x and y, so the pattern repeats every bump pitch and every tile, stacked
# at a whole number of pitches, sees the same bumps.
set bumps {}
foreach net {VDD VSS} shift [list {0.0 0.0} $vss_bump_offset] {
    set x0 [expr {[lindex $vdd_bump_origin 0] + [lindex $shift 0]}]
    set y0 [expr {[lindex $vdd_bump_origin 1] + [lindex $shift 1]}]
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            dict lappend bumps $net [list $x $y]
        }
    }
}

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the logic, M7 straps across the
# whole plane that land on the M6 pins of the tiles and on the M6 straps, and
# M8 and M9 straps under the bumps of each rail and between them. M9 straps
# are the pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
foreach net {VDD VSS} {
    set first [lindex [dict get $bumps $net] 0]
    foreach strap [concat $bump_straps [dict get $mesh_straps $net]] {
        set x [expr {fmod([lindex $first 0] + $strap - $core_left + $bump_pitch, $bump_pitch)}]
        set y [expr {fmod([lindex $first 1] + $strap - $core_bottom + $bump_pitch, $bump_pitch)}]
        add_pdn_stripe -grid core_grid -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $x
        add_pdn_stripe -grid core_grid -layer M8 -nets $net -width $m8_width -pitch $bump_pitch -offset $y
    }
}

# EDGE STRAPS
# Rows cut short by a tile or an SRAM end in its halo, where the next M5 strap
# of a rail can fall just outside the rows. The cells at such a row end then
# draw their current along up to 5 um of rail, which alone added 6 to 7 mV of
# drop at the clock trunk beside each tile and at each SRAM's clock buffer.
# Each rail gets one more M5 strap just inside every cut row end that has
# none of its own within reach.
set core_right [microns [$core xMax]]
set row_edges {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set start [microns [$box xMin]]
    set end [microns [$box xMax]]
    if {$start > $core_left + 0.01} {
        dict set row_edges [format %.3f $start] 1
    }
    if {$end < $core_right - 0.01} {
        dict set row_edges [format %.3f $end] -1
    }
}
set edge_straps {}
dict for {edge inward} $row_edges {
    set inner [expr {$edge + $inward * ($m5_width / 2 + $edge_strap_inset)}]
    foreach net {VSS VDD} shift [list 0.0 [expr {$m5_pitch / 2}]] {
        set first [expr {$core_left + $m5_offset + $shift}]
        set nearest [expr {$first + $m5_pitch * round(($inner - $first) / $m5_pitch)}]
        if {$inward * ($nearest - $inner) < 0} {
            set nearest [expr {$nearest + $inward * $m5_pitch}]
        }
        if {abs($nearest - $inner) > $edge_strap_reach} {
            lappend edge_straps [list $net $inner]
            set inner [expr {$inner + $inward * ($m5_width + $edge_strap_inset)}]
        }
    }
}
foreach strap $edge_straps {
    lassign $strap net x
    add_pdn_stripe -grid core_grid -layer M5 -nets $net -width $m5_width \
        -pitch $m5_pitch -number_of_straps 1 -offset [expr {$x - $core_left}]
}

# BAND STRAPS
# The SRAM clock buffers and the row ends east of each SRAM drew their
# current along up to 2.7 um of M1 and M2 rail to the next strap of their
# rail. In a band there, a second set of M5 straps, a quarter pitch over,
# leaves at most 2 um. The same band over the trunk west of the tiles
# crowded the spine's way into the tile column and cost it 40 ps of setup,
# and it is left out: the trunk buffers' drop did not change with it.
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set edge [microns [[$inst getBBox] xMax]]
        dict set bands $edge [expr {$edge + $sram_m5_band}]
    }
}
set band_first [expr {$core_left + $m5_offset + $m5_pitch / 4}]
dict for {start end} $bands {
    set first [expr {$band_first + $m5_pitch * ceil(($start - $band_first) / $m5_pitch)}]
    set straps [expr {int(floor(($end - $first) / $m5_pitch)) + 1}]
    if {$straps > 0} {
        add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -pitch $m5_pitch \
            -offset [expr {$first - $core_left}] -number_of_straps $straps
    }
}

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_v8

# SRAM GRID
# Each SRAM draws its current through its M4 pins. Dense M5 straps cross them,
# dense M6 straps over the SRAM gather it, and dense M7 straps take it up to
# every M8 strap that crosses the SRAM. With only the core grid's M7, half of
# the SRAM's VDD current ran up to 20 um on one or two M7 straps.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $m5_offset
add_pdn_stripe -grid sram_grid -layer M6 -width $sram_m6_width -pitch $sram_m6_pitch -offset $sram_m6_offset
add_pdn_stripe -grid sram_grid -layer M7 -width $sram_m7_width -pitch $sram_m7_pitch -offset $sram_m7_offset
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid sram_grid -layers {M7 M8} -cut_pitch $cut_pitch_v7

# TILE GRID
# The tile brings its own grid up to M6 pins; the top only drops M7 onto them.
define_pdn_grid -name tile_grid -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_v6

pdngen

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FEED POINTS
# Sign-off feeds each rail at its bumps: points on every M9 strap under the
# pad, spread over the pad's height.
set sources [open $build_dir/$power_sources_file w]
puts $sources "# Written by flow/plane_power_grid.tcl from the bump grid of the settings; not edited by hand."
puts $sources "\[power\]"
set reach [expr {$bump_pad / 2 - $m8_width}]
foreach net {VDD VSS} {
    set points {}
    foreach bump [dict get $bumps $net] {
        lassign $bump x y
        foreach strap $bump_straps {
            foreach step [list [expr {-$reach}] 0.0 $reach] {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $step}]]
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $sources

set report [open $reports_dir/power_grid.rpt w]
foreach strap $edge_straps {
    puts $report [format "%s: M5 edge strap at x %.3f" {*}$strap]
}
foreach net {VDD VSS} {
    puts $report [format "%s: %d bumps, first at (%.1f, %.1f), pitch %.1f um" $net \
        [llength [dict get $bumps $net]] {*}[lindex [dict get $bumps $net] 0] $bump_pitch]
}
close $report

save_stage 2_3_power_grid def
