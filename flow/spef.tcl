read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# the RC script gives the cut layers their resistance in the library's unit, so a library is read first;
# without one the router took the values as ohms, a thousandth of the kit's
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(INPUT)
source $::env(RC_SCRIPT)

extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUTPUT)
