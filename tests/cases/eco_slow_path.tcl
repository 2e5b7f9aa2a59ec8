# two slow delay cells in front of a near-critical register input; they keep the function but add
# some 150 ps at the slow corner, past the slack of any input that the query below can choose (50 to
# 100 ps), so that the stage's repair must mend it. One cell added 66 ps, which left the chosen input
# at +11.0 ps on release 1.6's top, and the repair had nothing to do.
set delay_cells {HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# registers whose output reaches shader launch, so that a wrong change at their input shows at a
# port soon in any traffic; elsewhere the proof may find no trace in its runs and not decide it
set port_registers [dict create]
foreach port [get_ports shd_*] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start direction] eq "input" && [llength [get_cells -quiet -of_objects $start]]} {
            dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
        }
    }
}

# the data input of such a register with the least setup slack at the slow corner above 50 ps; a buffer
# in the cell's place costs up to 46 ps, and the repair sets apart a lone end that misses by 110 ps,
# so an input with less slack may not be mended
set endpoint ""
foreach path [find_timing_paths -path_delay max -corner slow -to [all_registers -data_pins] -slack_max 100 \
    -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] < 50 || [get_property $pin lib_pin_name] ne "D"} continue
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    set endpoint $pin
    puts "eco change slows [get_full_name $pin], setup slack [format %.1f [get_property $path slack]] ps at the slow corner"
    break
}
if {$endpoint eq ""} {
    error "no data input of a register before shader launch with the slack to spare"
}

# the chain between the data net and the register
set data [net_of $endpoint]
disconnect_pin $data $endpoint
set previous $data
set index 0
foreach master $delay_cells {
    set cell [make_instance slow_path_delay_$index $master]
    set net [make_net slow_path_$index]
    connect_pin $previous [pin_of $cell A]
    connect_pin $net [pin_of $cell Y]
    set previous $net
    incr index
}
connect_pin $previous $endpoint
