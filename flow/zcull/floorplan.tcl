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

# slices, queue macros and the area of the rest
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
set input_queues {}
set output_queues {}
set logic_area 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $slice_master} {
        lappend slices $name
    } elseif {[$master getName] eq $queue_master && [string match $input_queue_pattern $name]} {
        lappend input_queues $name
        set logic_area [expr {$logic_area + $area}]
    } elseif {[$master getName] eq $queue_master && [string match $output_queue_pattern $name]} {
        lappend output_queues $name
        set logic_area [expr {$logic_area + $area}]
    } elseif {[$master isBlock]} {
        error "macro $name belongs to no planned place"
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set slices [lsort -dictionary $slices]
set input_queues [lsort -dictionary $input_queues]
set output_queues [lsort -dictionary $output_queues]
if {[llength $slices] != 4 || [llength $input_queues] != 2 || [llength $output_queues] != 2} {
    error "expected 4 slices and 2 macros in each queue, found $slices, $input_queues, $output_queues"
}

# sizes in database units from here on
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc grid_up {value step} { return [expr {$step * (($value + $step - 1) / $step)}] }
proc grid_down {value step} { return [expr {$step * ($value / $step)}] }

set slice [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set grid [dbu $slice_grid]

# slice origins lie on the M4 and M5 pitch, so that mirrored copies keep their pins on the top's tracks
set channel [expr {[grid_up [expr {$slice_height + [dbu $slice_channel]}] $grid] - $slice_height}]

foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

# the south edge gives each of its ports south_pin_pitch, centred on the spine
set south_ports [llength [get_ports {mem_* axi_* scan_* test_mode rst_n clk}]]
set span [dbu [expr {$south_ports * $south_pin_pitch}]]

# the die is two slice columns and the spine wide and two slices and the channel high, at die_aspect;
# where the spine alone is too small for the top's logic at spine_utilization, a strip along the south
# edge under the south slices, as wide as the south ports, adds rows and makes the die taller, so the
# spine wider; the die is a whole number of rows high and of sites wide, so that the core is the die
# and holds the slices
set needed [expr {$logic_area / $spine_utilization}]
for {set strip 0} 1 {incr strip $grid} {
    set height [expr {2 * $slice_height + $channel + $strip}]
    if {$height % $row_height} continue
    set target [expr {$grid * round(($die_aspect * $height - $slice_width) / $grid)}]
    set east {}
    for {set step 0} {$east eq ""} {incr step} {
        foreach candidate [list [expr {$target + $step * $grid}] [expr {$target - $step * $grid}]] {
            if {($candidate + $slice_width) % $site_width == 0} {
                set east $candidate
                break
            }
        }
    }
    set spine [expr {$east - $slice_width}]
    set free [expr {double($spine) * $height + max($span - $spine, 0) * $strip}]
    if {$free >= $needed} break
}
set width [expr {2 * $slice_width + $spine}]
set centre [expr {$slice_width + $spine / 2}]
set strip_low [expr {max($centre - $span / 2, 0)}]
set strip_high [expr {min($centre + $span / 2, $width)}]
puts [format "outline %s x %s um (%.4f:1), slices %s x %s um, spine %s um, channels %s um, south strip %s um" \
    [um $width] [um $height] [expr {double($width) / $height}] [um $slice_width] [um $slice_height] \
    [um $spine] [um $channel] [um $strip]]
puts [format "outline top logic and queue macros %.0f um2 in %.0f um2 of spine and strip, %.1f%%" \
    [expr {$logic_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $logic_area / $free}]]

initialize_floorplan -die_area [list 0 0 [um $width] [um $height]] -core_area [list 0 0 [um $width] [um $height]] -site $site
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices two by two, each turned so that its ports face the spine near the die centre
set north [expr {$strip + $slice_height + $channel}]
set east [expr {$slice_width + $spine}]
set origins [list [list 0 $north] [list $east $north] [list 0 $strip] [list $east $strip]]
foreach name $slices orientation $slice_orientations origin $origins {
    lassign $origin x y
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts "outline $name at ([um $x], [um $y]) $orientation"
}

# queue macros upright in the spine, stacked north to south: the input queue on the west side
# north of the centre with pins facing east, the output queue on the east side south of it with
# pins facing west; a column of logic between each stack and the slice behind it takes that slice's
# ports on M4, since only M6 crosses a macro and it overflowed there with a narrow gap
set queue [[$block findInst [lindex $input_queues 0]] getMaster]
set queue_width [$queue getWidth]
set queue_height [$queue getHeight]
set gap [dbu $queue_edge_gap]
set west_x [grid_up [expr {$slice_width + [dbu $queue_gap]}] $grid]
# the output queue stands half a track off the grid, so that its pins, like the mirrored input queue's,
# fall between M5 tracks: the router then reaches them along M4, where a via dropped onto a pin that
# lies under an M5 track reached into the macro's supply stripes
set east_x [expr {[grid_down [expr {$east - [dbu $queue_gap] - $queue_width}] $grid] - $grid / 2}]
set top_y [grid_down [expr {$height - $gap - $queue_height}] $grid]
set bottom_y [grid_up [expr {$strip + $gap}] $grid]
set places [list \
    [lindex $input_queues 1] $west_x $top_y MY \
    [lindex $input_queues 0] $west_x [grid_down [expr {$top_y - $gap - $queue_height}] $grid] MY \
    [lindex $output_queues 1] $east_x $bottom_y R0 \
    [lindex $output_queues 0] $east_x [grid_up [expr {$bottom_y + $queue_height + $gap}] $grid] R0]
foreach {name x y orientation} $places {
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "outline $name at ([um $x], [um $y]) $orientation"
}
set logic_width [expr {$east - $west_x - $queue_width - [dbu $macro_halo_x]}]
puts "channel spine logic beside each queue [um $logic_width] um, behind it [um [expr {$west_x - $slice_width}]] um"

# rows only in the spine and the south strip, clear of the north and south edges and of the macros'
# halos; the strip ends short of the die's corners, or the placer draws the rasterizer and shader
# launch logic there, far from the spine
set halo_x [dbu $macro_halo_x]
set halo_y [dbu $macro_halo_y]
set blocked [list \
    [list 0 [expr {$strip - $halo_y}] [expr {$slice_width + $halo_x}] $height] \
    [list [expr {$east - $halo_x}] [expr {$strip - $halo_y}] $width $height]]
foreach {name x y orientation} $places {
    lappend blocked [list [expr {$x - $halo_x}] [expr {$y - $halo_y}] \
        [expr {$x + $queue_width + $halo_x}] [expr {$y + $queue_height + $halo_y}]]
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set margin [dbu $row_margin]
set index 0
for {set y $margin} {$y + $row_height <= $height - $margin} {incr y $row_height} {
    set spans [expr {$y + $row_height <= $strip - $halo_y ? [list $strip_low $strip_high] : [list 0 $width]}]
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$y + $row_height <= $y1 || $y >= $y2} continue
        set rest {}
        foreach {low high} $spans {
            if {$high <= $x1 || $low >= $x2} {
                lappend rest $low $high
                continue
            }
            if {$low < $x1} { lappend rest $low $x1 }
            if {$high > $x2} { lappend rest $x2 $high }
        }
        set spans $rest
    }
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    foreach {low high} $spans {
        set low [grid_up $low $site_width]
        set sites [expr {([grid_down $high $site_width] - $low) / $site_width}]
        if {$sites < 20} continue
        odb::dbRow_create $block ROW_${index}_[expr {$low / $site_width}] $site_master $low $y $orientation HORIZONTAL $sites $site_width
    }
    incr index
}

# nothing is placed over the slices or in the channels between them
foreach column [list 0 $east] {
    odb::dbBlockage_create $block $column $strip [expr {$column + $slice_width}] $height
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# rasterizer at the mouth of the west channel, shader launch at the mouth of the east channel, the
# rest on the south edge: clock and resets at the foot of the spine, register and test ports and the
# memory stream's handshakes, which enable its wide registers, across it, and the memory stream's
# data and address spread to both sides, since the foot alone is too narrow for their wires
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set channel_low [um [expr {$strip + $slice_height + [dbu 0.1]}]]
set channel_high [um [expr {$strip + $slice_height + $channel - [dbu 0.1]}]]
set layer [[ord::get_db_tech] findLayer $clock_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set clock_x [expr {$origin + [grid_down [expr {$centre - $origin}] $pitch]}]
set pin_width [$layer getWidth]
set_io_pin_constraint -pin_names [port_names ras_*] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names shd_*] -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names {rst_n axi_clk axi_rst_n}] \
    -region bottom:[um [expr {$centre - [dbu 3.0]}]]-[um [expr {$centre + [dbu 3.0]}]]
set handshakes {mem_req_valid mem_req_ready mem_rsp_valid mem_rsp_ready}
set_io_pin_constraint -pin_names [port_names [concat $handshakes {axi_aw* axi_ar* axi_w* axi_b* axi_rv* axi_rr* axi_rd* scan_* test_mode}]] \
    -region bottom:[um [expr {$slice_width + $halo_x}]]-[um [expr {$east - $halo_x}]]
set_io_pin_constraint -pin_names [port_names {mem_req_write mem_req_addr* mem_req_len* mem_req_data* mem_rsp_data*}] \
    -region bottom:[um [expr {max($strip_low, $halo_x)}]]-[um [expr {min($strip_high, $width - $halo_x)}]]
place_pin -pin_name $clock_port -layer $clock_layer -location [list [um $clock_x] [um [expr {4 * $pin_width}]]] \
    -pin_size [list [um $pin_width] [um [expr {8 * $pin_width}]]]
place_pins -hor_layers $edge_hor_layers -ver_layers $edge_ver_layers -exclude top:*

# revision field: fixed cells, their ladders and the keep-outs around them
source $::env(FLOW)/zcull/revision_field.tcl
place_revision_field

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
