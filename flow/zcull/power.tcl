source $::env(FLOW)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 where the top has rows, as in the slice; a mesh on M8 and M9
# over the whole die, tied by via stacks to those straps and to the slices' own M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]

foreach {layer size} $mesh {
    lassign $size width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# the stacks cross M6 and M7, whose cuts need more room than pdngen's default arrays leave, and
# their landing on M6 may be no taller than M6's widest vertical extent
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
    -max_rows $stack_rows
add_pdn_connect -grid core -layers [list M8 M9] -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]

define_pdn_grid -name queues -macro -cells $queue_master -voltage_domains CORE -halo 0
add_pdn_connect -grid queues -layers [list M4 $strap_layer]

define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers [list $strap_layer M8] -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
    -max_rows $stack_rows

pdngen

# outside the slices, stacks stand only under every spine_stack_pitch of each rail's M8, because each
# stack blocks M6 across its landing and M6 is the only horizontal layer over the input queue
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slice_boxes [$inst getBBox]
    }
}
lassign [lindex $mesh 1] m8_width m8_pitch
set keep_every [expr {round($spine_stack_pitch / $m8_pitch)}]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer ni {M6 M7 M8} || (![$box isVia] && $layer eq "M8")} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach slice $slice_boxes {
                if {$x >= [$slice xMin] && $x <= [$slice xMax] && $y >= [$slice yMin] && $y <= [$slice yMax]} {
                    set inside 1
                    break
                }
            }
            if {$inside} continue
            if {int(floor(double($y) / $dbu / $m8_pitch)) % $keep_every} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "grid $removed stack vias and landings outside the slices taken out"

# feed points for sign-off: each rail's pads of pad_size sit on a pad_pitch grid, the two rails offset
# by half a pitch along x, and every M9 strap of the pad's rail under a pad gets a point at its centre
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
set sources [dict create VDD {} VSS {}]
set pads 0
set column 0
for {set x [expr {$pad_pitch / 4.0}]} {$x + $pad_size / 2.0 <= $width} {set x [expr {$x + $pad_pitch / 2.0}]} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set y [expr {$pad_pitch / 2.0}]} {$y + $pad_size / 2.0 <= $height} {set y [expr {$y + $pad_pitch}]} {
        incr pads
        foreach strap [lsort -real -unique [dict get $straps $net]] {
            if {abs($strap - $x) <= $pad_size / 2.0} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $y]
            }
        }
    }
    incr column
}
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set file [open $reports/power_sources.toml w]
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "]\n\]"
    puts "grid $net fed at [llength [dict get $sources $net]] points"
}
close $file
puts "grid $pads pads of $pad_size um on a $pad_pitch um pitch for each rail"

write_db $::env(OUTPUT)
