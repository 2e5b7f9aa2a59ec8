# Every shape on M2 to M7 of a net other than a bit's two tie nets, supplies included, that overlaps
# the bit's ladder area fails. The area is the box of the tie nets' shapes on those layers.
source $::env(SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}
set report [open $::env(OUTPUT) w]
proc say {line} {
    puts $line
    puts $::report $line
}
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# metal boxes of a via placed at a point
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $::layers} continue
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# every metal box of a net on M2 to M7, from its routing and its special wiring
proc net_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend boxes {*}[via_boxes $via {*}[$shape getViaXY]]
            } elseif {[[$shape getTechLayer] getName] in $::layers} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend boxes {*}[via_boxes $via {*}[$box getViaXY]]
            } elseif {[[$box getTechLayer] getName] in $::layers} {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# instances by name, escapes taken out
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# each bit's two tie nets and its area
set areas {}
set field_nets {}
for {set bit 0} {$bit < $field_bits} {incr bit} {
    set nets {}
    foreach role {high low} pin {H L} {
        set name "$field_instance.g_bit\[$bit\].u_$role"
        set inst [expr {[dict exists $instances $name] ? [dict get $instances $name] : "NULL"}]
        if {$inst eq "NULL"} {
            say "FAIL revision field bit $bit has no cell u_$role"
            close $report
            exit 1
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            say "FAIL the tie u_$role of bit $bit drives no net"
            close $report
            exit 1
        }
        lappend nets $net
    }
    set area ""
    set count 0
    foreach net $nets {
        foreach box [net_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            incr count
            if {$area eq ""} {
                set area [list $x1 $y1 $x2 $y2]
            } else {
                set area [list [expr {min([lindex $area 0], $x1)}] [expr {min([lindex $area 1], $y1)}] \
                               [expr {max([lindex $area 2], $x2)}] [expr {max([lindex $area 3], $y2)}]]
            }
        }
    }
    if {$area eq ""} {
        say "FAIL revision field bit $bit has no ladder on M2 to M7"
        close $report
        exit 1
    }
    dict set areas $bit $area
    dict set counts $bit $count
    lappend field_nets {*}$nets
}

# every other net's boxes against every area
set crossings {}
set nets_checked 0
foreach net [$block getNets] {
    if {$net in $field_nets} continue
    incr nets_checked
    foreach box [net_boxes $net] {
        lassign $box layer x1 y1 x2 y2
        dict for {bit area} $areas {
            lassign $area u1 v1 u2 v2
            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                lappend crossings [list $bit [$net getName] $layer $x1 $y1 $x2 $y2]
            }
        }
    }
}

dict for {bit area} $areas {
    lassign $area x1 y1 x2 y2
    set here [lsearch -all -inline -index 0 $crossings $bit]
    say [format "field ladder bit %d: area (%s, %s) (%s, %s), %s x %s um, %d shapes of its own, %d of other nets" \
        $bit [um $x1] [um $y1] [um $x2] [um $y2] [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] [dict get $counts $bit] [llength $here]]
}
foreach crossing [lrange $crossings 0 19] {
    lassign $crossing bit name layer x1 y1 x2 y2
    say "FAIL bit $bit: net $name on $layer at ([um $x1], [um $y1]) ([um $x2], [um $y2])"
}
if {[llength $crossings] > 20} {
    say "FAIL and [expr {[llength $crossings] - 20}] more shapes"
}
if {[llength $crossings] == 0} {
    say "PASS no other net of $nets_checked crosses a ladder area on M2 to M7"
}
close $report
exit [expr {[llength $crossings] > 0}]
