source $::env(SETTINGS)

# one corner a session, so that each view keeps its own corner's delays
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT)

# a routed level has its tree, so port budgets count from the registers' mean arrival
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
# a routed level is timed on the parasitics that are handed off with it
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {$routed} {
    error "a routed level needs its SPEF"
} else {
    estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(CORNER) -cell_name $name $::env(OUTPUT)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
