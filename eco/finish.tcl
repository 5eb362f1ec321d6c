source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final.def

# CHECKS
# The spliced layout must be legal and joined by metal, and the router must find no violation
# in it. The database then goes on to extraction, timing, the audit and the GDS.
check_placement -verbose -report_file_name $build_dir/reports/final_legality.rpt
set opens [check_wiring]
if {$opens} {
    error "$opens wiring faults in $build_dir/final.def"
}
lassign [split $signal_layers -] bottom top
set drc_file $build_dir/reports/final_drc.rpt
detailed_route -check_only -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set file [open $drc_file]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations} {
    error "$violations routing violations in $build_dir/final.def, see $drc_file"
}
write_db $build_dir/final.odb
