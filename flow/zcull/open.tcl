source $::env(SETTINGS)

# both corners, each with the slices' own view of that corner
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIBS) $::env(${name}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(FLOW)/zcull/port_budgets.tcl
