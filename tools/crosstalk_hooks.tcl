# CROSSTALK TERMS
# The router's own timing of switching neighbours, for checks/crosstalk_timing.tcl.
# Its other factors are held at 1 or 0, and its fitted terms, its layout parts
# (virtual clocks that follow the tree among them) and its cures are left out,
# so with the terms off it times as plain static timing does.
proc crosstalk_terms {state} {
    set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
    set_signoff_parts -layout 0 -timecheck_fences 0 -noise_cures 0 -fitted_terms 0 \
        -crosstalk_terms [expr {$state eq "on" ? 1 : 0}]
}

# NOISE CURES
# The nets that the router's noise cures would split with buffers, found in a
# trial that is taken back with everything it changed: each net whose pins
# differ after the repair.
proc crosstalk_cure_trial {} {
    set before {}
    foreach net [get_nets *] {
        dict set before [get_full_name $net] [lsort [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]]
    }
    set cells [llength [get_cells *]]
    begin_trial
    set_signoff_parts -noise_cures 1
    repair_design
    set cured {}
    dict for {name pins} $before {
        set net [get_nets -quiet $name]
        if {![llength $net] || [lsort [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]] ne $pins} {
            lappend cured $name
        }
    }
    puts "noise cure trial: [expr {[llength [get_cells *]] - $cells}] cells added"
    end_trial -undo
    set_signoff_parts -noise_cures 0
    return $cured
}
