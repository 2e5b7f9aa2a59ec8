set top $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}

# flops keep their names, polarity and scan twins
set_dont_use $::env(DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
