source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAIL GRID
# The reserved M7 tracks sit every 0.192 um from 0.016 um on. A narrow M9 finger centred
# between two of them keeps its via stacks to the rails clear of both. Offsets give the
# centre lines of the first straps.
set reserved_pitch [expr {$reserved_period * 0.064}]
set finger_offset [expr {0.016 + $reserved_pitch / 2}]
set finger_spacing [expr {$reserved_pitch - $m9_finger_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_finger_width -spacing $finger_spacing \
    -pitch $m9_pair_pitch -offset $finger_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# Each M8 strap runs right above a rail of its own net (VSS at even multiples of the row height,
# VDD at odd ones), so it never covers the via stack of a rail of the other net. The straps form
# a grid of their own: in the rail grid they would count as a layer that the rails must reach.
# A strap meets the fingers of its net only where a rail's via stack already rises to M9, so the
# stack's M8 landing joins them; a via array of the strap grid there would put a second set of
# V8 cuts next to the stack's and break the cut spacing.
set strap_offset [expr {5 * $row_height}]
set strap_spacing [expr {3 * $row_height - $m8_strap_width}]
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M9 -width $m9_finger_width -spacing $finger_spacing \
    -pitch $m9_pair_pitch -offset $finger_offset
add_pdn_stripe -grid straps -layer M8 -width $m8_strap_width -spacing $strap_spacing \
    -pitch $m8_strap_pitch -offset $strap_offset -starts_with POWER

# MACRO GRID
# The SRAM supply stripes on M4 take via stacks up to the M9 fingers that cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_grid_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt
check_power_grid -net VDD -error_file $build_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_VSS.rpt

write_db $build_dir/pdn.odb
