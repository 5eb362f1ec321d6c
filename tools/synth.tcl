source flow/settings.tcl
set out $build_dir/synth
file mkdir $out

# LIBRARIES
# The slow corner; RVT comes first and gives the units, the flip-flops and the clock cells.
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $dont_use
set_thread_count $::env(THREADS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# DESIGN
# Registers keep their names and are neither merged nor dropped, so that the register-level
# checks find every one of them. Every module stays, so instances keep their hierarchical names.
set_keep_registers
set_register_policy keep
set_keep_hierarchy -all
read_rtl -top $design -language 1800-2017 -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, so no tree latency is added at the ports.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, even those whose enable is always on.
set clock_gates [get_cells -hierarchical -quiet *u_icg*]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The reset synchronizers' test gates stay apart, so that case analysis on scan_mode
# can cut the raw resets off the logic.
set bypass_gates [get_cells -hierarchical -quiet *u_test_gate*]
if {[llength $bypass_gates]} {
    set_dont_touch $bypass_gates
}

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/stages
report_results

# RESULTS
write_netlist $out/$design.v
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt

# CELLS BY UNIT
# Leaf cells below each top-level instance, counted from the hierarchical netlist.
set area_of {}
set file [open $out/cells.rpt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell] && $count > 0} {
        dict set area_of $cell [expr {$area / $count}]
    }
}
close $file

set instances {}
set top_instances {}
set file [open $out/$design.v]
foreach line [split [read $file] "\n"] {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
        dict set instances $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> cell name]} {
        dict lappend instances $module $cell
        if {$module eq $design && $name in $units} {
            lappend top_instances $name $cell
        }
    }
}
close $file

proc count_leaves {module instances area_of} {
    set totals [dict create cells 0 registers 0 area 0.0]
    foreach cell [dict get $instances $module] {
        if {[dict exists $instances $cell]} {
            dict for {key value} [count_leaves $cell $instances $area_of] {
                dict set totals $key [expr {[dict get $totals $key] + $value}]
            }
        } elseif {[dict exists $area_of $cell]} {
            dict incr totals cells
            dict set totals area [expr {[dict get $totals area] + [dict get $area_of $cell]}]
            if {[string match DFF* $cell]} {
                dict incr totals registers
            }
        } else {
            error "cell $cell of module $module has no area in the report"
        }
    }
    return $totals
}

if {[llength $top_instances] != 2 * [llength $units]} {
    error "the top holds [expr {[llength $top_instances] / 2}] of the units $units"
}
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-12s %-14s %8s %10s %12s" instance module cells registers area_um2]
foreach {name module} [concat $top_instances [list total $design]] {
    set totals [count_leaves $module $instances $area_of]
    puts $report [format "%-12s %-14s %8d %10d %12.1f" $name $module [dict get $totals cells] [dict get $totals registers] [dict get $totals area]]
}
close $report
