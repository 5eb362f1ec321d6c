source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# Functional constraints as after the tree, with every clock propagated.
set sdc_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
if {$spef ne ""} {
    # Flat names hold slashes, so the extraction writes another hierarchy divider. Every net must
    # then be annotated, or the figure would rest on wires without parasitics.
    set handle [open $spef]
    set head [read $handle 4096]
    close $handle
    if {![regexp -line {^\*DIVIDER (\S)$} $head -> divider]} {
        error "no *DIVIDER line in the head of $spef"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set annotation $build_dir/reports/skew_annotation.rpt
    report_parasitic_annotation -report_unannotated > $annotation
    set handle [open $annotation]
    set lines [split [read $handle] \n]
    close $handle
    if {[llength [lsearch -all -regexp $lines {^Found \d+ }]] != 2} {
        error "cannot read the annotation report $annotation"
    }
    # A driver whose output reaches nothing has no wire to annotate.
    set bare 0
    foreach line $lines {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Found *" $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr bare
        }
    }
    if {$bare} {
        error "parasitics of $spef are missing on $bare loaded nets, see $annotation"
    }
    set parasitics [file tail $spef]
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CLOCK PINS
# The clock is followed from its port through buffers, inverters and clock gates. Every other
# pin that it reaches must be a clock pin.
set limit 80.0
set port core_clk
set leaves {}
set gates {}
set gated 0
set buffers 0
set strays {}
set nets [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] 0]
while {[llength $nets]} {
    set further {}
    foreach {net behind_gate} $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![$pin is_load]} {
                continue
            }
            set cell [get_lib_cells -quiet -of_objects [$pin instance]]
            set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
            if {$cell eq ""} {
                lappend strays [get_full_name $pin]
            } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                incr buffers
                foreach output_net [get_nets -quiet -of_objects $outputs] {
                    lappend further $output_net $behind_gate
                }
            } elseif {![string equal -nocase clk [get_property $pin lib_pin_name]]} {
                lappend strays [get_full_name $pin]
            } elseif {[llength [lmap pattern $clock_gate_masters {expr {[string match $pattern [get_name $cell]] ? 1 : [continue]}}]]} {
                lappend gates $pin
                foreach output_net [get_nets -quiet -of_objects $outputs] {
                    lappend further $output_net 1
                }
            } else {
                lappend leaves $pin
                incr gated $behind_gate
            }
        }
    }
    set nets $further
}

# Every macro is clocked by core_clk.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$inst getName]/clk
    }
}
set reached [lmap pin $leaves {get_full_name $pin}]
set missing [lmap name $macro_pins {expr {$name in $reached ? [continue] : $name}}]

# ARRIVALS
# Late arrival of the rising edge at the slow corner, with the derates of the constraints.
proc late_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            lappend ::unknown [get_full_name $pin]
            continue
        }
        lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

sta::worst_slack_cmd max
set unknown {}
set arrivals [late_arrivals $leaves]
set gate_arrivals [late_arrivals $gates]

set problems {}
if {!$buffers} {
    lappend problems "$port has no clock tree"
}
if {[llength $strays]} {
    lappend problems "$port reaches [llength $strays] pins that are no clock pins ([lrange $strays 0 4])"
}
if {[llength $missing]} {
    lappend problems "[llength $missing] of [llength $macro_pins] macro clock pins not reached ([lrange $missing 0 4])"
}
if {[llength $unknown]} {
    lappend problems "[llength $unknown] clock pins without an arrival ([lrange $unknown 0 4])"
}
if {[llength $arrivals] < 2} {
    lappend problems "[llength $arrivals] sinks with an arrival"
}
if {[llength $problems]} {
    puts "Clock skew: no figure for $port in [file tail $::env(LAYOUT_DEF)]: [join $problems {, }] FAIL"
    exit 1
}

# SKEW
# Judged over the registers, those behind clock gates included, and the macros. A gate's own
# clock pin leads its registers by the gate and its subtree, so it is reported apart.
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set passed [expr {$skew <= $limit}]
puts [format "  earliest sink %.1f ps at %s" $earliest $earliest_pin]
puts [format "  latest sink %.1f ps at %s" $latest $latest_pin]
if {[llength $gate_arrivals]} {
    puts [format "  %d clock gates, clock pins at %.1f to %.1f ps" [llength $gate_arrivals] \
        [lindex $gate_arrivals 0 0] [lindex $gate_arrivals end 0]]
}
puts [format "Clock skew: %.1f ps over %d %s sinks (%d flip-flops, %d of them behind %d clock gates, and %d macros), late arrival %.1f to %.1f ps, slow corner, %s, %s, limit %.0f ps %s" \
    $skew [llength $arrivals] $port [expr {[llength $arrivals] - [llength $macro_pins]}] $gated [llength $gates] \
    [llength $macro_pins] $earliest $latest [file tail $::env(LAYOUT_DEF)] $parasitics $limit [expr {$passed ? "PASS" : "FAIL"}]]
if {!$passed} {
    exit 1
}
