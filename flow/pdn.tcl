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

# STACKS UNDER THE WIDE STRAPS
# pdngen refuses a stack from a macro's M4 stripe to a wide strap, because its via arrays would
# span the strap and cross reserved M7 tracks. A stripe then feeds only through the single-cut
# stacks at its fingers, which gave the small snapshot banks the block's worst drop. Single
# stacks copied from a finger's are added under each wide strap of the stripe's net, one on
# every free track centre, with one M8 pad along each row of them. The pads keep the shape type
# of the finger stack's pads, which marks them as via landings and not as straps.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m9 [$tech findLayer M9]
set track_pitch [expr {round($reserved_pitch * $dbu)}]
set track_offset [expr {round($finger_offset * $dbu)}]
set strap_margin [expr {round($stack_strap_margin * $dbu)}]
set stripe_margin [expr {round($stack_stripe_margin * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Stacks along a whole stripe, for the masters in stripe_stack_masters: one on every track centre
# of the stripe but those under a finger of the net, which has its own, with a V8 cut only under
# a wide strap of the net. One M8 pad along the row joins them, so the current reaches the stripe
# close to any point of it and not only at the fingers and straps above.
proc add_stripe_stacks {swire x0 x1 y straps fingers} {
    upvar stack_vias stack_vias lower_vias lower_vias stack_pads stack_pads row_pad row_pad
    upvar track_offset track_offset track_pitch track_pitch strap_margin strap_margin stripe_margin stripe_margin
    set low [expr {$x0 + $stripe_margin}]
    set high [expr {$x1 - $stripe_margin}]
    set first [expr {$track_offset + $track_pitch * int(ceil(double($low - $track_offset) / $track_pitch))}]
    set count 0
    set last ""
    for {set x $first} {$x <= $high} {incr x $track_pitch} {
        set under_finger 0
        foreach finger $fingers {
            if {[lindex $finger 0] <= $x && $x <= [lindex $finger 1]} {
                set under_finger 1
            }
        }
        if {$under_finger} {
            set last $x
            continue
        }
        set vias $lower_vias
        foreach strap $straps {
            if {[lindex $strap 0] + $strap_margin <= $x && $x <= [lindex $strap 1] - $strap_margin} {
                set vias $stack_vias
            }
        }
        foreach via $vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
        foreach pad $stack_pads {
            lassign $pad layer half_x half_y shape
            odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
                [expr {$x + $half_x}] [expr {$y + $half_y}] $shape
        }
        incr count
        set last $x
    }
    if {$last ne ""} {
        lassign $row_pad layer half_x half_y shape
        odb::dbSBox_create $swire $layer [expr {$first - $half_x}] [expr {$y - $half_y}] \
            [expr {$last + $half_x}] [expr {$y + $half_y}] $shape
    }
    return $count
}

set added 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Reference stack over the first macro
    set box_list [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]
    set area [[lindex $macros 0] getBBox]
    set centre {}
    foreach box $box_list {
        if {![$box isVia] || [$box xMin] < [$area xMin] || [$box xMax] > [$area xMax]
            || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
            continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] eq $m4} {
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
    if {$centre eq ""} {
        error "no via stack from an M4 supply stripe of $net_name over [[lindex $macros 0] getName]"
    }
    lassign $centre cx cy
    set stack_vias {}
    set stack_pads {}
    set row_pad {}
    foreach box $box_list {
        if {([$box xMin] + [$box xMax]) / 2 != $cx || ([$box yMin] + [$box yMax]) / 2 != $cy} {
            continue
        }
        if {[$box isVia]} {
            lappend stack_vias [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        } elseif {[[$box getTechLayer] getName] eq "M8"} {
            set row_pad [list [$box getTechLayer] [expr {[$box getDX] / 2}] [expr {[$box getDY] / 2}] [$box getWireShapeType]]
        } elseif {[$box getTechLayer] ne $m9} {
            lappend stack_pads [list [$box getTechLayer] [expr {[$box getDX] / 2}] [expr {[$box getDY] / 2}] [$box getWireShapeType]]
        }
    }
    if {[llength $stack_vias] != 5 || $row_pad eq ""} {
        error "the via stack of $net_name at $cx $cy has [llength $stack_vias] vias and M8 pad '$row_pad'"
    }

    set straps {}
    set fingers {}
    foreach box $box_list {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDX] == round($m9_strap_width * $dbu)} {
            lappend straps [list [$box xMin] [$box xMax]]
        }
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDX] == round($m9_finger_width * $dbu)} {
            lappend fingers [list [$box xMin] [$box xMax]]
        }
    }
    set lower_vias {}
    foreach via $stack_vias {
        if {[[$via getBottomLayer] getName] ne "M8"} {
            lappend lower_vias $via
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst $macros {
        set bbox [$inst getBBox]
        set orient [$inst getOrient]
        foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[$shape getTechLayer] ne $m4} {
                    continue
                }
                switch $orient {
                    R0 {
                        set x0 [expr {[$bbox xMin] + [$shape xMin]}]
                        set x1 [expr {[$bbox xMin] + [$shape xMax]}]
                    }
                    MY {
                        set x0 [expr {[$bbox xMax] - [$shape xMax]}]
                        set x1 [expr {[$bbox xMax] - [$shape xMin]}]
                    }
                    default {
                        error "[$inst getName]: orientation $orient is not handled"
                    }
                }
                set y [expr {[$bbox yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
                if {[[$inst getMaster] getName] in $stripe_stack_masters} {
                    set added [expr {$added + [add_stripe_stacks $swire $x0 $x1 $y $straps $fingers]}]
                    continue
                }
                foreach strap $straps {
                    lassign $strap strap_x0 strap_x1
                    set low [expr {max($strap_x0 + $strap_margin, $x0 + $stripe_margin)}]
                    set high [expr {min($strap_x1 - $strap_margin, $x1 - $stripe_margin)}]
                    set first [expr {$track_offset + $track_pitch * int(ceil(double($low - $track_offset) / $track_pitch))}]
                    if {$first > $high} {
                        continue
                    }
                    for {set x $first} {$x <= $high} {incr x $track_pitch} {
                        foreach via $stack_vias {
                            odb::dbSBox_create $swire $via $x $y STRIPE
                        }
                        foreach pad $stack_pads {
                            lassign $pad layer half_x half_y shape
                            odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
                                [expr {$x + $half_x}] [expr {$y + $half_y}] $shape
                        }
                        incr added
                        set last $x
                    }
                    lassign $row_pad layer half_x half_y shape
                    odb::dbSBox_create $swire $layer [expr {$first - $half_x}] [expr {$y - $half_y}] \
                        [expr {$last + $half_x}] [expr {$y + $half_y}] $shape
                }
            }
        }
    }
}
puts "Power grid: $added via stacks from macro stripes to wide straps added"

check_power_grid -net VDD -error_file $build_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_VSS.rpt

write_db $build_dir/pdn.odb
