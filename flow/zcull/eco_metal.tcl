set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/report.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $route_clock_layers
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing

# every instance as placed, fill and taps included
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

# the net on each instance pin and port, supplies aside
proc pin_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set states [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set states [$bterm getName] [[$bterm getNet] getName]
    }
    return $states
}

# each signal net's routing as the DEF writes it
proc net_routes {def} {
    set file [open $def]
    set text [read $file]
    close $file
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text $first]
    if {$first < 0 || $last < 0} {
        error "$def has no NETS section"
    }
    regsub -all {\n *- } [string range $text $first $last] \x01 section
    set routes [dict create]
    foreach statement [lrange [split $section \x01] 1 end] {
        regexp {^(\S+)} $statement -> name
        regsub -all {\\(.)} $name {\1} name
        set start [string first "+ ROUTED" $statement]
        dict set routes $name [expr {$start < 0 ? "" : [string range $statement $start end]}]
    }
    return $routes
}

# queries for the change
proc pin_of {cell name} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

proc net_of {pin} {
    return [get_nets -of_objects $pin]
}

proc pin_point {pin} {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare of one kind, the free one nearest to the mean of some pins; its inputs come off the group's
# tie net and must each be connected again, to logic or with tie_low
set taken {}
proc take_spare {kind near} {
    set xs {}
    set ys {}
    foreach pin $near {
        lassign [pin_point $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    return [take_spare_at [list $kind] $x $y]
}

# the free spare of any of some kinds nearest to a point, in database units
proc take_spare_at {kinds x y} {
    set block [ord::get_db_block]
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} continue
        if {$kind ni $kinds || [$inst getName] in $::taken} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal] ? ($net eq "NULL" || [$net getName] ne "spare_${group}_low") : $net ne "NULL"} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [$inst getLocation] u v
        set length [expr {abs($x - $u) + abs($y - $v)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst $group]
        }
    }
    if {$best eq ""} {
        error "no free spare of kind [join $kinds {, }]"
    }
    lassign $best length inst group
    $inst setDoNotTouch 0
    set low [$block findNet spare_${group}_low]
    set held [$low isDoNotTouch]
    $low setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $low} { $iterm disconnect }
    }
    $low setDoNotTouch $held
    lappend ::taken [$inst getName]
    return [get_cells [$inst getName]]
}

# an input of a taken spare that the change leaves unused
proc tie_low {pin} {
    set block [ord::get_db_block]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^spare_(g[0-9]+)_} $name -> group]} {
        error "$name is no spare"
    }
    set low [$block findNet spare_${group}_low]
    set held [$low isDoNotTouch]
    $low setDoNotTouch 0
    [$block findITerm [get_full_name $pin]] connect $low
    $low setDoNotTouch $held
}

# the routed start
set start_instances [instance_states]
set start_pins [pin_states]
write_def $reports/metal_start.def
global_route -start_incremental

source $::env(CHANGE)

# only connections may change: any instance added, removed, resized, moved, turned or set free is
# refused, fill and taps too, before anything is routed
set instances [instance_states]
set refusals {}
dict for {name state} $instances {
    if {![dict exists $start_instances $name]} {
        lappend refusals "added $name ([lindex $state 0])"
    } elseif {[lindex $state 0] ne [lindex [dict get $start_instances $name] 0]} {
        lappend refusals "resized $name ([lindex [dict get $start_instances $name] 0] to [lindex $state 0])"
    } elseif {[lrange $state 1 2] ne [lrange [dict get $start_instances $name] 1 2]} {
        lappend refusals "moved $name"
    } elseif {[lindex $state 3] ne [lindex [dict get $start_instances $name] 3]} {
        lappend refusals "turned $name"
    } elseif {[lindex $state 4] ne [lindex [dict get $start_instances $name] 4]} {
        lappend refusals "placement status of $name"
    }
}
dict for {name state} $start_instances {
    if {![dict exists $instances $name]} { lappend refusals "removed $name ([lindex $state 0])" }
}

# connections that changed, which must be instance pins, and no input left open
set pins [pin_states]
set changed_nets {}
dict for {pin net} $pins {
    if {[dict exists $start_pins $pin] && [dict get $start_pins $pin] eq $net} continue
    if {![string match */* $pin]} {
        lappend refusals "port $pin reconnected"
        continue
    }
    if {$net ne ""} { lappend changed_nets $net }
    if {[dict exists $start_pins $pin] && [dict get $start_pins $pin] ne ""} { lappend changed_nets [dict get $start_pins $pin] }
    if {$net eq "" && [[$block findITerm $pin] isInputSignal]} {
        lappend refusals "input $pin left open"
    }
}
dict for {pin net} $start_pins {
    if {![dict exists $pins $pin]} { lappend changed_nets $net }
}
set changed_nets [lsort -unique [lsearch -all -inline -not -exact $changed_nets ""]]
if {[llength $refusals] > 0} {
    foreach line $refusals { puts "metal refused: $line" }
    error "the change $::env(CHANGE) is not a metal-only change"
}
if {[llength $changed_nets] == 0} {
    error "the change $::env(CHANGE) alters no connection"
}

# the changed nets routed again, incrementally and in detail; every other wire should stay as it was
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# the router moves wires of other nets to make way, also far from the change, so every other
# routed net is held meanwhile as a special net with its shapes as special wires, and gets its own
# wire back afterwards
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $changed_nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { lappend held $net $wire }
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach {net wire} $held {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
}
puts "metal held [expr {[llength $held] / 2}] nets"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
detailed_route -check_only -output_drc $reports/metal_drc.rpt
set violations [route_markers $reports/metal_drc.rpt]
puts "route violations $violations"

# the router adds no cell here, but that is checked rather than assumed
set moved_cells {}
set routed_instances [instance_states]
dict for {name state} $routed_instances {
    if {![dict exists $instances $name] || [dict get $instances $name] ne $state} { lappend moved_cells $name }
}
dict for {name state} $instances {
    if {![dict exists $routed_instances $name]} { lappend moved_cells $name }
}

# wiring against the start, net by net
write_def $reports/metal_routed.def
set start_routes [net_routes $reports/metal_start.def]
set routes [net_routes $reports/metal_routed.def]
set rerouted {}
set disturbed {}
dict for {name route} $routes {
    if {[dict exists $start_routes $name] && [dict get $start_routes $name] eq $route} continue
    if {$name in $changed_nets} {
        lappend rerouted $name
    } else {
        lappend disturbed $name
    }
}
dict for {name route} $start_routes {
    if {![dict exists $routes $name] && $name ni $changed_nets} { lappend disturbed $name }
}

# wire of the changed nets by layer
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$last ne "" && [lindex $last 0] eq $layer} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
            }
            set last [list $layer {*}$point]
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$last ne ""} { set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]] }
        }
    }
    return $lengths
}

set layers [dict create]
foreach name $changed_nets {
    dict for {layer length} [layer_lengths [$block findNet $name]] { dict incr layers $layer $length }
}

# each spare that the change took, and how far it sits from the pins on its output and its inputs
proc reach {iterm outputs} {
    set farthest 0
    lassign [pin_point [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] x y
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_low [$net getName]]} { return 0 }
    foreach other [$net getITerms] {
        if {[$other getInst] eq [$iterm getInst] || [$other isOutputSignal] == $outputs} continue
        set box [$other getBBox]
        set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$length > $farthest} { set farthest $length }
    }
    return $farthest
}

set spare_lines {}
foreach name [lsort $taken] {
    set inst [$block findInst $name]
    set loads 0
    set drivers 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
        if {[$iterm isOutputSignal]} {
            set loads [expr {max($loads, [reach $iterm 1])}]
        } else {
            set drivers [expr {max($drivers, [reach $iterm 0])}]
        }
    }
    lassign [$inst getLocation] x y
    lappend spare_lines [format "spare %s %s at %.3f %.3f, loads within %.1f um, drivers within %.1f um" $name \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($loads) / $dbu}] [expr {double($drivers) / $dbu}]]
}

# the changed paths: through every pin of a changed net, in the functional mode at both corners, and
# for hold with the scan links free as well
# the worst of the paths that find_timing_paths returns, one for each path group
proc changed_path_slack {pins delay corner} {
    set worst "none"
    foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
set changed_pins [get_pins -of_objects [get_nets $changed_nets]]
set slack [dict create]
report_checks -through $changed_pins -path_delay min_max -group_path_count 8 -fields {slew cap fanout} -digits 1 \
    > $reports/metal_changed.txt
foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
        dict set slack "func $kind $corner" [changed_path_slack $changed_pins $delay $corner]
    }
}
unset_case_analysis [get_ports $scan_enable]
report_checks -through $changed_pins -path_delay min -group_path_count 8 -fields {slew cap fanout} -digits 1 \
    > $reports/metal_changed_scan.txt
foreach corner $corners {
    dict set slack "scan hold $corner" [changed_path_slack $changed_pins min $corner]
}
set_case_analysis 0 [get_ports $scan_enable]

# the scope report
set lines {}
lappend lines "cells changed [llength $moved_cells]"
foreach name [lsort $moved_cells] { lappend lines "  $name" }
lappend lines "nets changed [llength $changed_nets]"
lappend lines "nets rerouted [llength $rerouted]"
foreach name [lsort $rerouted] { lappend lines "  $name" }
lappend lines "nets disturbed [llength $disturbed]"
foreach name [lsort $disturbed] { lappend lines "  $name" }
set total 0
foreach layer [lsort [dict keys $layers]] {
    lappend lines [format "wire %s %.2f um" $layer [expr {double([dict get $layers $layer]) / $dbu}]]
    incr total [dict get $layers $layer]
}
lappend lines [format "wire total %.2f um" [expr {double($total) / $dbu}]]
lappend lines {*}$spare_lines
set failing 0
dict for {label value} $slack {
    lappend lines [format "changed paths %s %s ps" $label [expr {$value eq "none" ? "none" : [format %.1f $value]}]]
    if {$value ne "none" && $value < 0} { set failing 1 }
}
set out [open $reports/metal_scope.txt w]
foreach line $lines {
    puts "metal $line"
    puts $out $line
}
close $out
report_slack metal

# no layout is written for a change that moved a cell or a neighbour's wire, or whose paths miss
if {[llength $moved_cells] > 0} {
    error "the routing changed cells, see $reports/metal_scope.txt"
}
if {$violations > 0} {
    error "the changed nets leave $violations route violations, see $reports/metal_drc.rpt"
}
if {[llength $disturbed] > 0} {
    error "the routing moved wires of unchanged nets, see $reports/metal_scope.txt"
}
if {$failing} {
    error "the changed paths miss timing, and a metal-only change has no repair, see $reports/metal_scope.txt"
}
file delete $reports/metal_start.def $reports/metal_routed.def
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells [concat $filler_cells $tap_cell] [file rootname $::env(OUTPUT)].v
