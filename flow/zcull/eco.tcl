set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/report.tcl
source $::env(LAYOUT_TOOL_SCRIPT)
source $::env(EDIT_TOOL_SCRIPT)
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $route_clock_layers
keep_block_edges
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing

# cells that only fill or tap rows are judged apart from the logic
proc physical_only {master} {
    return [expr {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]}]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[physical_only $master]} continue
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set wire [$net getWire]
        set shape {}
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            set shape [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set states [$net getName] [list [lsort $pins] $shape]
    }
    return $states
}

# cells added, removed and given another master between two states
proc cell_changes {from to} {
    set changes [dict create added {} removed {} resized {}]
    dict for {name state} $to {
        if {![dict exists $from $name]} {
            dict lappend changes added $name
        } elseif {[lindex $state 0] ne [lindex [dict get $from $name] 0]} {
            dict lappend changes resized $name
        }
    }
    dict for {name state} $from {
        if {![dict exists $to $name]} { dict lappend changes removed $name }
    }
    return $changes
}

proc pin_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[physical_only [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set states [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $states
}

# queries for the change: the first driver behind a pin, through buffers and, if asked, inverters;
# returns the driving pin and whether the signal is inverted on the way
proc source_pin {pin {through_inverters 0}} {
    set inverted 0
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "no single driver behind [get_full_name $pin]"
        }
        set cell [get_property [get_cells -of_objects $driver] liberty_cell]
        if {[get_property $cell is_buffer]} {
        } elseif {$through_inverters && [get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } else {
            return [list $driver $inverted]
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

proc pin_of {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

proc net_of {pin} {
    return [get_nets -of_objects $pin]
}

# every load of one net moved onto another
proc move_loads {from to} {
    foreach pin [get_pins -of_objects $from -filter "direction == input"] {
        disconnect_pin $from $pin
        connect_pin $to $pin
    }
}

# a new register's clock, named by its port; the register hangs on that clock's tree below
set clock_ports [dict create]
proc clock_from {cell port} {
    dict set ::clock_ports [get_full_name $cell] $port
}

# the routed start
set start_cells [cell_states]
set start_nets [net_states]
set start_pins [pin_states]
report_slack eco_start
open_edits

source $::env(CHANGE)

# what the change made
set made [cell_changes $start_cells [cell_states]]
set added [dict get $made added]
if {[llength [concat {*}[dict values $made]]] == 0} {
    error "the change $::env(CHANGE) alters no cell"
}

# new flops become their scan twins, as the flow makes every flop with one
set db [ord::get_db]
set enable [$block findNet $scan_enable]
set scan_flops {}
foreach name $added {
    set inst [$block findInst $name]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    lappend scan_flops $name
}

# each new cell starts at the mean of the placed pins it drives, else of all placed pins on its nets
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} { return {} }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {inst outputs_only} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$outputs_only && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set point [pin_point $other]
            if {$point ne ""} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set unplaced $added
for {set round 0} {[llength $unplaced] > 0 && $round < 2 * [llength $added]} {incr round} {
    set waiting {}
    set outputs_only [expr {$round < [llength $added]}]
    foreach name $unplaced {
        set inst [$block findInst $name]
        set point [mean_point $inst $outputs_only]
        if {$point eq ""} {
            lappend waiting $name
            continue
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "no placed neighbour for [join $unplaced {, }]"
}

# new flops hang on the leaf of their clock's tree that serves the nearest register
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] u v
    return [expr {abs($x - $u) + abs($y - $v)}]
}

foreach name $added {
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} { set clock_pin $iterm }
    }
    if {$clock_pin eq ""} continue
    if {![dict exists $clock_ports $name]} {
        error "$name: the change names no clock for it with clock_from"
    }
    set port [dict get $clock_ports $name]
    set clock ""
    foreach candidate [all_clocks] {
        if {[get_full_name [get_property $candidate sources]] eq $port} { set clock [get_full_name $candidate] }
    }
    if {$clock eq ""} {
        error "$name: no clock is defined on port $port"
    }
    set best ""
    foreach other [$block getInsts] {
        if {[$other getName] in $added || ![[$other getMaster] isCore]} continue
        foreach iterm [$other getITerms] {
            if {![$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set clocks [get_property [get_pins [$other getName]/[[$iterm getMTerm] getName]] clocks]
            if {$clock ni [get_full_name $clocks]} continue
            set length [distance $inst $other]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $net [$other getName]]
            }
        }
    }
    if {$best eq ""} {
        error "$name: no register of clock $clock to share a leaf with"
    }
    $clock_pin connect [lindex $best 1]
    puts "eco clock $name on [[lindex $best 1] getName] beside [lindex $best 2]"
}

# new scan flops join the chain link that leaves the nearest scan flop
foreach name $scan_flops {
    set inst [$block findInst $name]
    set best ""
    foreach other [$block getInsts] {
        if {[$other getName] in $added || ![string match SDFH* [[$other getMaster] getName]]} continue
        set net [[$other findITerm QN] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI" || [[$iterm getInst] getName] in $added} continue
            set length [distance $inst $other]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $net $iterm]
            }
        }
    }
    if {$best eq ""} {
        error "$name: no chain link to join"
    }
    lassign $best length link next
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_$name"]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $link
    $next disconnect
    $next connect $output
    puts "eco scan $name between [$link getName] and [[$next getInst] getName]"
}

# legal places next to the starting points, then the changed nets routed again in detail; the
# start's cells are locked meanwhile, so that only fillers give way
proc lock_start {block added} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $added || [physical_only [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_start {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

set locked [lock_start $block $added]
set edits [route_edits $::env(RC_RULES)]
unlock_start $locked
puts "eco route [dict get $edits violations] violations, overflow [dict get $edits overflow]"

# the worst paths through the pins of new cells and those that the edits moved to another net, in
# the functional mode and with the scan links timed for hold; pins that the change moved stay in the
# set after a repair, so that a repair which takes a whole change back is still timed
proc changed_pins {start {earlier {}}} {
    set names $earlier
    dict for {pin net} [pin_states] {
        if {![dict exists $start $pin] || [dict get $start $pin] ne $net} {
            lappend names $pin
        }
    }
    set pins {}
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} { lappend pins $pin }
    }
    return $pins
}

proc changed_slack {pins report} {
    set result [dict create]
    report_checks -through $pins -path_delay min_max -group_path_count 4 -fields {slew cap fanout} -digits 1 > $report.txt
    foreach corner $::corners {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
            dict set result func $kind $corner [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
    }
    unset_case_analysis [get_ports $::scan_enable]
    report_checks -through $pins -path_delay min -group_path_count 4 -fields {slew cap fanout} -digits 1 > ${report}_scan.txt
    foreach corner $::corners {
        set paths [find_timing_paths -through $pins -path_delay min -corner $corner -group_path_count 1]
        dict set result scan hold $corner [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    set_case_analysis 0 [get_ports $::scan_enable]
    return $result
}

proc slack_lines {slack label} {
    set lines {}
    dict for {mode kinds} $slack {
        dict for {kind values} $kinds {
            dict for {corner value} $values {
                lappend lines [format "changed paths %s %s %s %s %s ps" $label $mode $kind $corner \
                    [expr {$value eq "none" ? "none" : [format %.1f $value]}]]
            }
        }
    }
    return $lines
}

proc failing {slack} {
    dict for {mode kinds} $slack {
        dict for {kind values} $kinds {
            dict for {corner value} $values {
                if {$value ne "none" && $value < 0} { return 1 }
            }
        }
    }
    return 0
}

set pins [changed_pins $start_pins]
set changed [lmap pin $pins {get_full_name $pin}]
set slack [changed_slack $pins $reports/eco_changed_routed]
set report_lines [slack_lines $slack routed]
foreach line $report_lines { puts "eco $line" }

# repairs may size, remove and add cells on the nets of changed pins, and touch nothing else
set repair_lines {}
if {[failing $slack]} {
    set free_nets {}
    dict for {pin net} [pin_states] {
        if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $net} { lappend free_nets $net }
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $added || [physical_only [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    foreach net [$block getNets] {
        if {[$net getName] in $free_nets || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend kept $net
    }
    set before_repair [cell_states]
    repair_timing -setup -skip_cell_moves
    unset_case_analysis [get_ports $scan_enable]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports $scan_enable]
    foreach object $kept { $object setDoNotTouch 0 }

    # what the repair changed, against the routed change
    set after_repair [cell_states]
    dict for {label names} [cell_changes $before_repair $after_repair] {
        lappend repair_lines "repair $label [llength $names]"
        foreach name [lsort $names] {
            set masters {}
            foreach state [list $before_repair $after_repair] {
                if {[dict exists $state $name]} { lappend masters [lindex [dict get $state $name] 0] }
            }
            lappend repair_lines "  $name [join $masters { to }]"
        }
    }
    foreach line $repair_lines {
        if {[string match repair* $line]} { puts "eco $line" }
    }

    set new_cells [dict keys [dict filter [cell_states] script {name state} {expr {![dict exists $start_cells $name]}}]]
    set locked [lock_start $block $new_cells]
    set edits [route_edits $::env(RC_RULES)]
    unlock_start $locked
    puts "eco repair route [dict get $edits violations] violations"
}
global_route -end_incremental

# rows filled again where the placement left gaps, then the checks of a routed stage
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/eco_drc.rpt
puts "route violations [route_markers $reports/eco_drc.rpt]"
puts "antenna violations [check_antennas -report_file $reports/eco_antennas.txt]"

# scope against the routed start
set cells [cell_states]
set scope [cell_changes $start_cells $cells]
set moved {}
dict for {name state} $start_cells {
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
}
dict set scope moved $moved
set rerouted {}
dict for {name state} [net_states] {
    if {![dict exists $start_nets $name] || $state ne [dict get $start_nets $name]} { lappend rerouted $name }
}
dict set scope rerouted $rerouted

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
set slack [changed_slack [changed_pins $start_pins $changed] $reports/eco_changed]
lappend report_lines {*}[slack_lines $slack final]

set out [open $reports/eco_scope.txt w]
dict for {label names} $scope {
    puts "eco $label [llength $names]"
    puts $out "$label [llength $names]"
    foreach name [lsort $names] { puts $out "  $name" }
}
foreach line $repair_lines { puts $out $line }
foreach line $report_lines {
    if {[string match "* final *" $line]} { puts "eco $line" }
    puts $out $line
}
close $out
report_slack eco
report_thresholds

# a change whose paths still miss leaves no layout
if {[failing $slack]} {
    error "the changed paths miss timing after repair, see $reports/eco_scope.txt"
}
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells [concat $filler_cells $tap_cell] [file rootname $::env(OUTPUT)].v
