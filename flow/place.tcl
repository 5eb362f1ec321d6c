source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/global_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters [padded_masters] -left $padding_sites -right $padding_sites

# PORT BUFFERS
# Every switching port gets a buffer of its own next to the pin, so that outside loads and
# drivers meet one known cell.
buffer_ports -inputs -outputs

# REPAIR AT THE SLOW CORNER
# scan_en is held by case analysis in func, and still needs its own buffer tree for shift.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/reports/place_legality.rpt

estimate_parasitics -placement
check_design_rules place
write_db $build_dir/place.odb
write_def $build_dir/place.def

# TIMING SUMMARY
# Ideal clocks; the SDC brings the derates and the uncertainty.
set summary [open $build_dir/reports/place_timing.rpt w]
puts $summary "corner SS 0.63 V 100 C, clocks ideal, scan flip-flops and clock gates in place"
puts $summary [format "setup worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Threshold flavours by cell count, taps and macros left out.
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]
            && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts $summary [format "cells %-2s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / $counted}]]
}
close $summary
tee -quiet -append -file $build_dir/reports/place_timing.rpt {report_checks -path_delay max -group_path_count 5 -format end}
tee -quiet -append -file $build_dir/reports/place_timing.rpt {report_checks -path_delay max -format full_clock_expanded}
tee -quiet -append -file $build_dir/reports/place_timing.rpt {report_design_area}
