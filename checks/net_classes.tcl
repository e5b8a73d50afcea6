# NET CLASSES
# Spine and credit nets are the top's nets between a tile pin and the first
# cell that is not a buffer or an inverter, scan nets those that reach a scan
# input, clock nets those of the clock trees. Tile-internal nets are those of
# a tile copy in flat timing.
proc is_repeater {cell} {
    set ref [get_property $cell ref_name]
    return [regexp {^(BUF|INV|HB)} $ref]
}
proc net_class {net} {
    global net_classes
    set name [get_full_name $net]
    if {[dict exists $net_classes $name]} {
        return [dict get $net_classes $name]
    }
    if {[string first / $name] >= 0} {
        return tile-internal
    }
    return other
}
proc mark_chain {pin class direction} {
    global net_classes
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net]} {
        set name [get_full_name $net]
        if {[dict exists $net_classes $name]} {
            return
        }
        dict set net_classes $name $class
        if {$direction eq "back"} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {![llength $driver]} {
                return
            }
            set cell [get_cells -of_objects $driver]
            if {![is_repeater $cell]} {
                return
            }
            set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set next {}
            foreach load $loads {
                set cell [get_cells -of_objects $load]
                if {[is_repeater $cell]} {
                    lappend next [get_pins -of_objects $cell -filter "direction == output"]
                }
            }
            foreach pin [lrange $next 1 end] {
                mark_chain $pin $class forward
            }
            set net [expr {[llength $next] ? [get_nets -quiet -of_objects [lindex $next 0]] : {}}]
        }
    }
}
proc classify_nets {tiles} {
    global net_classes
    set net_classes {}
    foreach net [get_nets -quiet {clk pclk clknet_* clock_trunk_net_* clock_tap_net_*}] {
        dict set net_classes [get_full_name $net] clock
    }
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile -filter "name =~ sp_*"] {
            mark_chain $pin spine back
        }
        foreach pin [get_pins -of_objects $tile -filter "name =~ xp_credit*"] {
            mark_chain $pin credit forward
        }
        foreach pin [get_pins -of_objects $tile -filter "name =~ scan_in*"] {
            mark_chain $pin scan back
        }
    }
    foreach pin [get_pins -quiet -hierarchical */SI] {
        if {[string first / [get_full_name $pin]] < 0} {
            mark_chain $pin scan back
        }
    }
}
