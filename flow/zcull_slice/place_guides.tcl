# every wire into a channel passes its mouth at the south end, so the channels hold little logic of their
# own: a cell there with inputs from outside costs more tracks at the mouth than its output would
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges [lsort -integer [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] xMin
}]]
lappend edges [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set next [lindex [lmap edge $edges { if {$edge > [$box xMax]} { set edge } else continue }] 0]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] $next [$box yMax]]
    $blockage setMaxDensity $channel_density
    $blockage setSoft
    lappend place_guides $blockage
}
