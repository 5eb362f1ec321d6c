# Replaces each flip-flop by its scan twin under the same name and nets. DFFHQN and SDFH both
# give QN, so the function is unchanged. Every SE pin goes to scan_en.
proc swap_scan_flops {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set twin_of [dict create {*}$twins]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twin_of $master_name]} {
            continue
        }
        set twin [$db findMaster [dict get $twin_of $master_name]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        $scan setOrient $orientation
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr swapped
    }
    puts "Scan: $swapped flip-flops swapped for their scan twins"
    if {!$swapped} {
        error "no flip-flop has a scan twin in the netlist"
    }
}

# The clock port that reaches a clock pin, through clock gates and buffers.
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage samples a flip-flop of another clock or an asynchronous input,
# through at most three levels of logic (a synchronous reset term, an inverter).
proc scan_first_stage {inst clock roots asynchronous} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $asynchronous} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set source [$iterm getInst]
                if {[dict exists $roots [$source getName]]} {
                    if {[dict get $roots [$source getName]] ne $clock} {
                        return 1
                    }
                } elseif {![[$source getMaster] isBlock]} {
                    foreach input [$source getITerms] {
                        if {[$input isInputSignal]} {
                            lappend further [$input getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return 0
}

# Chains by location: chain 0 takes the ring_clk flip-flops, the others share the core_clk
# flip-flops in vertical slices of equal count, each run up its west half and down its east half.
proc stitch_scan_chains {twins limit spare ring_chain asynchronous} {
    set block [ord::get_db_block]
    set scan_masters [dict values [dict create {*}$twins]]
    set chains [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? 1 : [continue]}}]]
    if {$chains < 2} {
        error "the netlist has $chains scan_in ports, and needs one for ring_clk and one or more for core_clk"
    }

    set flops {}
    set roots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            set root [scan_clock_root [$inst findITerm CLK]]
            if {$root ni {core_clk ring_clk}} {
                error "[$inst getName] is clocked from '$root', not from core_clk or ring_clk"
            }
            dict set roots [$inst getName] $root
            lappend flops $inst
        }
    }
    set by_clock [dict create core_clk {} ring_clk {}]
    foreach inst $flops {
        dict lappend by_clock [dict get $roots [$inst getName]] $inst
    }

    set needed {}
    dict for {clock members} $by_clock {
        dict set needed $clock [expr {int(ceil([llength $members] * (1.0 + $spare) / $limit))}]
    }
    set required [expr {[dict get $needed core_clk] + [dict get $needed ring_clk]}]
    puts "Scan: [llength [dict get $by_clock core_clk]] core_clk and [llength [dict get $by_clock ring_clk]] ring_clk flip-flops need $required chains ([dict get $needed core_clk] + [dict get $needed ring_clk]) with [expr {round($spare * 100)}]% to spare"
    if {[dict get $needed ring_clk] > 1} {
        error "ring_clk needs [dict get $needed ring_clk] chains, and the constraints time chain $ring_chain alone on it"
    }
    if {$chains < $required} {
        error "the netlist has $chains scan chains and needs $required"
    }

    # Vertical slices of the core_clk flip-flops, one a chain.
    set core_chains [expr {$chains - 1}]
    set by_x [lsort -integer -index 0 [lmap inst [dict get $by_clock core_clk] {list [lindex [$inst getLocation] 0] $inst}]]
    set orders [dict create $ring_chain [scan_order [dict get $by_clock ring_clk]]]
    set count [llength $by_x]
    set chain_index 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {$chain == $ring_chain} {
            continue
        }
        set first [expr {$chain_index * $count / $core_chains}]
        set last [expr {($chain_index + 1) * $count / $core_chains - 1}]
        dict set orders $chain [scan_order [lmap pair [lrange $by_x $first $last] {lindex $pair 1}]]
        incr chain_index
    }

    # A chain never ends on a synchronizer's first stage: the nearest flip-flop before it that
    # is none moves to the end.
    dict for {chain order} $orders {
        set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index >= 0 && [scan_first_stage [lindex $order $index] $clock $roots $asynchronous]} {incr index -1} {}
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        if {$index != $end} {
            puts "Scan: chain $chain ends on [[lindex $order $index] getName], not on the synchronizer stage [[lindex $order end] getName]"
            set order [lreplace $order $index $index]
            lappend order [lindex [dict get $orders $chain] $index]
            dict set orders $chain $order
        }
    }

    dict for {chain order} $orders {
        scan_connect $chain $order
        puts "Scan: chain $chain has [llength $order] flip-flops"
        if {[llength $order] > $limit} {
            error "chain $chain has [llength $order] flip-flops, over $limit"
        }
    }
}

# Up the west half of a slice, down its east half.
proc scan_order {insts} {
    if {![llength $insts]} {
        error "a scan chain would be empty"
    }
    set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$x < $middle} {
            lappend west [list $y $inst]
        } else {
            lappend east [list $y $inst]
        }
    }
    set order [lmap pair [lsort -integer -index 0 $west] {lindex $pair 1}]
    lappend order {*}[lmap pair [lsort -integer -decreasing -index 0 $east] {lindex $pair 1}]
    return $order
}

# scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out in place of
# the tie cell of the netlist.
proc scan_connect {chain order} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }
    set old [$scan_out getNet]
    foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    $scan_out connect $net
    odb::dbNet_destroy $old
}
