source flow/settings.tcl
source flow/scan.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/pdn.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set_placement_padding -masters [padded_masters] -left $padding_sites -right $padding_sites

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $placement_density
stitch_scan_chains $scan_twins $scan_chain_limit $scan_spare $scan_ring_chain $asynchronous_inputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $placement_density -skip_initial_place

check_design_rules global_place 0
write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
