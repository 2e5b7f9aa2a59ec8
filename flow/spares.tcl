source $::env(FLOW)/open.tcl
source $::env(FLOW)/spare_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# logic cells as globally placed, taps aside
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $logic] == 0} {
    error "no placed logic"
}

# a group at the centre of the logic in each tile of the grid that holds enough of it
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set tiles [dict create]
foreach cell $logic {
    lassign $cell x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend tiles $key $cell
}
set centres {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    if {[llength $cells] < $spare_min_cells} continue
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
    }
    lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc nearest {centres x y} {
    set best {}
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# cells out of reach get a group of their own at the centre of the uncovered logic around the farthest
set reach [expr {round($spare_reach * $dbu)}]
while 1 {
    set far {}
    set far_distance -1
    foreach cell $logic {
        set distance [nearest $centres {*}$cell]
        if {$distance > $reach && $distance > $far_distance} {
            set far $cell
            set far_distance $distance
        }
    }
    if {$far eq ""} break
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $logic {
        if {abs([lindex $cell 0] - [lindex $far 0]) + abs([lindex $cell 1] - [lindex $far 1]) > $reach / 2} continue
        if {[nearest $centres {*}$cell] <= $reach} continue
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
        incr count
    }
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# sites held by fixed cells, the macros' halos and hard blockages
if {[info exists macro_halo]} {
    set halo_x [expr {round($macro_halo * $dbu)}]
    set halo_y $halo_x
} else {
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
}
set keepouts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? 1 : 0}]
    lappend keepouts [list [expr {[$box xMin] - $grow * $halo_x}] [expr {[$box yMin] - $grow * $halo_y}] \
        [expr {[$box xMax] + $grow * $halo_x}] [expr {[$box yMax] + $grow * $halo_y}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# each row's occupied site spans, kept in order
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set x0 [$box xMin]
    set used {}
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax] || $x2 <= $x0 || $x1 >= [$box xMax]} continue
        lappend used [list [expr {max(0, ($x1 - $x0) / $site)}] [expr {($x2 - $x0 + $site - 1) / $site}]]
    }
    lappend rows [list $row $x0 [$box yMin] [$box yMax] $site [$row getSiteCount] [lsort -integer -index 0 $used]]
}

# nearest free span of a row to a site, or nothing
proc free_start {used sites width target} {
    set best {}
    set start 0
    foreach span [concat $used [list [list $sites $sites]]] {
        lassign $span low high
        if {$low - $start >= $width} {
            set place [expr {min(max($target - $width / 2, $start), $low - $width)}]
            if {$best eq "" || abs($place - $target) < abs($best - $target)} {
                set best $place
            }
        }
        set start [expr {max($start, $high)}]
    }
    return $best
}

# the group's cells, widest first, each on the free sites nearest the group's centre
set tie_master [[ord::get_db] findMaster $spare_tie]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set listing [open $reports/spares.txt w]
puts $listing [format "%-24s %-6s %-5s %-22s %9s %9s" name kind group master x y]
set clock_net [[$block findBTerm $clock_port] getNet]
set spare_area 0
set spare_count 0
set held {}
set index 0
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre centre_x centre_y
    set group [format g%02d $index]
    set cells [list [list tie $tie_master ${group}_tie]]
    foreach {kind name count} $spare_kinds {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name"
        }
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [list $kind $master ${group}_${kind}_$number]
        }
    }
    set cells [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $cells]

    set low [odb::dbNet_create $block spare_${group}_low]
    foreach cell $cells {
        lassign $cell kind master name
        set width_sites {}
        set best {}
        set row_index 0
        foreach entry $rows {
            lassign $entry row x0 y_low y_high site sites used
            set width [expr {([$master getWidth] + $site - 1) / $site}]
            set target [expr {($centre_x - $x0) / $site}]
            set start [free_start $used $sites $width $target]
            if {$start ne ""} {
                set x [expr {$x0 + $start * $site}]
                set cost [expr {abs($x + [$master getWidth] / 2 - $centre_x) + abs(($y_low + $y_high) / 2 - $centre_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row_index $start $width $x $y_low]
                }
            }
            incr row_index
        }
        if {$best eq ""} {
            error "no room for spare $name"
        }
        lassign $best cost row_index start width x y
        set entry [lindex $rows $row_index]
        set used [lsort -integer -index 0 [concat [lindex $entry 6] [list [list $start [expr {$start + $width}]]]]]
        lset rows $row_index 6 $used

        set inst [odb::dbInst_create $block $master spare_$name]
        $inst setOrient [[lindex $entry 0] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            } elseif {$kind eq "tie"} {
                $iterm connect $low
            }
        }
        if {$kind ne "dff"} {
            lappend held spare_$name
        }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$kind ne "tie"} {
            incr spare_count
        }
        puts $listing [format "%-24s %-6s %-5s %-22s %9s %9s" spare_$name $kind $group [$master getName] [um $x] [um $y]]
    }
    incr index
}
close $listing
global_connect

# kept from repair, buffering and removal; the flip-flops stay free, as the tree builder stops at a held sink
set held_nets {}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [concat [get_cells $held] [get_nets $held_nets]]

# reach of every logic cell to its nearest group
set distances {}
foreach cell $logic {
    lappend distances [nearest $centres {*}$cell]
}
set distances [lsort -integer $distances]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares %d cells in %d groups, %.1f um2 with their ties, %.2f%% of the cell area" \
    $spare_count [llength $centres] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts [format "spares reach from %d logic cells: median %s um, 95%% %s um, most %s um (limit %s um)" \
    [llength $logic] [um [lindex $distances [expr {[llength $distances] / 2}]]] \
    [um [lindex $distances [expr {[llength $distances] * 95 / 100}]]] [um [lindex $distances end]] $spare_reach]

write_db $::env(OUTPUT)
