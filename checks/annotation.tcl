# Drivers that the parasitics leave unannotated, from the timer's annotation report. A driver whose
# net has no load (a spare's open output, an unused adder output) has no wire to extract and is only
# counted. Every other unannotated driver, and any line of the report that is not read, is a fault.
proc driver_loads {name} {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {$port ne ""} {
        set net [get_nets -quiet -of_objects $port]
    } elseif {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        return -1
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }

    # every other pin of the net counts, hierarchical ones too, since the load may lie beyond them
    set others 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name} {
            incr others
        }
    }
    foreach other [get_ports -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name} {
            incr others
        }
    }
    return $others
}

proc annotation_faults {label} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]

    set faults 0
    set open 0
    set kind ""
    set counts [dict create]
    set listed [dict create]
    foreach line [split $text \n] {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
            dict set listed $kind 0
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict incr listed $kind
            set loads [driver_loads $name]
            if {$loads < 0} {
                puts "FAULT $label: $kind driver $name is not found in the design"
                incr faults
            } elseif {$loads == 0} {
                incr open
            } else {
                if {$faults < 20} {
                    puts "FAULT $label: $kind driver $name ($loads loads)"
                }
                incr faults
            }
        } elseif {[string trim $line] ne ""} {
            puts "FAULT $label: annotation report line not read: $line"
            incr faults
        }
    }

    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $counts $kind]} {
            puts "FAULT $label: the annotation report gives no count of $kind drivers"
            incr faults
        } elseif {[dict get $counts $kind] != [dict get $listed $kind]} {
            puts "FAULT $label: [dict get $counts $kind] $kind drivers reported, [dict get $listed $kind] listed"
            incr faults
        }
    }
    puts "$label annotation: $faults unannotated drivers with loads, $open without loads (not judged)"
    return $faults
}
