source flow/settings.tcl

# Every signal pin of a floorplan, one line each: name, layer and rectangle in database units.
set input $::env(PINS_INPUT)
set output $::env(PINS_OUTPUT)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $input
set block [ord::get_db_block]

set lines [list "# pin layer x1 y1 x2 y2 (database units of [$block getDefUnits] an um), written by scripts/write_pins.tcl from $input"]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 1} {
        error "pin [$bterm getName] has [llength $boxes] shapes, not one"
    }
    lappend lines "[$bterm getName] [join [lindex $boxes 0] { }]"
}
if {[llength $lines] < 2} {
    error "no signal pin in $input"
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "Pins: [expr {[llength $lines] - 1}] signal pins of $input written to $output"
