set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/report.tcl
source $::env(FLOW)/path_classes.tcl
source $::env(FLOW)/$::env(DESIGN)/path_classes.tcl
source $::env(LAYOUT_TOOL_SCRIPT)
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# the clock's inner nets on M6 and M7, the trunk and its taps there too, at one length
set_routing_layers -signal $signal_layers -clock $route_clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
keep_block_edges
keep_routes {clock_trunk clock_arms clock_west_taps clock_east_taps} $tree_layers
keep_routes {clock_west_taps clock_east_taps} $tree_layers $tree_match

# no overflow is accepted, so a crowded placement stops here
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_slack global_route_before
report_path_classes global_route_before $path_classes

# the tree is balanced again on the global routes, which price its long trunk far nearer to the
# extracted wires than the placement's estimate does
source $::env(FLOW)/zcull/clock.tcl
global_route -start_incremental
balance_tree -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
read_sdc $::env(SDC)
estimate_parasitics -global_routing

# scan_en stays free during hold repair, so that the shift paths get it too, and test_mode during the
# design repair alone, since case analysis would leave its net to the clock gates unbuffered
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports $test_enable]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports $test_enable]
repair_timing -setup

# Shift mode times the reset pins for hold as inputs of the tester's clocks, which the functional
# constraints leave out, so their paths join the one hold repair. Every call of the repair pads
# anew the ends that meet the margin narrowly, so a second call for these few ports alone had added
# a whole buffer to many other paths.
foreach {port clock} $reset_ports {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC)
unset_case_analysis [get_ports $scan_enable]

detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_case_analysis 0 [get_ports $scan_enable]

estimate_parasitics -global_routing
report_slack global_route
report_path_classes global_route $path_classes
report_thresholds

# detailed routing starts only from timing that is nearly met
set worst [sta::worst_slack -max -corner slow]
if {$worst < $route_setup_floor} {
    error [format "setup slack %.1f ps at global routing is under %.1f ps" $worst $route_setup_floor]
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
