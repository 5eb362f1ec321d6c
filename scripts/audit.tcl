source flow/settings.tcl

# AUDIT_INPUT names a routed database or DEF other than the route stage's database.
set input [expr {[info exists ::env(AUDIT_INPUT)] ? $::env(AUDIT_INPUT) : "$build_dir/route.odb"}]
if {![file readable $input]} {
    error "cannot read $input"
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Audit of $input"

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Runs body for every shape of a wire (segments, vias and patches), with the shape in the named
# variable.
proc foreach_wire_shape {wire name body} {
    upvar 1 $name shape
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set code 0
    while {[$shapes next $shape]} {
        set code [catch {uplevel 1 $body} result options]
        if {$code == 4} {
            set code 0
        } elseif {$code != 0} {
            break
        }
    }
    odb::delete_dbWireShapeItr $shapes
    if {$code == 1 || $code == 2} {
        return -options $options $result
    }
}

proc signal_terms {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && ($direction eq "any" || [$mterm getIoType] eq $direction)} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    error "$input holds no routed signal net"
}

# CLOCK TRUNKS
# Each clock is followed from its port through buffers and inverters (one signal input, one output)
# and through the clock pins of clock gates. A net that reaches a register or macro clock pin is a
# leaf net, every other net of the clock is a trunk net. A trunk shape below the lowest trunk layer
# is a pin-access stub when it lies within the stub reach of one of the net's pins.
lassign [split $clock_trunk_layers -] low_name high_name
set low_level [[$tech findLayer $low_name] getRoutingLevel]
set high_level [[$tech findLayer $high_name] getRoutingLevel]
set reach [expr {round($trunk_stub_reach * $dbu)}]

proc trunk_nets {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is missing or unconnected"
    }
    set trunk {}
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                set inputs [signal_terms $master INPUT]
                set outputs [signal_terms $master OUTPUT]
                set gate [matches_any $::clock_gate_masters [$master getName]]
                if {[$master isBlock] || [llength $outputs] != 1 || !([llength $inputs] == 1 || ($gate && [[$iterm getMTerm] getName] eq "CLK"))} {
                    incr sinks
                    continue
                }
                set below [[[$iterm getInst] findITerm [lindex $outputs 0]] getNet]
                if {$below ne "NULL" && ![dict exists $seen [$below getName]]} {
                    dict set seen [$below getName] 1
                    lappend next $below
                }
            }
            if {!$sinks} {
                lappend trunk $net
            }
        }
        set nets $next
    }
    return $trunk
}

# The lowest and highest routing level that a wire shape touches.
proc shape_levels {shape} {
    if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    return [list $level $level]
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

set trunk_count 0
set trunk_length 0
set stub_count 0
set stub_length 0
set trunk_faults {}
set trunk_fault_length 0
foreach port $clock_ports {
    foreach net [trunk_nets $port] {
        incr trunk_count
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend trunk_faults "[$net getName] has no wire"
            continue
        }
        set pins [pin_boxes $net]
        foreach_wire_shape $wire shape {
            lassign [shape_levels $shape] bottom top
            set length [expr {[$shape isVia] ? 0 : max([$shape getDX], [$shape getDY])}]
            if {$bottom >= $low_level && $top <= $high_level} {
                incr trunk_length $length
                continue
            }
            set stub 0
            if {$top <= $low_level} {
                foreach pin $pins {
                    lassign $pin x1 y1 x2 y2
                    if {[$shape xMin] >= $x1 - $reach && [$shape yMin] >= $y1 - $reach && [$shape xMax] <= $x2 + $reach && [$shape yMax] <= $y2 + $reach} {
                        set stub 1
                        break
                    }
                }
            }
            if {$stub} {
                incr stub_count
                incr stub_length $length
            } else {
                incr trunk_fault_length $length
                lappend trunk_faults [format "%s: %s on levels %d-%d at %.3f %.3f" [$net getName] \
                    [expr {[$shape isVia] ? "via" : "wire"}] $bottom $top [microns [$shape xMin]] [microns [$shape yMin]]]
            }
        }
    }
}
puts [format "Clock trunks: %d nets, %.1f um on %s, %d pin-access stubs (%.1f um) within %.2f um of a pin, %d faults (%.1f um)" \
    $trunk_count [microns $trunk_length] $clock_trunk_layers $stub_count [microns $stub_length] $trunk_stub_reach \
    [llength $trunk_faults] [microns $trunk_fault_length]]
if {!$trunk_count} {
    lappend trunk_faults "no trunk net found"
}

# PADDING
# A site of padding is empty when only filler or decap cells (LEF class CORE SPACER) cover it.
set site [expr {round($site_width * $dbu)}]
set occupied {}
set padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    if {[llength [signal_terms $master any]] >= $padding_pin_count || [matches_any $clock_gate_masters [$master getName]]} {
        lappend padded $inst
    }
}
dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
}

proc overlaps_row {cells x1 x2 self} {
    foreach cell $cells {
        lassign $cell left right name
        if {$left >= $x2} {
            break
        }
        if {$right > $x1 && $name ne $self} {
            return $name
        }
    }
    return ""
}

set padding_faults {}
foreach inst $padded {
    set box [$inst getBBox]
    set cells [dict get $rows [$box yMin]]
    foreach {side x1 x2} [list west [expr {[$box xMin] - $site}] [$box xMin] east [$box xMax] [expr {[$box xMax] + $site}]] {
        set other [overlaps_row $cells $x1 $x2 [$inst getName]]
        foreach macro $occupied {
            lassign $macro mx1 my1 mx2 my2 name
            if {$mx1 < $x2 && $x1 < $mx2 && $my1 < [$box yMax] && [$box yMin] < $my2} {
                set other $name
            }
        }
        if {$other ne ""} {
            lappend padding_faults "[$inst getName] ([[$inst getMaster] getName]) touches $other on its $side side"
        }
    }
}
puts "Padding: [llength $padded] cells with $padding_pin_count or more signal pins or a clock gate, [llength $padding_faults] sides without an empty site"

# RESERVED TRACKS
set reserved [$tech findLayer $reserved_layer]
set track_xs [[$block findTrackGrid $reserved] getGridX]
set pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
foreach left [lrange $track_xs 0 end-1] right [lrange $track_xs 1 end] {
    if {$right - $left != $pitch} {
        error "the $reserved_layer track grid is not uniform at [microns $left] um"
    }
}
set first [lindex $track_xs $reserved_phase]
set period [expr {$reserved_period * $pitch}]
set half [expr {[$reserved getWidth] / 2}]
set spacing [$reserved getSpacing]
if {$spacing <= 0} {
    error "no spacing rule on $reserved_layer"
}
set keep_out [expr {$half + $spacing}]

# A box on the reserved layer is a fault when it comes closer than the layer's spacing to the
# metal of a minimum-width wire on a reserved track, since a feedthrough there would then break
# spacing or short to it.
proc on_reserved {x1 x2} {
    global first period keep_out
    set k [expr {int(floor(double($x1 - $keep_out - $first) / $period)) + 1}]
    return [expr {$first + $k * $period - $keep_out < $x2 && $x1 < $first + $k * $period + $keep_out}]
}

proc via_boxes_on {via x y layer} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $boxes
}

set track_faults {}
set checked 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach_wire_shape $wire shape {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                set spans [via_boxes_on $via $x $y $reserved]
            } elseif {[$shape getTechLayer] eq $reserved} {
                set spans [list [list [$shape xMin] [$shape xMax]]]
            } else {
                continue
            }
            foreach span $spans {
                incr checked
                if {[on_reserved {*}$span]} {
                    lappend track_faults [format "%s: shape at %.3f %.3f" [$net getName] [microns [lindex $span 0]] [microns [$shape yMin]]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                set spans [via_boxes_on $via $x $y $reserved]
            } elseif {[$box getTechLayer] eq $reserved} {
                set spans [list [list [$box xMin] [$box xMax]]]
            } else {
                continue
            }
            foreach span $spans {
                incr checked
                if {[on_reserved {*}$span]} {
                    lappend track_faults [format "%s: special shape at %.3f %.3f" [$net getName] [microns [lindex $span 0]] [microns [$box yMin]]]
                }
            }
        }
    }
}
puts [format "Reserved tracks: every %d of %d %s tracks from %.3f um, %d shapes on %s checked, %d on a reserved track or within %.3f um of one" \
    $reserved_period [llength $track_xs] $reserved_layer [microns $first] $checked $reserved_layer [llength $track_faults] [microns $spacing]]

# VERDICT
set failures [concat $trunk_faults $padding_faults $track_faults]
puts [format "Audit counts: trunk faults %d, padding faults %d, reserved-track faults %d" \
    [llength $trunk_faults] [llength $padding_faults] [llength $track_faults]]
if {[llength $failures]} {
    puts "AUDIT FAILED"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    error "[llength $failures] manufacturability faults"
}
puts "AUDIT PASSED"
