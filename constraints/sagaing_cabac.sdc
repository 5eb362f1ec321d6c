# MODE
# func unless sdc_mode, set by the sign-off's [[mode]] entry, names shift.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "sdc_mode is $sdc_mode, and must be func or shift"
}

# SPEED GRADE
# 850 MHz unless the sign-off's [[mode]] entry sets grade, or the flow's GRADE names another.
if {![info exists grade]} {
    set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 850}]
}
# Core period and the func budgets of the bitstream, syntax, coefficient and core scan ports (ps)
set grades {
    850 {period 1176.47 bitstream 530 syntax 590 coefficient 765 scan 588.235}
    950 {period 1052.63 bitstream 475 syntax 528 coefficient 685 scan 526.315}
}
if {![dict exists $grades $grade]} {
    error "grade is $grade, and must be one of [dict keys $grades]"
}
set core_period [dict get $grades $grade period]
set budget [dict get $grades $grade]

# CLOCKS (ps)
if {$sdc_mode eq "func"} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]

# TEST CONTROLS
if {$sdc_mode eq "func"} {
    # Functional mode: shift off and the reset synchronizers in use.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Shift mode: every chain shifts and the resets bypass their synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# PORT ELECTRICALS (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Chain 0 holds the ring_clk flip-flops, the other chains hold core_clk's.
set scan_chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

if {$sdc_mode eq "func"} {
    # BITSTREAM INPUT
    set_input_delay {*}$core_edge -min 0 [get_ports {bs_in_valid bs_in_data* bs_in_param bs_in_last bs_in_bytes*}]
    set_input_delay {*}$core_edge -max [dict get $budget bitstream] [get_ports {bs_in_valid bs_in_data* bs_in_param bs_in_last bs_in_bytes*}]
    set_output_delay {*}$core_edge -min 0 [get_ports bs_in_ready]
    set_output_delay {*}$core_edge -max [dict get $budget bitstream] [get_ports bs_in_ready]

    # SYNTAX OUTPUT
    set_input_delay {*}$core_edge -min 0 [get_ports syn_out_ready]
    set_input_delay {*}$core_edge -max [dict get $budget syntax] [get_ports syn_out_ready]
    set_output_delay {*}$core_edge -min 0 [get_ports {syn_out_valid syn_out_data* syn_out_last}]
    set_output_delay {*}$core_edge -max [dict get $budget syntax] [get_ports {syn_out_valid syn_out_data* syn_out_last}]

    # COEFFICIENT OUTPUT
    set_input_delay {*}$core_edge -min 0 [get_ports coef_out_ready]
    set_input_delay {*}$core_edge -max [dict get $budget coefficient] [get_ports coef_out_ready]
    set_output_delay {*}$core_edge -min 0 [get_ports {coef_out_valid coef_out_data* coef_out_info*}]
    set_output_delay {*}$core_edge -max [dict get $budget coefficient] [get_ports {coef_out_valid coef_out_data* coef_out_info*}]

    # REGISTER RING
    set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_* ring_node_id*}]
    set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_* ring_node_id*}]
    set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]
    set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out_*]

    # SCAN PORTS
    set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
    set_input_delay {*}$core_edge -max [dict get $budget scan] [get_ports [concat scan_en scan_mode $core_scan_in]]
    set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
    set_output_delay {*}$core_edge -max [dict get $budget scan] [get_ports $core_scan_out]
    set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[0]}]
    set_input_delay {*}$ring_edge -max 5000 [get_ports {scan_in[0]}]
    set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[0]}]
    set_output_delay {*}$ring_edge -max 5000 [get_ports {scan_out[0]}]
} else {
    # FUNCTIONAL PORTS IN SHIFT
    set core_ports [get_ports {bs_in_valid bs_in_data* bs_in_param bs_in_last bs_in_bytes* syn_out_ready coef_out_ready}]
    set_input_delay {*}$core_edge -min 0 $core_ports
    set_input_delay {*}$core_edge -max 5000 $core_ports
    set core_ports [get_ports {bs_in_ready syn_out_valid syn_out_data* syn_out_last coef_out_valid coef_out_data* coef_out_info*}]
    set_output_delay {*}$core_edge -min 0 $core_ports
    set_output_delay {*}$core_edge -max 5000 $core_ports
    set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_* ring_node_id*}]
    set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in_* ring_node_id*}]
    set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]
    set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out_*]

    # SCAN PORTS
    set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
    set_input_delay {*}$core_edge -max 3000 [get_ports $core_scan_in]
    set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
    set_output_delay {*}$core_edge -max 3000 [get_ports $core_scan_out]
    set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[0]}]
    set_input_delay {*}$ring_edge -max 3000 [get_ports {scan_in[0]}]
    set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[0]}]
    set_output_delay {*}$ring_edge -max 3000 [get_ports {scan_out[0]}]
}

# CLOCK DOMAIN CROSSINGS
# Every crossing goes through a synchronizer or carries data held under a synchronized
# request, so each path is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# The reset inputs are asynchronous and reach the logic through three-stage synchronizers,
# or straight through the test bypass in shift, so they are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
