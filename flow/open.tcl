source $::env(SETTINGS)

# one corner unless the stage names both, for hold at the fast one
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(LAYOUT_DONT_USE)
