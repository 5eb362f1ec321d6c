source flow/settings.tcl

set netlist [lindex $argv 0]
set threads $::env(THREADS)
set budget $::env(EQUIV_BUDGET_S)

# eqcheck refuses a path through a symbolic link, and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below.
set work [file normalize $build_dir/equiv]
set stages [file normalize $build_dir/synth/stages]
if {![file isdirectory $stages]} {
    error "synthesis left no stages in $stages"
}
if {![file isfile $netlist]} {
    error "no netlist $netlist"
}
file delete -force $work
file mkdir $work/in

# REFERENCE
# scan_out is tied off in the RTL, and dropped from the netlist copy as well.
set command [list $::env(SYNTH) ref --top $design --threads $threads --remove-port scan_out \
    --findings $work/in/findings.txt -o $work/in/ref.v]
foreach lib $slow_libs {
    lappend command --lib [file normalize $lib]
}
if {[catch {exec {*}$command {*}$::env(RTL_FILES) >& $work/ref.log}]} {
    error "the reference was not written, see $work/ref.log"
}
file copy $netlist $work/in/netlist.v

# JOB
set file [open tools/equiv_job.yaml]
set template [read $file]
close $file
set libraries [join [lmap lib $slow_libs {format '%s' [file normalize $lib]}] ", "]
set file [open $work/job.yaml w]
puts -nonewline $file [string map [list @TOP@ $design @LIBERTY@ $libraries @STAGES@ $stages \
    @BUDGET@ $budget @THREADS@ $threads] $template]
close $file

# PROOF
# Only exit 0 is a proof. Exit 1 is a difference, 2 no answer within the budget, and 3 to 5
# a refused input or a tool fault.
cd $work
set status [catch {exec $::env(EQUIV) --config job.yaml >& eqcheck.out} message options]
set file [open eqcheck.out]
set verdicts [regexp -all -inline -line {Verdict: .*$} [read $file]]
close $file
set verdict [expr {[llength $verdicts] ? [lindex $verdicts end] : "no verdict line"}]
if {$status} {
    set code [dict get $options -errorcode]
    set exit_code [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : "none ($message)"}]
    puts stderr "Equivalence check failed, exit $exit_code: $verdict"
    puts stderr "See $work/eqcheck.out and $work/report.json"
    exit 1
}
if {![string match "Verdict: EQUIVALENT*" $verdict]} {
    puts stderr "Equivalence check exited 0 without a proof: $verdict"
    exit 1
}
puts $verdict
