source $::env(SETTINGS)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(LAYOUT_DONT_USE)
