# STATUS bit 5 (output held) is set when shader launch holds off the output long enough for the output
# skid entry to fill, and is cleared by a commit and while no configuration is in force, so that
# software can tell a unit held by shader launch from one starved by the rasterizer; all on spares

# registers that the flag reads, by name
set skid [get_cells {skid_valid$*}]
set commit_ack [get_cells {u_registers.commit_ack$*}]
set config_valid [get_cells {u_registers.config_valid$*}]
set read_register [get_cells {u_registers.axi_rdata\[5\]$*}]
if {[llength $skid] != 1 || [llength $commit_ack] != 1 || [llength $config_valid] != 1 || [llength $read_register] != 1} {
    error "the output skid, commit and read data registers are not found by name"
}

# the load term of STATUS: the gate in the cone of a STATUS bit's read data register that takes the
# bit's register (true, through buffers and inverters), and the one pin beside it in its AND group;
# the first of these bits whose gate has such a pair serves, since synthesis groups them differently
proc status_load_term {register bit} {
    set register_net [net_of [pin_of [get_cells $register] QN]]
    set cone [get_fanin -to [pin_of [get_cells "u_registers.axi_rdata\\\[$bit\\\]\$*"] D] -only_cells]
    set nets [list $register_net 1]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net inverted]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_property $cell liberty_cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend nets [net_of [get_pins -of_objects $cell -filter "direction == output"]] \
                    [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
            } elseif {$cell in $cone && ![string match *DFF* [get_property $cell ref_name]] && !$inverted} {
                set name [get_property $load lib_pin_name]
                set partners [get_pins -of_objects $cell -filter "direction == input"]
                set partners [lsearch -all -inline -not -exact [lmap pin $partners {
                    expr {[string index [get_property $pin lib_pin_name] 0] eq [string index $name 0] ? $pin : ""}
                }] ""]
                set partners [lsearch -all -inline -not -exact $partners $load]
                if {[llength $partners] == 1} {
                    return [net_of [lindex $partners 0]]
                }
                puts "metal change: bit $bit enters [get_full_name $cell] in a group of [expr {[llength $partners] + 1}] pins"
            }
        }
    }
    return ""
}

set status_term ""
foreach {register bit} {{u_bin_engine.held_valid$*} 4 {u_bin_engine.switch_busy$*} 3 {u_registers.config_valid$*} 1} {
    if {[llength [get_cells $register]] != 1} {
        continue
    }
    set status_term [status_load_term $register $bit]
    if {$status_term ne ""} {
        break
    }
}
if {$status_term eq ""} {
    error "no gate of the STATUS read takes a STATUS bit beside one select pin"
}
puts "metal change: STATUS load term [get_full_name $status_term]"

# the flag, stored inverted: QN is the flag
set read_data [net_of [pin_of $read_register D]]
set flag [take_spare dff [list [pin_of $read_register D] [pin_of $skid QN]]]
set flag_net [make_net output_held_seen]
connect_pin $flag_net [pin_of $flag QN]
tie_low [pin_of $flag SI]
tie_low [pin_of $flag SE]

# keep = config_valid & !commit_ack
set commit_inverter [take_spare inv2 [list [pin_of $commit_ack QN]]]
connect_pin [net_of [pin_of $commit_ack QN]] [pin_of $commit_inverter A]
set commit_set [make_net output_held_commit]
connect_pin $commit_set [pin_of $commit_inverter Y]
set keep_gate [take_spare nor2 [list [pin_of $config_valid QN] [pin_of $commit_inverter Y]]]
connect_pin [net_of [pin_of $config_valid QN]] [pin_of $keep_gate A]
connect_pin $commit_set [pin_of $keep_gate B]
set keep [make_net output_held_keep]
connect_pin $keep [pin_of $keep_gate Y]

# skid_valid is taken from the net of its tree with the most setup slack, because the register's
# own output is near critical, through a spare inverter where that net holds the complement
set skid_tap ""
set nets [list [net_of [pin_of $skid QN]] 1]
while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    set slack [get_property [get_pins -of_objects $net -filter "direction == output"] slack_max]
    if {$skid_tap eq "" || $slack > [lindex $skid_tap 2]} {
        set skid_tap [list $net $inverted $slack]
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set lib_cell [get_property $cell liberty_cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            lappend nets [net_of [get_pins -of_objects $cell -filter "direction == output"]] \
                [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
        }
    }
}
lassign $skid_tap skid_net inverted slack
puts "metal change: skid_valid from [get_full_name $skid_net], setup slack [format %.1f $slack] ps"
if {$inverted} {
    set skid_inverter [take_spare inv2 [get_pins -of_objects $skid_net -filter "direction == output"]]
    connect_pin $skid_net [pin_of $skid_inverter A]
    set skid_valid [make_net output_held_skid]
    connect_pin $skid_valid [pin_of $skid_inverter Y]
} else {
    set skid_valid $skid_net
}

# next flag, inverted: !((flag | skid_valid) & keep)
set next_gate [take_spare oai21 [list [pin_of $flag D] [get_pins -of_objects $skid_valid -filter "direction == output"]]]
connect_pin $flag_net [pin_of $next_gate A1]
connect_pin $skid_valid [pin_of $next_gate A2]
connect_pin $keep [pin_of $next_gate B]
set next [make_net output_held_next]
connect_pin $next [pin_of $next_gate Y]
connect_pin $next [pin_of $flag D]

# read data bit 5 takes the flag under the STATUS load term: D = old | flag & term
set read_gate [take_spare aoi21 [list [pin_of $read_register D]]]
set read_inverter [take_spare inv4 [list [pin_of $read_register D]]]
disconnect_pin $read_data [pin_of $read_register D]
connect_pin $flag_net [pin_of $read_gate A1]
connect_pin $status_term [pin_of $read_gate A2]
connect_pin $read_data [pin_of $read_gate B]
set read_inverted [make_net output_held_read_n]
connect_pin $read_inverted [pin_of $read_gate Y]
connect_pin $read_inverted [pin_of $read_inverter A]
set read_value [make_net output_held_read]
connect_pin $read_value [pin_of $read_inverter Y]
connect_pin $read_value [pin_of $read_register D]
