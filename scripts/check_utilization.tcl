source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Taps, fill and decaps have supply pins only and are not counted, nor is padding.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {[llength $signals]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {!$cell_count || !$macro_count} {
    puts "Utilization: $cell_count standard cells and $macro_count macros in $::env(LAYOUT_DEF), no figure FAIL"
    exit 1
}
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# UTILIZATION
# The core height comes in height steps at a fixed aspect ratio, so the floorplan lands within
# half a step of 52%, about one point. Placement then adds its repair buffers, which count as
# cells: up to two points of them are accepted.
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
set step [expr {$utilization * $height_step / $height}]
set low [expr {$utilization - $step}]
set high [expr {$utilization + $step + 0.02}]
set passed [expr {$used >= $low && $used <= $high}]
puts [format "Utilization: %.2f%% (%d cells %.1f um2 after scan, %d macros %.1f um2, core %.3f x %.3f um), target %.0f%%, accepted %.2f%% to %.2f%% %s" \
    [expr {100 * $used}] $cell_count $cell_area $macro_count $macro_area $width $height \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] [expr {$passed ? "PASS" : "FAIL"}]]

# ASPECT RATIO
# The width is a whole number of sites.
set aspect [expr {$width / $height}]
set aspect_tolerance [expr {$site_width / $height}]
set aspect_passed [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}]
puts [format "Aspect ratio: %.4f (width over height), target %.1f +- %.4f %s" \
    $aspect $aspect_ratio $aspect_tolerance [expr {$aspect_passed ? "PASS" : "FAIL"}]]

if {!$passed || !$aspect_passed} {
    exit 1
}
