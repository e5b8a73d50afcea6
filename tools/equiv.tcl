lassign $argv settings netlist work threads budget
source $settings

# WORK FOLDER
# eqcheck takes no path through a symbolic link and no input in its own
# folder, so it runs in the real folder with its inputs one level down.
file delete -force $work
file mkdir $work/in
set work [file normalize $work]
set netlist [file normalize $netlist]
set settings [file normalize $settings]
set stages [file normalize [file dirname $netlist]/reports/synth_stages]
cd $work

# REFERENCE
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so both sides lose them.
set sources {}
foreach pattern $rtl_files {
    foreach file [lsort [glob -nocomplain -directory [file dirname [file dirname $settings]] $pattern]] {
        if {$file ni $sources} {
            lappend sources $file
        }
    }
}
set liberty_files $synth_libs
foreach macro $macros {
    lappend liberty_files $lib_dir/$macro.lib
}
set options {}
foreach lib $liberty_files {
    lappend options --lib $lib
}
foreach box $blackboxes {
    lappend options --blackbox $box
}
exec $::env(SYNTH) ref --top $design {*}$options --threads $threads --remove-port $scan_out_port \
    --findings in/ref.findings -o in/ref.v {*}$sources >& ref.log

# NETLIST
set text [read [set file [open $netlist]]]
close $file
regsub -all -line "^\\s*$scan_out_port,\\s*\n" $text "" text
regsub -all -line "^\\s*output \\\[\[0-9\]+:0\\\] $scan_out_port;\\s*\n" $text "" text
regsub -all -line "^\\s*assign $scan_out_port\\\[\[0-9\]+\\\] = \\S+;\\s*\n" $text "" text
# A routed netlist drives the scan outputs from the chains' last nets, which
# stay as wires of their own.
if {[regexp "(^|\[^.\\w\])$scan_out_port\\\[" $text]} {
    regsub -all "(^|\[^.\\w\])$scan_out_port\\\[" $text "\\1${scan_out_port}_chain\[" text
    regsub -line "^(\\s*input\\s+(?:\\S+\\s+)?$scan_enable_port;)" $text "\\1\n  wire \[1023:0\] ${scan_out_port}_chain;" text
}
if {[regexp "(^|\[^.\\w\])$scan_out_port\\M" $text]} {
    error "$scan_out_port is still in the netlist copy"
}
set file [open in/net.v w]
puts -nonewline $file $text
close $file
file copy $stages in/stages

# JOB
set boxes [expr {[file exists in/ref.v.boxes] ? ", 'in/ref.v.boxes'" : ""}]
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v'$boxes\]"
puts $job "  - \['in/net.v'$boxes\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap lib $liberty_files {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
if {[info exists equiv_clocks] && [llength $equiv_clocks] > 1} {
    puts $job "clock: \[[join [lmap clock $equiv_clocks {string cat ' $clock '}] {, }]\]"
    puts $job "control_rule: off"
} else {
    puts $job "clock: \['clk'\]"
}
puts $job "constants: {$scan_enable_port: 0}"
puts $job "ignored_cells: \['$tap_cell'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# PROOF
# Only exit 0 is a proof. Exit 1 is a difference, and every other exit, 2 (no
# answer) among them, leaves the proof undecided; both fail.
set status 0
if {[catch {exec $::env(EQUIV) --config job.yaml >& run.log} message options]} {
    set status [lindex [dict get $options -errorcode] 2]
}
puts [exec tail -n 5 run.log]
if {$status == 1} {
    puts "equivalence disproved: $netlist, see $work/run.log"
    exit 1
} elseif {$status != 0} {
    puts "equivalence undecided (exit $status): $netlist, see $work/run.log"
    exit 1
}
puts "equivalence proved: $netlist"
