source flow/settings.tcl

# NETLIST_STAGE names the database, place by default.
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "place"}]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $build_dir/$stage.odb

# Taps, fill and decaps have supply pins only and no simulation model, so this copy leaves
# them out. The database itself is not written back.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set signals [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $build_dir/$stage.v
puts "Netlist written: $stage.v, without $removed physical-only cells"
