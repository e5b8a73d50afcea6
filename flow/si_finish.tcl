source [file join [file dirname [info script]] eco_common.tcl]

load_plane_stage_at 8_4_si_pads $repair_corners
read_plane_constraints_with_tree
set block [ord::get_db_block]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
set_thread_count $route_threads
check_wiring -verbose
drt::check_drc -output_file $reports_dir/6_1_finish.drc.rpt

# SCAN CHAINS
# Each chain is traced from its head through its buffers and flops to its
# scan_out port. Between two flops the way runs through buffers, hold cells
# and the inverter pairs of repair alone.
proc chain_from {net port} {
    set flops 0
    set seen [dict create]
    while 1 {
        set next "NULL"
        set queue [list $net]
        while {[llength $queue] && $next eq "NULL"} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $port} {
                    return $flops
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend queue [[lindex [signal_iterms $inst output] 0] getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            error "scan chain to $port ends before the port"
        }
        incr flops
        set net $next
    }
}

set report [open $reports_dir/scan_chains.rpt w]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_row_pattern [$inst getName] -> row]} {
        dict set tiles $row $inst
    }
}
set tile_chains [expr {$tile_count * $scan_chains_per_tile}]
for {set chain 0} {$chain <= $tile_chains} {incr chain} {
    if {$chain < $tile_chains} {
        set tile [dict get $tiles [expr {$chain / $scan_chains_per_tile}]]
        set head [$tile findITerm $scan_out_port\[[expr {$chain % $scan_chains_per_tile}]\]]
        set start "[$tile getName]/$scan_out_port\[[expr {$chain % $scan_chains_per_tile}]\]"
    } else {
        set head [$block findBTerm $scan_in_port\[$tile_chains\]]
        set start [$head getName]
    }
    set flops [chain_from [$head getNet] $scan_out_port\[$chain\]]
    puts $report [format "chain %d: from %s through %d flops to %s" $chain $start $flops $scan_out_port\[$chain\]]
}
close $report

# FINAL VIEWS
save_stage 6_1_finish def
set physical_cells [concat $filler_cells [list $tap_cell]]
write_verilog -remove_cells $physical_cells $build_dir/6_1_finish.v

# PARASITICS AND TIMING
extract_plane_wires $build_dir/6_1_finish.spef
foreach corner $repair_corners {
    report_checks -path_delay min_max -corner $corner -format end > $reports_dir/6_1_finish.$corner.rpt
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1 > $reports_dir/6_1_finish.$corner.paths.rpt
    report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1 > $reports_dir/6_1_finish.$corner.hold.rpt
}
report_stage 6_1_finish
report_insertion 6_1_finish
report_clock_latency -clock [all_clocks] -include_internal_latency > $reports_dir/6_1_finish.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_1_finish.limits.rpt

# FIGURES
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $reports_dir/6_1_finish.figures.rpt w]
puts $report [format "cells %d, cell area %.1f um2" $cells $cell_area]
close $report
