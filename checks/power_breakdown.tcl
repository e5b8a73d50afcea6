source $::env(SETTINGS)
set figures_file $::env(FIGURES)
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-12s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# DESIGN
# Read as the power-ratio check reads it, so that the groups add up to its
# figure.
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] {
    read_lef $lef
}
foreach lib [concat $libs_typical [list $sram_lib]] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(PLANE_NETLIST)
link_design -hier $design
set tiles [get_cells -filter "ref_name =~ ${tile_master}*" *]
if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] tiles in $::env(PLANE_NETLIST), not $tile_count"
}
read_spef $::env(PLANE_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
elapsed design

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
set annotation_file [file rootname $figures_file].annotation.txt
report_activity_annotation > $annotation_file
set stream [open $annotation_file]
set annotation [read $stream]
close $stream
if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated]
    || ![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    error "cannot read the activity annotation report"
}
elapsed activity

# TOTAL
# Standard cells are the design's every group but the macros, as in the
# power-ratio check.
set scene [sta::cmd_scene]
set design_groups [sta::design_power $scene]
if {[llength $design_groups] != 24} {
    error "design_power gave [llength $design_groups] values, not 24"
}
set totals {}
foreach position {0 1 2 3} {
    lappend totals [expr {1e3 * ([lindex $design_groups $position] - [lindex $design_groups [expr {16 + $position}]])}]
}
elapsed total

# GROUPS
# Taps and fill have no Liberty view and draw nothing here, so they are only
# counted. The clock tree, hold buffers and other repair cells go by the
# names that the layout steps give them.
proc cell_group {leaf ref} {
    if {[regexp {^(clkbuf|clkload|clock_trunk|clock_)} $leaf]} {
        return clock_tree
    }
    if {[regexp {^ICG} $ref]} {
        return clock_gates
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $ref]} {
        return registers
    }
    if {[regexp {^hold\d} $leaf]} {
        return hold_buffers
    }
    if {[regexp {^(rebuffer|input|output|load_slew|remap|split|wire|max_cap|max_length|gate_buf)\d} $leaf]} {
        return repeaters
    }
    return logic
}

set groups {clock_tree registers clock_gates logic repeaters hold_buffers taps_fill}
set sums [dict create]
foreach level {top tiles} {
    foreach group $groups {
        dict set sums $level $group {0 0.0 0.0 0.0 0.0}
    }
}
set sram_model 0.0
set srams 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set ref [get_property $cell ref_name]
    if {$ref eq $sram_master} {
        incr srams
        set sram_model [expr {$sram_model + 1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
        continue
    }
    set name [get_full_name $cell]
    set level [expr {[string first / $name] >= 0 ? "tiles" : "top"}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
        set power {0.0 0.0 0.0 0.0}
        set group taps_fill
    } else {
        set power [sta::instance_power $cell $scene]
        set group [cell_group [lindex [split $name /] end] $ref]
    }
    set entry [dict get $sums $level $group]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    foreach position {0 1 2 3} {
        lset entry [expr {$position + 1}] [expr {[lindex $entry [expr {$position + 1}]] + 1e3 * [lindex $power $position]}]
    }
    dict set sums $level $group $entry
}
elapsed groups

set stream [open $figures_file w]
foreach level {top tiles} {
    foreach group $groups {
        puts $stream "group $level $group [dict get $sums $level $group]"
    }
}
puts $stream "cells $totals"
puts $stream "srams $srams $sram_model"
puts $stream "pins $annotated $unannotated"
close $stream
