source $::env(SETTINGS)
set level $::env(LEVEL)
set work $::env(WORK)
set supply_volts $::env(SUPPLY_VOLTS)

# LAYOUT
set lefs [concat [list $tech_lef] $cell_lefs]
set libs $libs_typical
if {$level eq "plane"} {
    lappend lefs $sram_lef $::env(TILE_LEF)
    lappend libs $::env(SRAM_LIB) $::env(TILE_LIB)
}
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# TIMING AND ACTIVITY
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation

# RESISTANCE
# The platform's values, with M8 and M9, which it leaves at zero, at the
# extraction rules' values.
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net $power_net -voltage $supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0.0

# LANDINGS ON THE TILES
# Where the top's M7 straps drop onto a tile's M6 pins: the centre of every
# V6 via of a supply net inside a tile, with the tile's place and
# orientation, for the tile's own analysis.
if {$level eq "plane" && $power_net in $::env(NETS)} {
    set stream [open $work/landings.txt w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} {
            continue
        }
        set box [$inst getBBox]
        puts $stream "tile [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
    }
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
                    continue
                }
                puts $stream [concat via $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                    [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
    puts $stream [list dbu [$block getDbUnitsPerMicron]]
    close $stream
}

# MACRO LOADS
# A tile draws its own measured power. The analysis adds a set power to the
# timer's own power of the instance, so that share is taken off. An SRAM
# keeps its model's power and draws the added estimate on top.
set scene [sta::cmd_scene]
if {[info exists ::env(MACRO_POWERS)]} {
    set stream [open $::env(MACRO_POWERS)]
    set loads [split [string trim [read $stream]] \n]
    close $stream
    foreach load $loads {
        lassign $load name watts kind
        set inst [get_cells $name]
        if {[llength $inst] != 1} {
            error "no instance $name for its macro load"
        }
        set own [lindex [sta::instance_power $inst $scene] 3]
        if {$kind eq "added"} {
            set extra $watts
        } else {
            set extra [expr {$watts - $own}]
        }
        if {$extra < 0} {
            error "$name draws [format %.3e $own] W in its model, above its load of $watts W"
        }
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $extra
        set added([get_full_name $inst]) $extra
        puts [format "load %s %.4f mW (model %.4f mW)" [get_full_name $inst] [expr {1e3 * ($own + $extra)}] [expr {1e3 * $own}]]
    }
}

# INSTANCE POWER
# Each instance's power and centre, for the hot-spot listing, written once
# a level. Fill and taps draw nothing and stay out.
if {$power_net in $::env(NETS)} {
    set stream [open $work/$level.power.txt w]
    foreach cell [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*" *] {
        set inst [sta::sta_to_db_inst $cell]
        set box [$inst getBBox]
        set watts [lindex [sta::instance_power $cell $scene] 3]
        if {[info exists added([get_full_name $cell])]} {
            set watts [expr {$watts + $added([get_full_name $cell])}]
        }
        puts $stream [format "%s %s %.3f %.3f %.6e" [get_full_name $cell] [[$inst getMaster] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}] $watts]
    }
    close $stream
}

# STATIC DROP
# One rail a session: at the plane, a second analysis in the same session
# crashed the tool.
foreach net_name $::env(NETS) {
    analyze_power_grid -net $net_name -vsrc $work/$level.$net_name.vsrc \
        -voltage_file $work/$level.$net_name.voltage.csv -error_file $work/$level.$net_name.errors.txt
}
