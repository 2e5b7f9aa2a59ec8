source $::env(SETTINGS)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT)
set faults {}

# constraints that match nothing
with_output_to_variable text { read_sdc $::env(SDC) }
foreach line [split $text \n] {
    if {[string match "*not found*" $line]} { lappend faults "constraint: $line" }
}
source $::env(RC_SCRIPT)

# unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
foreach line [split $text \n] {
    if {[string trim $line] ne ""} { lappend faults "timing: $line" }
}

# macros inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro: $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro: $name is off the manufacturing grid" }
    foreach {other obox} $boxes {
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# every supply pin on its net, every supply net joined up
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# cells join the rails only once they are legal
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
foreach net {VDD VSS} {
    if {$legal} {
        set result [catch {check_power_grid -net $net} message]
    } else {
        set result [catch {check_power_grid -net $net -floorplanning} message]
    }
    if {$result} { lappend faults "supply: $net $message" }
}
if {$legal && [catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
}
puts "check: [llength $faults] faults"
if {[llength $faults]} { exit 1 }
