source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

# One corner and one mode a session. With several corners loaded, the model of the fast corner
# takes the slow corner's clock-to-output delays, which hides hold misses in the parent.
set corner $::env(VIEW_CORNER)
set ::sdc_mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT THE DRIVING CELL
# The model counts a port's driving cell into every arc, and the parent gives its own drivers,
# so the views are timed from the constraints less that line.
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set view_sdc $view_dir/constraints_$::sdc_mode.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
read_spef $build_dir/final.spef
read_constraints $view_sdc

# CLOCK INSERTION DELAY
# The parent balances its own tree to the mean arrival at our registers, taken midway between
# the early and the late arrival, as the port budgets are.
set name ${design}_$::sdc_mode
set latency_file $view_dir/${name}_${corner}_latency.rpt
set file [open $latency_file w]
foreach clock {core_clk ring_clk} {
    puts $file [format "Mean clock arrival: %s %.1f ps, corner %s" $clock [mean_clock_arrival $clock] $corner]
}
close $file
tee -quiet -append -file $latency_file {report_clock_latency}
puts [exec cat $latency_file]

# TIMING MODEL
write_timing_model -library_name ${name}_$corner -cell_name $design $view_dir/${name}_$corner.lib
report_checks -path_delay max -format end -group_path_count 3

# CONSTRAINTS FOR THE PARENT
# Written at the slow corner. Each port budget keeps its -reference_pin on the register nearest
# the mean clock arrival of the built tree.
if {$corner eq "SS"} {
    write_sdc -no_timestamp $view_dir/$name.sdc
}
