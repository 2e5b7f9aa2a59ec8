# early and late arrival of a clock's rising edge at a pin, in one corner
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin in corner $corner"
    }
    return [list $early $late]
}

proc clock_slew {pin corner} {
    with_output_to_variable text { report_slews -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        error "no slew at $pin in corner $corner"
    }
    return $high
}

# the clock tree delay inside a block from its Liberty view, early and late, for a rising edge at its
# clock pin with the given slew; values between the table's points are interpolated
proc block_latency {lib_file cell pin slew} {
    set text [read [set file [open $lib_file]]]
    close $file
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text place]
        || ![regexp -indices -start [lindex $place 0] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text place]} {
        error "$lib_file has no pin $cell/$pin"
    }
    set result {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text [lindex $place 0]]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "$lib_file gives no $type at $cell/$pin"
        }
        set at [string first "lu_table_template($template)" $text]
        if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> index]} {
            error "$lib_file has no template $template"
        }
        set index [split $index ,]
        set values [split $values ,]
        set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $result
}

# the file among a corner's block views that holds a cell
proc view_of {corner cell} {
    foreach lib $::env([string toupper $corner]_MACRO_LIBS) {
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text]} {
            return $lib
        }
    }
    error "no $corner view holds $cell"
}

# the slices' registers: each tap's arrival and the slice's own latency at the tap's slew, from its views
proc slice_mean {corner} {
    global slice_master
    set lib [view_of $corner $slice_master]
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        set pin [$inst getName]/clk
        lassign [clock_arrival $pin $corner] early late
        lassign [block_latency $lib $slice_master clk [clock_slew $pin $corner]] inner_early inner_late
        set total [expr {$total + ($early + $late + $inner_early + $inner_late) / 2}]
        incr count
    }
    return [expr {$total / $count}]
}

proc chain_cells {clock} {
    return [lmap cell [get_cells -quiet ${clock}_delay*] { get_full_name $cell }]
}

# mean of the early and late arrival at a pin, in each corner
proc mid_arrivals {pin clock} {
    set result [dict create]
    foreach corner $::corners {
        dict set result $corner [expr {[tcl::mathop::+ {*}[clock_arrival $pin $corner $clock]] / 2}]
    }
    return $result
}

# delay buffers ahead of given loads, added or taken out one at a time while the mean arrival behind
# them comes nearer the target at both corners
proc balance {loads clock targets estimate} {
    global tree_delay_buffer corners
    set block [ord::get_db_block]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set probe [get_full_name $pin]
        if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} break
    }
    set box [[$block findInst [lindex [split [lindex $loads 0] /] 0]] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    set error [dict create]
    foreach corner $corners {
        dict set error $corner [expr {[dict get $targets $corner] - [mean_clock_arrival $clock $corner]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap value [dict values $error] { expr {abs($value)} }]]
    set added 0
    while {1} {
        set later [expr {[tcl::mathop::+ {*}[dict values $error]] > 0}]
        set chain [chain_cells $clock]
        if {!$later && ![llength $chain]} break
        set before [mid_arrivals $probe $clock]
        if {$later} {
            insert_buffer -buffer_cell $tree_delay_buffer -load_pins $loads -location $location \
                -buffer_name ${clock}_delay -net_name ${clock}_delayed
        } else {
            remove_buffers [get_cells [lindex $chain end]]
        }
        estimate_parasitics $estimate
        set after [mid_arrivals $probe $clock]
        set next [dict create]
        foreach corner $corners {
            dict set next $corner [expr {[dict get $error $corner] - [dict get $after $corner] + [dict get $before $corner]}]
        }
        set next_worst [tcl::mathfunc::max {*}[lmap value [dict values $next] { expr {abs($value)} }]]
        if {$next_worst >= $worst} {
            if {$later} {
                remove_buffers [get_cells [lindex [chain_cells $clock] end]]
            } else {
                insert_buffer -buffer_cell $tree_delay_buffer -load_pins $loads -location $location \
                    -buffer_name ${clock}_delay -net_name ${clock}_delayed
            }
            estimate_parasitics $estimate
            break
        }
        set error $next
        set worst $next_worst
        incr added [expr {$later ? 1 : -1}]
    }
    puts [format "clock balance %s: %+d delay buffers, now %d, %.1f ps short at slow, %.1f ps at fast" $clock $added \
        [llength [chain_cells $clock]] [dict get $error slow] [dict get $error fast]]
}

# the register interface's tree starts where the port's chain of delay buffers ends
proc chain_loads {net clock} {
    while {1} {
        set loads {}
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ${clock}_delay* [$inst getName]]} {
                set next [[$inst findITerm Y] getNet]
            } else {
                lappend loads [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        if {$next eq ""} {
            return $loads
        }
        set net $next
    }
}

# the top's registers to the slices' mean, then the register interface's to the top's
proc balance_tree {estimate} {
    global corners axi_clock_port
    set block [ord::get_db_block]
    set kept [concat clock_arms [chain_cells clk] [chain_cells axi_clk]]
    unset_dont_touch $kept
    set targets [dict create]
    foreach corner $corners {
        dict set targets $corner [slice_mean $corner]
    }
    balance [list clock_core/A] clk $targets $estimate

    set targets [dict create]
    foreach corner $corners {
        dict set targets $corner [mean_clock_arrival clk $corner]
    }
    set loads [chain_loads [[$block findBTerm $axi_clock_port] getNet] axi_clk]
    balance $loads axi_clk $targets $estimate
    set_dont_touch [concat clock_arms [chain_cells clk] [chain_cells axi_clk]]
    foreach corner $corners {
        puts [format "clock mean arrival %s: slices %.1f ps, top %.1f ps, register interface %.1f ps" $corner \
            [slice_mean $corner] [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
    }
}
