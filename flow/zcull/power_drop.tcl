source $::env(SETTINGS)

foreach lib [concat $::env(TYPICAL_LIBS) $::env(TYPICAL_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing

# the platform leaves M8 and M9 without resistance, which stops the grid analysis; these are the
# extraction rules' sheet values for the two layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# each queue macro draws its estimate of 2 mW on top of what its Liberty states, and each slice the
# power of its own sign-off run
set_power_activity -global -activity 0.2
set macro_power_mw 2.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $queue_master} {
        with_output_to_variable text { report_power -instances [get_cells [$inst getName]] -format json }
        regexp {"total": ([-0-9.e+]+)} $text -> watts
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts + $macro_power_mw / 1000.0}]
    } elseif {$master eq $slice_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) / 1000.0}]
    }
}
report_power

# the feed points that sign-off takes, each on an M9 strap under a pad, at the typical corner's supply
set supply 0.7
set limit_pct 2.0
set reports [file dirname $::env(OUTPUT)]
set points [dict create]
set net ""
set file [open $::env(SOURCES)]
foreach line [split [read $file] \n] {
    if {[regexp {^sources\.(\w+)} $line -> name]} {
        set net $name
    } elseif {$net ne "" && [regexp {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} {
        dict lappend points $net [list $x $y]
    }
}
close $file

set failures 0
set lines {}
foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        error "no feed points for $net in $::env(SOURCES)"
    }
    set source_file $reports/power_sources_$net.txt
    set out [open $source_file w]
    foreach point [dict get $points $net] {
        lassign $point x y
        puts $out [format "%s, %s, 1.6, %s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set voltages $reports/power_voltage_$net.csv
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltages

    # the worst pin voltage against the feed
    set file [open $voltages]
    set worst 0.0
    foreach line [lrange [split [read $file] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 4} continue
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    set share [expr {100.0 * $worst / $supply}]
    lappend lines [format "ir %s drop %.2f mV, %.2f%% of %.2f V, fed at %d points" $net [expr {1000 * $worst}] $share $supply [llength [dict get $points $net]]]
    puts [lindex $lines end]
    if {$share > $limit_pct} {
        puts [format "FAIL ir %s drop %.2f%% over the top's share of %.1f%%" $net $share $limit_pct]
        incr failures
    }
}
set out [open $::env(OUTPUT) w]
puts $out [join $lines \n]
close $out
if {$failures} {
    exit 1
}
