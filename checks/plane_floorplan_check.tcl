set design $::env(DESIGN)
source $::env(SETTINGS)
set report_file $::env(REPORT)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef $tile_lef]] {
    read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set results {}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc verdict {name ok detail} {
    lappend ::results [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

set tile_view [interp create]
$tile_view eval [list source $tile_settings]
set channel_min [$tile_view eval {set channel_min}]
set channel_max [$tile_view eval {set channel_max}]
set pitch_choices [$tile_view eval {set pitch_choices}]
interp delete $tile_view
set tolerance 0.2                   ;# track snapping of the macros
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# OUTLINE
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
# The pitch is the one of the bump grid's choices that leaves a channel of
# channel_min to channel_max above the tile.
set pitch 0.0
foreach choice $pitch_choices {
    set gap [expr {$choice - [microns [$tile getHeight]]}]
    if {$gap >= $channel_min - 1e-6 && $gap <= $channel_max + 1e-6} {
        set pitch $choice
        break
    }
}
set tile_channel [expr {$pitch - [microns [$tile getHeight]]}]
verdict outline [expr {[near $die_height [expr {$tile_count * $pitch}] 0.001]
    && [near [expr {fmod($die_width, $die_step)}] 0.0 0.001]}] \
    [format "die %.3f x %.3f um, pitch %.3f um" $die_width $die_height $pitch]

# TILES
set tiles {}
set faults {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile && [regexp $tile_row_pattern [$inst getName] -> row]} {
        dict set tiles $row $inst
    }
}
set column_x ""
dict for {row inst} $tiles {
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    if {$column_x eq ""} {
        set column_x $x
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "tile $row is [$inst getOrient]"
    }
    if {![near $x $column_x 0.001]} {
        lappend faults "tile $row is out of the column at x $x"
    }
    if {![near $y [expr {$row * $pitch + $tile_channel / 2}] $tolerance]} {
        lappend faults "tile $row is at y $y, off its pitch"
    }
    if {[dict exists $tiles [expr {$row + 1}]]} {
        set gap [expr {[microns [[[dict get $tiles [expr {$row + 1}]] getBBox] yMin]] - [microns [$box yMax]]}]
        if {$gap > $channel_max || $gap < 0} {
            lappend faults [format "channel above tile %d is %.3f um" $row $gap]
        }
    }
}
if {[dict size $tiles] != $tile_count} {
    lappend faults "[dict size $tiles] tiles, not $tile_count"
}
verdict tiles [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "$tile_count tiles, R0, one column at x $column_x"}]

# SRAMS
set sram [$db findMaster $sram_master]
set srams {}
set faults {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram && [regexp $sram_row_pattern [$inst getName] -> row]} {
        dict set srams $row $inst
    }
}
dict for {row inst} $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $sram_orientation} {
        lappend faults "SRAM $row is [$inst getOrient]"
    }
    if {[microns [$box yMin]] < $row * $pitch || [microns [$box yMax]] > ($row + 1) * $pitch} {
        lappend faults "SRAM $row is outside row $row"
    }
    if {[microns [$box xMax]] > $ingress_width} {
        lappend faults "SRAM $row is outside the ingress strip"
    }
}
if {[dict size $srams] != $tile_count} {
    lappend faults "[dict size $srams] SRAMs, not $tile_count"
}
verdict srams [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "$tile_count SRAMs, $sram_orientation, one in each row"}]

# PINS
# Each port is on its edge, and the ports of a row within that row.
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return {}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_edge {box} {
    global die_width die_height
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0.001} { return west }
    if {$x1 >= $die_width - 0.001} { return east }
    if {$y0 <= 0.001} { return south }
    if {$y1 >= $die_height - 0.001} { return north }
    return inside
}

set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^([a-z_]+)\[\d+\]$} [$bterm getName] -> base]} {
        dict incr bits $base
    }
}
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $name]
    if {![llength $box]} {
        lappend faults "$name has no pin"
        continue
    }
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set x [expr {($x0 + $x1) / 2}]
    set edge [pin_edge $box]
    regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit
    set want ""
    set low ""
    set row [expr {$bit eq "" || ![dict exists $bits $base] ? 0 : $bit / max(1, [dict get $bits $base] / $tile_count)}]
    if {$base in $row_ports} {
        lassign [list west [expr {$row * $pitch}] [expr {($row + 1) * $pitch}]] want low high
    } elseif {$base in $tile_row_ports} {
        if {[dict exists $tiles $row]} {
            set tile_box [[dict get $tiles $row] getBBox]
            lassign [list east [microns [$tile_box yMin]] [microns [$tile_box yMax]]] want low high
        }
    } elseif {$base in $apb_ports} {
        lassign [list north 0 $ingress_width] want low high
    } elseif {$base in $scan_ports} {
        set want south
    } elseif {$base eq "clk"} {
        lassign [list west [expr {$die_height / 2 - 1}] [expr {$die_height / 2 + 1}]] want low high
    } elseif {$base eq "rst_n"} {
        set want west
    }
    incr checked
    if {$want eq ""} {
        lappend faults "$name has no side in the settings"
    } elseif {$edge ne $want} {
        lappend faults "$name is on the $edge edge, not $want"
    } elseif {$low ne ""} {
        set along [expr {$want in {west east} ? $y : $x}]
        if {$along < $low || $along > $high} {
            lappend faults [format "%s at %.3f is outside %.3f to %.3f" $name $along $low $high]
        }
    }
}
verdict pins [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] misplaced, such as [lindex $faults 0]" : "$checked ports on their edges and rows"}]

# KEEP-OUTS
# No cell over the tile column or within half a channel of an SRAM, and the
# band in front of each SRAM's pins no denser than its limit.
set row_halo [expr {$tile_channel / 2}]
set column_low [expr {$column_x eq "" ? 0 : $column_x - $row_halo}]
set column_high [expr {$column_x eq "" ? 0 : $column_x + $tile_width + $row_halo}]
set faults {}
set cells {}
set taps {}
# Filler and decaps are skipped, so that a routed DEF is judged on the same
# cells as a placed one.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        dict lappend taps [lindex $entry 1] [expr {([lindex $entry 0] + [lindex $entry 2]) / 2}]
        continue
    }
    lappend cells [list $inst {*}$entry]
}
foreach cell $cells {
    lassign $cell inst x0 y0 x1 y1
    if {$x1 > $column_low && $x0 < $column_high} {
        lappend faults "[$inst getName] over the tile column"
    }
    dict for {row sram_inst} $srams {
        set box [$sram_inst getBBox]
        if {$x1 > [microns [$box xMin]] - $row_halo && $x0 < [microns [$box xMax]] + $row_halo
            && $y1 > [microns [$box yMin]] - $row_halo && $y0 < [microns [$box yMax]] + $row_halo} {
            lappend faults "[$inst getName] within the halo of SRAM $row"
        }
    }
}
set densest 0.0
dict for {row sram_inst} $srams {
    set box [$sram_inst getBBox]
    set bx0 [expr {[microns [$box xMax]] + $row_halo}]
    set bx1 [expr {$bx0 + $sram_hold_band}]
    set by0 [microns [$box yMin]]
    set by1 [microns [$box yMax]]
    set area 0.0
    foreach cell $cells {
        lassign $cell inst x0 y0 x1 y1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    set density [expr {100.0 * $area / (($bx1 - $bx0) * ($by1 - $by0))}]
    set densest [expr {max($densest, $density)}]
    if {$density > $sram_hold_density} {
        lappend faults [format "hold band of SRAM %d is %.1f%% full" $row $density]
    }
}
verdict keep_outs [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" \
    : [format "tile column and SRAM halos clear, hold bands at most %.1f%% full" $densest]}]

# TAPS
# Every cell has a tap in its own row within the kit's reach of its far end.
set faults {}
dict for {y xs} $taps {
    dict set taps $y [lsort -real $xs]
}
foreach cell $cells {
    lassign $cell inst x0 y0 x1 y1
    set reach 1e9
    if {[dict exists $taps $y0]} {
        foreach x [dict get $taps $y0] {
            set reach [expr {min($reach, max(abs($x - $x0), abs($x - $x1)))}]
        }
    }
    if {$reach > $tap_reach} {
        lappend faults [format "%s %.1f um from a tap" [$inst getName] $reach]
    }
}
verdict taps [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] cells too far, such as [lindex $faults 0]" : "[llength $cells] cells within $tap_reach um of a tap"}]

# COUNTERS
# The counters and holding registers of input i lie in row i.
set faults {}
set counted 0
foreach cell $cells {
    set inst [lindex $cell 0]
    if {[regexp $counter_register_pattern [$inst getName] -> counter bit]} {
        set row [expr {$bit / $counter_width}]
        set y [expr {([lindex $cell 2] + [lindex $cell 4]) / 2}]
        if {$y < $row * $pitch || $y > ($row + 1) * $pitch || [lindex $cell 3] > $ingress_width} {
            lappend faults "[$inst getName] outside row $row of the ingress strip"
        }
        incr counted
    }
}
verdict counters [expr {$counted > 0 && ![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] out of their rows, such as [lindex $faults 0]" : "$counted registers in their rows"}]

# SCAN CHAINS
# Each scan output is walked back through its flops to its head: tile t's
# scan_out pin for the tile chains, the last scan input for the pclk chain.
proc driver_through_repeaters {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[$net getBTermCount]} {
                return [lindex [$net getBTerms] 0]
            }
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : ""}}] ""]
        if {[$master isSequential] || [$master isBlock] || [llength $inputs] != 1} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set faults {}
set on_chains {}
set tile_chains [expr {$tile_count * $scan_chains_per_tile}]
for {set chain 0} {$chain <= $tile_chains} {incr chain} {
    set port [$block findBTerm $scan_out_port\[$chain\]]
    if {$port eq "NULL"} {
        lappend faults "no port $scan_out_port\[$chain\]"
        continue
    }
    set length 0
    set point [driver_through_repeaters [$port getNet]]
    while {$point ne "" && [$point getTypeName] eq "dbITerm" && [[$point getMTerm] getName] eq "QN"
           && [[$point getInst] findITerm SI] ne "NULL"} {
        set flop [$point getInst]
        if {[dict exists $on_chains [$flop getName]]} {
            lappend faults "[$flop getName] is on two chains"
            break
        }
        dict set on_chains [$flop getName] $chain
        incr length
        set point [driver_through_repeaters [[$flop findITerm SI] getNet]]
    }
    if {$chain < $tile_chains} {
        set tile_inst [expr {[dict exists $tiles [expr {$chain / $scan_chains_per_tile}]] ? [dict get $tiles [expr {$chain / $scan_chains_per_tile}]] : "NULL"}]
        set ok [expr {$point ne "" && [$point getTypeName] eq "dbITerm" && [$point getInst] eq $tile_inst
            && [[$point getMTerm] getName] eq "$scan_out_port\[[expr {$chain % $scan_chains_per_tile}]\]"}]
    } else {
        set ok [expr {$point ne "" && [$point getTypeName] eq "dbBTerm" && [$point getName] eq "$scan_in_port\[$chain\]"}]
    }
    if {!$ok || $length == 0} {
        lappend faults "chain $chain does not start at its head ($length flops found)"
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chains [$inst getName]]} {
        set excluded 0
        foreach pattern $scan_exclude_cells {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            incr loose
        }
    }
}
if {$loose} {
    lappend faults "$loose scan flops on no chain"
}
verdict chains [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "[expr {$tile_chains + 1}] chains hold [dict size $on_chains] flops"}]

# GRID
# An M9 strap of the right net lies under the centre of every bump.
set faults {}
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend faults "no net $net_name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [microns [$wire xMin]] [microns [$wire xMax]] [microns [$wire yMin]] [microns [$wire yMax]]]
            }
        }
    }
}
set bumps 0
foreach net_name {VDD VSS} shift [list {0.0 0.0} $vss_bump_offset] {
    set x0 [expr {[lindex $vdd_bump_origin 0] + [lindex $shift 0]}]
    set y0 [expr {[lindex $vdd_bump_origin 1] + [lindex $shift 1]}]
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            set under 0
            if {[dict exists $straps $net_name]} {
                foreach strap [dict get $straps $net_name] {
                    lassign $strap sx0 sx1 sy0 sy1
                    if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
                        set under 1
                        break
                    }
                }
            }
            if {!$under} {
                lappend faults "no $net_name strap under the bump at ($x, $y)"
            }
            incr bumps
        }
    }
}
verdict grid [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] bumps without a strap, such as [lindex $faults 0]" : "$bumps bumps, each over an M9 strap of its net"}]

# LAYERS
set top_signal [lindex $routing_layers end]
verdict layers [expr {$top_signal eq $top_signal_layer}] "signals up to $top_signal, the plane's limit is $top_signal_layer"

# UTILIZATION
set cell_area 0.0
foreach cell $cells {
    lassign $cell inst x0 y0 x1 y1
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
verdict utilization [expr {$utilization <= 100.0 * $place_density}] \
    [format "cells %.1f um2 in rows of %.1f um2, %.2f%%, at most %.0f%%" $cell_area $row_area $utilization [expr {100.0 * $place_density}]]

# VERDICT
set failed [llength [lsearch -all $results FAIL*]]
set out [open $report_file w]
puts $out [join $results \n]
puts $out "[expr {[llength $results] - $failed}] passed, $failed failed"
close $out
puts [join $results \n]
if {$failed} {
    error "$failed floorplan checks fail, see $report_file"
}
