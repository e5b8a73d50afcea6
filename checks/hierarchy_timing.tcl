# Flat timing of the plane with every tile copy in place, at one mode and corner.
set settings $::env(SETTINGS)
set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set report_file $::env(REPORT)
source $settings

set insertion_limit 600
set port_insertion_limit 350        ;# at SS
set skew_limit 100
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

# DESIGN
# The top's netlist holds the tiles as instances of a module that the tile's
# netlist defines, so each copy is timed from its own cells and wires rather
# than from the tile's timing model.
foreach lib [concat [set libs_$corner] [list $sram_lib]] {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $design
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] tiles in $top_netlist, not $tile_count"
}

# PARASITICS
# The top's own nets, then the tile's extraction under each copy's path.
read_spef $top_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}
report_parasitic_annotation > $report_file.annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [set sdc_$mode]}]
set_propagated_clock [all_clocks]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
lappend lines [format "INFO %s %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $mode $corner $setup $hold [total_negative_slack -max]]
verdict "setup slack, negated" [expr {-$setup}] 0 ""
verdict "hold slack, negated" [expr {-$hold}] 0 ""
report_checks -path_delay max -group_path_count 20 -format end > $report_file.paths
report_checks -path_delay min -group_path_count 20 -format end >> $report_file.paths
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report_file.paths
report_checks -path_delay min -fields {slew cap} -digits 1 >> $report_file.paths

# ENDPOINTS
# The worst setup and hold endpoints by slack, for the crosstalk check's
# comparison, where the make rule asks for them, with the constraints as read
# here, since the port budgets take this session's clock arrivals.
if {[info exists ::env(ENDPOINTS)]} {
    if {![info exists ::env(SDC)]} {
        write_sdc $report_file.sdc
    }
    set out [open $report_file.endpoints w]
    foreach {kind delay} {setup max hold min} {
        set listed {}
        foreach path [find_timing_paths -path_delay $delay -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 -sort_by_slack] {
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $listed $name]} {
                dict set listed $name 1
                puts $out [join [list $kind $name [get_property $path slack]] \t]
            }
            if {[dict size $listed] >= $::env(ENDPOINTS)} {
                break
            }
        }
    }
    close $out
}

# CLOCK ARRIVALS
# The late arrival, derates included, at the clock pin of every clk register
# of both levels and of the SRAMs. Port registers launch to an output port or
# a spine pin of a tile, or capture from an input port, wherever they sit.
# A register that gets no clock arrival here, such as one behind a clock gate
# whose test enable the constraints hold at 1, is untimed: such pins are
# counted, and any one of them fails the check.
proc arrivals {pins} {
    global unclocked
    set found {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
            dict set found [get_full_name $pin] $arrival
        } else {
            incr unclocked
        }
    }
    return $found
}
set unclocked 0
proc extreme {times function} {
    if {![dict size $times]} {
        return ""
    }
    tcl::mathfunc::$function {*}[dict values $times]
}
proc where {times value} {
    dict for {pin time} $times {
        if {$time == $value} {
            return $pin
        }
    }
    return ""
}
set register_pins [get_pins -of_objects [all_registers -clock $clock_port -edge_triggered] -filter "is_clock"]
set all [arrivals $register_pins]
set without_arrival $unclocked
set port_cells [concat \
    [get_fanin -to [concat [get_ports {tx_* rx_credit*}] [get_pins -of_objects $tiles -filter "name =~ sp_*"]] \
        -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {rx_valid* rx_soc* rx_dest* rx_data*}] -flat -endpoints_only -only_cells]]
set ports [arrivals [get_pins -of_objects $port_cells -filter "is_clock"]]
set tile_registers {}
set top_registers {}
dict for {pin time} $all {
    if {[string match "g_tile*" $pin]} {
        dict set tile_registers $pin $time
    } else {
        dict set top_registers $pin $time
    }
}
lappend lines [format "INFO %d register clock pins with an arrival, %d in the tiles, %d on port paths; %d without" \
    [dict size $all] [dict size $tile_registers] [dict size $ports] $without_arrival]
set pass [expr {$without_arrival == 0 && [dict size $all] > 0}]
if {!$pass} {
    set failed 1
}
lappend lines [format "%s %-30s %8d, limit %5d  of %d register clock pins" [expr {$pass ? "PASS" : "FAIL"}] \
    "registers without a clock" $without_arrival 0 [llength $register_pins]]
# A tile's clk pin is a hierarchical pin here, which carries no arrival, so
# the earliest cell input on its net inside the tile stands for it.
foreach tile $tiles {
    set inside_net [get_nets -quiet [get_full_name $tile]/$clock_port]
    set inside {}
    if {[llength $inside_net]} {
        set inside [arrivals [get_pins -quiet -of_objects $inside_net -filter "direction == input"]]
    }
    set first [extreme $inside min]
    lappend lines [format "INFO %-28s %8s ps" "[get_full_name $tile]/$clock_port" [expr {$first eq "" ? "none" : [format %.1f $first]}]]
}

set latest [extreme $all max]
set earliest [extreme $all min]
verdict "insertion, any register" $latest $insertion_limit [where $all $latest]
if {$corner eq "slow"} {
    set port_latest [extreme $ports max]
    verdict "insertion, port registers" $port_latest $port_insertion_limit [where $ports $port_latest]
}
verdict "skew across the hierarchy" [expr {$latest - $earliest}] $skew_limit \
    "[where $all $earliest] to [where $all $latest]"
lappend lines [format "INFO tile registers %.1f to %.1f ps, top registers and SRAMs %.1f to %.1f ps" \
    [extreme $tile_registers min] [extreme $tile_registers max] [extreme $top_registers min] [extreme $top_registers max]]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failed} {
    exit 1
}
