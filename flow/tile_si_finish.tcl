source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_at 7_2_si_route $repair_corners
set block [ord::get_db_block]
source $eco_change_list

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# CHECKS
check_wiring -verbose
drt::check_drc -output_file $reports_dir/6_1_finish.drc.rpt
set markers [route_markers $reports_dir/6_1_finish.drc.rpt]
if {$markers > $drc_markers_allowed} {
    error "the finished ECO has $markers router markers"
}

save_stage 6_1_finish def verilog

# TIMING
# On extracted wires, once with scan_en free as the flow times it, and once
# held at 0 as in functional mode.
extract_wires $build_dir/6_1_finish.spef
report_stage 6_1_finish
set report [open $reports_dir/6_1_finish.slack.rpt w]
foreach mode {free func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports $scan_enable_port]
    }
    foreach corner $repair_corners {
        puts $report [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
close $report
unset_case_analysis [get_ports $scan_enable_port]

# HOPS
# Hold at FF and setup at SS of each hop, after the ECO beside the start's.
set file [open $reports_dir/si_hops.tsv w]
puts $file "pin\thold_start\thold\tsetup_start\tsetup"
set start [open $reports_dir/si_hops.start.tsv]
foreach line [split [string trim [read $start]] \n] {
    lassign [split $line \t] name hold_start setup_start
    if {$name eq "tile"} {
        set hold [worst_slack -min -corner fast]
        set setup [worst_slack -max -corner slow]
    } else {
        set pin [get_pins $name]
        set hold [get_property [find_timing_paths -path_delay min -to $pin -corner fast] slack]
        set setup [get_property [find_timing_paths -path_delay max -to $pin -corner slow] slack]
    }
    puts $file [format "%s\t%s\t%.3f\t%s\t%.3f" $name $hold_start $hold $setup_start $setup]
}
close $start
close $file
file delete $reports_dir/6_1_finish.si_hops.rpt
foreach hop $si_hops {
    report_checks -path_delay min -to [get_pins $hop] -corner fast -fields {slew cap} -digits 2 \
        >> $reports_dir/6_1_finish.si_hops.rpt
}
