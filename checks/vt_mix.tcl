source $::env(SETTINGS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists tile_lef]} {
    read_lef $sram_lef
    read_lef $tile_lef
}
read_def $::env(DEF)

# COUNT
# Every cell but fill, taps and end caps counts, clock tree included, by the
# flavour that ends its name. The plane's SRAMs and tiles are blocks, and a
# tile's own cells are counted in its own run.
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        error "[$inst getName] is a [$master getName], of no known flavour"
    }
    dict incr counts $flavour
    incr total
}
if {!$total} {
    error "no cells in $::env(DEF)"
}

# VERDICT
set share [expr {100.0 * [dict get $counts SL] / $total}]
set passed [expr {$share <= $slvt_share_limit}]
set line [format "%-4s %-10s SLVT %d of %d cells, %.1f%%, limit %.0f%% (LVT %d, RVT %d)" \
    [expr {$passed ? "PASS" : "FAIL"}] vt_mix [dict get $counts SL] $total $share $slvt_share_limit \
    [dict get $counts L] [dict get $counts R]]
puts $line
set report [open $::env(REPORT) w]
puts $report $line
close $report
if {!$passed} {
    exit 1
}
