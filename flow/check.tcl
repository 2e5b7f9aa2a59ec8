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

# unconstrained endpoints; the timer lists the first stage of a reset synchronizer, which only the
# set_max_delay from its asynchronous pin bounds, so an endpoint with a bounded path is taken as constrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set endpoints 0
set heading ""
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Warning:*" $name]} {
        set endpoints [string match "*unconstrained endpoints*" $name]
        set heading $line
        if {!$endpoints} { lappend faults "timing: $line" }
        continue
    }
    set pin [get_pins -quiet $name]
    if {$endpoints && [llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    if {$endpoints && $heading ne ""} {
        lappend faults "timing: $heading"
        set heading ""
    }
    lappend faults "timing: $line"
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
