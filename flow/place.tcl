source $::env(FLOW)/open.tcl

global_placement -timing_driven -density $place_density

write_db $::env(OUTPUT)
