source [file join [file dirname [info script]] plane_common.tcl]

load_plane_stage_at 3_3_detail_place $repair_corners
set block [ord::get_db_block]
set tiles [get_cells -filter "ref_name == $tile_master" *]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

# SRAM CLOCK PINS
# On clk the SRAMs would be clocked well before the registers that they
# exchange data with. Their clock pins come off the net here and go onto the
# register trees below.
set sram_clock_net [[$block findBTerm $clock_port] getNet]
foreach inst $srams {
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $sram_clock_net} {
            error "[$inst getName]/$pin is not on $clock_port"
        }
        $iterm disconnect
    }
}

# TRUNK
# The tile pins hang on a trunk of their own, which the tree builder never
# sees. Left to it, they got three buffers 150 to 300 um apart, whose routes
# strayed round the spine channel and picked up the spine wires beside them:
# 35 to 55 ps more than planned, and 50 ps between the tiles. The trunk is a
# binary tree over the tile pins along the channel, each arm driven by a
# buffer of its own, and one leaf buffer drives each pair of tiles.
set clock_net [[$block findBTerm $clock_port] getNet]
set port_y [[[$block findBTerm $clock_port] getBBox] yCenter]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set tile_pins {}
set trunk_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set iterm [$inst findITerm $clock_port]
    lappend tile_pins [list [[$iterm getBBox] yCenter] $iterm]
    set x [[$iterm getBBox] xMin]
    if {$trunk_x eq "" || $x < $trunk_x} {
        set trunk_x $x
    }
}
set tile_pins [lsort -integer -index 0 $tile_pins]
set trunk_x [expr {$trunk_x - [dbu $clock_trunk_offset]}]

# STRAP ROWS
# Two BUFx24 side by side at each branch point drew their VDD current through
# one stretch of rail and strap, which made the plane's worst VDD point. Each
# trunk buffer now takes a row of its own that a VDD M6 strap crosses in the
# trunk's column, so the two of a pair sit one strap pitch apart at least.
set row_height [$trunk_master getHeight]
set core_bottom [[$block getCoreArea] yMin]
set trunk_strap_layer M6
set strap_rows {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $trunk_strap_layer} {
            continue
        }
        if {[$box getDX] > [$box getDY] && [$box xMin] <= $trunk_x && [$box xMax] >= $trunk_x} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set strap_rows [expr {$core_bottom + ($y - $core_bottom) / $row_height * $row_height}] 1
        }
    }
}
set strap_rows [lsort -integer [dict keys $strap_rows]]
if {[llength $strap_rows] < 2} {
    error "no $trunk_strap_layer VDD straps cross the trunk at x [microns $trunk_x]"
}

# The strap row nearest to y, or the nearest one wholly below (-1) or above
# (1) y.
proc strap_row {y side} {
    global strap_rows row_height
    set best {}
    foreach row $strap_rows {
        set centre [expr {$row + $row_height / 2}]
        if {($side < 0 && $row + $row_height > $y) || ($side > 0 && $row <= $y)} {
            continue
        }
        if {$best eq "" || abs($centre - $y) < abs($best + $row_height / 2 - $y)} {
            set best $row
        }
    }
    if {$best eq ""} {
        error "no strap row on side $side of y [microns $y]"
    }
    return $best
}

# Every other sink of clk must be a register, because the trees below are
# built on the taps' nets and would not reach behind a gate.
set register_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -clock $clock_port -edge_triggered] -filter "is_clock"] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $register_clock_pins $iterm]} {
        error "[$inst getName] on $clock_port is not a register"
    }
    lappend registers $iterm
}

# The rows stop short of the tile column, with an end cap each, so a trunk
# buffer goes as near to x as its row and the fixed cells in it allow. It is
# placed FIRM, because the legalizer would otherwise move it off its strap
# row.
set fixed_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && abs([$box xMin] - $trunk_x) < [dbu 20.0]} {
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc place_in_row {inst x y} {
    global block fixed_cells
    set width [[$inst getMaster] getWidth]
    set blocked [expr {[dict exists $fixed_cells $y] ? [dict get $fixed_cells $y] : {}}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y} {
            continue
        }
        set site [[$row getSite] getWidth]
        for {set left [$box xMin]} {$left + $width <= [$box xMax]} {incr left $site} {
            set free 1
            foreach span $blocked {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free && ($best eq "" || abs($left - $x) < abs([lindex $best 0] - $x))} {
                set best [list $left [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "no free place in a row at y [microns $y] for [$inst getName]"
    }
    $inst setOrient [lindex $best 1]
    $inst setLocation [lindex $best 0] $y
    $inst setPlacementStatus FIRM
}

set trunk_cells {}
set trunk_nets {}
set taps {}
proc trunk_buffer {master prefix y input} {
    global block trunk_x
    set index [llength $::trunk_cells]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [lindex [signal_iterms $inst input] 0] connect $input
    [lindex [signal_iterms $inst output] 0] connect $net
    place_in_row $inst [expr {$trunk_x - [$master getWidth] / 2}] $y
    lappend ::trunk_cells $inst
    return $net
}
proc trunk_branch {net y0 pins {from {}}} {
    global trunk_master tap_master
    # The leaf takes the strap row nearest to its two tile pins, and the tap
    # the nearest one on the other side of their midpoint.
    if {[llength $pins] <= 2} {
        set leaf_row [strap_row $y0 0]
        set leaf [trunk_buffer $trunk_master clock_trunk $leaf_row $net]
        lappend ::trunk_nets $leaf
        foreach pin $pins {
            [lindex $pin 1] disconnect
            [lindex $pin 1] connect $leaf
        }
        set tap_row [strap_row $y0 [expr {$leaf_row > $y0 ? -1 : 1}]]
        lappend ::taps [list $y0 [trunk_buffer $tap_master clock_tap $tap_row $leaf]]
        return
    }

    # The two arms' first buffers take two neighbouring strap rows on the
    # side that the feeding net comes from, each the one nearer to its own
    # arm. At the root the clk port feeds from the side, and the pair
    # straddles it. Below the root the pair stands clock_trunk_branch_lead
    # short of the branch point. The feeding net, 200 um and the slowest of
    # the trunk, loses more delay there than the outer arm gains, so every
    # tile of the half is earlier, the inner pair most.
    set half [expr {[llength $pins] / 2}]
    set groups [list [lrange $pins 0 $half-1] [lrange $pins $half end]]
    if {$from eq ""} {
        set rows [list [strap_row $y0 -1] [strap_row $y0 1]]
    } else {
        set side [expr {$from < $y0 ? -1 : 1}]
        set lead [expr {$y0 + $side * ([dbu $::clock_trunk_branch_lead] + $::row_height / 2)}]
        set near [strap_row $lead $side]
        set far [strap_row [expr {$near + ($side > 0 ? $::row_height : 0)}] $side]
        set rows [expr {$side < 0 ? [list $far $near] : [list $near $far]}]
    }
    foreach group $groups first_row $rows {
        set y [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set steps [expr {int(ceil(abs($y - $y0) / double([dbu $::clock_trunk_segment])))}]
        set arm $net
        set at $y0
        for {set step 0} {$step < $steps} {incr step} {
            set row [expr {$step == 0 ? $first_row : [strap_row [expr {$y0 + ($y - $y0) * $step / $steps}] 0]}]
            set arm [trunk_buffer $trunk_master clock_trunk $row $arm]
            lappend ::trunk_nets $arm
            set at $row
        }
        trunk_branch $arm $y $group $at
    }
}
trunk_branch $clock_net $port_y $tile_pins

# REGISTER TAPS
# A tap beside each leaf takes the registers nearest to it, and the tree
# builder grows their trees under the taps. The taps sit behind the leaves,
# so the registers come out about 20 ps before the tiles' own registers.
foreach iterm $registers {
    set y [[$iterm getBBox] yCenter]
    set best {}
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 0] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set tap_net [lindex $tap 1]
        }
    }
    $iterm disconnect
    $iterm connect $tap_net
}
detailed_placement -max_displacement $max_displacement
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
set report [open $reports_dir/4_1_clock_tree.trunk.rpt w]
foreach inst $trunk_cells {
    set box [$inst getBBox]
    set output [[lindex [signal_iterms $inst output] 0] getNet]
    puts $report [format "%-16s %-22s (%6.1f, %6.1f) from %-20s %5d loads" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xCenter]] [microns [$box yCenter]] [[[lindex [signal_iterms $inst input] 0] getNet] getName] \
        [expr {[llength [$output getITerms]] - 1}]]
}
close $report

# TREES
# The register trees grow under the taps and pclk gets a tree of its own.
set tree_nets [lmap tap $taps {[lindex $tap 1] getName}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] ne $clock_port} {
            lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
        }
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_fanout -apply_ndr none \
    {*}[tool_options clock_tree_synthesis]
report_cts -out_file $reports_dir/4_1_clock_tree.cts.rpt

# TRUNK ROUTES
# The trunk keeps free tracks beside it on M6 and M7 and may run only a
# little longer than its pins' span, so that the router takes it first and
# straight. With neither, its neighbours in the channel made up half of its
# capacitance and detours doubled some of its nets. At three times the
# spacing they still made up a third of the 200 um nets'. The clk port's own net
# takes the same rule, because the spread root pair made it fork, and left
# to itself the router ran the fork on M4 and M5.
create_ndr -name clock_trunk -spacing [list [join $clock_trunk_layers :] *$clock_trunk_spacing]
foreach net [concat [list $clock_net] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    if {[info commands limit_net_length] ne ""} {
        set box [$net getTermBBox]
        set span [microns [expr {[$box getDX] + [$box getDY]}]]
        limit_net_length $net $clock_trunk_layers [expr {$span * $clock_trunk_detour + $clock_trunk_access}]
    }
}
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the leaf of the nearest register of its own input, so that
# it sits at the depth of the ingress and scheduler registers that it
# exchanges data with. The buffer is the tree's strongest, for the SRAM's
# 50 fF of clock pins, which on the register's own leaf would delay it.
set clk_registers {}
foreach pin [get_pins -of_objects [all_registers -clock $clock_port -edge_triggered] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    lappend clk_registers $iterm
}
set report [open $reports_dir/4_1_clock_tree.srams.rpt w]
foreach inst $srams {
    set pin_box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set row_prefix [string range [$inst getName] 0 [string first u_sram [$inst getName]]-1]
    set nearest ""
    set best 0
    foreach iterm $clk_registers {
        if {![string equal -length [string length $row_prefix] $row_prefix [[$iterm getInst] getName]]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }
    set leaf_driver [[[$nearest getNet] getFirstOutput] getInst]
    set feed [[lindex [signal_iterms $leaf_driver input] 0] getNet]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clkbuf_$name]
    set leaf [odb::dbNet_create $block clknet_$name]
    $leaf setSigType CLOCK
    [lindex [signal_iterms $buffer input] 0] connect $feed
    [lindex [signal_iterms $buffer output] 0] connect $leaf
    foreach pin $sram_clock_pins {
        [$inst findITerm $pin] connect $leaf
    }
    $buffer setLocation [expr {$x + [dbu 1.0]}] [expr {$y - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    puts $report [format "%s on %s, fed beside %s, whose leaf %s clocks %s" [$inst getName] [$leaf getName] \
        [$buffer getName] [$leaf_driver getName] [[$nearest getInst] getName]]
}
close $report

# LEGALIZATION
# The tree's buffers and the clock gates are spread as they are legalized,
# as in the tile.
set clock_masters $clock_buffers
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match ICG* [$master getName]]} {
            lappend clock_masters [$master getName]
        }
    }
}
set_placement_padding -masters $clock_masters -left $clock_cell_padding -right $clock_cell_padding
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
read_plane_constraints_with_tree
estimate_parasitics -placement

report_insertion 4_1_clock_tree
report_clock_latency -clock [all_clocks] > $reports_dir/4_1_clock_tree.latency.rpt

# REPAIR
# Setup first, then hold at both corners, one class of path at a time. Hold
# buffers for the spine land at the top's taps, in front of the tile pins,
# since the tiles are macros here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_hold_by_class $hold_margins -max_buffer_percent $hold_buffer_limit
restore_port_buffers

# The repair's strong buffers and inverters gather in front of the tile pins,
# where they made the plane's worst VDD drop, so they are spread as they are
# legalized.
set strong_repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length)\d} [$inst getName]]
        && [regexp {^(BUF|INV|CKINVDC)x(\d+)} [[$inst getMaster] getName] -> kind drive]
        && $drive >= $repeater_padding_drive} {
        lappend strong_repeaters [$inst getName]
    }
}
puts "strong repeaters spread: [llength $strong_repeaters]"
if {[llength $strong_repeaters]} {
    set_placement_padding -instances [get_cells $strong_repeaters] -left $repeater_padding -right $repeater_padding
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_insertion 4_1_clock_tree.repaired
report_stage 4_1_clock_tree
foreach corner $repair_corners {
    report_checks -path_delay min_max -corner $corner -format end > $reports_dir/4_1_clock_tree.$corner.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/4_1_clock_tree.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_1_clock_tree.limits.rpt

save_stage 4_1_clock_tree def verilog
