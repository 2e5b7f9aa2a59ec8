source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/report.tcl
source $::env(FLOW)/zcull/clock.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# sinks of the clock port: the slices' pins, the queue macros' clock pins and the top's registers and gates
set port [$block findBTerm $clock_port]
set port_net [$port getNet]
set taps {}
set macro_pins {}
set registers {}
foreach iterm [$port_net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {$name eq $slice_master} {
        lappend taps $iterm
    } elseif {$name eq $queue_master} {
        lappend macro_pins $iterm
    } else {
        lappend registers $iterm
    }
}
if {[llength $taps] != 4} {
    error "clock port drives [llength $taps] slice pins, not 4"
}

# the slices' clock pins stand in two columns; the arms run along the line halfway between each
# column's pins, and the trunk ends halfway between the columns
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set columns [dict create west {} east {}]
foreach iterm $taps {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend columns [expr {$x < $middle ? "west" : "east"}] [list $x $y $iterm]
}
foreach side {west east} {
    set pins [dict get $columns $side]
    if {[llength $pins] != 2 || [lindex $pins 0 0] != [lindex $pins 1 0]} {
        error "$side slice clock pins are not one above the other: $pins"
    }
    set column_x($side) [lindex $pins 0 0]
    set leg_y($side) [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
    foreach pin $pins {
        puts [format "clock tap %s at (%s, %s)" [[[lindex $pin 2] getInst] getName] [um [lindex $pin 0]] [um [lindex $pin 1]]]
    }
}
if {$leg_y(west) != $leg_y(east)} {
    error "the west and east arms would lie at different heights"
}
set axis [expr {($column_x(west) + $column_x(east)) / 2}]
set arm_y $leg_y(west)

# rows that can take a tree cell: the row nearest a point whose span holds the cell there
proc tree_row {x y width} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row takes a tree cell at ([um $x], [um $y])"
    }
    return [lindex $best 1]
}

# a tree cell centred on x in the row nearest y, mirrored when asked, so that the east arm repeats
# the west one exactly
proc tree_cell {name master_name x y {mirror 0}} {
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set row [tree_row $x $y $width]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
    set orientation [$row getOrient]
    if {$mirror} {
        set orientation [dict get {R0 MY MX R180} $orientation]
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orientation
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc tree_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# the arm buffers stand in the spine's outer logic columns, behind the queue macros, the same
# distance west and east of the axis
set width [[[ord::get_db] findMaster $tree_buffer] getWidth]
set low 0
set high ""
foreach side {west east} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$arm_y < [$box yMin] || $arm_y >= [$box yMax]} continue
        set near [expr {$side eq "west" ? $axis - [$box xMax] : [$box xMin] - $axis}]
        set far [expr {$side eq "west" ? $axis - [$box xMin] : [$box xMax] - $axis}]
        if {$near > 0 && ($best eq "" || $far > [lindex $best 1])} {
            set best [list $near $far]
        }
    }
    if {$best eq ""} {
        error "no row on the $side side of the axis at the arms' height"
    }
    set low [expr {max($low, [lindex $best 0] + $width)}]
    set high [expr {$high eq "" ? [lindex $best 1] - $width : min($high, [lindex $best 1] - $width)}]
}
if {$low > $high} {
    error "the spine's outer logic columns leave no place for symmetric arm buffers"
}
set arm [expr {($low + $high) / 2}]

# buffers: one at the foot of the trunk, one on the axis at the arms' height, one for each arm,
# and the root of the top's own register tree beside the centre
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root [tree_cell clock_root $tree_root_buffer $port_x [$port_box yMax]]
set centre [tree_cell clock_centre $tree_root_buffer $axis $arm_y]
set west [tree_cell clock_west $tree_buffer [expr {$axis - $arm}] $arm_y]
set east [tree_cell clock_east $tree_buffer [expr {$axis + $arm}] $arm_y 1]
set core_y [expr {$arm_y - [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_buffer [tree_cell clock_core $tree_buffer $axis $core_y]

set trunk [tree_net clock_trunk]
set arms [tree_net clock_arms]
set west_taps [tree_net clock_west_taps]
set east_taps [tree_net clock_east_taps]
set core_net [tree_net clock_registers]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
[$centre findITerm A] connect $trunk
[$centre findITerm Y] connect $arms
foreach inst [list $west $east $core_buffer] {
    [$inst findITerm A] connect $arms
}
[$west findITerm Y] connect $west_taps
[$east findITerm Y] connect $east_taps
[$core_buffer findITerm Y] connect $core_net
foreach side {west east} net [list $west_taps $east_taps] {
    foreach pin [dict get $columns $side] {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
    }
}
foreach iterm $registers {
    $iterm disconnect
    $iterm connect $core_net
}

# the queue macros join the register tree after it is built, or the tree builder gives them a
# tree of their own that is clocked far from the registers
set macro_clocks {}
foreach iterm $macro_pins {
    lappend macro_clocks [list [$iterm getInst] [$iterm getMTerm]]
    $iterm disconnect
}

foreach inst [list $root $centre $west $east $core_buffer] {
    set box [$inst getBBox]
    puts [format "clock buffer %s %s at (%s, %s) %s" [$inst getName] [[$inst getMaster] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getOrient]]
}
global_connect
detailed_placement

# the trunk and arms keep to M6 and M7 at double spacing, and the two arms to one length, since
# their wires are long enough that a detour or a neighbour would show in the tap spread
set tree_nets {clock_trunk clock_arms clock_west_taps clock_east_taps}
create_ndr -name clock_trunk -spacing [list [string map {- :} $tree_layers] *2]
foreach name $tree_nets {
    assign_ndr -ndr clock_trunk -net $name
}
source $::env(LAYOUT_TOOL_SCRIPT)
keep_block_edges
keep_routes $tree_nets $tree_layers
keep_routes {clock_west_taps clock_east_taps} $tree_layers $tree_match
set_dont_touch [concat $tree_nets [list [$port_net getName]] {clock_root clock_centre clock_west clock_east}]

# the top's own tree below the core buffer, gated branches balanced with the rest, and the register
# interface clock from its port; the arms and taps stay as they are
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_max_diameter $clock_leaf_span
file mkdir [file dirname $::env(OUTPUT)]/reports
report_cts -out_file [file dirname $::env(OUTPUT)]/reports/cts_tree.txt

# leaves of the ungated register tree, each with its driver's place
set leaves {}
set pending [list $core_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $clock_buffers || $master eq $clock_root_buffer} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            incr sinks
        }
    }
    if {$sinks} {
        set box [[[$net getFirstOutput] getInst] getBBox]
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# each queue macro gets a buffer of its own beside the leaf buffer that is driven nearest its clock
# pins, on that leaf's input, because its two clock pins load a leaf far more than registers do
set macros [dict create]
foreach pin $macro_clocks {
    lassign $pin inst mterm
    dict lappend macros [$inst getName] [$inst getITerm $mterm]
}
dict for {name iterms} $macros {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $leaf_x $leaf_y]
        }
    }
    lassign $best distance leaf leaf_x leaf_y
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clock_[string map {. _} $name]]
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    set net [tree_net clock_[string map {. _} $name]_pins]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "clock macro %s beside %s, %s um from its clock pins" $name [[[$leaf getFirstOutput] getInst] getName] [um $distance]]
}
global_connect

# the stitch orders flops by place alone, so most links joined flops behind different clock gates,
# whose clocks share only the trunk, and hold repair padded them. The chains are stitched again here
# leaf by leaf, with the leaves of one gate together and each leaf's flops in the stitch's serpentine,
# and keep their ports and lengths.
proc clock_branch {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "clock_core" || $input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
}

proc serpentine {entries} {
    return [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

set band [expr {round($scan_band * $dbu)}]
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $band}]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend branches [clock_branch $leaf] [list $row [expr {$row % 2 ? -$x : $x}] [$leaf getName] $inst]
}
set order {}
dict for {branch entries} $branches {
    set entries [serpentine $entries]
    set leaves [dict create]
    foreach entry $entries {
        dict lappend leaves [lindex $entry 2] $entry
    }
    lappend order [list {*}[lrange [lindex $entries 0] 0 1] [concat {*}[dict values $leaves]]]
}
set flops [concat {*}[lmap entry [serpentine $order] { lindex $entry 2 }]]
set count [llength $flops]

# chain ends: the net behind each scan input's buffers, and the first buffer ahead of each scan output
proc sinks {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {$scan_first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[llength [set loads [sinks $net]]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend starts [$net getName]
    set inst [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [sinks $net]] != 1} break
        set inst [$driver getInst]
    }
    lappend ends [$inst findITerm A]
}

# the old links come out, with the buffers and nets that served them alone
set loose {}
foreach entry $flops {
    set iterm [[lindex $entry 3] findITerm SI]
    lappend loose [[$iterm getNet] getName]
    $iterm disconnect
}
foreach iterm $ends {
    lappend loose [[$iterm getNet] getName]
    $iterm disconnect
}
set removed 0
while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [$net getName] in $starts || [llength [$net getBTerms]] || [llength [sinks $net]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set inst [$driver getInst]
        lappend loose [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [$block findNet [lindex $starts $chain]]
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 3]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$inst getName]]
            $output connect $net
        }
    }
    [lindex $ends $chain] connect $net
    puts "scan chain [expr {$scan_first_port + $chain}]: [expr {$last - $first + 1}] flops"
}
puts "scan restitched over [dict size $branches] clock branches, $removed link buffers removed"

# port budgets count from the registers' mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the placement's estimate prices the long trunk at about twice its routed delay, so the tree is
# balanced and the timing repaired on global routes
set_routing_layers -signal $signal_layers -clock $route_clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route
estimate_parasitics -global_routing

# the top's registers meet the slices' mean, and the register interface's meet the top's
global_route -start_incremental
balance_tree -global_routing
detailed_placement
global_route -end_incremental

# the budgets follow the balanced tree
read_sdc $::env(SDC)
estimate_parasitics -global_routing

# test_mode and scan_en are left free for the design repair, since case analysis would leave their
# nets to the clock gates and scan multiplexers unbuffered. Hold is repaired once, at global route:
# a repair here padded to this stage's estimate, and the next stage padded the same paths again by
# whole buffers where its own estimate, after the tree's second balance, read them a few ps tighter.
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports $test_enable]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports $test_enable]
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement
set_case_analysis 0 [get_ports $scan_enable]

estimate_parasitics -global_routing
report_slack cts
report_thresholds

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
