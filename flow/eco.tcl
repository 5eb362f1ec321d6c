source flow/settings.tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters [padded_masters] -left $padding_sites -right $padding_sites

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom top
set drc_file $build_dir/reports/eco_drc.rpt
file delete $drc_file

# Hold in ps at the worst corner.
proc worst_hold {} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    return $worst
}

# CLOCK TRUNKS
lassign [reroute_trunks $clock_ports $trunk_reroute_rounds -output_drc $drc_file \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1] rerouted remaining

# HOLD AND ELECTRICAL REPAIR ON EXTRACTED WIRES
# The first round pads every end under the hold target and repairs slew and capacitance within
# the electrical margin. A second takes what the new cells' wires leave short. The constraints are
# read once the first parasitics are in, because the port budgets take their reference register
# from the clock arrivals at that moment, as sign-off does.
set hold_target [expr {$eco_hold_margin + $eco_timer_allowance}]
set buffers 0
for {set round 1} {1} {incr round} {
    read_extracted_parasitics $build_dir/eco.spef {slow fast}
    if {$round == 1} {
        read_constraints $sdc_file
    }
    set hold [worst_hold]
    set headroom [electrical_headroom]
    puts [format "ECO round %d: hold %.1f ps at the worst corner, slew and capacitance headroom %.1f%%, %d cells added" \
        $round $hold [expr {100 * $headroom}] $buffers]
    if {$round > 2 || ($hold >= ($round == 1 ? $hold_target : 0) && $headroom >= ($round == 1 ? $electrical_margin / 100 : 0))} {
        break
    }
    write_timing_summary $build_dir/reports/eco_round_$round.rpt "before ECO round $round, extracted parasitics"

    # Every cell is locked, so that legalization moves only the new ones. The fillers give up
    # their sites and are placed again around them.
    remove_fillers
    set masters {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }

    global_route -start_incremental
    repair_electrical $electrical_margin
    repair_hold_missed $hold_target
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
            continue
        }
        if {![dict exists $masters $name]} {
            incr buffers
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed $net 1
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    foreach net [dict keys $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "ECO round $round: [dict size $changed] nets routed again"
    check_placement -verbose -report_file_name $build_dir/reports/eco_legality.rpt
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
write_timing_summary $build_dir/reports/eco_timing.rpt "after the ECO ($buffers hold cells), extracted parasitics, derates and uncertainty of the constraints"

# CHECKS
if {![file exists $drc_file]} {
    detailed_route -check_only -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
set remaining [dict size [trunk_detours $clock_ports]]
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
write_route_summary $build_dir/reports/eco_summary.rpt "" $drc_file $rerouted $remaining

check_design_rules eco
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
