proc is_clock_gate {master} {
    foreach pattern $::clock_gate_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# The output pin to which a buffer, an inverter or a clock gate passes the clock from this input,
# or nothing for a sink.
proc clock_passes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {lappend outputs [$mterm getName]}
        }
    }
    if {[llength $outputs] != 1} {
        return ""
    }
    if {$inputs == 1 || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        return [$inst findITerm [lindex $outputs 0]]
    }
    return ""
}

# The tree below a net: trunk nets drive only tree cells, leaf nets reach a sink (a register or
# macro clock pin). With ungated set, the walk stops at clock gates.
proc clock_tree {root {ungated 0}} {
    set trunk {}
    set leaf {}
    set sinks {}
    set seen [dict create $root 1]
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set reached 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set output [clock_passes $iterm]
                if {$output eq ""} {
                    lappend sinks $iterm
                    incr reached
                    continue
                }
                set below [$output getNet]
                if {$below ne "NULL" && !($ungated && [is_clock_gate [[$iterm getInst] getMaster]]) && ![dict exists $seen $below]} {
                    dict set seen $below 1
                    lappend next $below
                }
            }
            if {$reached} {
                lappend leaf $net
            } else {
                lappend trunk $net
            }
        }
        set nets $next
    }
    return [dict create trunk $trunk leaf $leaf sinks $sinks]
}

proc clock_root {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is missing or unconnected"
    }
    return [$bterm getNet]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Takes the macros' clock pins off their clocks' nets, so that the tree builder leaves them out.
proc detach_macro_clocks {ports} {
    set detached {}
    foreach port $ports {
        foreach iterm [dict get [clock_tree [clock_root $port]] sinks] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend detached $iterm [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    return $detached
}

# Gives each macro clock pin a buffer of its own, beside the pin, on the parent net of the nearest
# leaf buffer of its tree that no clock gate lies above. The macro is then clocked with the
# registers around it rather than after the long wire of a leaf net.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach {iterm net} $detached {
        if {![dict exists $leaves $net]} {
            dict set leaves $net [dict get [clock_tree $net 1] leaf]
        }
    }
    set index 0
    foreach {iterm net} $detached {
        set macro [$iterm getInst]
        lassign [pin_center $iterm] x y
        set nearest ""
        set nearest_distance 1e18
        foreach leaf [dict get $leaves $net] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL" || $leaf eq $net} {
                continue
            }
            lassign [pin_center $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $driver
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "no leaf buffer under [$net getName] for [$macro getName]"
        }
        set leaf_buffer [$nearest getInst]
        set parent ""
        foreach input [$leaf_buffer getITerms] {
            if {[$input isInputSignal]} {
                set parent [$input getNet]
            }
        }

        set master [$leaf_buffer getMaster]
        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
        set macro_net [odb::dbNet_create $block macro_clock_$index]
        $macro_net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isInputSignal]} {
                $buffer_pin connect $parent
            } elseif {[$buffer_pin isOutputSignal]} {
                $buffer_pin connect $macro_net
            }
        }
        $iterm connect $macro_net

        set box [$macro getBBox]
        set gap [expr {round($::macro_clock_buffer_gap * $dbu)}]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set buffer_x [expr {[$box xMin] - $gap - [$master getWidth]}]
        } else {
            set buffer_x [expr {[$box xMax] + $gap}]
        }
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        puts [format "Macro clock: %s from %s, beside leaf buffer %s %.1f um away" [$macro getName] \
            [$buffer getName] [$leaf_buffer getName] [expr {$nearest_distance / double($dbu)}]]
        incr index
    }
}

# Trunk nets keep to the trunk layers and take the trunk rule, whose wider spacing applies on M6
# alone because every free M7 track has a reserved neighbour at the least spacing.
proc apply_trunk_rules {ports} {
    set names {}
    foreach port $ports {
        foreach net [dict get [clock_tree [clock_root $port]] trunk] {
            $net setSigType CLOCK
            if {[$net getNonDefaultRule] eq "NULL"} {
                assign_ndr -ndr $::clock_trunk_rule -net [$net getName]
            }
            lappend names [$net getName]
        }
    }
    restrict_net_layers [get_nets $names] $::clock_trunk_layers
    puts "Clock trunks: [llength $names] nets on $::clock_trunk_layers with rule $::clock_trunk_rule"
}

# Trunk nets with wire or vias below the trunk layers farther than the stub reach from any pin of
# their own: {net {box ...}}, each box the extent of such a shape.
proc trunk_detours {ports} {
    lassign [split $::clock_trunk_layers -] low_name
    set low [[[ord::get_db_tech] findLayer $low_name] getRoutingLevel]
    set reach [expr {round($::trunk_stub_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set detours {}
    foreach port $ports {
        foreach net [dict get [clock_tree [clock_root $port]] trunk] {
            if {[$net getWire] eq "NULL"} {
                continue
            }
            set pins [concat [$net getITerms] [$net getBTerms]]
            set boxes {}
            foreach_wire_shape [$net getWire] shape {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                if {$level >= $low} {
                    continue
                }
                set away 1
                foreach pin $pins {
                    set box [$pin getBBox]
                    if {[$shape xMin] >= [$box xMin] - $reach && [$shape yMin] >= [$box yMin] - $reach
                            && [$shape xMax] <= [$box xMax] + $reach && [$shape yMax] <= [$box yMax] + $reach} {
                        set away 0
                        break
                    }
                }
                if {$away} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            if {[llength $boxes]} {
                dict set detours $net $boxes
            }
        }
    }
    return $detours
}

# Signal nets with wire within the given distance (um) of any of the boxes.
proc nets_near {boxes distance} {
    set grow [expr {round($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes [lmap box $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
    }]
    set near {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        foreach_wire_shape [$net getWire] shape {
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend near $net
        }
    }
    return $near
}

# Trunk nets that the router took below the trunk layers lose their wires, and so do the nets
# around each detour. The trunks among them are routed again ahead of the rest. Beside a pair of
# grid fingers the via stacks and the reserved M7 track can leave no room for the trunk rule's
# spacing on M6, so a net that still detours in the last round is routed without the rule.
# Returns the count of nets routed again and of those still below the trunk layers.
proc reroute_trunks {ports rounds args} {
    set trunks {}
    foreach port $ports {
        lappend trunks {*}[dict get [clock_tree [clock_root $port]] trunk]
    }
    set rerouted {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set detours [trunk_detours $ports]
        if {![dict size $detours]} {
            break
        }
        set boxes [concat {*}[dict values $detours]]
        set near [nets_near $boxes $::trunk_clearance]
        set first [dict keys $detours]
        foreach net $near {
            if {$net in $trunks && $net ni $first} {
                lappend first $net
            }
        }
        set names [lmap net $first {$net getName}]
        puts "Clock trunks below the trunk layers, round $round: [join [lmap net [dict keys $detours] {$net getName}]], routed again with [llength $near] nets around them"
        if {$round == $rounds} {
            foreach net [dict keys $detours] {
                if {[$net getNonDefaultRule] ne "NULL"} {
                    puts "Clock trunk [$net getName] routed without rule [[$net getNonDefaultRule] getName]"
                    $net setNonDefaultRule NULL
                }
            }
        }
        lappend rerouted {*}[lmap net [dict keys $detours] {$net getName}]

        global_route -start_incremental
        foreach net [lsort -unique [concat $first $near]] {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        route_nets_first $names {*}$args
    }
    return [list [llength [lsort -unique $rerouted]] [dict size [trunk_detours $ports]]]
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
