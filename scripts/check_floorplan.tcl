source flow/settings.tcl
source flow/scan.tcl

# CHECK_DB names another database than that of global placement.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/global_place.odb"}]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $text
    }
}

# SETTINGS
expect {$utilization == 0.52} "utilization setting is $utilization, not 0.52"
expect {$aspect_ratio == 1.4} "aspect ratio setting is $aspect_ratio, not 1.4"
expect {$scan_chain_limit == 500} "scan chain limit is $scan_chain_limit, not 500"
expect {[regexp {^M[12]-M7$} $signal_layers]} "signal layers are $signal_layers, not within M1 to M7"
expect {$reserved_layer eq "M7" && $reserved_period == 3} "reserved tracks are every $reserved_period on $reserved_layer"

# OUTLINE
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
expect {$property ne "NULL"} "the database does not hold the cell area of its floorplan"
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] / double($dbu * $dbu)}]
    }
}
if {$property ne "NULL"} {
    set used [expr {([$property getValue] + $macro_area) / ($width * $height)}]
    expect {abs($used - $utilization) <= $utilization_tolerance} [format "utilization %.3f, planned %.2f" $used $utilization]
    puts [format "Utilization %.2f%% (cells after scan %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
        [expr {100 * $used}] [$property getValue] $macro_area $width $height]
}
expect {abs($width / $height - $aspect_ratio) <= 0.02} [format "aspect %.3f, planned %.1f" [expr {$width / $height}] $aspect_ratio]

# MACROS
set right [$core xMax]
set top [$core yMax]
set space [expr {round($macro_edge_space * $dbu)}]
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
set planned 0
foreach {group pattern orientation edge stacking} $macro_groups {
    set members [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    expect {[llength $members]} "no macro of group $group"
    incr planned [llength $members]

    # A stack counts as one macro for the edge rule: flush, or 15 um or more away.
    lassign {1e12 1e12 -1e12 -1e12} x1 y1 x2 y2
    foreach inst $members {
        set box [$inst getBBox]
        lassign [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]] x1 y1 x2 y2
    }
    foreach gap [list $x1 [expr {$right - $x2}] $y1 [expr {$top - $y2}]] {
        expect {$gap == 0 || $gap >= $space} "$group macros lie [expr {$gap / double($dbu)}] um from an edge"
    }
    switch $edge {
        south_west {expect {$x1 == 0 && $y1 == 0} "$group macros are not in the south-west corner"}
        south {expect {$y1 == 0} "$group macros are not flush to the south edge"}
        north {expect {$y2 == $top} "$group macros are not flush to the north edge"}
        south_east {expect {$x2 == $right && $y1 == 0} "$group macros are not in the south-east corner"}
    }

    foreach inst $members {
        set name [$inst getName]
        set box [$inst getBBox]
        expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], planned $orientation"
        set pin_side [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]
        set covered 0
        foreach keepout $keepouts {
            if {([$keepout xMin] == $pin_side || [$keepout xMax] == $pin_side) && [$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax]} {
                set covered 1
            }
        }
        expect {$covered} "$name has no keep-out in front of its pins"
    }
}
expect {$planned == [llength $macros]} "[llength $macros] macros, $planned of them in the plan"
# PINS
set coefficient_top 0
set syntax_bottom $top
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] == 0} { lappend sides left }
    if {[$box xMax] == $right} { lappend sides right }
    if {[$box yMin] == 0} { lappend sides bottom }
    if {[$box yMax] == $top} { lappend sides top }
    set planned_side ""
    foreach {side patterns} $pin_groups {
        foreach pattern $patterns {
            if {$planned_side eq "" && [string match $pattern $name]} {
                set planned_side $side
            }
        }
    }
    expect {$planned_side in $sides} "pin $name is on [join $sides /], planned $planned_side"
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            expect {[[$shape getTechLayer] getRoutingLevel] <= 7} "pin $name is on [[$shape getTechLayer] getName]"
        }
    }
    if {[string match coef_out_* $name]} {
        set coefficient_top [expr {max($coefficient_top, [$box yMax])}]
    } elseif {[string match syn_out_* $name]} {
        set syntax_bottom [expr {min($syntax_bottom, [$box yMin])}]
    }
}
expect {$coefficient_top <= $syntax_bottom} "syntax pins are not all north of the coefficient pins"

# SCAN CHAINS
# Each chain is followed from scan_in through SI and QN, and any buffers, to scan_out.
proc scan_successor {net chain} {
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list end $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
                set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
                if {[$iterm isInputSignal] && [llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend further [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $further
    }
    return {}
}

set roots {}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set roots [$inst getName] [scan_clock_root [$inst findITerm CLK]]
        incr flops
    }
}
set chained 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set members {}
    while 1 {
        lassign [scan_successor $net $chain] kind object
        if {$kind eq "flop" && [llength $members] <= $flops} {
            lappend members $object
            set net [[$object findITerm QN] getNet]
        } else {
            expect {$kind eq "end"} "chain $chain breaks after [llength $members] flip-flops"
            break
        }
    }
set clocks [lsort -unique [lmap inst $members {dict get $roots [$inst getName]}]]
    expect {[llength $members] <= $scan_chain_limit} "chain $chain has [llength $members] flip-flops"
    expect {[llength $clocks] <= 1} "chain $chain mixes clocks $clocks"
    expect {$chain != $scan_ring_chain || $clocks eq "ring_clk"} "chain $chain is timed on ring_clk but holds $clocks"
    if {[llength $members]} {
        set last [lindex $members end]
        expect {![scan_first_stage $last [dict get $roots [$last getName]] $roots $asynchronous_inputs]} "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "Chain $chain: [llength $members] flip-flops on $clocks"
    incr chained [llength $members]
    incr chain
}
expect {$chained == $flops} "$chained of $flops scan flip-flops are on a chain"
set needed 0
foreach clock {core_clk ring_clk} {
    set count [llength [lmap {name root} $roots {expr {$root eq $clock ? 1 : [continue]}}]]
    incr needed [expr {int(ceil($count * (1.0 + $scan_spare) / $scan_chain_limit))}]
}
expect {$chain >= $needed} "$chain chains, and the flip-flop count with [expr {round(100 * $scan_spare)}]% to spare needs $needed"
puts "Scan: $flops flip-flops on $chain chains, $needed needed"

# ROUTING LAYERS
expect {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == 7} \
    "signals may route on layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M1 to M7"
set reserved [$tech findLayer $reserved_layer]
set tracks [$block findTrackGrid $reserved]
set track_xs [$tracks getGridX]
set half [expr {[$reserved getWidth] / 2}]
set obstructions 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved} {
        continue
    }
    set index [lsearch -exact -integer $track_xs [expr {([$box xMin] + [$box xMax]) / 2}]]
    expect {$index >= 0 && $index % $reserved_period == $reserved_phase && [$box yMin] == 0 && [$box yMax] == $top} \
        "M7 obstruction at [$box xMin] is not a full reserved track"
    incr obstructions
}
set wanted 0
for {set index $reserved_phase} {$index < [llength $track_xs]} {incr index $reserved_period} {
    incr wanted
}
expect {$obstructions == $wanted} "$obstructions reserved-track obstructions, planned $wanted"
set first [lindex $track_xs $reserved_phase]
set period [expr {$reserved_period * ([lindex $track_xs 1] - [lindex $track_xs 0])}]

proc on_reserved {x1 x2} {
    global first period half
    set k [expr {int(floor(double($x1 - $half - $first) / $period)) + 1}]
    return [expr {$first + $k * $period - $half < $x2}]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $reserved && [on_reserved [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} {
                        lappend failures "supply via of [$net getName] on a reserved track at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
                    }
                }
                continue
            }
            # Via landing patches (DRC fill) aside, supply wires run only on the rails and on M8 and M9.
            set layer [$shape getTechLayer]
            expect {[$layer getName] in {M1 M2 M8 M9} || [$shape getWireShapeType] eq "DRCFILL"} \
                "[$net getName] has a strap on [$layer getName] at [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]"
            if {$layer eq $reserved} {
                expect {![on_reserved [$shape xMin] [$shape xMax]]} "[$net getName] has a shape on a reserved track"
            }
        }
    }
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    error "[llength $failures] floorplan and scan checks failed"
}
puts "FLOORPLAN CHECK PASSED"
