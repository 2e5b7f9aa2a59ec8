set ::clock_tree_built 1
set corners {slow fast}
source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source $::env(FLOW)/path_classes.tcl
source $::env(FLOW)/$::env(DESIGN)/path_classes.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# no overflow is accepted, so a crowded placement stops here
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_clock global_route_before
report_slack global_route_before
report_path_classes global_route_before $path_classes

# scan_en stays free during hold repair, as after the tree
unset_case_analysis [get_ports $scan_enable]
global_route -start_incremental
repair_design
repair_timing -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# clock leaves that the router led round crowded places unbalance the tree, so it is evened out on the
# routes that the repairs left, and setup and hold are repaired together on the tree as it then stands
estimate_parasitics -global_routing
global_route -start_incremental
repair_clock_tree -max_skew $clock_max_skew
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_case_analysis 0 [get_ports $scan_enable]

estimate_parasitics -global_routing
report_clock global_route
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
