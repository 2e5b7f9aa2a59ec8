source $::env(FLOW)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that cross the macros' M4 supply stripes and serve as block pins;
# the clock pin at the centre stands midway between two strap pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set offset [expr {fmod($width / 2.0 + $strap_pitch / 2.0 - $pair / 2.0, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $strap_layer]

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

write_db $::env(OUTPUT)
