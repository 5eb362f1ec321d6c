source flow/settings.tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)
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
read_db $build_dir/place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters [padded_masters] -left $padding_sites -right $padding_sites

# TREES
# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well before
# the registers. The pins are taken off the clock nets while it runs and hung on the register
# tree after it.
set detached [detach_macro_clocks $clock_ports]
set_routing_layers -clock $clock_trunk_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none
attach_macro_clocks $detached

create_ndr -name $clock_trunk_rule -spacing [list M6 *2]
apply_trunk_rules $clock_ports

# REPAIR AT BOTH CORNERS
# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that there is a tree.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
write_timing_summary $build_dir/reports/cts_before_repair.rpt "after the tree, before repair"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_legality.rpt

estimate_parasitics -placement
check_design_rules cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# TIMING AND SKEW
write_timing_summary $build_dir/reports/cts_timing.rpt "after the tree and repair, placement parasitics, derates and uncertainty of the constraints"
write_skew_summary $build_dir/reports/cts_skew.rpt $clock_ports
tee -quiet -file $build_dir/reports/cts_clocks.rpt {report_clock_skew}
tee -quiet -append -file $build_dir/reports/cts_clocks.rpt {report_clock_latency}
tee -quiet -append -file $build_dir/reports/cts_clocks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
