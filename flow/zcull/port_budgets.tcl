# The slices' timing views give the slice's real use of each port group, which leaves the top the
# room that the slice does not take. The layout's timing reads the slice's full share instead, so that
# repair holds the top to its own budget. Sign-off and the project's checks keep the views.
if {[info commands block_latency] eq ""} {
    source $::env(FLOW)/zcull/clock.tcl
}

# budgets, period and uncertainty as the slice's constraints set them
set file [open [file join [file dirname $::env(SDC)] ${slice_master}_func.sdc]]
set text [read $file]
close $file
if {![regexp {set budgets \{([^\}]*)\}} $text -> port_budgets]
    || ![regexp {set period ([0-9.]+)} $text -> slice_period]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> slice_uncertainty]} {
    error "the slice's constraints give no port budgets, period or setup uncertainty"
}

# port groups as the slice's report names them; a pin belongs to the first group that names it
set port_groups {
    req {req_*}
    rsp {rsp_*}
    spill_data_valid {spill_data_valid}
    spill {spill_*}
    fill {fill_*}
    bin {bin_*}
    rst_n {rst_n}
}

# the late cell derate, which stretches an annotated delay as it does the view's
set file [open $::env(SDC)]
set text [read $file]
close $file
if {![regexp {set_timing_derate -late ([0-9.]+) -cell_delay\s*\n} $text -> late_derate]} {
    error "the top's constraints give no late cell derate"
}

# Inputs get a setup check of the share less the slice's own clock latency, and outputs a delay from
# the clock pin of the share and that latency. The latency is the mean of the views' shortest and
# longest clock paths, to which the tree balances the top's registers, so the share counts from the
# same mean arrival as the budget. It is read at the clock pins' slew when the stage opens, before
# any parasitics, which puts it 9 to 12 ps under the routed figure at SS.
set sdf_folder [file dirname $::env(OUTPUT)]
foreach corner $corners {
    set lib [view_of $corner $slice_master]
    set lines [list "(DELAYFILE" "(SDFVERSION \"3.0\")" "(DESIGN \"[[ord::get_db_block] getName]\")" "(TIMESCALE 1ps)"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        set slice [$inst getName]
        set slew [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? [clock_slew $slice/clk $corner] : 0}]
        set inner [expr {[tcl::mathop::+ {*}[block_latency $lib $slice_master clk $slew]] / 2}]
        set delays {}
        set checks {}
        set claimed {}
        foreach {group patterns} $port_groups {
            foreach pattern $patterns {
                foreach pin [get_pins -quiet $slice/$pattern] {
                    set port [get_property $pin lib_pin_name]
                    if {$port in $claimed} continue
                    lappend claimed $port
                    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
                    if {![dict exists $port_budgets ${group}_$direction]} {
                        error "no port budget for ${group}_$direction"
                    }
                    set share [expr {$slice_period - $slice_uncertainty - [dict get $port_budgets ${group}_$direction]}]
                    if {$direction eq "in"} {
                        lappend checks [format "(SETUP %s (posedge clk) (::%.1f))" $port [expr {$share - $inner}]]
                    } else {
                        set delay [format %.1f [expr {($share + $inner) / $late_derate}]]
                        lappend delays "(IOPATH (posedge clk) $port (::$delay) (::$delay))"
                    }
                }
            }
        }
        lappend lines "(CELL (CELLTYPE \"$slice_master\") (INSTANCE $slice)" \
            "(DELAY (ABSOLUTE [join $delays "\n"]))" "(TIMINGCHECK [join $checks "\n"]))"
        puts [format "port budgets %s %s: %d pins at the slice's share, its clock latency %.1f ps" \
            $corner $slice [llength $claimed] $inner]
    }
    lappend lines ")"
    set sdf [file join $sdf_folder port_budgets_$corner.sdf]
    set file [open $sdf w]
    puts $file [join $lines "\n"]
    close $file
    read_sdf -scene $corner $sdf
}
