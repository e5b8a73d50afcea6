lassign $argv settings table report
source $settings
source $eco_change_list

set file [open $table]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "pin\thold_start\thold\tsetup_start\tsetup"} {
    error "$table has no header line"
}

# JUDGEMENT
# Each hop gains at least the ECO's hold margin at FF and keeps its setup at
# SS, and the tile as a whole stays met.
set out [open $report w]
set failed 0
set seen {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        error "unread line in $table: $line"
    }
    lassign $fields name hold_start hold setup_start setup
    foreach value [list $hold_start $hold $setup_start $setup] {
        if {![string is double -strict $value]} {
            error "$value is no number in $table: $line"
        }
    }
    if {$name eq "tile"} {
        set pass [expr {$hold >= 0 && $setup >= 0}]
        set line [format "tile: worst hold %.2f ps at FF (start %.2f), worst setup %.1f ps at SS (start %.1f)" \
            $hold $hold_start $setup $setup_start]
    } else {
        set gain [expr {$hold - $hold_start}]
        set pass [expr {$gain >= $si_hold_gain && $setup >= 0}]
        set line [format "%s: hold %.2f ps at FF (start %.2f, gain %+.2f, least %.1f), setup %.1f ps at SS" \
            $name $hold $hold_start $gain $si_hold_gain $setup]
        lappend seen $name
    }
    puts $out "[expr {$pass ? {PASS} : {FAIL}}] $line"
    if {!$pass} {
        set failed 1
    }
}
foreach name $si_hops {
    if {$name ni $seen} {
        puts $out "FAIL hop $name is not in $table"
        set failed 1
    }
}
close $out
puts [exec cat $report]
exit $failed
