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
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters [padded_masters] -left $padding_sites -right $padding_sites

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, which ends the stage.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
apply_trunk_rules $clock_ports
tee -variable text [list global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt]
set overflow [route_overflow $text]
estimate_parasitics -global_routing
write_timing_summary $build_dir/reports/route_global.rpt "after global route, before repair"

# REPAIR ON GLOBAL ROUTES
repair_electrical $electrical_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
repair_antennas
estimate_parasitics -global_routing
write_timing_summary $build_dir/reports/route_global_repaired.rpt "after repair on global routes"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/route_legality.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# The router can still take a trunk below M6 for a short change of track.
lassign [reroute_trunks $clock_ports $trunk_reroute_rounds -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1] rerouted remaining
check_antennas -report_file $build_dir/reports/route_antennas.rpt
write_route_summary $build_dir/reports/route_summary.rpt $overflow $build_dir/reports/route_drc.rpt $rerouted $remaining

check_design_rules route
write_db $build_dir/route.odb
write_def $build_dir/route.def
