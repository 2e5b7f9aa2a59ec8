source $::env(FLOW)/open.tcl

buffer_ports

# Timing repair can fold a port's buffer into the gate behind it, which leaves the port on logic, so
# where the level's settings ask for it the signal nets between ports and their buffers are held.
# Supply nets stay free, since a held supply net takes no connection from cells added later.
if {[info exists held_port_nets] && $held_port_nets} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
        [$bterm getNet] setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup

# spare slack goes back to slower thresholds, to keep SLVT within its share of the cells
repair_timing -recover_power 100 -setup_margin $recovery_margin
detailed_placement
check_placement

estimate_parasitics -placement
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
puts "WNS [format %.1f [sta::worst_slack -max]]"
puts "TNS [format %.1f [sta::total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_failing_paths -format tsv -slack_max 100 -max_count 50 -file $reports/place_worst.tsv
report_design_area > $reports/place_area.txt

# threshold mix of the standard cells, taps aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" [expr {100.0 * [dict get $counts SL] / $total}] \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
report_cell_usage > $reports/place_cells.txt

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
