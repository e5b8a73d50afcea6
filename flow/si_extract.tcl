# Extraction of a crosstalk ECO stage with the platform's via resistances on
# the cut layers, for the estimate that sets the second round of pads.
source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(DB)
set file [open $rc_script]
set vias 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [[[ord::get_db] getTech] findLayer $via]
        if {$layer eq "NULL"} {
            error "$rc_script names no layer $via of the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $file
if {!$vias} {
    error "$rc_script gives no via resistance"
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
