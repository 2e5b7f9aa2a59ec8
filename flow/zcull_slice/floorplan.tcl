source $::env(SETTINGS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)

# outline from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [list [$inst getName] $inst]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macros [lsort -index 0 -dictionary $macros]

# the die is two slices and the spine wide and two slices and a channel high, at die_aspect,
# so width = die_aspect * height + extra; the core is the die less a row margin at the north and
# south edges, and a mirrored slice must keep its M4 and M5 pins on the top's tracks
if {[llength $outline] == 2} {
    lassign $outline width height
} else {
    set area [expr {($cell_area + $macro_area) / $utilization}]
    set extra [expr {($die_aspect * $slice_channel - $spine_width) / 2.0}]
    set linear [expr {$extra - 2.0 * $row_margin * $die_aspect}]
    set constant [expr {-2.0 * $row_margin * $extra - $area}]
    set height [expr {(sqrt($linear * $linear - 4.0 * $die_aspect * $constant) - $linear) / (2.0 * $die_aspect)}]
    set height [expr {$height_offset + $height_step * round(($height - $height_offset) / $height_step)}]
    set width [expr {$area / ($height - 2.0 * $row_margin)}]
    set width [expr {$width_offset + $width_step * round(($width - $width_offset) / $width_step)}]
}
set core_area [expr {$width * ($height - 2.0 * $row_margin)}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%% of the core" \
    $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# rows stay clear of the north and south edges, so that the outer rails get their vias
set core_top [expr {$height - $row_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $row_margin $width $core_top] -site $site
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros upright along the north edge, pins facing east into their own channel
set macro_pitch [expr {$width / [llength $macros]}]
set index 0
foreach entry $macros {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$macro_grid * round($index * $macro_pitch / $macro_grid)}]
    set y [expr {0.048 * floor(($core_top - $macro_height) / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
    incr index
}

# each pin edge faces its own channel, up to the next macro or the east edge
set edges [lsort -real [lmap entry $macros { expr {double([[[lindex $entry 1] getBBox] xMin]) / $dbu} }]]
lappend edges $width
foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    set pins [expr {double([$box xMax]) / $dbu}]
    set next [lindex [lsort -real [lmap edge $edges { if {$edge >= $pins} { set edge } else continue }]] 0]
    puts [format "channel %s %.2f um%s" [lindex $entry 0] [expr {$next - $pins}] \
        [expr {$next - $pins < $macro_channel ? ", under $macro_channel um" : ""}]]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock pin on the track nearest the centre, the rest on the east edge toward the south end; with an odd
# number of sites across, the centre lies midway between two tracks and a pin there breaks the router's rules
set clock_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $clock_layer]] getGridX]
set centre [expr {round($width / 2.0 * $dbu)}]
set clock_x [lindex [lsort -integer -index 0 [lmap x $clock_tracks { list [expr {abs($x - $centre)}] $x }]] 0 1]
puts [format "clock pin at %.3f um, %.3f um from the centre" [expr {double($clock_x) / $dbu}] \
    [expr {double($clock_x - $centre) / $dbu}]]
place_pin -pin_name $clock_port -layer $clock_layer -location [list [expr {double($clock_x) / $dbu}] [expr {$height / 2.0}]] \
    -pin_size {0.024 0.48}
set pin_count [expr {[llength [$block getBTerms]] - 1}]
set span [expr {max($pin_span * $height, 1.15 * $pin_count * 2 * 0.048)}]
place_pins -hor_layers $pin_layer -ver_layers $clock_layer \
    -exclude top:* -exclude bottom:* -exclude left:* \
    -exclude right:[format %.3f $span]-[format %.3f $height]

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
