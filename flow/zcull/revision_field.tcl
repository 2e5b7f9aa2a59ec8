# Each bit of the revision field carries both tie outputs up M2 to M7. On every layer the two constants
# run on two tracks; a track's middle covers its crossings with the layer below, and its end reaches one
# of the two tracks of the layer above, the other track's end the other one. Redrawing one layer's two
# tracks to their other ends swaps the constants on every layer above, while the vias and the pads at
# the unused ends stay. Above M7 the constants come down onto two output tracks on M6, and the buffer's
# input is taken from the lower one through a stack beside the ladder. Every shape is a special wire of
# one of the two tie nets, which the router keeps clear of and never routes.

set field_layers {M2 M3 M4 M5 M6 M7}
set field_vias {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67}

proc field_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc field_cells {bit} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach role {high low buffer} {
        set inst [$block findInst "$::field_instance.g_bit\[$bit\].u_$role"]
        if {$inst eq "NULL"} {
            error "revision field bit $bit has no cell u_$role"
        }
        dict set cells $role $inst
    }
    return $cells
}

proc field_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

# the upright M1 strip of a pin, where its via lands
proc field_strip {iterm} {
    set best ""
    foreach item [$iterm getGeometries] {
        lassign $item layer box
        if {[$layer getName] ne "M1"} continue
        set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$best eq "" || [$box yMax] - [$box yMin] > [lindex $best 3] - [lindex $best 1]} {
            set best $strip
        }
    }
    if {$best eq ""} {
        error "[[$iterm getInst] getName] has no M1 pin shape"
    }
    return $best
}

proc field_grid {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

proc field_snap {layer axis value direction} {
    set positions [field_grid $layer $axis]
    set origin [lindex $positions 0]
    set pitch [expr {[lindex $positions 1] - $origin}]
    set steps [expr {double($value - $origin) / $pitch}]
    set steps [expr {$direction eq "down" ? int(floor($steps)) : int(ceil($steps))}]
    return [expr {$origin + $steps * $pitch}]
}

proc field_direction {layer} {
    return [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? "H" : "V"}]
}

# half a via's pad on a layer, along that layer's direction
proc field_half_pad {via layer} {
    foreach box [[[ord::get_db_tech] findVia $via] getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[field_direction $layer] eq "H"} {
            return [expr {([$box xMax] - [$box xMin]) / 2}]
        }
        return [expr {([$box yMax] - [$box yMin]) / 2}]
    }
    error "$via has no pad on $layer"
}

# a pad at an unused end is drawn at least field_pad_length long, for the layer's minimum area
proc field_island {via layer} {
    set half [field_half_pad $via $layer]
    if {[dict exists $::field_pad_length $layer]} {
        set half [expr {max($half, [field_dbu [dict get $::field_pad_length $layer]] / 2)}]
    }
    return $half
}

# M2 tracks that both tie pins hold with room for a via's enclosure, the lower two of them
proc field_m2_tracks {strips} {
    set low [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip 1 }]]
    set high [tcl::mathfunc::min {*}[lmap strip $strips { lindex $strip 3 }]]
    set margin [expr {[field_half_pad VIA12 M1] + [field_dbu $::field_via_enclosure]}]
    set tracks {}
    foreach y [field_grid M2 y] {
        if {$y - $margin >= $low && $y + $margin <= $high} { lappend tracks $y }
    }
    if {[llength $tracks] < 2} {
        error "the tie pins share fewer than two M2 tracks"
    }
    return [lrange [lsort -integer $tracks] 0 1]
}

# Track positions of one bit, from where its cells stand: the tie on the left takes the lower M2
# track, each layer's tracks lie outside those of the layer two below by the pads and the layer's
# end-to-end space, and the output tracks lie outside M6's ladder tracks.
proc field_geometry {cells {with_input 1}} {
    set high [dict get $cells high]
    set low [dict get $cells low]
    set buffer [dict get $cells buffer]
    set ties [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} \
        [list $high $low]]
    set pins [list [field_pin [lindex $ties 0] [expr {[lindex $ties 0] eq $high ? "H" : "L"}]] \
                   [field_pin [lindex $ties 1] [expr {[lindex $ties 1] eq $high ? "H" : "L"}]]]
    set strips [lmap pin $pins { field_strip $pin }]
    set pin_x [lmap strip $strips { expr {([lindex $strip 0] + [lindex $strip 2]) / 2} }]

    set positions [dict create M2 [field_m2_tracks $strips]]
    set previous $pin_x
    foreach layer [lrange $::field_layers 0 end-1] next [lrange $::field_layers 1 end] \
        below [lrange $::field_vias 0 end-1] above [lrange $::field_vias 1 end] {
        set gap [expr {[field_half_pad $below $layer] + [field_island $above $layer] + [field_dbu [dict get $::field_end_space $layer]]}]
        set axis [expr {[field_direction $next] eq "V" ? "x" : "y"}]
        set pair [list [field_snap $next $axis [expr {[tcl::mathfunc::min {*}$previous] - $gap}] down] \
                       [field_snap $next $axis [expr {[tcl::mathfunc::max {*}$previous] + $gap}] up]]
        dict set positions $next $pair
        set previous [dict get $positions $layer]
    }
    set gap [expr {[field_half_pad VIA67 M7] + [field_island VIA67 M7] + [field_dbu [dict get $::field_end_space M7]]}]
    dict set positions out [list [field_snap M6 y [expr {[lindex [dict get $positions M6] 0] - $gap}] down] \
                                 [field_snap M6 y [expr {[lindex [dict get $positions M6] 1] + $gap}] up]]

    # the stack: down from the lower output track on the second M5 track right of the ladder's, out of
    # that track's line-end keep-out, across on an M4 track under the output track, and down M3 onto the
    # buffer's input, whose strip stands on an M3 track
    set m5 [field_grid M5 x]
    set stack_x [field_snap M5 x [expr {[lindex [dict get $positions M5] 1] + 2 * ([lindex $m5 1] - [lindex $m5 0])}] up]
    if {$stack_x > [lindex [dict get $positions M7] 1]} {
        error "no room for the stack inside the M7 tracks"
    }
    set stack_y [field_snap M4 y [expr {[lindex [dict get $positions out] 0] - [field_dbu [dict get $::field_pad_length M5]] / 2}] down]
    set geometry [dict create positions $positions pin_x $pin_x nets [lmap pin $pins { $pin getNet }] \
        stack [list $stack_x $stack_y] buffer $buffer]
    if {!$with_input} {
        return $geometry
    }
    set input [field_pin $buffer A]
    set input_strip [field_strip $input]
    set input_x [expr {([lindex $input_strip 0] + [lindex $input_strip 2]) / 2}]
    if {$input_x != [field_snap M3 x $input_x down]} {
        error "the buffer's input of [$buffer getName] is off the M3 tracks"
    }
    set margin [expr {[field_half_pad VIA12 M1] + [field_dbu $::field_via_enclosure]}]
    set input_y ""
    foreach y [lsort -integer [field_grid M2 y]] {
        if {$y - $margin >= [lindex $input_strip 1] && $y + $margin <= [lindex $input_strip 3]} {
            set input_y $y
            break
        }
    }
    if {$input_y eq ""} {
        error "no M2 track on the buffer's input of [$buffer getName]"
    }

    dict set geometry stack [list $stack_x $stack_y $input_x $input_y]
    return $geometry
}

proc field_rect {layer along_low along_high across} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    if {[field_direction $layer] eq "H"} {
        return [list $along_low [expr {$across - $half}] $along_high [expr {$across + $half}]]
    }
    return [list [expr {$across - $half}] $along_low [expr {$across + $half}] $along_high]
}

# Shapes of one bit: {net layer x1 y1 x2 y2} for wires and {net via x y} for vias. flips holds a 0 or 1
# for each of M2 to M7; a 1 sends that layer's tracks to their other ends. The nets on each layer follow.
proc field_shapes {geometry flips} {
    set positions [dict get $geometry positions]
    set carried [dict get $geometry nets]
    set shapes {}
    foreach track {0 1} {
        lappend shapes [list [lindex $carried $track] VIA12 [lindex [dict get $geometry pin_x] $track] \
            [lindex [dict get $positions M2] $track]]
    }

    foreach layer $::field_layers below $::field_vias above [concat [lrange $::field_vias 1 end] VIA67] flip $flips {
        set here [dict get $positions $layer]
        set next_layer [expr {$layer eq "M7" ? "out" : [lindex $::field_layers [expr {[lsearch $::field_layers $layer] + 1}]]}]
        set ends [dict get $positions $next_layer]
        set reach_below [field_half_pad $below $layer]
        set reach_above [field_half_pad $above $layer]
        set island [field_island $above $layer]
        set next_carried {{} {}}
        foreach track {0 1} {
            set net [lindex $carried $track]
            if {$layer eq "M2"} {
                set middle [list [lindex [dict get $geometry pin_x] $track] [lindex [dict get $geometry pin_x] $track]]
            } else {
                set middle [dict get $positions [lindex $::field_layers [expr {[lsearch $::field_layers $layer] - 1}]]]
            }
            set target [expr {$track ^ $flip}]
            set end [lindex $ends $target]
            set low [expr {min([tcl::mathfunc::min {*}$middle] - $reach_below, $end - $reach_above)}]
            set high [expr {max([tcl::mathfunc::max {*}$middle] + $reach_below, $end + $reach_above)}]
            lappend shapes [list $net $layer {*}[field_rect $layer $low $high [lindex $here $track]]]
            lset next_carried $target $net
        }
        foreach track {0 1} {
            set target [expr {$track ^ $flip}]
            set spare [lindex $ends [expr {1 - $target}]]
            set spare_net [lindex $next_carried [expr {1 - $target}]]
            lappend shapes [list $spare_net $layer {*}[field_rect $layer [expr {$spare - $island}] [expr {$spare + $island}] [lindex $here $track]]]
            foreach end_index {0 1} {
                set end [lindex $ends $end_index]
                if {[field_direction $layer] eq "H"} {
                    lappend shapes [list [lindex $next_carried $end_index] $above $end [lindex $here $track]]
                } else {
                    lappend shapes [list [lindex $next_carried $end_index] $above [lindex $here $track] $end]
                }
            }
        }
        set carried $next_carried
    }

    # output tracks across both M7 tracks, and the stack from the lower one
    set columns [dict get $positions M7]
    set reach [field_half_pad VIA67 M6]
    foreach track {0 1} {
        lappend shapes [list [lindex $carried $track] M6 {*}[field_rect M6 [expr {[lindex $columns 0] - $reach}] \
            [expr {[lindex $columns 1] + $reach}] [lindex [dict get $positions out] $track]]]
    }
    set net [lindex $carried 0]
    set out_y [lindex [dict get $positions out] 0]
    lassign [dict get $geometry stack] stack_x stack_y input_x input_y
    lappend shapes [list $net VIA56 $stack_x $out_y]
    lappend shapes [list $net M5 {*}[field_rect M5 [expr {$stack_y - [field_half_pad VIA45 M5]}] \
        [expr {$out_y + [field_half_pad VIA56 M5]}] $stack_x]]
    lappend shapes [list $net VIA45 $stack_x $stack_y]
    set reach [expr {max([field_half_pad VIA45 M4], [field_island VIA45 M4] - abs($stack_x - $input_x) / 2)}]
    lappend shapes [list $net M4 {*}[field_rect M4 [expr {min($stack_x, $input_x) - $reach}] \
        [expr {max($stack_x, $input_x) + $reach}] $stack_y]]
    lappend shapes [list $net VIA34 $input_x $stack_y]
    lappend shapes [list $net M3 {*}[field_rect M3 [expr {$input_y - [field_half_pad VIA23 M3]}] \
        [expr {$stack_y + [field_half_pad VIA34 M3]}] $input_x]]
    lappend shapes [list $net VIA23 $input_x $input_y]
    set half [expr {max([field_half_pad VIA23 M2], [field_island VIA23 M2])}]
    lappend shapes [list $net M2 {*}[field_rect M2 [expr {$input_x - $half}] [expr {$input_x + $half}] $input_y]]
    lappend shapes [list $net VIA12 $input_x $input_y]
    return $shapes
}

# the net that the output track carries, which the buffer's input must be on: the stack's last via
proc field_output_net {shapes} {
    return [lindex [lindex $shapes end] 0]
}

proc field_area {shapes} {
    set area ""
    set tech [ord::get_db_tech]
    foreach shape $shapes {
        if {[llength $shape] == 6} {
            lassign $shape net layer x1 y1 x2 y2
        } else {
            lassign $shape net via x y
            set x1 $x; set y1 $y; set x2 $x; set y2 $y
            foreach box [[$tech findVia $via] getBoxes] {
                if {[[$box getTechLayer] getName] eq "M1"} continue
                set x1 [expr {min($x1, $x + [$box xMin])}]
                set y1 [expr {min($y1, $y + [$box yMin])}]
                set x2 [expr {max($x2, $x + [$box xMax])}]
                set y2 [expr {max($y2, $y + [$box yMax])}]
            }
        }
        if {$area eq ""} {
            set area [list $x1 $y1 $x2 $y2]
        } else {
            set area [list [expr {min([lindex $area 0], $x1)}] [expr {min([lindex $area 1], $y1)}] \
                           [expr {max([lindex $area 2], $x2)}] [expr {max([lindex $area 3], $y2)}]]
        }
    }
    return $area
}

# metal boxes of the shapes on one layer, vias' pads included
proc field_boxes {shapes layer} {
    set boxes {}
    foreach shape $shapes {
        if {[llength $shape] == 6} {
            if {[lindex $shape 1] eq $layer} { lappend boxes [lrange $shape 2 5] }
            continue
        }
        lassign $shape net via x y
        foreach box [[[ord::get_db_tech] findVia $via] getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# An area less some boxes widened by a space, as rectangles: the edges cut the area into a grid, whose
# free cells are joined along x and then along y.
proc field_free {area boxes space} {
    lassign $area x1 y1 x2 y2
    set grown {}
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach box $boxes {
        lassign $box u1 v1 u2 v2
        set box [list [expr {max($x1, $u1 - $space)}] [expr {max($y1, $v1 - $space)}] [expr {min($x2, $u2 + $space)}] [expr {min($y2, $v2 + $space)}]]
        lappend grown $box
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set runs {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set row {}
        set start ""
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set taken 0
            foreach box $grown {
                lassign $box u1 v1 u2 v2
                if {$u1 < $right && $left < $u2 && $v1 < $high && $low < $v2} { set taken 1; break }
            }
            if {!$taken && $start eq ""} { set start $left }
            if {$taken && $start ne ""} { lappend row [list $start $left]; set start "" }
        }
        if {$start ne ""} { lappend row [list $start $x2] }
        lappend runs [list $low $high $row]
    }
    set rectangles {}
    set open {}
    foreach run $runs {
        lassign $run low high row
        set next {}
        foreach span $row {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $low
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $low] }
        }
        set open $next
        set last $high
    }
    dict for {span start} $open {
        lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $last]
    }
    return $rectangles
}

# The obstructions of one layer that close a bit's ladder area to other wires: the area less the
# layer's own shapes widened by the obstruction space, and a strip on each one-track corridor. The
# swap stage replaces the swapped layer's set with that of its new drawing.
proc field_obstructions {shapes layer} {
    set area [field_area $shapes]
    set boxes [field_boxes $shapes $layer]
    set space [field_dbu [dict get $::field_obstruction_space $layer]]
    return [concat [field_free $area $boxes $space] [field_corridors $area $boxes $layer]]
}

# A track with the ladder's own tracks on both sides one pitch away is left open by the rectangles
# above, and a wire could run along it across the whole area; each such track gets a strip of its
# own, carried past the area by the end space so that its ends stay clear of the ladder's line ends.
proc field_corridors {area boxes layer} {
    lassign $area x1 y1 x2 y2
    set axis [expr {[field_direction $layer] eq "H" ? "y" : "x"}]
    set grid [field_grid $layer $axis]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    set reach [field_dbu [dict get $::field_end_space $layer]]
    set used {}
    foreach box $boxes {
        lassign $box u1 v1 u2 v2
        lappend used [expr {$axis eq "y" ? ($v1 + $v2) / 2 : ($u1 + $u2) / 2}]
    }
    set used [lsort -integer -unique $used]
    set strips {}
    foreach track $used {
        set middle [expr {$track + $pitch}]
        if {$middle in $used || [expr {$track + 2 * $pitch}] ni $used} continue
        if {$axis eq "y"} {
            lappend strips [list [expr {$x1 - $reach}] [expr {$middle - $half}] [expr {$x2 + $reach}] [expr {$middle + $half}]]
        } else {
            lappend strips [list [expr {$middle - $half}] [expr {$y1 - $reach}] [expr {$middle + $half}] [expr {$y2 + $reach}]]
        }
    }
    return $strips
}

# the shapes replace whatever special wires the two tie nets held
proc field_draw {geometry shapes} {
    set tech [ord::get_db_tech]
    set wires [dict create]
    foreach net [dict get $geometry nets] {
        $net destroySWires
        dict set wires $net [odb::dbSWire_create $net ROUTED]
    }
    foreach shape $shapes {
        set wire [dict get $wires [lindex $shape 0]]
        if {[llength $shape] == 6} {
            lassign $shape net layer x1 y1 x2 y2
            odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        } else {
            lassign $shape net via x y
            odb::dbSBox_create $wire [$tech findVia $via] $x $y NONE
        }
    }
}

# the buffer's input goes onto the net of the output track
proc field_connect {geometry shapes} {
    set input [field_pin [dict get $geometry buffer] A]
    set net [field_output_net $shapes]
    if {[$input getNet] ne $net} {
        [dict get $geometry buffer] setDoNotTouch 0
        $input disconnect
        $input connect $net
        [dict get $geometry buffer] setDoNotTouch 1
    }
}

proc field_overlaps {inst others} {
    set box [$inst getBBox]
    foreach other $others {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc field_in_row {inst} {
    set box [$inst getBBox]
    foreach row [field_row [$box yMin]] {
        set span [$row getBBox]
        if {[$span xMin] <= [$box xMin] && [$box xMax] <= [$span xMax]} { return 1 }
    }
    return 0
}

proc field_row {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} { lappend rows $row }
    }
    return [expr {[info exists rows] ? $rows : {}}]
}

proc field_set {inst x y} {
    set row [lindex [field_row $y] 0]
    if {$row eq ""} {
        error "no row at [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
    }
    $inst setOrient [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Placement blockages over the rows of a bit's footprint, widened by field_keepout, with gaps at the
# fixed cells in it (its own and taps), which the placement check will not take under a blockage
proc field_block {foot} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set keepout [field_dbu $::field_keepout]
    set low [expr {$site_width * (([lindex $foot 0] - $keepout) / $site_width)}]
    set high [expr {$site_width * (([lindex $foot 2] + $keepout + $site_width - 1) / $site_width)}]
    set fixed [lmap inst [$block getInsts] { expr {[$inst isFixed] ? $inst : [continue]} }]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span yMax] <= [lindex $foot 1] || [$span yMin] >= [lindex $foot 3]} continue
        if {[$span xMax] <= $low || [$span xMin] >= $high} continue
        set pieces [list [expr {max($low, [$span xMin])}] [expr {min($high, [$span xMax])}]]
        foreach inst $fixed {
            set box [$inst getBBox]
            if {[$box yMax] <= [$span yMin] || [$box yMin] >= [$span yMax]} continue
            set rest {}
            foreach {left right} $pieces {
                if {[$box xMax] <= $left || [$box xMin] >= $right} {
                    lappend rest $left $right
                    continue
                }
                if {$left < [$box xMin]} { lappend rest $left [$box xMin] }
                if {[$box xMax] < $right} { lappend rest [$box xMax] $right }
            }
            set pieces $rest
        }
        foreach {left right} $pieces {
            odb::dbBlockage_create $block $left [$span yMin] $right [$span yMax]
        }
    }
}

# Four bit groups in a row of gaps between M5 strap pairs, centred on the read data ports in x and
# level with the middle of the north input queue, beside which placement gathers the register
# interface and its read data registers. Each group is tried at every site of its gap, and the place
# that centres its M3 to M5 shapes best between the straps and their stacks, with no cell overlapping
# another, is kept.
proc place_revision_field {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set xs {}
    foreach port $::field_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "no port $port" }
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set anchor_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set anchor_y ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::queue_master || ![string match $::input_queue_pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$anchor_y eq "" || $middle > $anchor_y} { set anchor_y $middle }
    }
    set anchor_row_y [[[lindex [field_row $anchor_y] 0] getBBox] yMin]

    # the M5 straps stand in pairs as the grid stage draws them, VDD centred at half a pitch and VSS beside it
    set pitch [field_dbu $::strap_pitch]
    set strap [field_dbu $::strap_width]
    set clear [field_dbu $::field_strap_clearance]
    set pair_low [expr {$pitch / 2 - $strap / 2}]
    set pair_high [expr {$pair_low + 2 * $strap + [field_dbu $::strap_spacing]}]
    set first_gap [expr {int(floor(double($anchor_x - $pair_high) / $pitch)) - $::field_bits / 2 + 1}]

    set fixed [lsearch -all -inline -not -exact [lmap inst [$block getInsts] { expr {[$inst isFixed] ? $inst : ""} }] ""]
    set placed {}
    for {set bit 0} {$bit < $::field_bits} {incr bit} {
        set cells [field_cells $bit]
        set high [dict get $cells high]
        set low [dict get $cells low]
        set buffer [dict get $cells buffer]
        set input_net [[field_pin $buffer A] getNet]
        if {$input_net eq [[field_pin $high H] getNet]} {
            set ties [list $high $low]
        } elseif {$input_net eq [[field_pin $low L] getNet]} {
            set ties [list $low $high]
        } else {
            error "the buffer of revision field bit $bit is on neither tie"
        }

        set gap [expr {$first_gap + $bit}]
        set band_low [expr {$gap * $pitch + $pair_high + $clear}]
        set band_high [expr {($gap + 1) * $pitch + $pair_low - $clear}]
        set chosen ""
        foreach row_step {0 1 -1 2 -2} {
            if {$chosen ne ""} break
            set tie_y [expr {$anchor_row_y + $row_step * [[[lindex $ties 0] getMaster] getHeight]}]
            for {set x [expr {$site_width * ($band_low / $site_width - 8)}]} {$x < $band_high} {incr x $site_width} {
                field_set [lindex $ties 0] $x $tie_y
                field_set [lindex $ties 1] [expr {$x + [[[lindex $ties 0] getMaster] getWidth]}] $tie_y
                set geometry [field_geometry $cells 0]
                lassign [dict get $geometry stack] stack_x stack_y

                # the buffer in the row under the stack, its input strip on the M3 track nearest the stack
                set buffer_row [lindex [field_row [expr {$stack_y - [field_dbu 0.2]}]] 0]
                if {$buffer_row eq ""} continue
                set buffer_y [[$buffer_row getBBox] yMin]
                set best ""
                for {set shift -3} {$shift <= 3} {incr shift} {
                    set buffer_x [expr {$site_width * (($stack_x - $site_width / 2) / $site_width + $shift)}]
                    field_set $buffer $buffer_x $buffer_y
                    set strip [field_strip [field_pin $buffer A]]
                    set input_x [expr {([lindex $strip 0] + [lindex $strip 2]) / 2}]
                    if {$input_x != [field_snap M3 x $input_x down]} continue
                    if {$best eq "" || abs($input_x - $stack_x) < [lindex $best 0]} {
                        set best [list [expr {abs($input_x - $stack_x)}] $buffer_x]
                    }
                }
                if {$best eq ""} continue
                field_set $buffer [lindex $best 1] $buffer_y
                if {[catch {set geometry [field_geometry $cells]}]} continue

                set shapes [field_shapes $geometry {0 0 0 0 0 0}]
                set boxes [concat [field_boxes $shapes M3] [field_boxes $shapes M4] [field_boxes $shapes M5]]
                set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
                set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
                if {$x1 < $band_low || $x2 > $band_high} continue
                set clash 0
                foreach inst [list $high $low $buffer] {
                    if {![field_in_row $inst] || [field_overlaps $inst [concat $fixed $placed]]} { set clash 1 }
                }
                if {$clash} continue
                set balance [expr {abs(($x1 - $band_low) - ($band_high - $x2))}]
                if {$chosen eq "" || $balance < [lindex $chosen 0]} {
                    set chosen [list $balance $x [lindex $best 1] $tie_y]
                }
            }
        }
        if {$chosen eq ""} {
            error "revision field bit $bit fits no place in the strap gap at [expr {double($band_low) / $dbu}] um"
        }
        lassign $chosen balance x buffer_x tie_y
        field_set [lindex $ties 0] $x $tie_y
        field_set [lindex $ties 1] [expr {$x + [[[lindex $ties 0] getMaster] getWidth]}] $tie_y
        field_set $buffer $buffer_x [lindex [$buffer getLocation] 1]
        set geometry [field_geometry $cells]
        set shapes [field_shapes $geometry {0 0 0 0 0 0}]

        # cells fixed and held with their nets, the tie nets special so that the router leaves them be
        foreach inst [list $high $low $buffer] {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            lappend placed $inst
        }
        foreach net [list {*}[dict get $geometry nets] [[field_pin $buffer Y] getNet]] {
            $net setDoNotTouch 1
        }
        foreach net [dict get $geometry nets] {
            $net setSpecial
        }
        field_draw $geometry $shapes
        field_connect $geometry $shapes

        # the ladder's area is closed to other wires on M2 to M7, and its rows to other cells
        lassign [field_area $shapes] x1 y1 x2 y2
        foreach layer $::field_layers {
            foreach box [field_obstructions $shapes $layer] {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
            }
        }
        field_block [list [expr {min($x1, [[$buffer getBBox] xMin])}] [expr {min($y1, [[$buffer getBBox] yMin])}] \
            [expr {max($x2, [[$buffer getBBox] xMax])}] $y2]

        set positions [dict get $geometry positions]
        set tracks {}
        foreach layer [concat $::field_layers out] {
            lappend tracks "$layer [join [lmap value [dict get $positions $layer] { format %.3f [expr {double($value) / $dbu}] }] /]"
        }
        puts [format "field bit %d value %d: ties %s %s, buffer at (%.3f, %.3f), area (%.3f, %.3f) (%.3f, %.3f), %.3f x %.3f um" \
            $bit [expr {[lindex $ties 0] eq $high}] [[lindex $ties 0] getName] [[lindex $ties 1] getName] \
            {*}[lmap value [$buffer getLocation] { expr {double($value) / $dbu} }] \
            {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }] \
            [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
        puts "field bit $bit tracks [join $tracks {, }]"
    }
}

# Before the rows are filled, the field's placement blockages go, since fill under the ladder keeps
# the rows whole and carries no metal above M1. The distance from each bit's buffer to its read data
# register and to its port is reported.
proc release_revision_field {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffers {}
    for {set bit 0} {$bit < $::field_bits} {incr bit} {
        lappend buffers [dict get [field_cells $bit] buffer]
    }
    set areas {}
    for {set bit 0} {$bit < $::field_bits} {incr bit} {
        set boxes {}
        foreach net [dict get [field_geometry [field_cells $bit]] nets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] { lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
            }
        }
        if {$boxes eq ""} {
            error "revision field bit $bit has no ladder"
        }
        lappend areas [list [tcl::mathfunc::min {*}[lmap {a b c d} $boxes { set a }]] [tcl::mathfunc::min {*}[lmap {a b c d} $boxes { set b }]] \
                            [tcl::mathfunc::max {*}[lmap {a b c d} $boxes { set c }]] [tcl::mathfunc::max {*}[lmap {a b c d} $boxes { set d }]]]
    }
    set reach [expr {[field_dbu $::field_keepout] + [[[lindex $buffers 0] getMaster] getWidth]}]
    set released 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach area $areas {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] > $x1 - $reach && [$box xMin] < $x2 + $reach && [$box yMax] > $y1 - $reach && [$box yMin] < $y2 + $reach} {
                odb::dbBlockage_destroy $blockage
                incr released
                break
            }
        }
    }
    puts "field $released placement blockages released for fill"

    foreach buffer $buffers port $::field_ports {
        set bit [lsearch $buffers $buffer]
        set register ""
        foreach inst [$block getInsts] {
            if {[string first "$::field_registers\[$bit\]" [string map {\\ {}} [$inst getName]]] == 0} { set register $inst }
        }
        if {$register eq ""} {
            error "no read data register of revision field bit $bit"
        }
        lassign [$buffer getLocation] x y
        lassign [$register getLocation] u v
        set box [[$block findBTerm $port] getBBox]
        puts [format "field bit %d: read data register %s %.1f um from the buffer, port %s %.1f um" $bit [$register getName] \
            [expr {double(abs($x - $u) + abs($y - $v)) / $dbu}] $port \
            [expr {double(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / $dbu}]]
    }
}

# An edit of the routed top places its new cells once the fill is out, so the rows under each ladder
# are blocked again as they were for placement, and the blockages are returned for removal before the
# fill goes back. A cell placed there has no pin access through the ladder's obstructions.
proc block_revision_field {} {
    set block [ord::get_db_block]
    set before [$block getBlockages]
    for {set bit 0} {$bit < $::field_bits} {incr bit} {
        set cells [field_cells $bit]
        set shapes {}
        foreach net [dict get [field_geometry $cells] nets] {
            lappend shapes {*}[field_regular_shapes $net]
        }
        if {$shapes eq ""} {
            error "revision field bit $bit has no ladder"
        }
        lassign [field_area $shapes] x1 y1 x2 y2
        set box [[dict get $cells buffer] getBBox]
        field_block [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] $y2]
    }
    set added [lmap blockage [$block getBlockages] { expr {$blockage in $before ? [continue] : $blockage} }]
    puts "field [llength $added] placement blockages for the edit"
    return $added
}

# Once the top is routed, each ladder becomes fixed regular wiring of its two nets, because the
# extraction reads no special wiring and the tie net on the buffer's input must carry parasitics. The
# router keeps fixed wiring as it is. Wires become paths along their tracks, with the extension that
# gives the drawn ends, and each via a path of its own.
proc field_encode {net shapes} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach shape $shapes {
        if {[llength $shape] == 6} {
            lassign $shape name layer x1 y1 x2 y2
            set tech_layer [$tech findLayer $layer]
            $encoder newPath $tech_layer FIXED
            if {$x2 - $x1 >= $y2 - $y1} {
                set y [expr {($y1 + $y2) / 2}]
                set extension [expr {min(($y2 - $y1) / 2, ($x2 - $x1) / 2 - 1)}]
                $encoder addPoint [expr {$x1 + $extension}] $y $extension
                $encoder addPoint [expr {$x2 - $extension}] $y $extension
            } else {
                set x [expr {($x1 + $x2) / 2}]
                set extension [expr {min(($x2 - $x1) / 2, ($y2 - $y1) / 2 - 1)}]
                $encoder addPoint $x [expr {$y1 + $extension}] $extension
                $encoder addPoint $x [expr {$y2 - $extension}] $extension
            }
        } else {
            lassign $shape name via x y
            set tech_via [$tech findVia $via]
            $encoder newPath [$tech_via getBottomLayer] FIXED
            $encoder addPoint $x $y
            $encoder addTechVia $tech_via
        }
    }
    $encoder end
}

proc field_make_regular {{nets {}}} {
    if {$nets eq ""} {
        for {set bit 0} {$bit < $::field_bits} {incr bit} {
            lappend nets {*}[dict get [field_geometry [field_cells $bit]] nets]
        }
    }
    foreach net $nets {
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend shapes [list [$net getName] [[$box getTechVia] getName] {*}[$box getViaXY]]
                } else {
                    lappend shapes [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {$shapes eq ""} {
            error "revision field: [$net getName] has no ladder to make regular"
        }
        $net destroySWires
        $net clearSpecial
        field_encode $net $shapes
        $net setWireType FIXED
    }
}

# the ladder's shapes as a net's regular wiring holds them, in the form that field_shapes gives
proc field_regular_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [list [$net getName] [[$shape getTechVia] getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}
