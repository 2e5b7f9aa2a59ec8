# The top's use of its side of each slice port group, on the routed top with its extracted parasitics
# and the slices' timing views, at SS and FF, beside the slice's own use from make slice-ports. Like
# the budgets it counts from the mean clock arrival at the top's registers. A path into a slice uses
# the arrival at the slice's pin past that mean; a path out of a slice uses the top's logic from the
# slice's pin to the register, the register's setup and the amount by which its clock comes earlier
# than the mean. A group fails when the two uses together pass the period less the uncertainty, or
# when the top's use passes its budget, since the slice may use all of the rest.
if {![file exists $::env(INPUT)]} {
    puts "FAIL top ports: no routed top at $::env(INPUT)"
    exit 1
}
# the budgets of the top's side, as the slice's constraints set them
set file [open $::env(SLICE_SDC)]
set text [read $file]
close $file
if {![regexp {set budgets \{([^\}]*)\}} $text -> budgets] || [catch {dict size $budgets}]} {
    puts "FAIL top ports: $::env(SLICE_SDC) sets no port budgets"
    exit 1
}
# the slice's use of each group at SS and FF, from the table that make slice-ports writes
if {![file exists $::env(SLICE_USE)]} {
    puts "FAIL top ports: no slice port table at $::env(SLICE_USE)"
    exit 1
}
set slice_use [dict create]
set file [open $::env(SLICE_USE)]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(in|out)\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s} $line -> group direction slow fast]} {
        dict set slice_use ${group}_$direction [dict create SS $slow FF $fast]
    }
}
close $file

set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(${corner}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
source $::env(FLOW)/zcull/clock.tcl

set block [ord::get_db_block]
set slices [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "zcull_slice"} continue
    $inst getName
}]]
if {[llength $slices] != 4} {
    puts "FAIL top ports: [llength $slices] slices found, 4 expected"
    exit 1
}

# mean clock arrival at the top's own registers, as the constraints' reference
set mean [dict create]
foreach corner $corners {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        lassign [clock_arrival [get_full_name $pin] $corner] early late
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    dict set mean $corner [expr {$total / $count}]
    puts [format "top ports %s: mean clock arrival %.1f ps over %d registers" $corner [dict get $mean $corner] $count]
}

# latest arrival of clk's rising edge at a pin, over rise and fall
proc late_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    set at [string first "(clk ^)" $text]
    if {$at < 0} {
        error "no arrival of clk at $pin in corner $corner"
    }
    set latest ""
    foreach {-> late} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} [string range $text $at end]] {
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    if {$latest eq ""} {
        error "no arrival of clk at $pin in corner $corner"
    }
    return $latest
}

# port groups of the slice as the interface names them
# a pin belongs to the first group that names it, as in the slice's own report
set groups {
    req {req_*}
    rsp {rsp_*}
    spill_data_valid {spill_data_valid}
    spill {spill_*}
    fill {fill_*}
    bin {bin_*}
    rst_n {rst_n}
}
set claimed [dict create]
set group_pins [dict create]
foreach {group patterns} $groups {
    foreach slice $slices {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $slice/$pattern] {
                set name [get_full_name $pin]
                if {[dict exists $claimed $name]} continue
                dict set claimed $name $group
                dict lappend group_pins $group $pin
            }
        }
    }
}
set period [expr {[get_property [get_clocks clk] period]}]
set uncertainty 25.0
set failures 0
set results [dict create]
foreach corner $corners {
    set offset [dict get $mean $corner]
    foreach {group patterns} $groups {
        foreach direction {in out} {
            set worst ""
            set where ""
            foreach pin [dict get $group_pins $group] {
                if {[get_property $pin direction] ne [expr {$direction eq "in" ? "input" : "output"}]} continue
                set name [get_full_name $pin]
                if {$direction eq "in"} {
                    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -scene $corner]
                    if {![llength $ends]} continue
                    set used [expr {[[lindex $ends 0] data_arrival_time] * 1e12 - $offset}]
                    set from [get_full_name [get_property [lindex $ends 0] startpoint]]
                } else {
                    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -scene $corner]
                    if {![llength $ends]} continue
                    set slack [expr {[[lindex $ends 0] slack] * 1e12}]
                    set used [expr {$period - $uncertainty - $slack - ([late_arrival $name $corner] - $offset)}]
                    set from [get_full_name [get_property [lindex $ends 0] endpoint]]
                }
                if {$worst eq "" || $used > $worst} {
                    set worst $used
                    set where [expr {$direction eq "in" ? "$from to $name" : "$name to $from"}]
                }
            }
            if {$worst eq ""} continue
            if {![dict exists $budgets ${group}_$direction]} {
                puts "FAIL top ports: no budget for ${group}_$direction"
                incr failures
                continue
            }
            set budget [dict get $budgets ${group}_$direction]
            if {![dict exists $slice_use ${group}_$direction]} {
                puts "FAIL top ports: $::env(SLICE_USE) gives no use of ${group}_$direction"
                incr failures
                continue
            }
            set inside [dict get $slice_use ${group}_$direction $corner]
            set boundary [expr {$period - $uncertainty - $worst - $inside}]
            dict set results $group $direction $corner [list $worst $inside $boundary $budget]
            puts [format "top ports %s %s %s: uses %.1f ps of its %.0f ps budget, the slice %.1f ps, boundary margin %+.1f ps, %s" \
                $corner $group $direction $worst $budget $inside $boundary $where]
            if {$boundary < 0} {
                puts [format "FAIL top ports %s %s %s: the two levels take %.1f ps more than the period less uncertainty" \
                    $corner $group $direction [expr {-$boundary}]]
                incr failures
            }
            if {$worst > $budget} {
                puts [format "FAIL top ports %s %s %s: the top uses %.1f ps over its budget" \
                    $corner $group $direction [expr {$worst - $budget}]]
                incr failures
            }
        }
    }
}

if {![dict size $results]} {
    puts "FAIL top ports: no path across a slice port found"
    exit 1
}
set lines {}
lappend lines [format "period %.1f ps less %.0f ps of uncertainty; budgets of the top's side from %s, the slice's use from %s" $period $uncertainty $::env(SLICE_SDC) $::env(SLICE_USE)]
lappend lines [format "mean clock arrival at the top's registers %.1f ps SS, %.1f ps FF" [dict get $mean SS] [dict get $mean FF]]
lappend lines [format "%-16s %-4s %7s %9s %9s %9s %9s %11s %11s %11s" group dir budget "top SS" "top FF" "slice SS" "slice FF" "margin SS" "margin FF" "top left"]
dict for {group directions} $results {
    dict for {direction figures} $directions {
        if {![dict exists $figures SS] || ![dict exists $figures FF]} continue
        lassign [dict get $figures SS] top_slow slice_slow margin_slow budget
        lassign [dict get $figures FF] top_fast slice_fast margin_fast
        lappend lines [format "%-16s %-4s %7.0f %9.1f %9.1f %9.1f %9.1f %+11.1f %+11.1f %+11.1f" $group $direction $budget \
            $top_slow $top_fast $slice_slow $slice_fast $margin_slow $margin_fast [expr {$budget - max($top_slow, $top_fast)}]]
    }
}
set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$failures} {
    puts "FAIL top ports: $failures faults, groups whose two uses pass the period less uncertainty or whose top use passes its budget, or missing"
    exit 1
}
puts "PASS top ports: every slice port group's two uses fit in the period less uncertainty, and the top's use in its budget"
