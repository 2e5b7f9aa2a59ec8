set corners {slow fast}
source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl

# clock wires are priced as M5, whose resistance is under half the platform's value for them
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# one tree from the pin at the centre to the registers, the clock gates and the macros' clock pins
# short leaves keep the register ends of the tree on their estimate once they are routed on M2 and M3
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_max_diameter $clock_leaf_span
file mkdir [file dirname $::env(OUTPUT)]/reports
report_cts -out_file [file dirname $::env(OUTPUT)]/reports/cts_tree.txt

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock cts

# scan_en is left free so that the shift paths into every scan input get their hold repair too;
# hold does not depend on the period, so the functional clock covers shift
unset_case_analysis [get_ports $scan_enable]

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
report_clock cts
report_slack cts
report_thresholds

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
