# release 1.5 on release 1.4's routed top, on spares alone: STATUS bit 6 (idle) and ID 0x5A430002

set block [ord::get_db_block]

proc register {name} {
    set cells [get_cells "$name\$*"]
    if {[llength $cells] != 1} {
        error "register $name is found [llength $cells] times"
    }
    return $cells
}

proc output_of {cell} {
    return [net_of [get_pins -of_objects $cell -filter "direction == output"]]
}

proc driver_point {net} {
    return [pin_point [get_pins -of_objects $net -filter "direction == output"]]
}

proc midpoint {a b} {
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_nets 0
proc new_net {} {
    return [make_net revision_[incr ::new_nets]]
}

# one gate on spares: a function of two nets, from the kinds that can make it, nearest to a point;
# inputs that the function leaves over are tied low or share a net
proc gate {function a b point} {
    switch $function {
        nand {
            set kinds {nand2 oai21 oai22 aoi21 aoi22}
        }
        nor {
            set kinds {nor2 aoi21 aoi22}
        }
        and {
            set kinds {mux2}
        }
        or {
            set kinds {mux2}
        }
        not {
            set kinds {inv2 inv4 xnor2}
        }
        buffer {
            set kinds {buf4 buf2}
        }
    }
    set cell [take_spare_at $kinds {*}$point]
    set kind [lindex [split [get_full_name $cell] _] 2]
    set out [new_net]
    switch -glob $function/$kind {
        nand/nand2 - nor/nor2 {
            connect_pin $a [pin_of $cell A]
            connect_pin $b [pin_of $cell B]
        }
        nand/oai21 {
            connect_pin $a [pin_of $cell A1]
            tie_low [pin_of $cell A2]
            connect_pin $b [pin_of $cell B]
        }
        nand/oai22 {
            connect_pin $a [pin_of $cell A1]
            tie_low [pin_of $cell A2]
            connect_pin $b [pin_of $cell B1]
            tie_low [pin_of $cell B2]
        }
        nand/aoi21 {
            connect_pin $a [pin_of $cell A1]
            connect_pin $b [pin_of $cell A2]
            tie_low [pin_of $cell B]
        }
        nand/aoi22 {
            connect_pin $a [pin_of $cell A1]
            connect_pin $b [pin_of $cell A2]
            tie_low [pin_of $cell B1]
            tie_low [pin_of $cell B2]
        }
        nor/aoi21 {
            connect_pin $a [pin_of $cell A1]
            connect_pin $a [pin_of $cell A2]
            connect_pin $b [pin_of $cell B]
        }
        nor/aoi22 - or/mux2 {
            connect_pin $a [pin_of $cell A1]
            connect_pin $a [pin_of $cell A2]
            connect_pin $b [pin_of $cell B1]
            connect_pin $b [pin_of $cell B2]
        }
        and/mux2 {
            connect_pin $a [pin_of $cell A1]
            connect_pin $b [pin_of $cell A2]
            tie_low [pin_of $cell B1]
            tie_low [pin_of $cell B2]
        }
        not/inv2 - not/inv4 {
            connect_pin $a [pin_of $cell A]
        }
        buffer/buf4 - buffer/buf2 {
            connect_pin $a [pin_of $cell A]
        }
        not/xnor2 {
            connect_pin $a [pin_of $cell A]
            tie_low [pin_of $cell B]
        }
        default {
            error "no $function from a $kind spare"
        }
    }
    connect_pin $out [get_pins -of_objects $cell -filter "direction == output"]
    lappend ::used [list $function [get_full_name $cell] [get_full_name $out]]
    return $out
}

# the AND of terms, each a net that is 1 (true) or 0 (false) when its term holds, built by joining
# the two nearest terms of the same sense again and again; the result comes in the sense asked for.
# A gate goes beside the input with less setup slack where that is under 150 ps, so that a
# near-critical net gets the shortest wire, else midway
proc all_of {terms sense} {
    set signals {}
    foreach {net true} $terms {
        lappend signals [list $net $true [driver_point $net]]
    }
    set ::slack_of [dict create]
    foreach {net true} $terms {
        dict set ::slack_of [get_full_name $net] [get_property [get_pins -of_objects $net -filter "direction == output"] slack_max]
    }
    while {[llength $signals] > 1} {
        set best ""
        for {set i 0} {$i < [llength $signals]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $signals]} {incr j} {
                lassign [lindex $signals $i] - true_i point_i
                lassign [lindex $signals $j] - true_j point_j
                if {$true_i != $true_j} continue
                set length [distance $point_i $point_j]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $i $j]
                }
            }
        }
        if {$best eq ""} {
            # one term of each sense: the false one is inverted where it stands
            set index [lsearch -index 1 $signals 0]
            lassign [lindex $signals $index] net - point
            set net [gate not $net {} $point]
            set signals [lreplace $signals $index $index [list $net 1 [driver_point $net]]]
            continue
        }
        lassign $best - i j
        lassign [lindex $signals $i] net_i true_i point_i
        lassign [lindex $signals $j] net_j - point_j
        set point [midpoint $point_i $point_j]
        set slack_i [expr {[dict exists $::slack_of [get_full_name $net_i]] ? [dict get $::slack_of [get_full_name $net_i]] : 1e9}]
        set slack_j [expr {[dict exists $::slack_of [get_full_name $net_j]] ? [dict get $::slack_of [get_full_name $net_j]] : 1e9}]
        if {min($slack_i, $slack_j) < 150} {
            set point [expr {$slack_i < $slack_j ? $point_i : $point_j}]
        }
        set net [gate [expr {$true_i ? "nand" : "nor"}] $net_i $net_j $point]
        set joined [list $net [expr {!$true_i}] [driver_point $net]]
        set signals [lreplace [lreplace $signals $j $j] $i $i $joined]
    }
    lassign [lindex $signals 0] net true point
    if {$true != $sense} {
        set net [gate not $net {} $point]
    }
    return $net
}

# a net of a buffer tree below a root, in the sense of the root, nearest to a point: buffers and
# inverters are followed, and a net of the wrong sense counts only as a last resort
proc tap {root point} {
    set best ""
    set nets [list $root 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net inverted]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set length [distance [pin_point $load] $point]
            if {$best eq "" || $inverted < [lindex $best 0] || $inverted == [lindex $best 0] && $length < [lindex $best 1]} {
                set best [list $inverted $length $net]
            }
            set cell [get_cells -of_objects $load]
            set lib_cell [get_property $cell liberty_cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend nets [output_of $cell] [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
            }
        }
    }
    lassign $best inverted length net
    if {$inverted} {
        error "no net below [get_full_name $root] holds its sense"
    }
    return $net
}

# the net of a register's output tree, through buffers and inverters, whose driver has the most
# setup slack, so that the new load slows no near-critical path; with its sense (1 when the output
# is QN's own)
proc quiet_tap {net} {
    set best ""
    set nets [list $net 1]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net true]
        set slack [get_property [get_pins -of_objects $net -filter "direction == output"] slack_max]
        if {$best eq "" || $slack > [lindex $best 2]} {
            set best [list $net $true $slack]
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_property $cell liberty_cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend nets [output_of $cell] [expr {$true ^ [get_property $lib_cell is_inverter]}]
            }
        }
    }
    return [lrange $best 0 1]
}

set used {}

# registers that the change reads, by name
set idle_registers {in_valid u_input_queue.head_valid u_input_queue.read_pending shd_valid
    u_registers.commit_req u_registers.commit_again}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend idle_registers "u_input_queue.stored_count\\\[$bit\\\]" "u_distributor.outstanding\\\[$bit\\\]"
}
set read_held [register u_registers.read_held]
set read_valid [register u_registers.axi_rvalid]
set read_index {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_index [register "u_registers.read_index\\\[$bit\\\]"]
}
foreach bit {0 1 4 6} {
    set read_data($bit) [register "u_registers.axi_rdata\\\[$bit\\\]"]
}

# the core's reset: the gate below the core synchronizer's output whose fan-in also holds both
# registered copies of the slices' reset
set reset_copies [list [register slice_reset_n] [register slice_port_reset_n]]
set core_reset ""
set nets [list [output_of [get_cells u_core_reset.u_bypass]]]
while {$core_reset eq "" && [llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set lib_cell [get_property $cell liberty_cell]
        if {[get_property $lib_cell is_buffer]} {
            lappend nets [output_of $cell]
            continue
        }
        set sources [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]
        if {[lindex $reset_copies 0] in $sources && [lindex $reset_copies 1] in $sources} {
            set core_reset [output_of $cell]
            break
        }
    }
}
if {$core_reset eq ""} {
    error "the core reset gate is not found below the core reset synchronizer"
}
puts "revision: core reset [get_full_name $core_reset]"
set axi_reset [output_of [get_cells u_axi_reset.u_bypass]]

# the STATUS load term, as in the stage's case (a): the pin beside held_valid in its AND group of
# read data bit 4's cone
set held_valid_net [net_of [pin_of [register u_bin_engine.held_valid] QN]]
set bit4_cone [get_fanin -to [pin_of $read_data(4) D] -only_cells]
set status_term ""
set nets [list $held_valid_net 1]
while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set lib_cell [get_property $cell liberty_cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            lappend nets [output_of $cell] [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
        } elseif {$cell in $bit4_cone && ![string match SDFH* [get_property $cell ref_name]]} {
            if {$inverted} {
                error "held_valid reaches the read multiplexer inverted at [get_full_name $load]"
            }
            set name [get_property $load lib_pin_name]
            set partners [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
                expr {[string index [get_property $pin lib_pin_name] 0] eq [string index $name 0] && $pin ne $load ? $pin : ""}
            }]
            set partners [lsearch -all -inline -not -exact $partners ""]
            if {[llength $partners] != 1} {
                error "held_valid enters [get_full_name $cell] in a group of [expr {[llength $partners] + 1}] pins"
            }
            set status_term [net_of [lindex $partners 0]]
        }
    }
}
if {$status_term eq ""} {
    error "no gate of the STATUS read takes held_valid"
}
puts "revision: STATUS load term [get_full_name $status_term]"

# the idle register, stored inverted since the flip-flop has only QN, on the spare flip-flop nearest
# to the read register of bit 6
set idle_flop [take_spare dff [list [pin_of $read_data(6) D]]]
set idle [make_net revision_idle]
connect_pin $idle [pin_of $idle_flop QN]

# its next value, inverted: not (core out of reset and every register clear and no commit pending);
# each register's QN is 1 when it is clear
# the reset arrives late through its tree, so it joins at the last gate
set terms {}
foreach name $idle_registers {
    lappend terms {*}[quiet_tap [net_of [pin_of [register $name] QN]]]
}
set point [pin_point [pin_of $idle_flop D]]
connect_pin [gate nand [all_of $terms 1] [tap $core_reset $point] $point] [pin_of $idle_flop D]

# read data bit 6 takes the idle bit under the STATUS load term: D = old | idle & term
set old [net_of [pin_of $read_data(6) D]]
disconnect_pin $old [pin_of $read_data(6) D]
set point [pin_point [pin_of $read_data(6) D]]
set read_gate [take_spare_at aoi21 {*}$point]
connect_pin $idle [pin_of $read_gate A1]
connect_pin $status_term [pin_of $read_gate A2]
connect_pin $old [pin_of $read_gate B]
set read_inverted [new_net]
connect_pin $read_inverted [pin_of $read_gate Y]
lappend used [list "status read" [get_full_name $read_gate] [get_full_name $read_inverted]]
connect_pin [gate not $read_inverted {} $point] [pin_of $read_data(6) D]

# the ID load: a read loads (read held, no read data waiting, AXI domain out of reset) at read index 0;
# it is decoded beside the read index registers and buffered up to the read data registers, which
# stand some 120 um away
set points {}
foreach cell $read_index {
    lappend points [pin_point [pin_of $cell QN]]
}
set index_point [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
set terms [list [net_of [pin_of $read_held QN]] 0 [net_of [pin_of $read_valid QN]] 1 [tap $axi_reset $index_point] 1]
foreach cell $read_index {
    lappend terms [net_of [pin_of $cell QN]] 1
}
set id_load [all_of $terms 1]
set id_load [gate buffer $id_load {} [driver_point $id_load]]

# ID bit 1 rises and bit 0 falls under it, ahead of each register's enable
set old [net_of [pin_of $read_data(1) D]]
disconnect_pin $old [pin_of $read_data(1) D]
connect_pin [gate or $old $id_load [pin_point [pin_of $read_data(1) D]]] [pin_of $read_data(1) D]
set point [pin_point [pin_of $read_data(0) D]]
set old [net_of [pin_of $read_data(0) D]]
disconnect_pin $old [pin_of $read_data(0) D]
connect_pin [gate and $old [gate not $id_load {} $point] $point] [pin_of $read_data(0) D]

# the idle register joins the scan chain link nearest to it on its own clock leaf, or else the
# nearest link of its clock: scan input from the link's driver, its output to the next scan input
set clock_net [net_of [pin_of $idle_flop CLK]]
set flop_point [pin_point [pin_of $idle_flop D]]
set best ""
foreach cell [get_cells -hierarchical *] {
    if {![string match SDFH* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
    set scan_in [pin_of $cell SI]
    set link [net_of $scan_in]
    if {$link eq "" || [string match spare_*_low [get_full_name $link]]} continue
    set driver [get_pins -of_objects $link -filter "direction == output"]
    if {$driver eq ""} continue
    set leaf [expr {[get_full_name [net_of [pin_of $cell CLK]]] eq [get_full_name $clock_net] ? 0 : 1}]
    set length [distance [midpoint [pin_point $scan_in] [pin_point $driver]] $flop_point]
    if {$best eq "" || $leaf < [lindex $best 0] || $leaf == [lindex $best 0] && $length < [lindex $best 1]} {
        set best [list $leaf $length $cell $link]
    }
}
if {$best eq ""} {
    error "no scan chain link is found for the idle register"
}
lassign $best leaf length next link
puts [format "revision: scan link into %s, %.1f um away%s" [get_full_name $next] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}] [expr {$leaf ? ", on another leaf" : ""}]]
disconnect_pin $link [pin_of $next SI]
connect_pin $link [pin_of $idle_flop SI]
connect_pin $idle [pin_of $next SI]
connect_pin [net_of [pin_of $next SE]] [pin_of $idle_flop SE]

foreach line $used {
    puts "revision: gate [join $line { }]"
}
