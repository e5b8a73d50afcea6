source [file join [file dirname [info script]] eco_common.tcl]

# START
# Release 2.1's routed plane, as make rebuilds it.
read_plane_libs
read_db $eco_start_dir/6_1_finish.odb
read_plane_constraints
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CHANGE_SET)
index_block
set start_insts [dict size $inst_index]

# LEAVES
# A token of the change set names the net that carries one input of a copied
# cone. An input port feeds its loads through one buffer, so a cone takes the
# buffer's output, and a port that nothing read before gets a buffer of its
# own.
set port_buffers 0
proc port_net {name} {
    global block driver_cell port_buffers
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_repeater_cell [[lindex $loads 0] getInst]]} {
        return [[lindex [signal_iterms [[lindex $loads 0] getInst] output] 0] getNet]
    }
    if {[llength $loads]} {
        error "port $name feeds [llength $loads] loads and no buffer"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] eco_port_buffer_$port_buffers]
    set output [new_net eco_port_net_$port_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    mark_inst $buffer
    mark_net $net
    incr port_buffers
    return $output
}

set made_nets [dict create]
proc token_net {token} {
    global made_nets
    lassign [split $token :] kind name
    set name [join [lrange [split $token :] 1 end] :]
    switch $kind {
        net {
            return [find_net $name]
        }
        port {
            return [port_net $name]
        }
        pin {
            set cut [string last / $name]
            set iterm [[find_inst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
            if {$iterm eq "NULL"} {
                error "no pin $name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net [string map {/ _ . _} $name]_eco]
                $iterm connect $net
            }
            return $net
        }
        inv {
            # The complement of a start net, through one inverter for all
            # its readers.
            if {![dict exists $made_nets inv/$name]} {
                global block db inverter_cell eco_cell_prefix
                set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] ${eco_cell_prefix}inv_[dict size $made_nets]]
                set output [new_net [$inverter getName]_Y]
                [$inverter findITerm A] connect [find_net $name]
                [$inverter findITerm Y] connect $output
                mark_inst $inverter
                dict set made_nets inv/$name $output
            }
            return [dict get $made_nets inv/$name]
        }
        new {
            if {![dict exists $made_nets $name]} {
                dict set made_nets $name [new_net [string map {/ _} $name]]
            }
            return [dict get $made_nets $name]
        }
    }
    error "unread token $token"
}

# NEW REGISTERS
# Each takes its register's name from the patched netlist, as scan twin of
# its flop.
set new_registers {}
set new_flops [dict create]
foreach entry $eco_registers {
    lassign $entry token name master clock
    set twin [scan_twin [$db findMaster $master]]
    if {$twin eq "NULL"} {
        error "no scan twin of $master for $name"
    }
    set escaped [regsub -all {([][])} $name {\\\1}]
    set flop [odb::dbInst_create $block $twin $escaped]
    dict set inst_index $name $flop
    dict set new_flops $token $flop
    [$flop findITerm QN] connect [token_net new:$token/QN]
    lappend new_registers [list $flop $clock]
    mark_inst $flop
}

# COPIED CONES
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin token} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "no pin $pin on $master"
        }
        $iterm connect [token_net $token]
    }
    mark_inst $inst
}

# CHANGE POINTS
# Each point leaves its old driver for the copied cone. An output port keeps
# its output buffer, whose input moves.
set loosened {}
set reconnected 0
foreach entry $eco_endpoints {
    lassign $entry kind target driver
    set net [token_net $driver]
    lassign [split $target :] target_kind
    set name [join [lrange [split $target :] 1 end] :]
    if {$target_kind eq "port"} {
        set bterm [$block findBTerm $name]
        set port_net [$bterm getNet]
        set source [$port_net getFirstOutput]
        if {$source ne "NULL" && [is_repeater_cell [$source getInst]] && [llength [$port_net getITerms]] == 1} {
            set sink [lindex [signal_iterms [$source getInst] input] 0]
        } else {
            set sink $bterm
        }
    } elseif {$target_kind eq "new"} {
        set cut [string last / $name]
        set sink [[dict get $new_flops [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
    } else {
        set cut [string last / $name]
        set sink [[find_inst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
    }
    set old [$sink getNet]
    if {$old ne "NULL"} {
        $sink disconnect
        lappend loosened $old
        mark_net $old
    }
    $sink connect $net
    mark_net $net
    incr reconnected
}
puts "change points reconnected: $reconnected"

# DEAD GATES
# A cell whose outputs drive nothing goes, and with it its nets; the cells
# that fed only those go next.
set removed {}
set queue $loosened
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [$net getBTermCount] > 0} {
        continue
    }
    set read 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set read 1
            break
        }
    }
    if {$read} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [sequential_cell $inst]} {
        continue
    }
    set busy 0
    foreach output [signal_iterms $inst output] {
        set out [$output getNet]
        if {$out eq "NULL"} {
            continue
        }
        if {[$out getBTermCount] > 0} {
            set busy 1
        }
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                set busy 1
            }
        }
    }
    if {$busy} {
        continue
    }
    set inputs {}
    foreach iterm [signal_iterms $inst input] {
        if {[$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs [lmap iterm [signal_iterms $inst output] {$iterm getNet}]
    lappend removed [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach out $outputs {
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
    }
    lappend queue {*}$inputs
}
puts "dead cells removed: [llength $removed]"
set file [open $reports_dir/eco_removed.txt w]
foreach entry $removed {
    puts $file [join $entry " "]
}
close $file

# PLACES
# A new cell starts at the mean of the cells and pins that it connects to,
# taken over a few rounds so that a cell between new ones follows them.
proc connected_points {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            set key [$neighbour getName]
            if {[dict exists $placed $key]} {
                lappend points [dict get $placed $key]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $eco_insts [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [$box xCenter] [$box yCenter]]
    }
}
for {set round 0} {$round < 4} {incr round} {
    set next [dict create]
    dict for {name inst} $eco_insts {
        set points [connected_points $inst $placed]
        if {![llength $points]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
    dict for {name point} $next {
        dict set placed $name $point
    }
}

set core [$block getCoreArea]
dict for {name inst} $eco_insts {
    if {![dict exists $placed $name]} {
        error "no place found for $name"
    }
    lassign [dict get $placed $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# FILL
# Fill counts as no cell of the start, so all of it comes out while the new
# cells are legalized, and the finish puts it back around them.
remove_fillers

# LEGALIZATION
legalize_eco_cells [expr {$eco_max_displacement}]
check_placement -verbose

# CLOCKS, SCAN ENABLE AND CHAINS
# The clock of a flop is the port that its clock net leads back to through
# the tree's buffers.
set clock_roots [dict create]
proc register_clock {inst} {
    global clock_roots
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {$net ne "NULL"} {
        if {[dict exists $clock_roots [$net getName]]} {
            set root [dict get $clock_roots [$net getName]]
            break
        }
        lappend path [$net getName]
        if {[$net getBTermCount] > 0} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            set root ""
            break
        }
        set net [[lindex [signal_iterms [$driver getInst] input] 0] getNet]
    }
    foreach name $path {
        dict set clock_roots $name $root
    }
    return $root
}

# A new flop takes the clock net of the nearest flop of its clock, which is
# a leaf of that clock's tree, and its scan enable. It joins that flop's
# chain just ahead of it.
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [dict exists $eco_insts [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    set root [register_clock $inst]
    dict lappend flops_by_clock $root $inst
}
set stitched {}
foreach entry $new_registers {
    lassign $entry flop clock
    if {![dict exists $flops_by_clock $clock]} {
        error "no flop of clock $clock to join"
    }
    set box [$flop getBBox]
    set best ""
    set best_distance 0
    foreach other [dict get $flops_by_clock $clock] {
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set scan_input [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_input
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]
    foreach pin {CLK SE SI} {
        mark_net [[$flop findITerm $pin] getNet]
    }
    lappend stitched [list [plain_name [$flop getName]] [plain_name [$best getName]] [format %.1f [microns $best_distance]]]
}
set file [open $reports_dir/eco_stitched.txt w]
foreach entry $stitched {
    puts $file [join $entry " "]
}
close $file

# FROZEN EXCEPTIONS
# The start cells that the change points leave unread are removed, and the
# new flops join the clock tree as sinks. The sign-off's comparison with the
# start takes these names as its exceptions, from a copy of this file.
set file [open $build_dir/xbar_plane_eco.frozen.toml w]
puts $file "# Written by flow/eco_netlist.tcl (build/xbar_plane_eco/xbar_plane_eco.frozen.toml) and copied here; not edited by hand."
puts $file "\[frozen\]"
puts $file "except = \["
foreach entry $new_registers {
    puts $file "    \"[plain_name [[lindex $entry 0] getName]]\","
}
foreach entry [lsort -index 0 $removed] {
    puts $file "    \"[lindex $entry 0]\","
}
puts $file "\]"
close $file

# REPORT
set report [open $reports_dir/eco_netlist.rpt w]
puts $report "cells copied [llength $eco_cells], new registers [llength $eco_registers], port buffers $port_buffers"
puts $report "change points reconnected $reconnected, dead cells removed [llength $removed]"
puts $report "nets made or reconnected [dict size $eco_nets]"
close $report
puts [exec cat $reports_dir/eco_netlist.rpt]

set file [open $build_dir/7_1_eco_netlist.cells.txt w]
puts $file [dict keys $eco_insts]
close $file
set file [open $build_dir/7_1_eco_netlist.nets.txt w]
puts $file [dict keys $eco_nets]
close $file
save_stage 7_1_eco_netlist def
