source flow/settings.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Standard-cell area is counted after the scan swap, macro area from the LEF.
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[dict exists $twin_of [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $twin_of [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
# The height comes in steps, so the width follows the aspect ratio and the utilization moves a
# little: take the neighbouring step whose utilization lies nearer the target.
set steps [expr {sqrt($core_area / $aspect_ratio) / $height_step}]
set best_error 1.0
foreach count [list [expr {int(floor($steps))}] [expr {int(ceil($steps))}]] {
    set height [expr {$count * $height_step}]
    set width [expr {round($aspect_ratio * $height / $site_width) * $site_width}]
    set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $utilization)}]
    if {$error < $best_error} {
        set best_error $error
        set core_height $height
        set core_width $width
    }
}
puts [format "Derived outline: cells %.1f um2 after scan, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The frozen outline is used. The floorplan check holds its utilization to the target.
lassign $frozen_core core_width core_height
puts [format "Frozen outline: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

set core_box [$block getCoreArea]
set core_right [$core_box xMax]
set core_top [$core_box yMax]
set placed {}
foreach {group pattern orientation edge stacking} $macro_groups {
    set members {}
    foreach name [lsort [lmap inst $macros {$inst getName}]] {
        if {[string match $pattern $name]} {
            lappend members [$block findInst $name]
        }
    }
    if {![llength $members]} {
        error "no macro matches $pattern of group $group"
    }
    set master [[lindex $members 0] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $edge {
        south_west {
            set x 0
            set y 0
        }
        south {
            set x [expr {round(($core_right - $width) / 2.0 / [to_dbu 0.048]) * [to_dbu 0.048]}]
            set y 0
        }
        north {
            set x [expr {$core_right - [to_dbu $above_row_east_space] - $width}]
            set x [expr {$x - $x % [to_dbu 0.048]}]
            set y [expr {$core_top - $height}]
        }
        south_east {
            set x [expr {$core_right - $width}]
            set y 0
        }
    }
    set gap [to_dbu $macro_stack_gap]
    set step [expr {$stacking eq "north" ? $height + $gap : -$height - $gap}]
    foreach inst $members {
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        puts "Macro [$inst getName]: $group at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation"
        incr y $step
    }
}
if {[llength $placed] != [llength $macros]} {
    error "[llength $macros] macros in the netlist, [llength $placed] placed by the plan"
}

# MACRO KEEP-OUTS
# A soft blockage in front of the pins keeps logic out during global placement and
# leaves the sites to the hold and repair buffers of the pin nets.
foreach inst $placed {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {$x1 + [to_dbu $pin_keepout]}]
    } else {
        set x2 [$box xMin]
        set x1 [expr {$x2 - [to_dbu $pin_keepout]}]
    }
    set keepout [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $keepout setSoft
}

# PINS
# Edge stretches beside a flush macro are closed, so pins face free rows.
set excluded {}
foreach inst $placed {
    set box [$inst getBBox]
    set margin [to_dbu $pin_edge_space]
    foreach {side low high on_edge} [list \
            left   [$box yMin] [$box yMax] [expr {[$box xMin] == 0}] \
            right  [$box yMin] [$box yMax] [expr {[$box xMax] == $core_right}] \
            bottom [$box xMin] [$box xMax] [expr {[$box yMin] == 0}] \
            top    [$box xMin] [$box xMax] [expr {[$box yMax] == $core_top}]] {
        if {$on_edge} {
            set low [expr {max(0, $low - $margin) / double($dbu)}]
            set high [expr {($high + $margin) / double($dbu)}]
            lappend excluded -exclude $side:$low-$high
        }
    }
}

# Coefficient pins sit above the coefficient macros and syntax pins north of them.
set east_low 0
foreach inst $placed {
    if {[[$inst getBBox] xMax] == $core_right} {
        set east_low [expr {max($east_low, [[$inst getBBox] yMax] + [to_dbu $pin_edge_space])}]
    }
}
set right_counts {}
foreach {side names} $pin_groups {
    if {$side eq "right"} {
        lappend right_counts [llength [get_ports $names]]
    }
}
set right_total [tcl::mathop::+ {*}$right_counts]
set right_start $east_low
set right_index 0
foreach {side names} $pin_groups {
    set ports [get_ports $names]
    if {$side eq "right"} {
        set span [expr {($core_top - $east_low) * [lindex $right_counts $right_index] / double($right_total)}]
        set low [expr {$right_start / double($dbu)}]
        set high [expr {($right_start + $span) / double($dbu)}]
        set_io_pin_constraint -pin_names $ports -region right:$low-$high
        set right_start [expr {$right_start + $span}]
        incr right_index
    } else {
        set_io_pin_constraint -pin_names $ports -region $side:*
    }
}

# The via stacks from the M9 fingers to the rails reach the die's edges. North and south pins keep
# clear of every finger, and west and east pins of the rails under a finger at their edge. The
# fingers lie as the power grid places them, VSS first in each pair.
set reserved_pitch [expr {$reserved_period * 0.064}]
set die_width [expr {$core_right / double($dbu)}]
set die_height [expr {$core_top / double($dbu)}]
for {set x [expr {0.016 + $reserved_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $m9_pair_pitch}]} {
    foreach finger [list $x [expr {$x + $reserved_pitch}]] first_rail {0 1} {
        foreach side {top bottom} {
            lappend excluded -exclude $side:[expr {max(0, $finger - $finger_pin_space)}]-[expr {min($die_width, $finger + $finger_pin_space)}]
        }
        foreach side {left right} distance [list $finger [expr {$die_width - $finger}]] {
            if {$distance >= $finger_pin_space} {
                continue
            }
            for {set rail $first_rail} {$rail * $row_height <= $die_height} {incr rail 2} {
                set y [expr {$rail * $row_height}]
                lappend excluded -exclude $side:[expr {max(0, $y - $finger_pin_space)}]-[expr {min($die_height, $y + $finger_pin_space)}]
            }
        }
    }
}
if {$release_pins eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excluded
} else {
    # The pin placer places by the netlist, which another synthesis changes, so a layout that must
    # drop into a release's place takes the release's pins as they are.
    set file [open $release_pins]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^(#|\s*$)}]
    close $file
    set placed {}
    foreach line $lines {
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL" || [llength $line] != 6} {
            error "$release_pins: no port or layer for '$line'"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
        dict set placed $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            error "port [$bterm getName] has no pin in $release_pins"
        }
    }
    puts "Pins: [dict size $placed] pins placed as in $release_pins"
}

# RESERVED M7 TRACKS
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]
set reserved 0
set index 0
foreach track [$grid getGridX] {
    if {$index % $reserved_period == $reserved_phase} {
        odb::dbObstruction_create $block $layer [expr {$track - $half_width}] 0 [expr {$track + $half_width}] $core_top
        incr reserved
    }
    incr index
}
puts "Reserved $reserved of $index $reserved_layer tracks"

# ROUTING LAYERS AND TAPS
set_routing_layers -signal $signal_layers
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# SCAN SWAP
swap_scan_flops $scan_twins

# The area that sized the outline stays with the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

write_db $build_dir/floorplan.odb
