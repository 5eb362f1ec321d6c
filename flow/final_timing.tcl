source flow/settings.tcl

# One mode and one corner a session, on sign-off's timer, with the parasitics read before the
# constraints. Several corners in one session, or the constraints first, move the reference register
# of the port budgets and with it the hold of the ports by up to 4.5 ps (run R18).
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set name ${mode}_$corner
set reports $build_dir/reports

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# The kit's clock gates make their clock-to-output fall arc conditional on the enable, which this
# timer handles unlike the router's, moving hold behind the gates by up to 31 ps (run R18). The
# gates' libraries are read from a copy without that condition, as sign-off reads them.
set lib_copies $build_dir/timing_libs/$name
file mkdir $lib_copies
foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {[string match *_SEQ_* [file tail $lib]]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
        if {$count == 0} {
            error "no conditional clock gate arc in $lib"
        }
        set lib $lib_copies/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $lib
}
read_def $build_dir/final.def
sta::set_path_divider |
read_spef $build_dir/final.spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $sdc_file

# WORST SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $reports/final_timing_$name.rpt w]
puts $file [format "mode %s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
close $file

# WORST PATHS
# Setup by group at the slow corner, and the worst hold ends at the fast corner. Groups are
# {title {report_checks options}}.
set paths $reports/final_paths_$name.rpt
file delete $paths

proc write_path_report {file side corner groups {count 1}} {
    foreach {title options} $groups {
        set handle [open $file a]
        puts $handle "Group: $title, [expr {$side eq "max" ? "setup" : "hold"}] at corner $corner"
        close $handle
        report_checks -path_delay $side {*}$options -group_path_count $count -format full \
            -fields {input_pins cap slew fanout} -digits 2 >> $file
    }
}
set registers_in [all_registers -data_pins]
set registers_out [all_registers -clock_pins]
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set macro_clocks [get_pins -of_objects $macro_cells -filter "name == clk"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input && name != clk"]
set data_inputs [all_inputs -no_clocks]
if {$corner eq "SS" && $mode eq "func"} {
    write_path_report $paths max $corner [list \
        "register to register" [list -from $registers_out -to $registers_in] \
        "input to register" [list -from $data_inputs -to $registers_in] \
        "register to output" [list -from $registers_out -to [all_outputs]] \
        "SRAM to register" [list -from $macro_clocks -to $registers_in] \
        "register to SRAM" [list -from $registers_out -to $macro_inputs] \
        "next context state" [list -to [get_pins -hierarchical {u_engine/cur_state*/D u_engine/cur_idx*/D}]] \
        "context write-back" [list -to [get_pins -hierarchical u_ctx/g_group*state*/D]] \
        "engine range and offset" [list -to [get_pins -hierarchical {u_engine/curr_range*/D u_engine/offset*/D}]] \
        "coef_out_ready" [list -from [get_ports coef_out_ready]]]
} elseif {$corner eq "SS"} {
    write_path_report $paths max $corner [list "all ends" {}]
} else {
    write_path_report $paths min $corner [list "all ends" {}] 5
}

# HOLD AT THE INPUTS
# The least hold slack of each input port, which is how much earlier than its least input delay
# the parent may bring that input.
set file [open $reports/final_port_hold_$name.rpt w]
puts $file "input port, least hold slack (ps), mode $mode, corner $corner"
foreach port [lsort -dictionary [lmap port $data_inputs {get_full_name $port}]] {
    set ends [sta::find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1]
    if {[llength $ends]} {
        puts $file [format "%s %.2f" $port [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
}
close $file

# The ECO pads hold to its margin, and the final layout must keep it.
if {$hold < $eco_hold_margin} {
    error [format "worst hold %.1f ps in mode %s at corner %s, under the ECO margin of %.1f ps" \
        $hold $mode $corner $eco_hold_margin]
}
