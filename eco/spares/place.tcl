source flow/settings.tcl
source eco/spares/settings.tcl
set_thread_count $::env(THREADS)
set release_dir $::env(RELEASE_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $release_dir/final.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_step [expr {round($site_width * $units)}]

# KEEP-OUTS
# Boxes in database units that no spare may touch: each macro with its margin, the area in front
# of its pins, and the die pins with the wires that reach them.
proc grown {box margin} {
    list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
        [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]
}

set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [expr {round($spare_macro_space * $units)}]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        lappend keepouts [grown [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] [expr {round($spare_macro_pin_space * $units)}]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$bterm getBBox]
    lappend keepouts [grown [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] [expr {round($spare_die_pin_space * $units)}]]
}

# FREE SITES
# Runs of filler and decap cells in each row, less one site at each end, so that a spare
# touches no placed cell and takes no site of a padded cell's padding.
proc is_fill {master} {
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box yMax] [$row getOrient]]
}
set fills {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] [is_fill [[$inst getMaster] getName]] $inst]
}

# Each run is {x0 x1} inside a row, cut where a keep-out crosses the row.
proc clip {runs y0 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} {
            continue
        }
        set kept {}
        foreach run $runs {
            lassign $run x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend kept $run
                continue
            }
            if {$bx0 > $x0} {
                lappend kept [list $x0 $bx0]
            }
            if {$bx1 < $x1} {
                lappend kept [list $bx1 $x1]
            }
        }
        set runs $kept
    }
    return $runs
}

set free {}
set fill_by_row {}
dict for {y cells} $fills {
    set y1 [lindex [dict get $rows $y] 0]
    set runs {}
    set start ""
    set last ""
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 fill inst
        if {$fill} {
            dict lappend fill_by_row $y [list $x0 $x1 $inst [$inst getName]]
            if {$start ne "" && $x0 == $last} {
                set last $x1
                continue
            }
            if {$start ne ""} {
                lappend runs [list [expr {$start + $site_step}] [expr {$last - $site_step}]]
            }
            set start $x0
            set last $x1
        } elseif {$start ne ""} {
            lappend runs [list [expr {$start + $site_step}] [expr {$last - $site_step}]]
            set start ""
        }
    }
    if {$start ne ""} {
        lappend runs [list [expr {$start + $site_step}] [expr {$last - $site_step}]]
    }
    set kept {}
    foreach run [clip $runs $y $y1 $keepouts] {
        if {[lindex $run 1] > [lindex $run 0]} {
            lappend kept $run
        }
    }
    dict set free $y $kept
}

# Cells with M2 shapes of their own (the flip-flop) go only where no M2 wire crosses the row's
# inner tracks, since the router can't move the released wires out of their way.
set m2_masters {}
foreach {kind master tie} $spare_kinds {
    foreach lib [[ord::get_db] getLibs] {
        set cell [$lib findMaster $master]
        if {$cell eq "NULL"} {
            continue
        }
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] eq "M2"} {
                        dict set m2_masters $master 1
                    }
                }
            }
        }
        foreach geometry [$cell getObstructions] {
            if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M2"} {
                dict set m2_masters $master 1
            }
        }
    }
}
set m2_space [expr {round($spare_m2_space * $units)}]
set m2_boxes {}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
            lappend m2_boxes [list [expr {[$shape xMin] - $m2_space}] [expr {[$shape yMin] - $m2_space}] \
                [expr {[$shape xMax] + $m2_space}] [expr {[$shape yMax] + $m2_space}]]
        }
    }
}
set m2_by_row {}
set row_height_units [expr {round($row_height * $units)}]
foreach box $m2_boxes {
    set first [expr {int(floor(([lindex $box 1] - $core_y0) / double($row_height_units)))}]
    set last [expr {int(floor(([lindex $box 3] - $core_y0) / double($row_height_units)))}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend m2_by_row [expr {$core_y0 + $row * $row_height_units}] $box
    }
}
set free_m2 {}
dict for {y runs} $free {
    set boxes [expr {[dict exists $m2_by_row $y] ? [dict get $m2_by_row $y] : {}}]
    dict set free_m2 $y [clip $runs $y [lindex [dict get $rows $y] 0] $boxes]
}

# GRID
set core_width [expr {($core_x1 - $core_x0) / double($units)}]
set core_height [expr {($core_y1 - $core_y0) / double($units)}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set grid_rows [expr {int(ceil($core_height / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / double($columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($grid_rows)}]
puts [format "Spare grid: %d columns by %d rows, pitch %.3f by %.3f um" $columns $grid_rows \
    [expr {$pitch_x / $units}] [expr {$pitch_y / $units}]]

# PLACEMENT
# Each kind goes to the free place nearest the cluster's centre, the tie cells first and then
# the widest, leaving a site clear on each side for the next. A cluster with too little free
# room within reach keeps the kinds that fit, and one without room for both ties is dropped.
set reach [expr {round($spare_reach * $units)}]
set row_list [lsort -integer [dict keys $free]]

proc nearest_place {cx cy width runs_by_row} {
    global row_list reach rows site_step core_x0
    set best ""
    set best_cost [expr {$reach + 1}]
    foreach y $row_list {
        set row_y1 [lindex [dict get $rows $y] 0]
        set dy [expr {abs(($y + $row_y1) / 2 - $cy)}]
        if {$dy >= $best_cost} {
            continue
        }
        foreach run [dict get $runs_by_row $y] {
            lassign $run x0 x1
            set left [expr {$core_x0 + (($x0 - $core_x0 + $site_step - 1) / $site_step) * $site_step}]
            set right [expr {$x1 - $width}]
            if {$right >= $left} {
                set x [expr {$cx - $width / 2}]
                set x [expr {$core_x0 + (($x - $core_x0) / $site_step) * $site_step}]
                set x [expr {max($left, min($x, $core_x0 + (($right - $core_x0) / $site_step) * $site_step))}]
                if {$x >= $left && $x + $width <= $x1} {
                    set cost [expr {$dy + abs($x + $width / 2 - $cx)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $y $x]
                    }
                }
            }
        }
    }
    return $best
}

# Takes the cell's sites and one more on each side from every run list of the row.
proc take {y x width} {
    global free free_m2 site_step
    set box [list [expr {$x - $site_step}] $y [expr {$x + $width + $site_step}] [expr {$y + 1}]]
    dict set free $y [clip [dict get $free $y] $y [expr {$y + 1}] [list $box]]
    dict set free_m2 $y [clip [dict get $free_m2 $y] $y [expr {$y + 1}] [list $box]]
}

set lib_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set lib_masters [$master getName] $master
    }
}

# The tie cells go first, since a cluster can't do without them.
set kinds {}
foreach {tie master} $spare_tie_masters {
    lappend kinds tie$tie $master ""
}
lappend kinds {*}$spare_kinds

# Spares whose pins the router could not reach in an earlier round are left out.
set left_out {}
if {[file exists $build_dir/spares_left_out.txt]} {
    set file [open $build_dir/spares_left_out.txt]
    foreach name [split [string trim [read $file]] \n] {
        dict set left_out $name 1
    }
    close $file
}

set placed {}
set dropped 0
set short_kinds 0
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set cluster [format c%02d_%02d $column $grid_row]
        set cx [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
        set cy [expr {round($core_y0 + ($grid_row + 0.5) * $pitch_y)}]
        set saved [list $free $free_m2]
        set cells {}
        foreach {kind master tie} $kinds {
            set width [[dict get $lib_masters $master] getWidth]
            set runs [expr {[dict exists $m2_masters $master] ? $free_m2 : $free}]
            set place [nearest_place $cx $cy $width $runs]
            if {[dict exists $left_out spare_${cluster}_$kind]} {
                if {[string match tie* $kind]} {
                    set cells {}
                    break
                }
                # The sites stay taken, so that no other spare goes where its pins were out of reach.
                if {$place ne ""} {
                    take {*}$place $width
                }
                continue
            }
            if {$place eq ""} {
                if {[string match tie* $kind]} {
                    set cells {}
                    break
                }
                incr short_kinds
                continue
            }
            lassign $place y x
            take $y $x $width
            lappend cells [list $kind $master $tie $x $y]
        }
        if {![llength $cells]} {
            lassign $saved free free_m2
            incr dropped
            puts "Cluster $cluster dropped: no room for its tie cells within reach"
            continue
        }

        # A tie cell whose kinds all lacked room would drive a net with no load, so it goes too.
        set used {}
        foreach cell $cells {
            dict set used [lindex $cell 2] 1
        }
        set kept {}
        foreach cell $cells {
            set kind [lindex $cell 0]
            if {[string match tie* $kind] && ![dict exists $used [string range $kind 3 end]]} {
                puts "Cluster $cluster: no spare on its tie net [string range $kind 3 end], tie cell left out"
                continue
            }
            lappend kept $cell
        }
        dict set placed $cluster $kept
    }
}

# FILLERS GIVE WAY
# Every filler or decap that a spare overlaps is removed, and the gaps are filled again later.
set removed {}
dict for {cluster cells} $placed {
    foreach cell $cells {
        lassign $cell kind master tie x y
        set x1 [expr {$x + [[dict get $lib_masters $master] getWidth]}]
        foreach fill [dict get $fill_by_row $y] {
            lassign $fill fx0 fx1 inst name
            if {$fx1 > $x && $fx0 < $x1 && ![dict exists $removed $name]} {
                dict set removed $name [[$inst getMaster] getName]
                odb::dbInst_destroy $inst
            }
        }
    }
}

# SPARES AND TIE NETS
set count 0
dict for {cluster cells} $placed {
    set nets {}
    foreach cell $cells {
        lassign $cell kind master tie x y
        set inst [odb::dbInst_create $block [dict get $lib_masters $master] spare_${cluster}_$kind]
        $inst setOrient [lindex [dict get $rows $y] 1]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set instances $kind $inst
        incr count
    }
    foreach tie {lo hi} {
        if {![dict exists $instances tie$tie]} {
            continue
        }
        set net [odb::dbNet_create $block spare_${cluster}_tie_$tie]
        $net setSigType SIGNAL
        set driver [dict get $instances tie$tie]
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $iterm connect $net
            }
        }
        dict set nets $tie $net
    }
    foreach cell $cells {
        lassign $cell kind master tie x y
        if {$tie eq ""} {
            continue
        }
        foreach iterm [[dict get $instances $kind] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                $iterm connect [dict get $nets $tie]
            }
        }
    }
    unset instances
}
filler_placement -prefix $spare_fill_prefix $fill_cells
global_connect

puts [format "Spares: %d cells in %d clusters, %d clusters dropped, %d kinds without room, %d left out, %d fillers and decaps removed" \
    $count [dict size $placed] $dropped $short_kinds [dict size $left_out] [dict size $removed]]
check_placement -verbose -report_file_name $build_dir/reports/spares_legality.rpt

set file [open $build_dir/reports/spares_removed_fill.txt w]
dict for {name master} $removed {
    puts $file "$name $master"
}
close $file
set file [open $build_dir/spares_tie_nets.txt w]
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        puts $file [$net getName]
    }
}
close $file
write_db $build_dir/spares_placed.odb
write_def $build_dir/spares_placed.def
