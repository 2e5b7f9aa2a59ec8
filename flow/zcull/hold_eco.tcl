set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/report.tcl
source $::env(LAYOUT_TOOL_SCRIPT)
source $::env(EDIT_TOOL_SCRIPT)
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $route_clock_layers
keep_block_edges
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_slack hold_eco_start

# Hold is repaired once, at global route, against its estimate and with the full margin. Routing then
# takes up to 10 ps from some classes, so the routed top is repaired again on its own extraction, by
# buffers alone: every placed cell keeps its master and place, and only nets may take a buffer. The
# extraction leaves only its difference from sign-off's to cover, hence the smaller margin.
set routed_hold_margin 5
proc physical_only {master} {
    return [expr {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]}]
}

set start {}
set held {}
foreach inst [$block getInsts] {
    if {[physical_only [[$inst getMaster] getName]]} continue
    lappend start [$inst getName]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
remove_fillers
source $::env(FLOW)/zcull/revision_field.tcl
set field_blockages [block_revision_field]
open_edits

# Slew is repaired here too, since the global route's estimate can price a long scan enable net
# below the extracted one. Both repairs see scan_en free, so that its tree is buffered.
unset_case_analysis [get_ports $scan_enable]
repair_design
set slew_added 0
foreach inst [$block getInsts] {
    if {![physical_only [[$inst getMaster] getName]] && [$inst getName] ni $start} { incr slew_added }
}
puts "slew buffers added $slew_added"
repair_timing -hold -hold_margin $routed_hold_margin
set_case_analysis 0 [get_ports $scan_enable]
foreach inst $held { $inst setDoNotTouch 0 }

set added {}
foreach inst [$block getInsts] {
    if {[physical_only [[$inst getMaster] getName]]} continue
    if {[$inst getName] ni $start} { lappend added [$inst getName] }
}
puts "hold buffers added [expr {[llength $added] - $slew_added}]"

# the new buffers find legal places beside their nets while the routed cells stay locked, so that
# only fillers give way, then the changed nets are routed again in detail
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [physical_only [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set edits [route_edits $::env(RC_RULES)]
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "hold route [dict get $edits violations] violations, overflow [dict get $edits overflow]"
global_route -end_incremental

foreach blockage $field_blockages {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/hold_eco_drc.rpt
puts "route violations [route_markers $reports/hold_eco_drc.rpt]"
puts "antenna violations [check_antennas -report_file $reports/hold_eco_antennas.txt]"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells [concat $filler_cells $tap_cell] [file rootname $::env(OUTPUT)].v

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_slack hold_eco
unset_case_analysis [get_ports $scan_enable]
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
set_case_analysis 0 [get_ports $scan_enable]
report_thresholds
