# DESIGN AND KIT
set design sagaing_cabac
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set netlist $build_dir/synth/$design.v
set sdc_file constraints/$design.sdc
set macro_masters {fakeram7_128x64 fakeram7_64x28}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend cell_lefs $platform_dir/lef/$master.lef
}

# Slow corner only: RVT gives the units, the flip-flops and the clock cells.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    set kinds {INVBUF SIMPLE AO OA}
    if {$vt eq "RVT"} {
        lappend kinds SEQ
    }
    foreach kind $kinds {
        lappend slow_libs [lindex [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach master $macro_masters {
    lappend slow_libs $lib_dir/$master.lib
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

# Only DFFHQN flip-flops have a scan twin (SDFH) with the same output, so every other sequential
# cell is barred. Tiny and weak cells are barred for routability.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# SYNTHESIS
set units {u_frontend u_engine u_ctx u_seq u_res u_syn_fifo u_ring}

# FLOORPLAN
set utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.4                    ;# width over height

# The outline was fixed at RTL freeze from 7,575.1 um2 of cells after scan and 2,156.9 um2 of
# macros. The floorplan still prints the outline that the netlist would give.
set frozen_core {163.296 116.640}

# Macro origins on the M4 track grid (0.048 um) and rows (0.27 um) meet every 2.16 um,
# so the core height is a multiple of it and macros flush to the north edge keep their pins on track.
set height_step 2.160

# Each macro group: instance pattern, orientation, edge it is flush to, stacking direction.
# The SRAM pins lie on the west side in R0, so MY faces them east.
set macro_groups {
    input_fifo   {*u_frontend/u_in_fifo/u_macro}   MY  south_west  north
    snapshot     {*u_ctx/u_snap?/u_macro}          R0  south       north
    above_row    {*u_seq/u_above?/u_macro}         R0  north       south
    coefficient  {*u_res/u_coef_fifo/u_ram_*/u_macro} R0 south_east north
}
set macro_edge_space 15.0               ;# least distance to an edge that a macro is not flush to
set above_row_east_space 20.0           ;# room for the syntax output stages east of the above-row macros
set pin_keepout 5.0                     ;# hold buffers in front of the macro pins
set macro_row_halo 1.0                  ;# rows and taps stay this far from a macro
set macro_stack_gap 0.48                ;# between stacked macros, whose pins come within spacing of the edge

# Pins by edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
    left   {bs_in_*}
    right  {coef_out_*}
    right  {syn_out_*}
    top    {ring_* ring_clk ring_rst_n}
    bottom {core_clk core_rst_n scan_*}
}
set pin_edge_space 2.0                  ;# pins stay this far from a macro's edge
# The pins come from a table (make names it), in place of the pin placer, where one is given.
set release_pins [expr {[info exists ::env(RELEASE_PINS)] ? $::env(RELEASE_PINS) : ""}]
set finger_pin_space 0.2                ;# pins stay this far from the via stacks of an M9 finger to the edge rails

# Signals stay below the supply layers, and M1 is left to the cells' pins.
# Every third M7 track is kept free for the video partition's feedthroughs.
set signal_layers M2-M7
set reserved_layer M7
set reserved_period 3
set reserved_phase 0

set tap_distance 25

# POWER GRID
# M9 carries pairs of narrow VDD and VSS fingers, each centred between two reserved M7 tracks,
# so the via stacks to the rails land on free tracks only. Between the pairs, wide M9 straps of
# each net in turn carry the current along the die, and M8 straps tie both together.
set m9_finger_width 0.064
set m9_pair_pitch 2.304                 ;# a multiple of three M7 pitches
set m9_strap_width 0.960                ;# 0.5 from the fingers, the spacing of M9 under 1 um wide
set m8_strap_width 0.200
set m8_strap_pitch 2.700                ;# ten rails
set macro_grid_halo 0.5

# Over a macro, M8 straps of 0.16 um lie in the gaps between its M4 supply stripes, which repeat
# every 0.768 um from its origin (VSS at 0, VDD at 0.384), so their V8 cuts keep clear of the
# stacks that rise from the stripes.
set macro_strap_width 0.160
set macro_stripe_pitch 0.768
set macro_stripe_height 0.096
set stack_strap_margin 0.096            ;# stack centre to a wide strap's edge
set stack_stripe_margin 0.5             ;# stack centre to the ends of a macro stripe
set stripe_stack_masters {}             ;# macros whose stripes take stacks along their whole length

# SCAN
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chain_limit 500
set scan_spare 0.10
set scan_ring_chain 0                   ;# the constraints time chain 0 on ring_clk
set asynchronous_inputs {core_rst_n ring_rst_n}

# PLACEMENT
set padding_pin_count 6
set padding_sites 1
set clock_gate_masters {ICG*}
set placement_density 0.65

# CORNERS
# The fast corner takes the same cells at FF. The SRAM views are typical only and serve both.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# CLOCK TREE
set clock_ports {core_clk ring_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_layers M6-M7
set clock_trunk_rule clock_trunk
set macro_clock_buffer_gap 1.5          ;# from the macro's pin edge to its own clock buffer
set trunk_stub_reach 0.5                ;# um from a pin within which trunk wire below M6 is a pin-access stub
set hold_margin 5.0                     ;# ps at the fast corner, for the change from estimated to extracted wires

# ROUTING
# Decaps go in before detailed routing: added after it, they can break spacing to the wires.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set extraction_rules $platform_dir/rcx_patterns.rules
set trunk_reroute_rounds 3
set trunk_clearance 1.0                 ;# um around a trunk's detour within which other nets are routed again
set electrical_margin 10.0              ;# percent of the slew and capacitance limits kept in hand

# ECO
set eco_hold_margin 8.0                 ;# ps at both corners, on extracted wires
# On the same parasitics the router's timer read the worst hold at the fast corner 0.45 ps above
# sign-off's (run R18), so the ECO pads to 1 ps above the margin.
set eco_timer_allowance 1.0             ;# ps

# SPEED GRADE
# The 850 MHz release uses the settings above as they stand. The 950 MHz grade changes only
# what follows.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 850}]
if {$grade ni {850 950}} {
    error "grade is $grade, and must be 850 or 950"
}

if {$grade == 950} {
    # The snapshot banks draw the grade's worst drop, through the M4 stripes to the stacks at the
    # fingers and wide straps above (run R21). Their stripes take stacks along their whole length.
    set stripe_stack_masters {fakeram7_64x28}
}
