source $::env(FLOW)/open.tcl

# a level may steer the global placement with blockages of its own, which are taken off after it
set place_guides {}
set guides $::env(FLOW)/$::env(DESIGN)/place_guides.tcl
if {[file exists $guides]} {
    source $guides
}
global_placement -timing_driven -density $place_density
foreach blockage $place_guides {
    odb::dbBlockage_destroy $blockage
}

write_db $::env(OUTPUT)
