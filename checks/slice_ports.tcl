if {![file exists $::env(INPUT)]} {
    puts "FAIL slice ports: no routed slice at $::env(INPUT)"
    exit 1
}

set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT)

# the constraints give the clock, derates, uncertainty, port environment and the budget of the top's
# side of each port group; read before the tree counts, their port delays count from the ideal edge and
# are replaced below
read_sdc $::env(SDC)
if {![info exists ::budgets]} {
    puts "FAIL slice ports: $::env(SDC) sets no port budgets"
    exit 1
}
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
set_propagated_clock [all_clocks]
source $::env(FLOW)/zcull/clock.tcl

# mean clock arrival at the registers, from the ideal edge at the clock port
set block [ord::get_db_block]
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
    puts [format "slice ports %s: mean clock arrival %.1f ps over %d registers" $corner [dict get $mean $corner] $count]
}

# port groups as the interface names them; scan_en and test_mode are held by case analysis
# a port belongs to the first group that names it, so the spill words' valid stands apart from their data
set groups {
    req {req_*}
    rsp {rsp_*}
    spill_data_valid {spill_data_valid}
    spill {spill_*}
    fill {fill_*}
    bin {bin_*}
    rst_n {rst_n}
    scan {scan_in* scan_out*}
}
set rows {}
set claimed [dict create]
foreach {group patterns} $groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[dict exists $claimed [get_full_name $port]]} continue
        dict set claimed [get_full_name $port] $group
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay 0 -clock clk $inputs
        lappend rows [list $group in $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay 0 -clock clk $outputs
        lappend rows [list $group out $outputs]
    }
}

# an input path uses its delay from the port, the register's setup and the register's clock arrival
# short of the mean; an output path uses its register's clock arrival past the mean, clock to output
# and the logic to the port
set period [get_property [get_clocks clk] period]
set failures 0
set results [dict create]
foreach corner $corners {
    set offset [dict get $mean $corner]
    foreach row $rows {
        lassign $row group direction ports
        if {![dict exists $::budgets ${group}_$direction]} {
            puts "FAIL slice ports: $::env(SDC) gives no budget for ${group}_$direction"
            incr failures
            continue
        }
        set budget [dict get $::budgets ${group}_$direction]
        if {$direction eq "in"} {
            set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack -scene $corner]
        } else {
            set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack -scene $corner]
        }
        if {![llength $ends]} {
            puts "FAIL slice ports $corner $group $direction: no constrained path"
            incr failures
            continue
        }
        set end [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set slack [expr {[$end slack] * 1e12}]
        if {$direction eq "in"} {
            set setup [expr {[$end margin] * 1e12}]
            set capture [expr {[$end target_clk_delay] * 1e12}]
            set used [expr {$arrival + $setup - $capture + $offset}]
            set margin [expr {$slack - $offset - $budget}]
            set parts [format "port to D %.1f, setup %.1f, clock %+.1f from the mean" $arrival $setup [expr {$capture - $offset}]]
        } else {
            set used [expr {$arrival - $offset}]
            set margin [expr {$slack + $offset - $budget}]
            set parts [format "clock to port %.1f, less the mean" $arrival]
        }
        puts [format "slice ports %s %s %s: uses %.1f ps (%s), margin %+.1f ps, %s to %s" $corner $group $direction \
            $used $parts $margin [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        dict set results $group $direction $corner [list $used $margin [llength $ports] $budget]
        if {$margin < 0} {
            puts [format "FAIL slice ports %s %s %s: %.1f ps over the slice's share" $corner $group $direction [expr {-$margin}]]
            incr failures
        }
    }
}

if {![dict size $results]} {
    puts "FAIL slice ports: no port path found"
    exit 1
}
set lines {}
lappend lines [format "period %.1f ps; each group's share is the period less the top's budget and 25 ps of uncertainty" $period]
lappend lines [format "mean clock arrival at the registers %.1f ps SS, %.1f ps FF" [dict get $mean SS] [dict get $mean FF]]
lappend lines [format "%-16s %-4s %6s %7s %7s %9s %9s %11s %11s" group dir ports budget share "use SS" "use FF" "margin SS" "margin FF"]
dict for {group directions} $results {
    dict for {direction figures} $directions {
        if {![dict exists $figures SS] || ![dict exists $figures FF]} continue
        lassign [dict get $figures SS] used_slow margin_slow count budget
        lassign [dict get $figures FF] used_fast margin_fast
        lappend lines [format "%-16s %-4s %6d %7.0f %7.1f %9.1f %9.1f %+11.1f %+11.1f" $group $direction $count \
            $budget [expr {$period - 25.0 - $budget}] $used_slow $used_fast $margin_slow $margin_fast]
    }
}
set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$failures} {
    puts "FAIL slice ports: $failures worst paths over the slice's share or missing"
    exit 1
}
puts "PASS slice ports: every port group within the slice's share"
