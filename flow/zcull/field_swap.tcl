# One bit of the revision field swapped by redrawing one layer's ladder tracks on the routed top: the
# shapes above that layer change nets but not places, the buffer's input moves to the other tie's net,
# and nothing is routed.
source $::env(SETTINGS)
read_db $::env(INPUT)
source $::env(FLOW)/zcull/revision_field.tcl

set block [ord::get_db_block]
set bit $::env(FIELD_BIT)
set layer $::env(FIELD_LAYER)
set index [lsearch $field_layers $layer]
if {$index < 0 || $bit < 0 || $bit >= $field_bits} {
    error "no ladder layer $layer or field bit $bit"
}

# the shapes as the database's fixed wiring holds them, net by net, and as the base draws them
proc held {nets} {
    set shapes {}
    foreach net $nets {
        lappend shapes {*}[field_regular_shapes $net]
    }
    return [lsort $shapes]
}

proc named {shapes} {
    return [lsort [lmap shape $shapes { lreplace $shape 0 0 [[lindex $shape 0] getName] }]]
}

# the shapes of one layer or one kind of via, without their nets
proc drawn {shapes layer} {
    set kept {}
    foreach shape $shapes {
        set name [lindex $shape 1]
        if {$name eq $layer} { lappend kept [lrange $shape 1 end] }
    }
    return [lsort $kept]
}

set cells [field_cells $bit]
set geometry [field_geometry $cells]
set nets [dict get $geometry nets]
set base [field_shapes $geometry {0 0 0 0 0 0}]
if {[held $nets] ne [named $base]} {
    error "bit $bit's ladder is not the base's drawing, so it cannot be swapped from here"
}

set flips [lreplace {0 0 0 0 0 0} $index $index 1]
set swapped [field_shapes $geometry $flips]
set input [field_pin [dict get $geometry buffer] A]
set before [[$input getNet] getName]
field_draw $geometry $swapped
field_make_regular $nets
if {[held $nets] ne [named $swapped]} {
    error "bit $bit's swapped ladder did not come out as drawn"
}

# the router's keep-out on that layer follows the new drawing: the base's obstructions of this bit on
# the layer go, found by their exact boxes, and those of the swapped drawing take their place
set tech_layer [[ord::get_db_tech] findLayer $layer]
set base_boxes [field_obstructions $base $layer]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $tech_layer} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $base_boxes} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != [llength $base_boxes]} {
    error "found $removed of bit $bit's [llength $base_boxes] obstructions on $layer"
}
set swapped_boxes [field_obstructions $swapped $layer]
foreach box $swapped_boxes {
    odb::dbObstruction_create $block $tech_layer {*}$box
}
puts "field obstructions of bit $bit on $layer: $removed of the base's drawing replaced by [llength $swapped_boxes] of the new one"

foreach net $nets { $net setDoNotTouch 0 }
field_connect $geometry $swapped
foreach net $nets { $net setDoNotTouch 1 }
set after [[$input getNet] getName]
if {$before eq $after} {
    error "the swap left the buffer's input of bit $bit on $before"
}

# only the chosen layer's metal may differ from the base; vias and the other layers keep their places
set changed {}
foreach name [concat $field_layers $field_vias] {
    if {[drawn [named $base] $name] ne [drawn [named $swapped] $name]} { lappend changed $name }
}
if {$changed ne [list $layer]} {
    error "the swap of $layer changed [join $changed {, }]"
}
puts "field swap bit $bit on $layer: $layer redrawn alone, buffer input from $before to $after"

set output [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $output.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $output.v
