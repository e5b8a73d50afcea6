# Nets of the plane's top that the router's noise cures would buffer, by class.
set settings $::env(SETTINGS)
set report_file $::env(REPORT)
source $settings
source $::env(CROSSTALK_HOOKS)
source [file join [file dirname [info script]] net_classes.tcl]

# DESIGN
# The routed top with the tiles' timing models, on the sign-off's extraction
# at SS, in func mode.
foreach lib [concat $libs_slow [list $sram_lib $::env(TILE_LIB)]] {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set tiles [get_cells -filter "ref_name == $tile_master" *]
classify_nets $tiles

# TRIAL
crosstalk_terms on
set cells_before [llength [get_cells *]]
set cured [crosstalk_cure_trial]
if {[llength [get_cells *]] != $cells_before} {
    error "the trial was not taken back: [llength [get_cells *]] cells, not $cells_before"
}
set counts {}
foreach class {spine credit clock scan other} {
    dict set counts $class 0
}
set out [open $report_file.nets w]
foreach name $cured {
    set class [net_class [get_nets $name]]
    dict incr counts $class
    puts $out "$class\t$name"
}
close $out
set lines [list [format "INFO %d nets that the noise cures would buffer" [llength $cured]]]
dict for {class count} $counts {
    lappend lines [format "INFO cures, %-13s %5d nets" $class $count]
}
lappend lines [format "INFO cells before the trial and after it is taken back: %d" $cells_before]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
