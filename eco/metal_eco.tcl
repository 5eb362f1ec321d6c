source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# NETLIST CHANGE
# Statements, one a line: net NAME, disconnect INSTANCE PIN, connect INSTANCE PIN NET. Only
# existing cells take part, so that every base layer stays as it is.
proc find_pin {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $instance"
    }
    return $iterm
}

set changed {}
set cells {}
set file [open $::env(ECO_CHANGE)]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} {
        continue
    }
    switch -- [lindex $words 0]:[llength $words] {
        net:2 {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                error "line $number: net [lindex $words 1] exists already"
            }
            set net [odb::dbNet_create $block [lindex $words 1]]
            $net setSigType SIGNAL
        }
        disconnect:3 {
            set iterm [find_pin {*}[lrange $words 1 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "line $number: [join [lrange $words 1 2] /] is on no net"
            }
            dict set changed [$net getName] 1
            $iterm disconnect
        }
        connect:4 {
            set iterm [find_pin {*}[lrange $words 1 2]]
            if {[$iterm getNet] ne "NULL"} {
                error "line $number: [join [lrange $words 1 2] /] is still on [[$iterm getNet] getName]"
            }
            set net [$block findNet [lindex $words 3]]
            if {$net eq "NULL"} {
                error "line $number: no net [lindex $words 3]"
            }
            $iterm connect $net
            dict set changed [$net getName] 1
        }
        default {
            error "line $number: not a statement: $line"
        }
    }
    if {[lindex $words 0] ne "net"} {
        dict set cells [lindex $words 1] 1
    }
}
close $file

# NETS TO ROUTE
# A changed net loses its wire. One with a driver and a load is routed again; one left with a
# single pin keeps no wire.
set routed [open $build_dir/eco_nets.txt w]
set count 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $routed $name
        incr count
    }
}
close $routed
puts "Metal ECO: [dict size $cells] cells changed, [dict size $changed] nets changed, $count of them to route"
write_db $build_dir/eco_placed.odb
write_def $build_dir/eco_placed.def
