source flow/settings.tcl
source flow/clock.tcl
source flow/reports.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# EXTRACTION
# The constraints follow the parasitics, as in the ECO stage and in sign-off.
read_extracted_parasitics $build_dir/final.spef {slow fast}
read_constraints $sdc_file

# TIMING AND SKEW
# The router's timer at both corners. The figures of record come from the final timing, one mode
# and one corner a session.
write_timing_summary $build_dir/reports/route_timing.rpt "final layout, router's timer, extracted parasitics, derates and uncertainty of the constraints"
write_skew_summary $build_dir/reports/route_skew.rpt $clock_ports
tee -quiet -file $build_dir/reports/route_clocks.rpt {report_clock_skew}
tee -quiet -append -file $build_dir/reports/route_clocks.rpt {test_ports_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}}
set headroom [electrical_headroom]
set file [open $build_dir/reports/route_timing.rpt a]
puts $file [format "slew and capacitance headroom, test ports free: %.1f%% of the limit" [expr {100 * $headroom}]]
close $file
tee -quiet -append -file $build_dir/reports/route_clocks.rpt {report_checks -path_delay max -group_path_count 5 -format end}
