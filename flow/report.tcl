# slack at each corner, one line a figure, and the worst paths into reports/
proc report_slack {stage} {
    set reports [file dirname $::env(OUTPUT)]/reports
    file mkdir $reports
    set setup {}
    set total {}
    set hold {}
    foreach corner $::corners {
        lappend setup [format "%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
        lappend total [format "%s %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
        lappend hold [format "%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
    }
    puts "WNS [join $setup {, }] ps"
    puts "TNS [join $total {, }] ps"
    puts "hold [join $hold {, }] ps"
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
    report_failing_paths -format tsv -slack_max 50 -max_count 50 -file $reports/${stage}_worst.tsv
}

# insertion and skew at the registers' clock pins for each corner, derates included
proc report_clock {stage} {
    set reports [file dirname $::env(OUTPUT)]/reports
    foreach corner $::corners {
        with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
        set lines [split $text \n]
        set first [lsearch -regexp $lines {[0-9]\s+latency$}]
        regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} [lindex $lines $first] -> early late
        regexp {([-0-9.]+)\s+skew} [lindex $lines [expr {$first + 1}]] -> skew
        puts "clock $corner insertion $early to $late ps, skew $skew ps"
    }
    with_output_to_variable text {
        foreach corner $::corners {
            report_clock_latency -scenes $corner -digits 1
            report_clock_skew -scenes $corner -digits 1
            report_clock_skew -hold -scenes $corner -digits 1
            foreach inst [[ord::get_db_block] getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
                    report_arrival -scene $corner -digits 1 $pin
                }
            }
        }
    }
    set out [open $reports/${stage}_clock.txt w]
    puts $out $text
    close $out
}

# threshold mix of the standard cells, taps aside
proc report_thresholds {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" [expr {100.0 * [dict get $counts SL] / $total}] \
        $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

# markers in a report of the router's checker
proc route_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set file [open $path]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
