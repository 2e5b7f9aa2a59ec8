# Worst setup path of each path class at the slow corner, with its logic depth and the share of its
# delay that lies in wires. A level's classes come from flow/<level>/path_classes.tcl as a list of
# name, report_checks selection; a selection that matches no path is reported as such, never as slack.

# the data path of the first path in a report_checks -fields {input_pins} report: slack, cells between
# the start and end points, wire delay and data path delay in ps; a port's path counts from the port, and
# wire delay is the delay from each driver pin to the next cell's input
proc path_figures {text} {
    set lines [split $text \n]
    set slack ""
    set in_data 0
    set start_time ""
    set arrival ""
    set cells 0
    set wire 0.0
    set first_cell 1
    set start_port 0
    set done 0
    foreach line $lines {
        if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
            # the first path only
            set slack $value
            break
        }
        if {$done} {
            continue
        }
        if {!$in_data} {
            if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+(?:[\^v]\s+)?(clock network delay|input external delay)} $line -> delay time kind]} {
                set start_time $time
                set in_data 1
                set start_port [expr {$kind eq "input external delay"}]
            } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
                set start_time $time
            }
            continue
        }
        if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay time]} {
            # a port's path counts from the port
            set start_time $time
            set start_port 1
            continue
        }
        if {[regexp {([-0-9.]+)\s+data arrival time} $line -> value]} {
            set arrival $value
            set done 1
            continue
        }
        # a pin line: delay, time, edge, pin, (cell) or (in)/(out)
        if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]*)\)} $line -> delay time pin cell]} {
            continue
        }
        if {$cell eq "in"} {
            continue
        }
        if {$cell eq "out"} {
            set wire [expr {$wire + $delay}]
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            error "path classes: no pin $pin"
        }
        if {[get_property $object direction] eq "input"} {
            set wire [expr {$wire + $delay}]
        } elseif {$first_cell && !$start_port} {
            # the launching register
            set first_cell 0
        } else {
            incr cells
        }
    }
    if {$slack eq "" || $arrival eq "" || $start_time eq ""} {
        error "path classes: a report without slack, start or arrival"
    }
    return [list $slack $cells $wire [expr {$arrival - $start_time}]]
}

proc report_path_classes {stage classes} {
    set reports [file dirname $::env(OUTPUT)]/reports
    set table [open $reports/${stage}_classes.txt w]
    set paths [open $reports/${stage}_classes_paths.txt w]
    puts $table [format "%-22s %9s %6s %9s %9s %6s  %s" class slack depth wire path wire% "start -> end"]
    foreach {name selection} $classes {
        set command [list report_checks -path_delay max -fields {input_pins} -digits 1 -format full -sort_by_slack -group_path_count 1]
        foreach {option pattern} $selection {
            lappend command $option [uplevel #0 [list subst $pattern]]
        }
        with_output_to_variable text { {*}$command }
        puts $paths "# $name\n$text"
        if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
            puts $table [format "%-22s %s" $name "no constrained path"]
            puts "path class $name: no constrained path"
            continue
        }
        lassign [path_figures $text] slack cells wire delay
        set share [expr {$delay > 0 ? 100.0 * $wire / $delay : 0.0}]
        puts $table [format "%-22s %9.1f %6d %9.1f %9.1f %5.1f%%  %s -> %s" $name $slack $cells $wire $delay $share $start $end]
        puts [format "path class %s: slack %.1f ps, %d cells, wire %.0f%% of %.1f ps" $name $slack $cells $share $delay]
    }
    close $table
    close $paths
}
