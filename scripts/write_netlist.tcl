source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $build_dir/global_place.odb
write_verilog $build_dir/global_place.v

# FUNCTIONAL COPY
# The RTL ties scan_out off while the layout drives it from the chains, so the equivalence
# check reads a copy without these ports.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {!$removed} {
    error "the database has no scan_out port"
}
write_verilog $build_dir/global_place_func.v
puts "Netlists written: global_place.v, and global_place_func.v without $removed scan_out bits"
