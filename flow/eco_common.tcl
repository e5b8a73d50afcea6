source [file join [file dirname [info script]] plane_common.tcl]

# A tool may give the ECO's repair options of its own, through a hook file
# that its make include names.
if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}

# NAMES
# The database keeps the escapes of brackets in instance names, and the
# netlists and the change set write them plain.
proc plain_name {name} {
    string map {\\ {}} $name
}

proc index_block {} {
    global inst_index net_index
    set block [ord::get_db_block]
    set inst_index [dict create]
    set net_index [dict create]
    foreach inst [$block getInsts] {
        dict set inst_index [plain_name [$inst getName]] $inst
    }
    foreach net [$block getNets] {
        dict set net_index [plain_name [$net getName]] $net
    }
}

proc find_inst {name} {
    global inst_index
    if {![dict exists $inst_index $name]} {
        error "no instance $name in the database"
    }
    dict get $inst_index $name
}

proc find_net {name} {
    global net_index
    if {![dict exists $net_index $name]} {
        error "no net $name in the database"
    }
    dict get $net_index $name
}

proc new_net {name} {
    global net_index
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name could not be made"
    }
    dict set net_index $name $net
    return $net
}

proc is_repeater_cell {inst} {
    expr {[regexp {^BUFx} [[$inst getMaster] getName]] && [llength [signal_iterms $inst input]] == 1}
}

proc sequential_cell {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]
}

# ECO CELLS
# Every cell and net that the ECO makes or reconnects is remembered, so that
# repair and routing can be held to them.
set eco_insts [dict create]
set eco_nets [dict create]

proc mark_net {net} {
    global eco_nets
    if {$net ne "NULL"} {
        dict set eco_nets [$net getName] $net
    }
}

proc mark_inst {inst} {
    global eco_insts
    dict set eco_insts [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        mark_net [$iterm getNet]
    }
}

# HOLDING REPAIR TO THE ECO
# Every other cell and net is made untouchable for a repair, and set free
# again after it.
proc hold_to_eco {hold} {
    global eco_insts eco_nets
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $eco_insts [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch $hold
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $eco_nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch $hold
    }
}

# LOCKED PLACES
# Cells that the ECO did not make keep their places through repair and
# legalization: repair can otherwise shift a neighbour to make room.
proc lock_start_cells {} {
    global eco_insts locked_cells
    set locked_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $eco_insts [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked_cells $inst
        }
    }
}

proc unlock_start_cells {} {
    global locked_cells
    foreach inst $locked_cells {
        $inst setPlacementStatus PLACED
    }
    set locked_cells {}
}

proc legalize_eco_cells {max_displacement} {
    lock_start_cells
    detailed_placement -max_displacement $max_displacement
    unlock_start_cells
}

# ROUTING OF THE ECO'S NETS
# Each net that the ECO made or reconnected loses its wires, and the
# incremental routes connect it again. Where the detailed route leaves
# violations, in the crowded corner of the register block, the nets that they
# name lose their wires too and are routed once more, for a few rounds.
proc violation_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return $nets
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $file
    return $nets
}

proc violation_count {report} {
    if {![file exists $report]} {
        error "the router wrote no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

proc route_again_where_violated {label report} {
    global route_options eco_route_rounds
    for {set round 1} {$round <= $eco_route_rounds} {incr round} {
        set count [violation_count $report]
        puts "$label: $count violations after the route"
        if {$count == 0} {
            return
        }
        set block [ord::get_db_block]
        set ripped 0
        global_route -start_incremental
        dict for {name _} [violation_nets $report] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
        puts "$label, round $round: $ripped nets at the violations routed again"
        global_route -end_incremental
        detailed_route -output_drc $report {*}$route_options
    }
    puts "$label: [violation_count $report] violations after the last round"
}

proc route_eco_nets {label drc_report} {
    global eco_nets route_options
    set rerouted 0
    dict for {name net} $eco_nets {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "$label: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report {*}$route_options
    route_again_where_violated $label $drc_report
    return $rerouted
}
