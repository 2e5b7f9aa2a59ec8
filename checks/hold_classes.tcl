if {![file exists $::env(INPUT)]} {
    puts "FAIL hold classes: no routed top at $::env(INPUT)"
    exit 1
}
set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
source $::env(FLOW)/zcull/clock.tcl

# hold repair pads the shift paths and the reset ports' paths too, so they are timed as it saw them
unset_case_analysis [get_ports $scan_enable]
foreach {port clock} $reset_ports {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
}

# input and output ports by interface, as the constraints group them
set interfaces {
    "rasterizer"             {ras_valid ras_data* ras_ready}
    "shader launch"          {shd_ready shd_valid shd_data*}
    "memory request ready"   {mem_req_ready}
    "memory response"        {mem_rsp_valid mem_rsp_data*}
    "memory request"         {mem_req_valid mem_req_write mem_req_addr* mem_req_len* mem_req_data* mem_rsp_ready}
    "reset"                  {rst_n axi_rst_n}
    "register interface"     {axi_*}
    "scan chain"             {scan_in* scan_out*}
    "scan and test control"  {scan_en test_mode}
}
proc interface_of {port} {
    foreach {name patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return ""
}

proc value {dictionary key default} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# the pins that a buffer's output reaches through further buffers, and whether any of them is a
# logic input rather than a timing endpoint
proc fanout_ends {inst} {
    set ends {}
    set through_logic 0
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[is_buffer $load]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                lappend ends [$load getName]/[[$iterm getMTerm] getName]
            } else {
                set through_logic 1
            }
        }
    }
    return [list $ends $through_logic]
}

proc port_of {pin} {
    return [expr {[string first / $pin] < 0}]
}

proc instance_of {pin} {
    return [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}

proc on_slice {pin} {
    return [expr {![port_of $pin] && [[[instance_of $pin] getMaster] getName] eq $::slice_master}]
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            return [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return ""
}

proc path_class {start end} {
    if {[port_of $start]} {
        set name [interface_of $start]
        return [expr {$name eq "" ? "" : "$name in"}]
    }
    if {[port_of $end]} {
        set name [interface_of $end]
        return [expr {$name eq "" ? "" : "$name out"}]
    }
    if {[on_slice $end]} {
        return "slice inputs"
    }
    if {[string match */SI $end]} {
        return "scan links"
    }
    if {[on_slice $start]} {
        return "slice outputs"
    }
    set master [[instance_of $end] getMaster]
    if {[$master isBlock]} {
        return "queue macro inputs"
    }
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        return "register to register"
    }
    return "other"
}

# worst hold path at FF to an endpoint, with its start, slack and the clock's arrival at both ends
proc hold_path {end {through ""}} {
    if {$through eq ""} {
        set path_ends [find_timing_paths -to [get_pins $end] -path_delay min -scene fast]
    } else {
        set path_ends [find_timing_paths -through [get_pins $through] -to [get_pins $end] -path_delay min -scene fast]
    }
    if {![llength $path_ends]} {
        return ""
    }
    set path_end [lindex $path_ends 0]
    set start [get_full_name [$path_end startpoint]]
    set launch ""
    if {![port_of $start] && ![on_slice $start]} {
        set clock_pin [clock_pin_of [instance_of $start]]
        foreach clock {clk axi_clk} {
            if {$clock_pin ne "" && ![catch {clock_arrival $clock_pin fast $clock} arrival]} {
                set launch [lindex $arrival 0]
                break
            }
        }
    }
    return [list $start [expr {[$path_end slack] * 1e12}] $launch [expr {[$path_end target_clk_delay] * 1e12}]]
}

# every hold buffer goes to the class of the worst hold path that it pads
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [is_buffer $inst]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    puts "FAIL hold classes: no hold buffers in $::env(INPUT)"
    exit 1
}

set classes [dict create]
set endpoints [dict create]
set unclassified {}
set detail [open [file rootname $::env(OUTPUT)]_buffers.tsv w]
puts $detail [join {buffer cell class endpoint start slack_ps launch_clock_ps capture_clock_ps endpoints} \t]
foreach inst $buffers {
    lassign [fanout_ends $inst] ends through_logic
    set found {}
    foreach end $ends {
        set path [hold_path $end]
        if {$path ne ""} {
            lappend found [concat [list $end] $path]
        }
    }
    # a buffer ahead of logic pads every endpoint behind that logic
    if {$through_logic} {
        set output [$inst getName]/Y
        foreach path_end [find_timing_paths -through [get_pins $output] -path_delay min -scene fast \
            -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set end [get_full_name [$path_end endpoint]]
            if {[lsearch -exact -index 0 $found $end] < 0} {
                set path [hold_path $end $output]
                if {$path ne ""} {
                    lappend found [concat [list $end] $path]
                }
            }
        }
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set found [lsort -real -index 2 $found]
    set class [expr {[llength $found] ? [path_class [lindex $found 0 1] [lindex $found 0 0]] : ""}]
    if {$class eq ""} {
        lappend unclassified [$inst getName]
        puts $detail [join [list [$inst getName] [$master getName] unclassified "" "" "" "" "" 0] \t]
        continue
    }
    lassign [lindex $found 0] end start slack launch capture
    dict update classes $class entry {
        dict incr entry buffers
        dict set entry area [expr {[value $entry area 0.0] + $area}]
    }
    foreach entry $found {
        set end_class [path_class [lindex $entry 1] [lindex $entry 0]]
        if {$end_class ne ""} {
            dict set endpoints [lindex $entry 0] $end_class [lrange $entry 1 end]
        }
    }
    puts $detail [join [list [$inst getName] [$master getName] $class $end $start [format %.1f $slack] \
        [expr {$launch eq "" ? "" : [format %.1f $launch]}] [format %.1f $capture] [llength $found]] \t]
}
close $detail

# endpoints of each class, and the capture clock's lead over the launch clock on their worst paths
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {end entries} $endpoints {
    dict for {class path} $entries {
        lassign $path start slack launch capture
        dict update classes $class entry {
            dict incr entry endpoints
            if {$launch ne ""} {
                dict incr entry timed
                dict set entry skew [expr {[value $entry skew 0.0] + $capture - $launch}]
            }
        }
    }
}

set lines {}
lappend lines [format "%-28s %8s %10s %8s %10s %12s" class buffers "area um2" "of cells" endpoints "capture lag"]
set sum_buffers 0
set sum_area 0.0
foreach class [lsort [dict keys $classes]] {
    set entry [dict get $classes $class]
    set buffers_here [value $entry buffers 0]
    set area [value $entry area 0.0]
    set lag [expr {[dict exists $entry timed] ? [format %.1f [expr {[dict get $entry skew] / [dict get $entry timed]}]] : "-"}]
    lappend lines [format "%-28s %8d %10.1f %7.2f%% %10d %12s" $class $buffers_here $area \
        [expr {100 * $area / $total_area}] [value $entry endpoints 0] $lag]
    incr sum_buffers $buffers_here
    set sum_area [expr {$sum_area + $area}]
}
lappend lines [format "%-28s %8d %10.1f %7.2f%% %10d" "all hold buffers" $sum_buffers $sum_area \
    [expr {100 * $sum_area / $total_area}] [dict size $endpoints]]
lappend lines [format "%-28s %8d" unclassified [llength $unclassified]]

# what the memory response data inputs keep: each bit's worst setup slack at SS and hold slack at FF
proc port_slacks {pattern delay scene} {
    set slacks {}
    foreach port [get_ports $pattern] {
        set path_end [lindex [find_timing_paths -from $port -path_delay $delay -scene $scene -group_path_count 1] 0]
        if {$path_end ne ""} { lappend slacks [expr {[$path_end slack] * 1e12}] }
    }
    return $slacks
}
proc spread {slacks} {
    set sorted [lsort -real $slacks]
    set sum 0.0
    foreach slack $sorted { set sum [expr {$sum + $slack}] }
    return [format "%+.1f / %+.1f / %+.1f ps over %d bits" [lindex $sorted 0] [expr {$sum / [llength $sorted]}] \
        [lindex $sorted end] [llength $sorted]]
}
set response_lines {}
foreach {label delay scene} {"setup at SS" max slow "hold at FF" min fast} {
    set slacks [port_slacks mem_rsp_data* $delay $scene]
    if {[llength $slacks] != [llength [get_ports mem_rsp_data*]]} {
        puts "FAIL hold classes: [llength $slacks] of [llength [get_ports mem_rsp_data*]] memory response data inputs timed for $label"
        exit 1
    }
    lappend response_lines "memory response data, $label, least / mean / most: [spread $slacks]"
}

set file [open $::env(OUTPUT) w]
puts $file "Hold buffers of $::env(INPUT) by the class of the worst FF hold path that each one pads."
puts $file "Area share is of the standard cells' area ([format %.1f $total_area] um2). Capture lag is the mean of"
puts $file "the capture clock's late arrival less the launch clock's early arrival at FF, in ps, over the"
puts $file "class's endpoints that a register launches."
puts $file ""
foreach line $lines {
    puts $file $line
    puts "hold classes $line"
}
puts $file ""
foreach line $response_lines {
    puts $file $line
    puts "hold classes $line"
}
close $file

if {[llength $unclassified]} {
    puts "FAIL hold classes: [llength $unclassified] hold buffers pad no path of a known class, for example [lrange $unclassified 0 4]"
    exit 1
}
puts "PASS hold classes: $sum_buffers hold buffers in [dict size $classes] classes"
