source flow/settings.tcl

# Two proofs make the chain from the RTL to the placed netlist: "rtl" proves the synthesized
# netlist against the RTL, and "layout" the placed netlist against the synthesized one.
lassign $argv proof golden candidate
set threads $::env(THREADS)
set budget $::env(EQUIV_BUDGET_S)
if {$proof ni {rtl layout}} {
    error "usage: equiv.tcl rtl NETLIST, or equiv.tcl layout SYNTHESIZED PLACED"
}
if {$proof eq "rtl"} {
    set candidate $golden
}
foreach input [list $golden $candidate] {
    if {![file isfile $input]} {
        error "no netlist $input"
    }
}

# eqcheck refuses a path through a symbolic link, and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below.
set work [file normalize $build_dir/equiv/$proof]
file delete -force $work
file mkdir $work/in
set libraries [join [lmap lib $slow_libs {format '%s' [file normalize $lib]}] ", "]
set hints {}

if {$proof eq "rtl"} {
    # REFERENCE
    set stages [file normalize $build_dir/synth/stages]
    if {![file isdirectory $stages]} {
        error "synthesis left no stages in $stages"
    }
    lappend hints '$stages'
    set command [list $::env(SYNTH) ref --top $design --threads $threads \
        --findings $work/in/findings.txt -o $work/in/ref.v]
    foreach lib $slow_libs {
        lappend command --lib [file normalize $lib]
    }
    if {[catch {exec {*}$command {*}$::env(RTL_FILES) >& $work/ref.log}]} {
        error "the reference was not written, see $work/ref.log"
    }
    file copy $candidate $work/in/netlist.v

    # SEQUENCER INVARIANT
    # The sequencer's next state is a unique case on hot, its own one-hot copy of the state
    # field, which leads ctrl. The reference gives x where that case breaks, and synthesis
    # fills the x apart in each cone, so the netlist follows the RTL only while hot is
    # 1 << st. The checker has to prove these lines as well, since it takes no hint on trust.
    set file [open $work/in/ref.v]
    set text [read $file]
    close $file
    foreach name {hot ctrl} {
        if {![regexp "\n  wire \\\[(\\d+):0\\\] \\\\u_seq\\.$name ;\n" $text -> top]
                || [string first ".Q(\\u_seq.$name )" $text] < 0} {
            error "the reference has no register u_seq.$name for the sequencer invariant"
        }
        set width($name) [expr {$top + 1}]
    }
    set state_bits [expr {int(ceil(log($width(hot)) / log(2)))}]
    set state_low [expr {$width(ctrl) - $state_bits}]
    file mkdir $work/invariant
    set file [open $work/invariant/hints.lec w]
    puts $file "word hot_A = A:u_seq.hot\[[expr {$width(hot) - 1}]:0\]"
    puts $file "word st_A = A:u_seq.ctrl\[[expr {$width(ctrl) - 1}]:$state_low\]"
    puts $file "inv hot_A == ($width(hot)'d1 << st_A)"
    puts $file "inv st_A < $state_bits'd$width(hot)"
    close $file
    lappend hints '$work/invariant'
} else {
    # NETLISTS
    # scan_out is tied off in the synthesized netlist and driven by the chains after
    # placement. The placed copy comes without the port, so the synthesized copy loses it too.
    set file [open $golden]
    set text [read $file]
    close $file
    set top_start [string first "\nmodule $design\(" $text]
    set top_end [string first "\nendmodule" $text $top_start]
    if {$top_start < 0 || $top_end < 0} {
        error "$golden has no module $design"
    }
    set top [string range $text $top_start $top_end]
    set ports_removed [regsub {,\s*scan_out\);} $top {);} top]
    set outputs_removed [regsub {\n  output (\[\d+:0\] )?scan_out;} $top "\n  wire \\1scan_out;" top]
    if {$ports_removed != 1 || $outputs_removed != 1} {
        error "scan_out is not the last port and an output of $design in $golden"
    }
    set file [open $work/in/synth.v w]
    puts -nonewline $file [string replace $text $top_start $top_end $top]
    close $file
    file copy $candidate $work/in/netlist.v
}

# JOB
set file [open tools/equiv_${proof}_job.yaml]
set template [read $file]
close $file
set file [open $work/job.yaml w]
puts -nonewline $file [string map [list @TOP@ $design @LIBERTY@ $libraries \
    @HINTS@ [join $hints ", "] @BUDGET@ $budget @THREADS@ $threads] $template]
close $file

# PROOF
# Only exit 0 is a proof. Exit 1 is a difference, 2 no answer within the budget, and 3 to 5
# a refused input or a tool fault.
cd $work
set start [clock seconds]
set status [catch {exec $::env(EQUIV) --config job.yaml >& eqcheck.out} message options]
set seconds [expr {[clock seconds] - $start}]
set file [open eqcheck.out]
set verdicts [regexp -all -inline -line {Verdict: .*$} [read $file]]
close $file
set verdict [expr {[llength $verdicts] ? [lindex $verdicts end] : "no verdict line"}]
if {$status} {
    set code [dict get $options -errorcode]
    set exit_code [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : "none ($message)"}]
    puts stderr "Equivalence check ($proof) failed after $seconds s, exit $exit_code: $verdict"
    puts stderr "See $work/eqcheck.out and $work/report.json"
    exit 1
}
if {![string match "Verdict: EQUIVALENT*" $verdict]} {
    puts stderr "Equivalence check ($proof) exited 0 without a proof: $verdict"
    exit 1
}
puts "Equivalence check ($proof) passed after $seconds s"
puts $verdict
