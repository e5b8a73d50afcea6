source $::env(SETTINGS)
set data_file $::env(DATA)
set corners $::env(CORNERS)
set modes {func shift}
set plane [info exists tile_master]
# HOLD MARGINS
# The flow's margin on the routed layout for each class of chain: one for
# the whole level, or one for each class where the settings give them.
set margins [dict create]
foreach class {scan spine sram port other} {
    if {[info exists routed_hold_margins]} {
        set key [dict get {scan scan_hop spine spine_pin sram sram_pin port rx_port other other} $class]
        dict set margins $class [dict get $routed_hold_margins $key]
    } elseif {[info exists routed_hold_margin]} {
        dict set margins $class $routed_hold_margin
    } elseif {$class eq "scan" && [info exists scan_hop_hold_margin]} {
        dict set margins $class $scan_hop_hold_margin
    } else {
        dict set margins $class $hold_margin
    }
}
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-24s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# DESIGN
# Every corner's Liberty is read, the first corner's files first, so that the
# design links to them. Each scene then times with its own corner's files.
proc corner_libs {corner} {
    set libs [set ::libs_$corner]
    if {$::plane} {
        lappend libs $::sram_lib [set ::tile_lib_$corner]
    }
    return $libs
}
set read {}
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        if {$lib ni $read} {
            read_liberty $lib
            lappend read $lib
        }
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$plane} {
    read_lef $sram_lef
    read_lef $tile_lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
elapsed design

# MODES AND SCENES
# The constraints count port delays from the tree's mean arrival, so they are
# read as the flow reads them once the tree stands.
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
    read_sdc -mode $mode [set sdc_$mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $rc_script
if {[info exists clock_wire_layers]} {
    set_wire_rc -clock -layers $clock_wire_layers
}
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        lappend scenes ${mode}_$corner
    }
}
elapsed constraints

# CELL KINDS
# The layout steps name the cells that they add, and the instance counts
# read the same names.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $cell]} {
        return tap
    }
    if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
        return fill
    }
    if {[regexp {^(clkbuf|clkload|clock_trunk|clock_)} $name]} {
        return clock
    }
    if {[regexp {^hold\d} $name]} {
        return hold
    }
    if {[regexp {^(rebuffer|input|output|load_slew|remap|split|wire|max_cap|max_length|gate_buf)\d} $name]} {
        return repair
    }
    return logic
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

# Buffers and inverters, of any origin, count as wire.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

array set kind {}
array set repeater {}
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind($name) [cell_kind $inst]
    set repeater($name) [is_repeater $inst]
    dict incr counts $kind($name)
}
foreach name {logic clock hold repair tap fill macro} {
    if {![dict exists $counts $name]} {
        dict set counts $name 0
    }
}
elapsed kinds

# CONNECTIONS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc is_iterm {term} {
    string match *dbITerm* $term
}

proc term_inst_name {term} {
    if {[is_iterm $term]} {
        return [[$term getInst] getName]
    }
    return ""
}

# The source behind a net, through buffers and inverters, and whether a hold
# buffer lies on the way.
proc net_source {net} {
    set seen {}
    set padded 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_iterm $driver]} {
            return [list $driver $padded]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {!$::repeater($name) || [dict exists $seen $name]} {
            return [list $driver $padded]
        }
        dict set seen $name 1
        if {$::kind($name) eq "hold"} {
            set padded 1
        }
        set net [[lindex [signal_iterms $inst input] 0] getNet]
    }
}

# The loads after a net, through buffers and inverters.
proc final_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach load [net_loads $net] {
            set name [term_inst_name $load]
            if {$name ne "" && $::repeater($name)} {
                foreach output [signal_iterms [$load getInst] output] {
                    lappend nets [$output getNet]
                }
                continue
            }
            lappend found $load
        }
    }
    return $found
}

proc term_label {term} {
    if {$term in {NULL ""}} {
        return none
    }
    if {[is_iterm $term]} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [$term getName]
}

# Where a pin or port sits, um.
proc term_xy {term} {
    if {[is_iterm $term]} {
        set box [[$term getInst] getBBox]
        if {[[[$term getInst] getMaster] isBlock]} {
            set box [$term getBBox]
        }
    } else {
        set box [$term getBBox]
    }
    set unit [$::block getDbUnitsPerMicron]
    list [expr {0.5 * ([$box xMin] + [$box xMax]) / $unit}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $unit}]
}

proc span {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [term_xy $term] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# What a final load or a source is, for the classes below.
proc term_role {term} {
    global plane
    if {$term eq "NULL"} {
        return none
    }
    if {![is_iterm $term]} {
        set name [$term getName]
        if {[regexp {^scan_} $name]} {
            return scan_port
        }
        if {!$plane && [regexp {^(sp_|rst_n)} $name]} {
            return spine_port
        }
        return port
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {$plane && [$master getName] eq $::tile_master} {
        if {[regexp {^scan_(in|out)} $pin]} {
            return tile_scan
        }
        if {[regexp {^(sp_|rst_n)} $pin]} {
            return tile_spine
        }
        if {$pin eq "scan_en"} {
            return scan_enable
        }
        return tile_pin
    }
    if {$plane && [$master getName] eq $::sram_master} {
        return sram
    }
    set cell [$master getName]
    if {[string match ICG* $cell]} {
        return [expr {$pin eq "SE" ? "scan_enable" : ($pin eq "ENA" ? "clock_enable" : "clock_gate")}]
    }
    if {[$master isSequential]} {
        if {$pin eq "SI"} {
            return scan_in
        }
        if {$pin eq "SE"} {
            return scan_enable
        }
        return register
    }
    return logic
}

# CLASSES
# A hold chain takes the class of the end that limits it, and a repeater tree
# that of its farthest load. Where that load is only a register or logic, the
# source decides. Core-side counters, holding registers and error flags are
# read back through the APB block's snapshot registers, and the reset
# controller's copies spread the top's resets. A gate counts as such a source
# when one of its inputs comes from one.
set source_patterns {
    {^u_control\.(u_core_regs\.|u_apb_regs\.snapshot_)} read_back
    {^u_reset_ctrl\.} reset
}

proc load_class {role} {
    switch -- $role {
        tile_spine {return spine}
        sram {return sram}
        scan_in - tile_scan - scan_port - scan_enable {return scan}
        clock_enable {return clock_enable}
        port {return port}
    }
    return ""
}

proc named_source {term} {
    foreach {pattern class} $::source_patterns {
        if {[regexp $pattern [term_inst_name $term]]} {
            return $class
        }
    }
    return ""
}

proc source_class {term {depth 0}} {
    set role [term_role $term]
    switch -- $role {
        port {return port}
        spine_port {return spine}
        scan_port {return scan}
        sram {return sram}
        register {
            set class [named_source $term]
            if {$class ne ""} {
                return $class
            }
        }
        logic {
            if {$depth == 0} {
                foreach input [signal_iterms [$term getInst] input] {
                    set class [source_class [lindex [net_source [$input getNet]] 0] 1]
                    if {$class in {read_back reset}} {
                        return $class
                    }
                }
            }
        }
    }
    return other
}

proc term_class {term source} {
    set class [load_class [term_role $term]]
    expr {$class eq "" ? [source_class $source] : $class}
}

# HOLD CHAINS
# A chain starts at a hold buffer that no hold buffer drives and takes every
# hold buffer below it. Its ends are the loads after it, through any other
# buffers and inverters.
set chains {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$kind($name) ne "hold"} {
        continue
    }
    set input [lindex [signal_iterms $inst input] 0]
    set driver [net_driver [$input getNet]]
    if {[is_iterm $driver] && $kind([term_inst_name $driver]) eq "hold"} {
        continue
    }
    set buffers 0
    set ends {}
    set members [list $inst]
    while {[llength $members]} {
        set members [lassign $members member]
        incr buffers
        foreach output [signal_iterms $member output] {
            foreach load [net_loads [$output getNet]] {
                set load_name [term_inst_name $load]
                if {$load_name ne "" && $kind($load_name) eq "hold"} {
                    lappend members [$load getInst]
                } elseif {$load_name ne "" && $repeater($load_name)} {
                    lappend ends {*}[final_loads [[lindex [signal_iterms [$load getInst] output] 0] getNet]]
                } else {
                    lappend ends $load
                }
            }
        }
    }
    lappend chains [list $name $buffers [lindex [net_source [$input getNet]] 0] $ends]
}

# SCAN HOPS
# Every scan input, from the register, tile or port behind it.
proc scan_side {role} {
    switch -- $role {
        register - scan_in {return flop}
        tile_scan {return tile}
        scan_port - port {return port}
    }
    return logic
}

set hops {}
set scan_sinks {}
foreach inst [$block getInsts] {
    foreach iterm [signal_iterms $inst input] {
        set role [term_role $iterm]
        if {$role in {scan_in tile_scan}} {
            lappend scan_sinks $iterm
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [term_role $bterm] eq "scan_port" && [$bterm getNet] ne "NULL"} {
        lappend scan_sinks $bterm
    }
}
foreach sink $scan_sinks {
    lassign [net_source [$sink getNet]] source padded
    lappend hops [list "[scan_side [term_role $source]] to [scan_side [term_role $sink]]" $padded $sink]
}
elapsed "chains and hops"

# REPEATER TREES
# A tree holds the repair buffers and inverters, and any hold buffers among
# them, that hang from one net driven by something else. Its span is that
# of the net had it no repeaters: the root driver and the final loads.
proc tree_member {name} {
    expr {$::kind($name) in {repair hold} && $::repeater($name)}
}

set trees {}
set restructured 0
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$kind($name) ne "repair"} {
        continue
    }
    if {!$repeater($name)} {
        incr restructured
        continue
    }
    set net [[lindex [signal_iterms $inst input] 0] getNet]
    while {1} {
        set driver [net_driver $net]
        if {![is_iterm $driver] || ![tree_member [term_inst_name $driver]]} {
            break
        }
        set net [[lindex [signal_iterms [$driver getInst] input] 0] getNet]
    }
    dict set roots [$net getName] $net
}
dict for {root_name root} $roots {
    set repeaters 0
    set holds 0
    set loads {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [net_loads $net] {
            set load_name [term_inst_name $load]
            if {$load_name ne "" && [tree_member $load_name]} {
                if {$kind($load_name) eq "hold"} {
                    incr holds
                } else {
                    incr repeaters
                }
                lappend nets {*}[lmap output [signal_iterms [$load getInst] output] {$output getNet}]
            } else {
                lappend loads $load
            }
        }
    }
    set driver [net_driver $root]
    set source [lindex [net_source $root] 0]
    set farthest ""
    set distance -1.0
    if {$driver ne "NULL"} {
        lassign [term_xy $driver] x y
        foreach load $loads {
            lassign [term_xy $load] load_x load_y
            set here [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$here > $distance} {
                set distance $here
                set farthest $load
            }
        }
    }
    set class [expr {$farthest eq "" ? [source_class $source] : [term_class $farthest $source]}]
    set terms [expr {$driver eq "NULL" ? $loads : [concat [list $driver] $loads]}]
    set length [expr {[llength $terms] ? [span $terms] : 0.0}]
    lappend trees [list $class $repeaters $holds $length [llength $loads] [term_label $source]]
}
elapsed "repeater trees"

# SLACK
# Hold slack at each end, worst path in each scene. Ends that time nothing
# themselves, logic inputs, are measured on the worst path through them.
proc sta_term {term} {
    if {[is_iterm $term]} {
        return [sta::db_to_sta_pin $term]
    }
    sta::get_port_pin [sta::db_to_sta $term]
}

set timed_ends {}
set through_ends {}
foreach chain $chains {
    foreach end [lindex $chain 3] {
        if {[term_role $end] eq "logic"} {
            dict set through_ends [sta_term $end] 1
        } else {
            dict set timed_ends [sta_term $end] 1
        }
    }
}
foreach hop $hops {
    dict set timed_ends [sta_term [lindex $hop 2]] 1
}
proc end_slacks {scene} {
    set slacks {}
    set ends [find_timing_paths -path_delay min -scenes $scene -to [dict keys $::timed_ends] \
        -group_path_count [expr {4 * [dict size $::timed_ends]}] -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    foreach pin [dict keys $::through_ends] {
        foreach end [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    return $slacks
}

proc measure {pass} {
    global scenes slack worst
    foreach scene $scenes {
        dict set slack $pass $scene [end_slacks $scene]
        dict set worst $pass $scene [worst_slack -min -scene $scene]
        elapsed "$pass $scene"
    }
}

# PASSES
# With the hold buffers on the final extraction, then with the nets that a
# hold buffer touches estimated, which shows how far the estimates stray, and
# last without the hold buffers. Those nets are left out of a copy of the
# extraction, and are estimated where the others keep their extracted wires.
set slack {}
set worst {}
read_spef $::env(SPEF)
measure extracted
estimate_parasitics -placement
read_spef $::env(UNPADDED_SPEF)
measure estimated

# remove_buffers with no instances strips every buffer of the design, so an
# empty list must never reach it.
set hold_cells {}
foreach inst [$block getInsts] {
    if {$kind([$inst getName]) eq "hold"} {
        lappend hold_cells [sta::db_to_sta_inst $inst]
    }
}
if {![llength $hold_cells]} {
    error "no hold buffers to remove"
}
remove_buffers $hold_cells
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d} [$inst getName]]} {
        incr kept
    }
}
estimate_parasitics -placement
read_spef $::env(UNPADDED_SPEF)
measure unpadded

# DATA
proc slack_text {pass scene term} {
    set pin [sta_term $term]
    if {![dict exists $::slack $pass $scene $pin]} {
        return -
    }
    format %.2f [dict get $::slack $pass $scene $pin]
}

set stream [open $data_file w]
puts $stream "level [expr {$plane ? "top" : "tile"}]"
dict for {class value} $margins {
    puts $stream "margin $class $value"
}
if {$plane} {
    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            incr tiles
        }
    }
    puts $stream "tiles $tiles"
}
puts $stream "scenes $scenes"
dict for {name count} $counts {
    puts $stream "kind $name $count"
}
puts $stream "kept $kept"
puts $stream "restructured $restructured"
foreach pass {extracted estimated unpadded} {
    foreach scene $scenes {
        puts $stream [format "worst %s %s %.2f" $pass $scene [dict get $worst $pass $scene]]
    }
}
# Each chain: its worst end in each scene and pass, and the end that is
# worst without the buffers.
proc worst_end {pass scene ends} {
    set lowest -
    foreach end $ends {
        set value [slack_text $pass $scene $end]
        if {$value ne "-" && ($lowest eq "-" || $value < $lowest)} {
            set lowest $value
        }
    }
    return $lowest
}
foreach chain $chains {
    lassign $chain name buffers source ends
    set fields [list chain $name $buffers]
    set limiting [lindex $ends 0]
    set lowest ""
    foreach end $ends {
        foreach scene $scenes {
            set value [slack_text unpadded $scene $end]
            if {$value ne "-" && ($lowest eq "" || $value < $lowest)} {
                set lowest $value
                set limiting $end
            }
        }
    }
    lappend fields [expr {$limiting eq "" ? [source_class $source] : [term_class $limiting $source]}]
    foreach pass {extracted estimated unpadded} {
        lappend fields [join [lmap scene $scenes {worst_end $pass $scene $ends}] ,]
    }
    lappend fields [term_label $source] [term_label $limiting]
    puts $stream [join $fields \t]
}
set hop_scene shift_fast
foreach hop $hops {
    lassign $hop class padded sink
    puts $stream [join [list hop $class $padded [slack_text extracted $hop_scene $sink] \
        [slack_text unpadded $hop_scene $sink] [term_label $sink]] \t]
}
foreach tree $trees {
    lassign $tree class repeaters holds length loads source
    puts $stream [join [list tree $class $repeaters $holds [format %.1f $length] $loads $source] \t]
}
puts $stream "end"
close $stream
elapsed data
