source [file join [file dirname [info script]] common.tcl]

# The kit's Liberty comes first, because the first file sets the units. The
# cells barred from layout stay out of every repair.
proc read_plane_libs {} {
    global libs_slow sram_lib tile_lib_slow layout_dont_use
    foreach lib [concat $libs_slow [list $sram_lib $tile_lib_slow]] {
        read_liberty $lib
    }
    set_dont_use $layout_dont_use
}

# The flow leaves scan_en free, so that repair also sees the shift paths. It
# is held at 0 in functional mode, and in shift mode it has 8 ns at 100 MHz,
# so its setup paths are not held to the functional clock here. Their hold
# paths stay timed. Scan data is timed as sign-off times it: the long hops
# from the south ports to the far tiles and back are buffered by repair.
#
# Before the tree, the tiles' timing views ask only for their own setup at
# the spine pins, but the tile was built to take the spine at its budget, so
# the flow holds the spine wires to that budget too. The pin's own setup
# counts on top, which leaves that much for the clock tree round. Once the
# tree stands, the views of the routed tile give each spine pin's setup from
# the tile's own clock tree, and the budget would count the tile pin's
# arrival in place of its registers' mean, so it is left out.
proc read_plane_constraints {} {
    global scan_enable_port tile_master tile_sdc
    read_constraints
    set_false_path -setup -from [get_ports $scan_enable_port]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        return
    }
    set budget [open $tile_sdc]
    if {![regexp -line {^set spine_input_delay\s+(\d+)} [read $budget] -> spine_budget]} {
        error "no spine_input_delay in $tile_sdc"
    }
    close $budget
    set tiles [get_cells -filter "ref_name == $tile_master" *]
    set_max_delay $spine_budget -to [get_pins -of_objects $tiles -filter "name =~ sp_*"]
}

# The repairs keep to the limits from placement on. With crosstalk cures in
# the timed placement, the spine and the counters' read-back nets to the
# register block took some 9,000 buffers that no limit or slack asked for.
proc load_plane_stage {name} {
    global build_dir
    read_plane_libs
    read_db $build_dir/$name.odb
    if {[info commands limit_repairs_to_limits] ne ""} {
        limit_repairs_to_limits
    }
    read_plane_constraints
}

# CORNERS
# From the clock tree on, a stage times several corners in one session. The
# SRAM has a typical view only, which every corner reads.
proc load_plane_stage_at {name corners} {
    global build_dir layout_dont_use sram_lib
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [set ::libs_$corner] [list $sram_lib [set ::tile_lib_$corner]]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    set_dont_use $layout_dont_use
    if {[info commands limit_repairs_to_limits] ne ""} {
        limit_repairs_to_limits
    }
    read_plane_constraints
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set_wire_rc -clock -layers $::clock_wire_layers
}

# One set of extraction rules serves every corner. The parasitics reach the
# timer through their SPEF file, read once for each corner: with extraction
# alone, the clock arrivals came out at about half their value.
proc extract_plane_wires {spef} {
    global rcx_rules repair_corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $repair_corners {
        read_spef -corner $corner $spef
    }
}

# The clock is propagated once the tree stands. The constraints are read
# again with the tree built, so that port delays count from the mean arrival
# at the registers.
proc read_plane_constraints_with_tree {} {
    set tiles [get_cells -filter "ref_name == $::tile_master" *]
    unset_path_exceptions -to [get_pins -of_objects $tiles -filter "name =~ sp_*"]
    set ::clock_tree_built 1
    read_plane_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layers $::clock_wire_layers
}

# INSERTION
# Port registers launch to an output port or a tile's spine pin, or capture
# from an input port or a tile's credit pin. Arrivals are the late ones at
# SS, derate included.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}
proc budget_line {name value limit} {
    format "%-4s %-34s %7.1f ps, limit %5.1f" [expr {$value <= $limit ? "PASS" : "FAIL"}] $name $value $limit
}
proc port_registers {} {
    global tile_master
    set tiles [get_cells -filter "ref_name == $tile_master" *]
    set outputs [get_ports {tx_* rx_credit*}]
    set inputs [get_ports {rx_valid* rx_soc* rx_dest* rx_data*}]
    set spine_pins [get_pins -of_objects $tiles -filter "name =~ sp_*"]
    set credit_pins [get_pins -of_objects $tiles -filter "name =~ xp_credit*"]
    set found {}
    foreach cell [concat [get_fanin -to [concat $outputs $spine_pins] -startpoints_only -only_cells] \
                        [get_fanout -from [concat $inputs $credit_pins] -endpoints_only -only_cells]] {
        if {[get_property $cell ref_name] ne $tile_master && [get_property $cell is_sequential]} {
            dict set found [get_full_name $cell] $cell
        }
    }
    return [dict values $found]
}

proc arrival_range {pins} {
    set low {}
    set high {}
    foreach pin $pins {
        set arrival [late_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    list $low $high
}

proc report_insertion {stage} {
    global reports_dir clock_port tile_master tile_pin_insertion port_register_insertion
    set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == $clock_port"]
    set register_pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock_port -edge_triggered] -filter "is_clock"] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend register_pins $pin
        }
    }
    set port_pins [get_pins -of_objects [port_registers] -filter "is_clock"]
    lassign [arrival_range $tile_clock_pins] tile_low tile_high
    lassign [arrival_range $port_pins] port_low port_high
    lassign [arrival_range $register_pins] register_low register_high
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "is_clock"]
    lassign [arrival_range $sram_pins] sram_low sram_high
    set report [open $reports_dir/$stage.insertion.rpt w]
    foreach pin $tile_clock_pins {
        puts $report [format "%-30s %7.1f ps" [get_full_name $pin] [late_arrival $pin]]
    }
    puts $report [format "%-30s %7.1f to %.1f ps, %d registers" "port registers" $port_low $port_high [llength $port_pins]]
    puts $report [format "%-30s %7.1f to %.1f ps, %d registers" "all top registers" $register_low $register_high [llength $register_pins]]
    puts $report [format "%-30s %7.1f to %.1f ps, %d pins" "SRAM clock pins" $sram_low $sram_high [llength $sram_pins]]
    puts $report [budget_line "insertion to a tile clk pin" $tile_high $tile_pin_insertion]
    puts $report [budget_line "insertion to a port register" $port_high $port_register_insertion]
    close $report
}

# PORT BUFFERS
# Setup repair may rebuffer a port's net so that some of its loads hang on
# the port itself. Each input but the clocks then gets one buffer again that
# drives all of its loads.
proc restore_port_buffers {} {
    global driver_cell
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added 0
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
            continue
        }
        if {![llength $loads]} {
            continue
        }
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $driver_cell \
            -buffer_name port_buffer_$added -net_name port_net_$added
        incr added
    }
    puts "port buffers restored: $added"
    return $added
}

# HOLD BY CLASS
# Hold is repaired one class of path at a time, each with the margin that its
# own difference to sign-off asks for. The endpoints of the other classes are
# set false for hold during a pass, and given back after it. The rx ports'
# class is that of the ingress registers that they feed, and other takes every
# endpoint that no class names.
proc hold_class_endpoints {} {
    global tile_master sram_master
    set macro_inputs [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master || ref_name == $sram_master" *] \
                                    -filter "direction == input"] {
        expr {[get_property $pin is_clock] ? [continue] : $pin}}]
    set endpoints {}
    foreach object [concat [all_registers -data_pins] [all_outputs] $macro_inputs] {
        dict set endpoints [get_full_name $object] [list other $object]
    }
    set scan_inputs [lmap pin [all_registers -data_pins] {
        expr {[get_property $pin lib_pin_name] eq "SI" ? $pin : [continue]}}]
    set classes [list \
        rx_port [get_fanout -from [get_ports {rx_valid* rx_soc* rx_dest* rx_data*}] -endpoints_only] \
        sram_pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] \
        spine_pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name =~ sp_*"] \
        scan_hop $scan_inputs]
    foreach {class objects} $classes {
        foreach object $objects {
            set name [get_full_name $object]
            if {[dict exists $endpoints $name]} {
                dict set endpoints $name [list $class $object]
            }
        }
    }
    return $endpoints
}

proc repair_hold_by_class {margins args} {
    set endpoints [hold_class_endpoints]
    foreach {class margin} $margins {
        set others {}
        set count 0
        dict for {name entry} $endpoints {
            if {[lindex $entry 0] eq $class} {
                incr count
            } else {
                lappend others [lindex $entry 1]
            }
        }
        puts "hold class $class: $count endpoints, margin $margin ps"
        set_false_path -hold -to $others
        repair_hold -hold_margin $margin {*}$args
        unset_path_exceptions -hold -to $others
    }
}
