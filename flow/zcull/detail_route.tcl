set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
source $::env(FLOW)/report.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# a queue macro's pins on M4 end 24 nm short of its M4 supply stripes, so a cut dropped onto a pin
# from inside the macro lands beside a stripe's end; cuts are kept out of that edge of the macro and
# the pins are reached on M4 from outside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_layer [[ord::get_db_tech] findLayer V4]
set pin_edge_depth [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $queue_master} continue
    set box [$inst getBBox]
    set pins_min [$box xMax]
    set pins_max [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pins_min [expr {min($pins_min, [[$iterm getBBox] xMin])}]
        set pins_max [expr {max($pins_max, [[$iterm getBBox] xMax])}]
    }
    if {$pins_max == [$box xMax]} {
        odb::dbObstruction_create $block $cut_layer [expr {$pins_min - $pin_edge_depth}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $cut_layer [$box xMin] [$box yMin] [expr {$pins_max + $pin_edge_depth}] [$box yMax]
    }
}

# the global routes come with the database
set_routing_layers -signal $signal_layers -clock $route_clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# the kit's LEF has no antenna rules and no diode cell, so the router's own bridges are all the repair there is
puts "antenna violations [check_antennas -report_file $reports/antennas.txt]"

source $::env(FLOW)/zcull/revision_field.tcl
release_revision_field
field_make_regular
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/route_drc.rpt
set file [open $reports/route_drc.rpt]
puts "route violations [regexp -all {violation type} [read $file]]"
close $file

# the database goes out before the extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells [concat $filler_cells $tap_cell] [file rootname $::env(OUTPUT)].v

extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
report_slack detail_route
report_thresholds
report_wire_length -summary
