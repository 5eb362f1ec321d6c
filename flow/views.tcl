source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# ABSTRACT
# Every layer that the block uses is blocked over the die, except the reserved M7 tracks, which
# the parent keeps for the video partition's feedthroughs. The M7 blockage is therefore written
# again as strips between those tracks, each a wire spacing clear of the track's metal.
set lef_file $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set units [$block getDbUnitsPerMicron]
set track_xs [[$block findTrackGrid $reserved] getGridX]
set clear [expr {([$reserved getWidth] / 2 + [$reserved getSpacing]) / double($units)}]
set die [$block getDieArea]
set bottom [expr {[$die yMin] / double($units)}]
set top [expr {[$die yMax] / double($units)}]
set strips {}
set left [expr {[$die xMin] / double($units)}]
foreach x [lrange $track_xs $reserved_phase end] {
    if {([lsearch -exact $track_xs $x] - $reserved_phase) % $reserved_period != 0} {
        continue
    }
    set center [expr {$x / double($units)}]
    if {$center - $clear > $left} {
        lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom [expr {$center - $clear}] $top]
    }
    set left [expr {$center + $clear}]
}
set right [expr {[$die xMax] / double($units)}]
if {$right > $left} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
}

set file [open $lef_file]
set text [read $file]
close $file
set header "\n    LAYER $reserved_layer ;\n"
set first [string first $header $text [string first "\n  OBS\n" $text]]
set next [string first "\n    LAYER " $text [expr {$first + 1}]]
if {$first < 0 || $next < 0} {
    error "the abstract has no $reserved_layer blockage to split"
}
set text [string replace $text $first $next "$header[join $strips \n]\n"]
set file [open $lef_file w]
puts -nonewline $file $text
close $file
puts "Abstract: $reserved_layer blocked in [llength $strips] strips, one track in $reserved_period left open"

# NETLIST
write_verilog $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_power.v
