set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/zcull/clock.tcl

# a routed layout is extracted, a placed one estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend taps [$inst getName]
    }
}
set taps [lsort -dictionary $taps]

# the slices' own latency: from the routed slice with an ideal edge at its pin, or else from its views
set measured [dict create]
if {[file exists $::env(SLICE_LATENCY)] && [file size $::env(SLICE_LATENCY)] > 0} {
    set file [open $::env(SLICE_LATENCY)]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line corner early mean late
        dict set measured $corner [list $early $mean $late]
    }
    close $file
    puts "slice latency from the routed slice's database"
} else {
    puts "slice latency from the slice's timing views"
}

set lines {}
proc note {text} {
    lappend ::lines $text
    puts $text
}
set failures 0
proc limit {name value bound} {
    if {$value > $bound} {
        note [format "FAIL %s %.2f ps over the limit of %g ps" $name $value $bound]
        incr ::failures
    }
}

# early, mean and late arrival over a clock's registers, the slices' aside
proc registers {clock corner} {
    set early ""
    set late ""
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[$::block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        lassign [clock_arrival [get_full_name $pin] $corner $clock] pin_early pin_late
        set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
        set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
        set total [expr {$total + ($pin_early + $pin_late) / 2}]
        incr count
    }
    return [list $early [expr {$total / $count}] $late $count]
}

foreach corner $corners {
    set lib [view_of $corner $slice_master]

    # taps
    set arrivals {}
    set slice_early ""
    set slice_late ""
    set slice_total 0.0
    foreach name $taps {
        set pin $name/clk
        lassign [clock_arrival $pin $corner] early late
        set slew [clock_slew $pin $corner]
        lappend arrivals $late
        note [format "tap %s %s arrival %.1f to %.1f ps, slew %.1f ps" $corner $name $early $late $slew]

        lassign [block_latency $lib $slice_master clk $slew] inner_early inner_late
        set inner_mean [expr {($inner_early + $inner_late) / 2}]
        if {[dict exists $measured $corner]} {
            lassign [block_latency $lib $slice_master clk 0] ideal_early ideal_late
            lassign [dict get $measured $corner] measured_early measured_mean measured_late
            set inner_mean [expr {$measured_mean + ($inner_early + $inner_late - $ideal_early - $ideal_late) / 2}]
            set inner_early [expr {$measured_early + $inner_early - $ideal_early}]
            set inner_late [expr {$measured_late + $inner_late - $ideal_late}]
        }
        set reg_early [expr {$early + $inner_early}]
        set reg_late [expr {$late + $inner_late}]
        set slice_early [expr {$slice_early eq "" ? $reg_early : min($slice_early, $reg_early)}]
        set slice_late [expr {$slice_late eq "" ? $reg_late : max($slice_late, $reg_late)}]
        set slice_total [expr {$slice_total + ($early + $late) / 2 + $inner_mean}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    note [format "tap %s spread %.1f ps" $corner $spread]
    limit "tap spread at $corner" $spread $::env(TAP_SPREAD_PS)

    # registers of both levels
    set slice_mean [expr {$slice_total / [llength $taps]}]
    note [format "slice %s registers %.1f to %.1f ps, mean %.1f ps" $corner $slice_early $slice_late $slice_mean]
    lassign [registers clk $corner] top_early top_mean top_late count
    note [format "top %s registers %.1f to %.1f ps, mean %.1f ps (%d registers)" $corner $top_early $top_late $top_mean $count]
    lassign [registers axi_clk $corner] axi_early axi_mean axi_late count
    note [format "interface %s registers %.1f to %.1f ps, mean %.1f ps (%d registers)" $corner $axi_early $axi_late $axi_mean $count]

    set insertion [tcl::mathfunc::max $slice_late $top_late $axi_late]
    set skew [expr {max($slice_late, $top_late) - min($slice_early, $top_early)}]
    note [format "insertion %s %.1f ps" $corner $insertion]
    note [format "skew %s %.1f ps across both levels, top mean %+.1f ps from the slices'" $corner $skew [expr {$top_mean - $slice_mean}]]
    limit "insertion at $corner" $insertion $::env(INSERTION_PS)
    limit "skew at $corner" $skew $::env(SKEW_PS)
}

set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
if {$failures} {
    puts "FAIL $failures of the clock limits are broken"
    exit 1
}
puts "PASS tap spread, insertion and skew within their limits"
