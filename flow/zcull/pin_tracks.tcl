source $::env(SETTINGS)

read_db $::env(INPUT)

# every pin of a placed slice must sit on a track of its layer, in the top's own track grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set pins 0
    set off 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set grid [$tracks getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set grid [$tracks getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set origin [lindex $grid 0]
        set step [expr {[lindex $grid 1] - $origin}]
        set offset [expr {($centre - $origin) % $step}]
        if {$offset > $step / 2} {
            set offset [expr {$offset - $step}]
        }
        incr pins
        if {$offset != 0} {
            incr off
            puts [format "off %s/%s on %s by %.3f um" [$inst getName] [$mterm getName] [$layer getName] \
                [expr {double($offset) / $dbu}]]
        }
    }
    puts "tracks [$inst getName] [$inst getOrient]: $pins pins, $off off their track"
    incr faults $off
}
if {$faults} {
    exit 1
}
