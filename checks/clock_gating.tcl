# Clock gating at the top: how many of the top's registers take their clock
# through a clock gate, and how many of the registers of the top's
# load-enabled banks do, against the specification's target that every
# register of those banks is gated. The tiles' registers are the tiles' own
# and are not counted.
#
# A miss passes only where the pending list names it with the figure measured
# here, "GATED of BANK registers of the top's load-enabled banks"; a met
# target passes only where the list has no such row. Anything else fails: a
# netlist that can't be read, a bank that matches no register, or a clock pin
# that can't be traced back to a port or a clock gate.
set settings $::env(SETTINGS)
set netlist $::env(NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set pending_file $::env(PENDING)
set pending_key $::env(PENDING_KEY)
set report_file $::env(REPORT)
source $settings

# The banks that load under an enable, by their registers' names in the RTL.
set banks {
    "snapshot holding registers (clk)"  {u_control.u_core_regs.hold_accepted* u_control.u_core_regs.hold_dropped*
                                         u_control.u_core_regs.hold_sent* u_control.u_core_regs.hold_errors*}
    "event counters (clk)"              {u_control.u_core_regs.accepted* u_control.u_core_regs.dropped* u_control.u_core_regs.sent*}
    "core copy of INPUT_ENABLE (clk)"   {u_control.u_core_regs.input_enable* u_control.u_core_regs.output_disable*}
    "snapshot registers (pclk)"         {u_control.u_apb_regs.snapshot_accepted* u_control.u_apb_regs.snapshot_dropped*
                                         u_control.u_apb_regs.snapshot_sent* u_control.u_apb_regs.snapshot_errors*}
    "INPUT_ENABLE (pclk)"               {u_control.u_apb_regs.input_enable* u_control.u_apb_regs.output_disable*}
    "configuration data (pclk)"         {u_control.u_apb_regs.config_data* u_control.u_apb_regs.config_disables*}
}
# Figures as the documents write them, with thousands separated by commas.
proc group {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# The kit's integrated clock gates.
set gate_cells ICG*

foreach lib [concat $libs_slow [list $sram_lib]] {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $netlist
link_design $design

# TOP REGISTERS
# Edge-triggered cells of the top's own, SRAMs aside: a tile's cells carry
# its instance path, so a top cell is one whose name has no hierarchy divider.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0 && ![string match fakeregfile* [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
if {![llength $registers]} {
    error "no top register found in $netlist"
}

# The clock pin's net is followed back through buffers and inverters to a
# port or to a clock gate.
proc gated {cell} {
    global gate_cells
    set pins [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $pins] != 1} {
        error "[get_full_name $cell] has [llength $pins] clock pins"
    }
    set pin $pins
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} {
            return 0
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            error "the clock of [get_full_name $cell] at [get_full_name $net] has [llength $drivers] drivers"
        }
        set driver [get_cells -of_objects $drivers]
        if {[string match $gate_cells [get_property $driver ref_name]]} {
            return 1
        }
        set inputs [get_pins -of_objects $driver -filter "direction == input"]
        if {[llength $inputs] != 1} {
            error "the clock of [get_full_name $cell] passes [get_full_name $driver], which is no buffer, inverter or clock gate"
        }
        set pin $inputs
    }
    error "the clock of [get_full_name $cell] passes more than 64 cells"
}

set total 0
set total_gated 0
set gated_names {}
foreach cell $registers {
    incr total
    if {[gated $cell]} {
        incr total_gated
        dict set gated_names [get_full_name $cell] 1
    }
}

# BANKS
set lines {}
set bank_total 0
set bank_gated 0
foreach {bank patterns} $banks {
    set count 0
    set count_gated 0
    foreach cell $registers {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr count
                if {[dict exists $gated_names $name]} {
                    incr count_gated
                }
                break
            }
        }
    }
    if {!$count} {
        error "bank $bank matches no register of $netlist"
    }
    lappend lines [format "INFO %-36s %5s of %5s registers behind a clock gate" $bank [group $count_gated] [group $count]]
    incr bank_total $count
    incr bank_gated $count_gated
}
lappend lines [format "INFO %-36s %5s of %5s registers behind a clock gate" "all top registers" [group $total_gated] [group $total]]

# VERDICT
set figure "[group $bank_gated] of [group $bank_total] registers of the top's load-enabled banks"
set listed ""
if {![file readable $pending_file]} {
    error "can't read the pending list $pending_file"
}
set pending [open $pending_file]
foreach line [split [read $pending] \n] {
    if {[lindex [split [string trim $line]] 0] eq $pending_key} {
        set listed $line
    }
}
close $pending
if {$bank_gated == $bank_total} {
    set verdict [expr {$listed eq "" ? "PASS" : "FAIL"}]
    set detail [expr {$listed eq "" ? "target met" : "target met, but the pending list still names it"}]
} elseif {$listed eq ""} {
    set verdict FAIL
    set detail "target missed, and the pending list does not name it"
} elseif {[string first [format "%s of %s" [group $bank_gated] [group $bank_total]] $listed] < 0} {
    set verdict FAIL
    set detail "target missed, and the pending row gives another figure"
} else {
    set verdict MISS
    set detail "target missed, listed as pending with this figure"
}
lappend lines "$verdict clock gating: $figure behind a clock gate ($detail)"

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$verdict eq "FAIL"} {
    exit 1
}
