source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Standard cells by threshold flavour. Taps, fill and decaps have supply pins only and are
# not counted.
set limit 0.35
set flavours [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unknown [$master getName]
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {[llength $unknown] || !$cells} {
    puts "SLVT share: $cells cells, and [llength $unknown] of no known flavour ([lrange [lsort -unique $unknown] 0 4]) FAIL"
    exit 1
}

set share [expr {double([dict get $flavours SL]) / $cells}]
set passed [expr {$share <= $limit}]
puts [format "SLVT share: %.1f%% (%d SLVT, %d LVT, %d RVT of %d cells in %s), limit %.0f%% %s" \
    [expr {100 * $share}] [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] $cells \
    [file tail $::env(LAYOUT_DEF)] [expr {100 * $limit}] [expr {$passed ? "PASS" : "FAIL"}]]
if {!$passed} {
    exit 1
}
