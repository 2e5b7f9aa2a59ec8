source $::env(SETTINGS)

# one corner a session, so that each view keeps its own corner's delays
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(CORNER) -cell_name $name $::env(OUTPUT)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
