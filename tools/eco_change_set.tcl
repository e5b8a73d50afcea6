lassign $argv settings netlist work threads budget
source $settings

# WORK FOLDER
# The equivalence tool takes no path through a symbolic link and no input in
# its own folder, so it runs in the real folder with its inputs one level down.
file delete -force $work
file mkdir $work/in
set work [file normalize $work]
set netlist [file normalize $netlist]
set stages [file normalize [file dirname $netlist]/reports/synth_stages]

# GOLDEN: THE PATCHED RTL
set sources {}
foreach pattern $rtl_files {
    foreach file [lsort [glob -nocomplain $pattern]] {
        set file [file normalize $file]
        if {$file ni $sources} {
            lappend sources $file
        }
    }
}
if {![llength $sources]} {
    error "no patched source found"
}
cd $work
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
exec $::env(SYNTH) ref --top $design {*}$options --threads $threads --findings in/ref.findings -o in/ref.v {*}$sources >& ref.log
file copy $netlist in/net.v
file copy $stages in/stages

# JOBS
# The first job is the proof of a netlist against its RTL, register by
# register, except that a difference is the result sought: every point that
# fails counts. That job takes registers without a partner, the patch's new
# ones, as constant, so the second pairs registers one to one and counts the
# points that rest on them, which the change set must hold as well.
set boxes [expr {[file exists in/ref.v.boxes] ? ", 'in/ref.v.boxes'" : ""}]
proc write_job {name report log lines} {
    global boxes design liberty_files scan_enable_port tap_cell threads budget
    set job [open $name w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v'$boxes\]"
    puts $job "  - \['in/net.v'$boxes\]"
    puts $job "verilog_design1_top: '$design'"
    puts $job "verilog_design2_top: '$design'"
    puts $job "liberty_files: \[[join [lmap lib $liberty_files {string cat ' $lib '}] {, }]\]"
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
    puts $job "constants: {$scan_enable_port: 0}"
    puts $job "ignored_cells: \['$tap_cell'\]"
    puts $job "threads: $threads"
    puts $job "budget_wall_s: $budget"
    puts $job "max_reported_differences: 100000"
    foreach line $lines {
        puts $job $line
    }
    puts $job "report_json: '$report'"
    puts $job "log_file: '$log'"
    close $job
}
write_job job.yaml report.json equiv.log {"mode: replace" "clock: ['clk']" "hints: ['in/stages']"}
write_job paired.yaml paired.json paired.log {"registers: paired" "clock: ['clk', 'pclk']" "control_rule: off" "search: points"}

# COMPARISONS
# In the first, exit 1, a difference, is expected: exit 0 would mean that the
# patch changes nothing, and any other exit leaves the change set unknown. The
# second must end undecided on the registers without a partner alone.
set status 0
if {[catch {exec $::env(EQUIV) --config job.yaml >& run.log} message options]} {
    set status [lindex [dict get $options -errorcode] 2]
}
puts [exec tail -n 3 run.log]
if {$status == 0} {
    puts "no difference: the patched RTL equals $netlist"
    exit 1
} elseif {$status != 1} {
    puts "comparison undecided (exit $status): see $work/run.log"
    exit 1
}
set status 0
if {[catch {exec $::env(EQUIV) --config paired.yaml >& paired_run.log} message options]} {
    set status [lindex [dict get $options -errorcode] 2]
}
puts [exec tail -n 2 paired_run.log]
if {$status == 0 || ![regexp {(\d+) points rest on registers without partner} [exec cat paired_run.log] -> resting]} {
    puts "the paired comparison gives no count of the points that rest on new registers: see $work/paired_run.log"
    exit 1
}
set file [open resting.txt w]
puts $file $resting
close $file
puts "comparison found differences: $work/report.json, and $resting points resting on new registers"
