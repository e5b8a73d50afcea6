# Flat timing of the plane with switching neighbours, at one mode and corner.
set settings $::env(SETTINGS)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set endpoint_count $::env(ENDPOINTS)
source $settings
source $::env(CROSSTALK_HOOKS)

# DESIGN
# Each tile copy is timed from its own netlist and wires, as in the flat check.
foreach lib [concat [set libs_$corner] [list $sram_lib]] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] tiles in $::env(TOP_NETLIST), not $tile_count"
}

# PARASITICS
# The sign-off's extraction of each level, couplings kept by pairs.
read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -keep_capacitive_coupling -path [get_full_name $tile] $::env(TILE_SPEF)
}
report_parasitic_annotation > $report_file.annotation

# CONSTRAINTS
# The flat check's constraints as it wrote them, with the reference pins of
# the port budgets that it chose.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst setup and hold endpoints by slack in each state, and those that
# other reports name, so that every judged endpoint is timed in every state.
proc worst_endpoints {kind count} {
    set found {}
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $found $name]} {
            dict set found $name [get_property $path slack]
        }
        if {[dict size $found] >= $count} {
            break
        }
    }
    return $found
}
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return $pin
    }
    return [get_ports $name]
}
proc endpoint_slack {name kind} {
    set slack [get_property [endpoint_object $name] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        return ""
    }
    return $slack
}

set chosen {setup {} hold {}}
foreach listing [split [string trim $::env(ENDPOINT_LISTS)]] {
    set file [open $listing]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] kind name
        if {$kind in {setup hold}} {
            dict set chosen $kind $name 1
        }
    }
    close $file
}

# STATES
# The terms left out (off) and in (on), and both again with the APB clock half
# a core period later (off_shifted, on_shifted), since pclk runs from its own
# source and its nets may switch at any time in a clk cycle. A source latency
# moves the whole pclk side and keeps every constraint that names the clock.
set core_period [get_property [get_clocks $clock_port] period]
proc set_state {state} {
    global core_period
    crosstalk_terms [expr {[string match on* $state] ? "on" : "off"}]
    set_clock_latency -source [expr {[string match *_shifted $state] ? $core_period / 2.0 : 0.0}] [get_clocks pclk]
}

set states {off on off_shifted on_shifted}
foreach state $states {
    set_state $state
    foreach kind {setup hold} {
        dict for {name slack} [worst_endpoints $kind $endpoint_count] {
            dict set chosen $kind $name 1
        }
    }
}

set slacks {}
foreach state $states {
    set_state $state
    foreach kind {setup hold} {
        foreach name [dict keys [dict get $chosen $kind]] {
            dict set slacks $kind $name $state [endpoint_slack $name $kind]
        }
    }
}
set out [open $report_file.endpoints w]
puts $out [join [list kind endpoint {*}$states] \t]
foreach kind {setup hold} {
    dict for {name by_state} [dict get $slacks $kind] {
        set row [list $kind $name]
        foreach state $states {
            lappend row [dict get $by_state $state]
        }
        puts $out [join $row \t]
    }
}
close $out

# NET CLASSES
source [file join [file dirname [info script]] net_classes.tcl]
classify_nets $tiles

# STAGE DELTAS
# The change that the terms make across each stage of the worst paths, where
# the worst path to an endpoint runs through the same pins in both states: a
# stage runs from a cell's input to the next cell's input, and its change is
# counted on the net that it drives.
proc path_points {kind options} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $delay {*}$options] 0]
    set points {}
    if {$path eq ""} {
        return $points
    }
    set driver ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {![llength $points] && [get_property $pin direction] eq "output"} {
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
            if {[llength $clock_pin] == 1} {
                dict set points [get_full_name $clock_pin] [list [get_property $clock_pin arrival_${delay}_rise] ""]
            }
        }
        if {[get_property $pin direction] eq "input" || [llength [get_ports -quiet $name]]} {
            dict set points $name [list [get_property $point arrival] $driver]
            set driver $name
        } else {
            set driver $name
        }
    }
    return $points
}
proc through_options {pins} {
    set options {}
    foreach pin [lrange $pins 0 end-1] {
        lappend options -through [endpoint_object $pin]
    }
    lappend options -to [endpoint_object [lindex $pins end]]
    return $options
}

# The worst paths by endpoint with the terms on, and the worst path through
# each tile pin of the credit and scan nets, which seldom rank among them.
set traced {}
set_state on
foreach kind {setup hold} {
    set endpoints [lrange [lsort -real -index 1 [lmap {name by_state} [dict get $slacks $kind] {
        list $name [expr {[dict get $by_state on] eq "" ? 1e9 : [dict get $by_state on]}]
    }]] 0 [expr {$endpoint_count - 1}]]
    foreach entry $endpoints {
        dict set traced $kind "to [lindex $entry 0]" on [path_points $kind [list -to [endpoint_object [lindex $entry 0]]]]
    }
    foreach pin [get_pins -of_objects $tiles -filter "name =~ xp_credit* || name =~ scan_*"] {
        dict set traced $kind "through [get_full_name $pin]" on [path_points $kind [list -through $pin]]
    }
}
set_state off
foreach kind {setup hold} {
    dict for {key by_state} [dict get $traced $kind] {
        set pins [dict keys [dict get $by_state on]]
        dict set traced $kind $key off [expr {[llength $pins] ? [path_points $kind [through_options $pins]] : {}}]
    }
}
set out [open $report_file.stages w]
puts $out [join {kind net class from to delta} \t]
set unmatched 0
set stages {}
foreach kind {setup hold} {
    dict for {key by_state} [dict get $traced $kind] {
        set on [dict get $by_state on]
        set off [dict get $by_state off]
        if {[dict keys $on] ne [dict keys $off] || [dict size $on] < 2} {
            incr unmatched
            continue
        }
        set pins [dict keys $on]
        for {set index 1} {$index < [llength $pins]} {incr index} {
            set from [lindex $pins [expr {$index - 1}]]
            set to [lindex $pins $index]
            if {[dict exists $stages $kind $from $to]} {
                continue
            }
            dict set stages $kind $from $to 1
            lassign [dict get $on $to] to_on driver
            set delta [expr {($to_on - [lindex [dict get $on $from] 0]) - ([lindex [dict get $off $to] 0] - [lindex [dict get $off $from] 0])}]
            # A stage across a tile's edge is counted on its net at the top.
            set net [get_nets -of_objects [endpoint_object $to]]
            if {$driver ne ""} {
                set driven [get_nets -of_objects [endpoint_object $driver]]
                if {[string first / [get_full_name $driven]] < 0 || [string first / [get_full_name $net]] >= 0} {
                    set net $driven
                }
            }
            puts $out [join [list $kind [get_full_name $net] [net_class $net] $from $to [format %.3f $delta]] \t]
        }
    }
}

# Clock nets: the change of each register clock pin's arrival, late and early.
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set clock_times {}
foreach state {off on} {
    set_state $state
    foreach pin $clock_pins {
        dict set clock_times [get_full_name $pin] $state [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
dict for {pin by_state} $clock_times {
    lassign [dict get $by_state off] late_off early_off
    lassign [dict get $by_state on] late_on early_on
    if {![string is double -strict $late_off] || abs($late_off) > 1e29} {
        continue
    }
    set net [get_full_name [get_nets -of_objects [endpoint_object $pin]]]
    puts $out [join [list setup $net clock $pin $pin [format %.3f [expr {$late_on - $late_off}]]] \t]
    puts $out [join [list hold $net clock $pin $pin [format %.3f [expr {$early_on - $early_off}]]] \t]
}
close $out

# CLOCK ARRIVALS
# Skew and insertion with the terms on, over the clk registers of both levels
# and the SRAMs, as the flat check takes them.
set_state on
set lines {}
set failed 0
proc verdict {name value limit detail} {
    global lines failed
    set pass [expr {$value ne "" && $value <= $limit}]
    if {!$pass} {
        set failed 1
    }
    lappend lines [format "%s %-30s %8s ps, limit %5.1f  %s" [expr {$pass ? "PASS" : "FAIL"}] $name \
        [expr {$value eq "" ? "none" : [format %.1f $value]}] $limit $detail]
}
proc clock_arrivals {pins} {
    set found {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e30} {
            dict set found [get_full_name $pin] $time
        }
    }
    return $found
}
proc extreme {times function} {
    tcl::mathfunc::$function {*}[dict values $times]
}
proc where {times value} {
    dict for {pin time} $times {
        if {$time == $value} {
            return $pin
        }
    }
}
set all [clock_arrivals [get_pins -of_objects [all_registers -clock $clock_port -edge_triggered] -filter "is_clock"]]
set port_cells [concat \
    [get_fanin -to [concat [get_ports {tx_* rx_credit*}] [get_pins -of_objects $tiles -filter "name =~ sp_*"]] \
        -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {rx_valid* rx_soc* rx_dest* rx_data*}] -flat -endpoints_only -only_cells]]
set ports [clock_arrivals [get_pins -of_objects $port_cells -filter "is_clock"]]
if {![dict size $all] || ![dict size $ports]} {
    error "no clock arrivals found"
}
set latest [extreme $all max]
set earliest [extreme $all min]
lappend lines [format "INFO %s %s: %d register clock pins, %d on port paths" $mode $corner [dict size $all] [dict size $ports]]
if {$corner eq "slow"} {
    set port_latest [extreme $ports max]
    verdict "insertion, port registers" $port_latest 350 [where $ports $port_latest]
}
verdict "skew across the hierarchy" [expr {$latest - $earliest}] 100 \
    "[where $all $earliest] to [where $all $latest]"
lappend lines [format "INFO insertion, any register %.1f ps" $latest]

lappend lines [format "INFO %d of the worst paths run through other pins with the terms on, and give no stage deltas" $unmatched]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failed} {
    exit 1
}
