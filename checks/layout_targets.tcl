source $::env(SETTINGS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc microns {dbu} {
    expr {double($dbu) / $::units}
}

proc judge {item passed detail} {
    lappend ::results [list $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

proc cell_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

# UTILIZATION AFTER THE SCAN SWAP
# Read from the components of the swap checkpoint, on this floorplan's core.
set swap_def [open $::env(SWAP_DEF)]
set area 0.0
set inside 0
while {[gets $swap_def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set inside 0
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "swap checkpoint names an unknown cell $name"
        }
        if {![is_physical $master]} {
            set area [expr {$area + [cell_area $master]}]
        }
    }
}
close $swap_def
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core after the swap, target %.1f%% +- %.1f" $utilization $target_utilization $utilization_tolerance]

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
# The pitch is the choice that leaves a channel of channel_min to channel_max
# above the tile.
set pitch 0.0
set channel 0.0
foreach choice $pitch_choices {
    set gap [expr {$choice - $height}]
    if {$gap >= $channel_min - 1e-6 && $gap <= $channel_max + 1e-6} {
        set pitch $choice
        set channel $gap
        break
    }
}
set multiple [expr {$pitch > 0 && abs($pitch / $bump_pitch - round($pitch / $bump_pitch)) < 1e-6}]
judge pitch $multiple \
    [format "height %.3f + channel %.3f = pitch %.3f um, bumps at %.0f, channel %.0f to %.0f, pitches %s" \
        $height $channel $pitch $bump_pitch $channel_min $channel_max [join $pitch_choices {, }]]

# The target ratio holds within its tolerance. The best that the other
# pitches give, for the same core area and margins, is reported beside it.
set aspect [expr {$height / $width}]
set others {}
foreach other [lsearch -all -inline -not -real $pitch_choices $pitch] {
    set best {}
    for {set gap $channel_min} {$gap <= $channel_max - $channel_snap + 1e-6} {set gap [expr {$gap + $channel_step}]} {
        set other_height [expr {$other - $gap}]
        set other_width [expr {$core_area / ($other_height - 2 * $core_margin) + 2 * $core_margin}]
        set other_aspect [expr {$other_height / $other_width}]
        if {$best eq {} || abs($other_aspect - $target_aspect) < abs($best - $target_aspect)} {
            set best $other_aspect
        }
    }
    lappend others [format "%.2f:1 at %.0f um" $best $other]
}
judge aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, %.2f:1, target %.1f:1 +- %.1f; other pitches: %s" $width $height $aspect \
        $target_aspect $aspect_tolerance [join $others {, }]]

# PIN SIDES
set expected {}
foreach pattern $west_ports {
    dict set expected $pattern west
}
foreach pattern $east_ports {
    dict set expected $pattern east
}
set misplaced {}
set clock_offset ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[.*$} $name {} bus
    set side [expr {[dict exists $expected $bus] ? [dict get $expected $bus] : "none"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set layers [expr {$side eq "west" ? $west_pin_layers : $east_pin_layers}]
            set edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
            if {$side eq "none" || !$edge || $layer ni $layers} {
                lappend misplaced "$name ($layer at [microns [$box xMin]], [microns [$box yMin]])"
            }
            if {$name eq $clock_port} {
                set clock_offset [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $height / 2)}]
            }
        }
    }
}
judge pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "off their edge or layer: [join [lrange $misplaced 0 9] {, }]" : "west and east ports on their edges"}]
judge clock_pin [expr {$clock_offset ne "" && $clock_offset <= $clock_pin_window}] \
    [expr {$clock_offset eq "" ? "no $clock_port pin" : [format "%.2f um from mid-height, at most %.1f" $clock_offset $clock_pin_window]}]

# ROUTING LAYERS
set top [[$block getTech] findLayer [lindex $routing_layers end]]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach layer [concat $signal_layers $clock_layers] {
    if {[[$block getTech] findLayer $layer] eq "NULL" || [[[$block getTech] findLayer $layer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend high "setting $layer"
    }
}
judge routing_layers [expr {$routing_layers eq {M1 M6} && ![llength $high]}] \
    [expr {[llength $high] ? "above [lindex $routing_layers end]: [join [lsort -unique $high] {, }]" : "routing on [join $routing_layers { to }], nothing above"}]

# KEEP-OUTS
# Signal pins keep clear of the supply straps on their layer, and cells stay
# inside the core and their bands.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set clearance [expr {round($pin_strap_clearance * $units) - 1}]
set blocked {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            foreach strap $straps {
                lassign $strap strap_layer x0 y0 x1 y1
                if {$strap_layer eq $layer && [$box xMin] < $x1 + $clearance && $x0 - $clearance < [$box xMax]
                    && [$box yMin] < $y1 + $clearance && $y0 - $clearance < [$box yMax]} {
                    lappend blocked [$bterm getName]
                }
            }
        }
    }
}
set strays {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend strays [$inst getName]
    }
}
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach band [$region getBoundaries] {
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$band xMin] || [$box xMax] > [$band xMax] || [$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
                lappend strays "[$inst getName] outside [$group getName]"
            }
        }
    }
}
judge keep_outs [expr {![llength $blocked] && ![llength $strays]}] \
    [format "%d pins on straps%s, %d cells outside the core or their band%s, %d bands" \
        [llength $blocked] [expr {[llength $blocked] ? " ([join [lrange [lsort -unique $blocked] 0 4] {, }])" : ""}] \
        [llength $strays] [expr {[llength $strays] ? " ([join [lrange $strays 0 4] {, }])" : ""}] \
        [llength [$block getGroups]]]

# SCAN CHAINS
# Each chain runs from its scan_in pin through SI and QN, buffers and
# inverters aside, to its scan_out pin.
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc next_stops {net} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {![$master isSequential] && [llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1} {
            lappend stops {*}[next_stops [[lindex [signal_iterms $inst OUTPUT] 0] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out_port* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    return $stops
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude_cells {
        set excluded [expr {$excluded || [string match $pattern [$master getName]]}]
    }
    if {$excluded} {
        continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
        lappend plain_flops [$inst getName]
    } else {
        dict set scan_flops [$inst getName] 0
    }
}
set faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm $scan_in_port\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "$scan_in_port\[$chain\] is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            lappend faults "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [$object getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend faults "chain $chain meets $name twice or off the scan set"
            break
        }
        dict set scan_flops $name 1
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "$scan_out_port\[$chain\]"} {
        lappend faults "chain $chain ends on $end"
    }
    lappend lengths $length
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} {
    lappend faults "$missed scan flops on no chain"
}
if {[llength $plain_flops]} {
    lappend faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
judge scan_chains [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults {; }] : "$scan_chains chains of [join $lengths {, }] flops"}]

# VERDICT
# A missed target listed in the pending file under DESIGN.ITEM is reported
# as a listed miss. A listed target that is met fails, so the row goes.
set listed {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach row [split [read $stream] \n] {
        if {[regexp {^\s*([^\s:#]+)\.([^\s:.]+)\s+(\S.*)$} $row -> name item reason] && $name eq $::env(DESIGN)} {
            dict set listed $item $reason
        }
    }
    close $stream
}
set failed 0
set report [open $::env(REPORT) w]
foreach result $results {
    lassign $result item verdict detail
    if {[dict exists $listed $item]} {
        if {$verdict eq "FAIL"} {
            set verdict MISS
            append detail " (listed: [dict get $listed $item])"
        } else {
            set verdict FAIL
            append detail " (met, but listed in $pending_file)"
        }
        dict unset listed $item
    }
    set line [format "%-4s %-15s %s" $verdict $item $detail]
    puts $line
    puts $report $line
    incr failed [expr {$verdict eq "FAIL"}]
}
dict for {item reason} $listed {
    set line [format "FAIL %-15s listed in %s, but no such target" $item $pending_file]
    puts $line
    puts $report $line
    incr failed
}
close $report
if {$failed} {
    puts "$failed of [llength $results] layout targets missed"
    exit 1
}
puts "all [llength $results] layout targets met or listed"
