# Latency of every sink of a clock at each corner, midway between early and late: {corner {pin ps}}.
proc sink_latencies {port} {
    set waveform [[get_clocks $port] waveform]
    set rise [sta::time_sta_ui [lindex $waveform 0]]
    set fall [sta::time_sta_ui [lindex $waveform 1]]
    set found {}
    foreach iterm [dict get [clock_tree [clock_root $port]] sinks] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        foreach scene [sta::scenes] {
            tee -quiet -variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
            if {[regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                dict set found [$scene name] $name [expr {($early + $late) / 2.0 - $rise}]
            } elseif {[regexp "\\($port v\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                dict set found [$scene name] $name [expr {($early + $late) / 2.0 - $fall}]
            } else {
                error "no arrival of $port at $name in corner [$scene name]"
            }
        }
    }
    return $found
}

proc write_report {file lines} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# Skew over every sink of each clock, register and macro clock pins alike.
proc write_skew_summary {file ports} {
    set block [ord::get_db_block]
    set lines {}
    foreach port $ports {
        dict for {corner pins} [sink_latencies $port] {
            set ranked [lsort -real -stride 2 -index 1 $pins]
            lassign [lrange $ranked 0 1] first_pin first
            lassign [lrange $ranked end-1 end] last_pin last
            set macro_times {}
            dict for {pin time} $pins {
                if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
                    lappend macro_times $time
                }
            }
            set line [format "%s %s: %d sinks, latency %.1f to %.1f ps, skew %.1f ps" $port $corner \
                [dict size $pins] $first $last [expr {$last - $first}]]
            if {[llength $macro_times]} {
                append line [format ", %d macros at %.1f to %.1f ps" [llength $macro_times] \
                    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
            }
            lappend lines $line "  earliest $first_pin" "  latest $last_pin"
        }
    }
    write_report $file $lines
}

# Worst and total negative slack, setup and hold, at each corner.
proc write_timing_summary {file title} {
    set lines [list $title [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        lappend lines [format "%-6s %10.1f %10.1f %10.1f %10.1f" [$scene name] {*}$values]
    }
    write_report $file $lines
}

# Overflow of the router's final congestion table, the last figure of its Total line.
proc route_overflow {text} {
    set table [string range $text [string last "Final congestion report" $text] end]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $table -> overflow]} {
        error "the global router printed no final congestion table"
    }
    return $overflow
}

# Violations of the router's report by kind and layer: {kind {layer count}}.
proc drc_counts {file} {
    if {![file readable $file]} {
        error "the router wrote no violation report $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set counts {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.+)$} $line -> found]} {
            set kind [string trim $found]
        } elseif {$kind ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
            dict update counts $kind by_layer {
                dict incr by_layer $layer
            }
            set kind ""
        }
    }
    return $counts
}

# Overflow, violations and signal wire length by layer. An incremental route has no overflow figure.
proc write_route_summary {file overflow drc_file rerouted remaining} {
    set lines {}
    if {$overflow ne ""} {
        lappend lines "global route overflow $overflow"
    }
    lappend lines "clock trunks routed again: $rerouted, still below the trunk layers: $remaining"
    set total 0
    dict for {kind by_layer} [drc_counts $drc_file] {
        dict for {layer count} $by_layer {
            lappend lines [format "violations %-18s %-4s %6d" $kind $layer $count]
            incr total $count
        }
    }
    lappend lines "violations total $total"

    set lengths {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach_wire_shape [$net getWire] shape {
            if {![$shape isVia]} {
                dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum 0
    foreach layer [lsort [dict keys $lengths]] {
        lappend lines [format "wire %-4s %10.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
        incr sum [dict get $lengths $layer]
    }
    lappend lines [format "wire total %10.1f um" [expr {$sum / double($dbu)}]]
    write_report $file $lines
}
