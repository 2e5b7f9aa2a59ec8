foreach lib $::env(LIBS) {
    read_liberty $lib
}

set view $::env(VIEW)
if {$view eq "model"} {
    read_liberty $::env(MODEL_LIB)

    # a wrapper that has the top's ports and one instance of its view
    set netlist [open $::env(TOP_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    close $netlist
    set wrapper [file rootname $::env(OUTPUT)].v
    set file [open $wrapper w]
    puts $file "module zcull_model ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  zcull u_zcull ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design zcull_model
} else {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design zcull
}

# the view holds no registers whose mean clock arrival could be the reference, so both views are
# read as before the tree and count port delays from the clock port
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics after the port loads, which a later set_load would leave timed wrongly
if {$view eq "flat"} {
    read_spef $::env(TOP_SPEF)
    set slices [lmap cell [get_cells -filter "ref_name == zcull_slice" *] { get_full_name $cell }]
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
    source [file join [file dirname [info script]] annotation.tcl]
    set faults [annotation_faults "model ports"]
    incr faults [parasitics_coverage_faults "model ports" $::env(TOP_SPEF) ""]
    foreach slice $slices {
        incr faults [parasitics_coverage_faults "model ports" $::env(SLICE_SPEF) $slice]
    }
    if {$faults > 0} {
        exit 1
    }
}

# interfaces by port prefix, without the register clock and reset
set groups {
    rasterizer ras_*
    shader shd_*
    memory mem_*
    axi axi_*
}
set results {}
foreach {group pattern} $groups {
    foreach direction {input output} {
        set ports {}
        foreach port [get_ports -filter "direction == $direction" $pattern] {
            if {[get_full_name $port] ni {axi_clk axi_rst_n}} {
                lappend ports $port
            }
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                puts "FAULT model ports: no $check path at the $direction ports of $group"
                exit 1
            }
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            lappend results [format "%s %s %s %s %s %.1f" $::env(CORNER) $view $group $direction $check $worst]
        }
    }
}
set file [open $::env(OUTPUT) w]
puts $file [join $results \n]
close $file
puts [join $results \n]
