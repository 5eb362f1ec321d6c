# Reads the SDC and stops where a constraint matched nothing, which leaves a warning of its own.
proc read_constraints {sdc_file} {
    tee -quiet -variable text [list read_sdc $sdc_file]
    puts $text
    set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no valid|STA-0\d+).*$} $text]
    if {[llength $unmatched]} {
        error "constraints that match nothing:\n[join $unmatched \n]"
    }
}

# Parasitics of the routed database for the timer. The router's own extraction reads about 11%
# more capacitance than sign-off's extractor on the same layout (run R18), so the database goes out
# as DEF to that extractor instead, and the timer reads its SPEF.
proc read_extracted_parasitics {spef corners} {
    set def [file rootname $spef]_extract.def
    set log [file join $::build_dir logs [file tail [file rootname $spef]]_extract.log]
    file delete $spef
    write_def $def
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(EXTRACT_RUN) flow/extract.tcl >& $log} message]
        || ![file exists $spef]} {
        error "extraction failed, see $log"
    }
    file delete $def
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Case analysis holds scan_en and scan_mode at 0 in the flow's functional view, so the slews of
# the trees behind them are never propagated and a plain repair leaves those nets alone.
# Sign-off checks them in both modes, so electrical rules are judged and repaired with the two
# ports free.
proc test_ports_free {script} {
    set ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $ports
    set status [catch {uplevel 1 $script} result]
    set_case_analysis 0 $ports
    if {$status} {
        error $result
    }
    return $result
}

proc repair_electrical {margin} {
    test_ports_free [list repair_design -slew_margin $margin -cap_margin $margin]
}

# The least slew or capacitance slack, as a share of its limit.
proc electrical_headroom {} {
    test_ports_free {expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}}
}

# Stops on an unconstrained endpoint, an illegal or overlapping macro, or an unconnected supply.
proc check_design_rules {stage {placed 1}} {
    set block [ord::get_db_block]
    set reports [file join $::build_dir reports]
    set failures {}

    # Every endpoint is timed. The first stages of the reset synchronizers have only the
    # set_max_delay of their asynchronous port, which the setup check does not count.
    tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set untimed {}
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning:*" $pin]} {
            continue
        }
        if {[catch {tee -quiet -variable path [list report_checks -to [get_pins $pin] -format end]}] || ![string match "*max_delay*" $path]} {
            lappend untimed $pin
        }
    }
    if {[llength $untimed] || ([string trim $text] ne "" && ![regexp {unconstrained endpoints} $text])} {
        set file $reports/${stage}_unconstrained.rpt
        set handle [open $file w]
        puts $handle $text
        close $handle
        lappend failures "timing checks: [llength $untimed] endpoints untimed, or other gaps (see $file)"
    }

    # Macros lie inside the core, on the manufacturing grid, fixed, and overlap nothing.
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "macro [$inst getName] is off the manufacturing grid"
        }
        if {![$inst isFixed]} {
            lappend failures "macro [$inst getName] is not fixed"
        }
        foreach other $macros {
            set box_other [$other getBBox]
            if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] && [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
                lappend failures "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    # Every supply shape is connected, and after legalization every cell's supply pins too.
    set grid_options [expr {$placed ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_options -error_file $reports/${stage}_grid_$net.rpt} message]} {
            lappend failures "supply $net: $message"
        }
    }

    if {[llength $failures]} {
        error "$stage checks failed:\n[join $failures \n]"
    }
    puts "Checks after $stage: no unconstrained endpoint, macros legal, supplies connected"
}

# Every cell with six or more signal pins and every clock gate gets one site of padding on each side.
proc padded_masters {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            set gate 0
            foreach pattern $::clock_gate_masters {
                if {[string match $pattern [$master getName]]} {
                    set gate 1
                }
            }
            if {$signal_pins >= $::padding_pin_count || $gate} {
                lappend padded [$master getName]
            }
        }
    }
    return $padded
}
