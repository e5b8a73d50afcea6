set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source $::env(SETTINGS)
set reports_dir $build_dir/reports
file mkdir $reports_dir

# TOOL OPTIONS
# A tool may give some steps options of its own, through a hook file that its
# make include names. Without one, every step runs with OpenROAD's options.
proc tool_options {step} {
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc read_views {} {
    global tech_lef cell_lefs libs_slow layout_dont_use
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $libs_slow {
        read_liberty $lib
    }
    set_dont_use $layout_dont_use
}

proc read_constraints {} {
    global sdc_func scan_enable_port rc_script
    read_sdc $sdc_func
    source $rc_script
    # The flow leaves the scan enable free, so that repair also sees the shift
    # paths. Sign-off holds it in each mode.
    unset_case_analysis [get_ports $scan_enable_port]
}

proc load_stage {name} {
    global build_dir libs_slow layout_dont_use
    foreach lib $libs_slow {
        read_liberty $lib
    }
    read_db $build_dir/$name.odb
    set_dont_use $layout_dont_use
    read_constraints
}

# CORNERS
# Stages from the clock tree on time several corners in one session. The
# corners must be named before the first Liberty file is read, and clock wires
# are estimated on their own layers once the platform's values are in.
proc load_stage_at {name corners} {
    global build_dir layout_dont_use
    define_corners {*}$corners
    foreach corner $corners {
        set libs [set ::libs_$corner]
        if {[info exists ::macro_libs_$corner]} {
            lappend libs {*}[set ::macro_libs_$corner]
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    set_dont_use $layout_dont_use
    read_constraints
    if {[info exists ::clock_wire_layers]} {
        set_wire_rc -clock -layers $::clock_wire_layers
    }
}

proc repair_hold {args} {
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args {*}[tool_options repair_hold]
    set_dont_use $::hold_cells
}

# Scan hops between two of the block's own registers read the same in the
# plane as alone, so they get a margin of their own. The exception that holds
# them out of the second round lives only in this session.
proc repair_hold_with_hop_margin {margin hop_margin args} {
    repair_hold -hold_margin $hop_margin {*}$args
    set hops [get_pins -hierarchical */SI]
    set_false_path -hold -from [all_registers] -to $hops
    repair_hold -hold_margin $margin {*}$args
    unset_path_exceptions -hold -from [all_registers] -to $hops
}

proc save_stage {name args} {
    global build_dir
    write_db $build_dir/$name.odb
    if {"def" in $args} {
        write_def $build_dir/$name.def
    }
    if {"verilog" in $args} {
        write_verilog $build_dir/$name.v
    }
}

# The extraction reaches the timer through its SPEF file.
proc extract_wires {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
}

# The router's report has one line that names the type of each violation.
proc route_markers {file} {
    set markers 0
    if {[file exists $file]} {
        set stream [open $file]
        foreach line [split [read $stream] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $stream
    }
    return $markers
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc report_stage {name} {
    global reports_dir
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/$name.endpoints.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports_dir/$name.paths.rpt
}

# The scan flop that replaces a master, or NULL for one without a twin.
proc scan_twin {master} {
    global scan_twins
    if {[regexp {^(.+?)_(ASAP7_.*)$} [$master getName] -> base flavour] && [dict exists $scan_twins $base]} {
        return [[ord::get_db] findMaster [dict get $scan_twins $base]_$flavour]
    }
    return NULL
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

# Buffers and inverters count as wire when a register is looked for.
proc is_repeater {inst} {
    expr {![[$inst getMaster] isSequential]
          && [llength [signal_iterms $inst input]] == 1
          && [llength [signal_iterms $inst output]] == 1}
}

proc register_behind {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[lindex [signal_iterms $inst input] 0] getNet]
    }
    return ""
}

proc registers_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[registers_after [[lindex [signal_iterms $inst output] 0] getNet]]
        }
    }
    return $found
}
