# flat timing of the top with every slice as its own routed netlist and parasitics

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zcull

# parasitics of the top, then of each slice copy under its instance
read_spef $::env(TOP_SPEF)
set slices [lsort [lmap cell [get_cells -filter "ref_name == zcull_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
    puts "FAULT flat: [llength $slices] slice instances found, 4 expected"
    exit 1
}
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# the trees are built, so port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# every loaded net must carry parasitics
source [file join [file dirname [info script]] annotation.tcl]
set faults [annotation_faults flat]
incr faults [parasitics_coverage_faults flat $::env(TOP_SPEF) ""]
foreach slice $slices {
    incr faults [parasitics_coverage_faults flat $::env(SLICE_SPEF) $slice]
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach {kind delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    puts [format "flat %s %s %s: worst %.1f ps, total negative %.1f ps" $mode $corner $kind $worst $total]
    if {$worst < 0} {
        incr faults
        report_checks -path_delay $delay -group_path_count 5 -format end
        report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
    }
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts "flat timing: $faults faults"
exit [expr {$faults ? 1 : 0}]
