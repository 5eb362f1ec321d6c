source flow/settings.tcl
set_thread_count $::env(THREADS)
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $input

# NETS TO ROUTE
# Only the listed nets are routed. Every other net keeps its wires: each is marked untouchable,
# and the result is compared with the start by the caller.
set block [ord::get_db_block]
set file [open $::env(ROUTE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set routed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
}
# Every other net with wire becomes special, with its wire as special shapes, so that the router
# treats it as a fixed obstacle: it moves regular wires to make way, untouchable or not. Only the
# listed nets' wiring is taken from this session's result.
proc hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_wire $net
    incr held
}
puts "Routing [dict size $routed] nets, $held nets held as special wiring"

# ROUTING
# The router keeps the flow's layers, since it routes anew every net with wire above its top
# layer. The listed nets get their own range.
lassign [split $signal_layers -] bottom top
set_net_routing -layers $::env(ROUTE_LAYERS) [get_nets [dict keys $routed]]
global_route -allow_congestion -verbose

# A route that does not close within a few passes is given up, and the caller takes out what
# blocks it: the router can't move the wires around it anyway.
set passes 12
detailed_route -droute_end_iter $passes -output_drc $::env(ROUTE_DRC) -bottom_routing_layer $bottom -top_routing_layer $top \
    -no_timing -verbose 1

write_def $output
