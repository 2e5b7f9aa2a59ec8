# the core reset holds until the slices' port registers leave reset, outside test mode:
# reset = synced reset | !test_mode & (slice reset | slice port reset), all active high

# the reset tree's root, the first gate behind the slice reset register's data input
set slice_reset [get_cells {slice_reset_n$*}]
lassign [source_pin [pin_of $slice_reset D] 1] root inverted
if {!$inverted} {
    error "the slice reset register is expected to take the inverse of the reset tree's root"
}
set synced_reset [net_of $root]

# the slice reset as the slices take it, and its inverse at the register
lassign [source_pin [get_pins u_slice0/rst_n]] slice_driver
set slice_reset_n [net_of $slice_driver]
set slice_reset_active [net_of [pin_of $slice_reset QN]]

# the copy of the slices' port register
set port_reset [make_instance {slice_port_reset_n$_DFF_P_} DFFHQNx1_ASAP7_75t_R]
set port_reset_active [make_net slice_port_reset_active]
clock_from $port_reset clk
connect_pin $slice_reset_n [pin_of $port_reset D]
connect_pin $port_reset_active [pin_of $port_reset QN]

# the held reset takes over every load of the synchronized one
set held_reset [make_net core_reset_held]
move_loads $synced_reset $held_reset
set test_mode_n [make_net test_mode_n]
set test_inverter [make_instance test_mode_inverter INVx1_ASAP7_75t_R]
connect_pin [get_nets test_mode] [pin_of $test_inverter A]
connect_pin $test_mode_n [pin_of $test_inverter Y]
set hold [make_instance core_reset_hold AO221x2_ASAP7_75t_SL]
connect_pin $test_mode_n [pin_of $hold A1]
connect_pin $slice_reset_active [pin_of $hold A2]
connect_pin $test_mode_n [pin_of $hold B1]
connect_pin $port_reset_active [pin_of $hold B2]
connect_pin $synced_reset [pin_of $hold C]
connect_pin $held_reset [pin_of $hold Y]

# the slice reset register follows the synchronizer alone
set synced_reset_n [make_net synced_reset_n]
set synced_inverter [make_instance synced_reset_inverter INVx1_ASAP7_75t_R]
connect_pin $synced_reset [pin_of $synced_inverter A]
connect_pin $synced_reset_n [pin_of $synced_inverter Y]
disconnect_pin [net_of [pin_of $slice_reset D]] [pin_of $slice_reset D]
connect_pin $synced_reset_n [pin_of $slice_reset D]
