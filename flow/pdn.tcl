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
# A strap meets the fingers of its net where a rail's via stack already rises to M9, so the
# stack's M8 landing joins them. The wide M9 straps sit midway between the VDD finger of a pair and
# the VSS finger of the next, VDD and VSS in turn, and take V8 arrays to every M8 strap of their net.
set strap_offset [expr {5 * $row_height}]
set strap_spacing [expr {3 * $row_height - $m8_strap_width}]
set wide_offset [expr {$finger_offset + $reserved_pitch / 2 + $m9_pair_pitch / 2}]
define_pdn_grid -name straps -voltage_domains CORE -pins M9
add_pdn_stripe -grid straps -layer M8 -width $m8_strap_width -spacing $strap_spacing \
    -pitch $m8_strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid straps -layer M9 -width $m9_strap_width -spacing [expr {$m9_pair_pitch - $m9_strap_width}] \
    -pitch [expr {2 * $m9_pair_pitch}] -offset $wide_offset -starts_with POWER
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply stripes on M4 take via stacks up to the M9 fingers that cross them. Stacks to
# the wide straps would cross the reserved M7 tracks and are refused, so M8 straps over each
# macro tie its fingers to the wide straps above it.
set macro_strap_offset [expr {($macro_stripe_pitch / 2 + $macro_stripe_height) / 2}]
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $macro_strap_width \
    -spacing [expr {$macro_stripe_pitch / 2 - $macro_strap_width}] -pitch $macro_stripe_pitch \
    -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M9}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# The strap grid's connection also puts a V8 array wherever an M8 strap crosses a finger of its
# net, next to the V8 cut of the rail stack that already joins them there, and closer than the
# cut spacing. Those arrays are taken out again.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            if {[[[$box getBlockVia] getBottomLayer] getName] ne "M8"} {
                continue
            }
            if {[$box getDX] <= round($m9_finger_width * $dbu) && [$box getDY] == round($m8_strap_width * $dbu)} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "Power grid: $removed V8 arrays on fingers under M8 straps removed"

check_power_grid -net VDD -error_file $build_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_VSS.rpt

write_db $build_dir/pdn.odb
