source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so each takes the kit's RC value per cut, as
# sign-off's extraction does. The kit lists no V9, which signal nets never reach.
set file [open $platform_dir/setRC.tcl]
set rc [read $file]
close $file
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "no via resistance in $platform_dir/setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)

# NAMES
# The flat instance names hold slashes, so the SPEF's hierarchy divider becomes a bar, which no
# name holds, and a timer then finds every instance by its whole name. Both are one character,
# so the header is changed in place.
set file [open $::env(EXTRACT_SPEF) r+]
set head [read $file 4096]
set at [string first "\n*DIVIDER /\n" $head]
if {$at < 0} {
    error "no *DIVIDER / line in the head of $::env(EXTRACT_SPEF)"
}
seek $file [expr {$at + [string length "\n*DIVIDER "]}]
puts -nonewline $file "|"
close $file
