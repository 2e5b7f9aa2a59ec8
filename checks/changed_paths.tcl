# worst setup and hold of the paths through the nets that a metal change touched, in one mode, at both
# corners, on the changed top with its extracted parasitics
foreach file [list $::env(INPUT) $::env(SPEF) $::env(SCOPE)] {
    if {![file exists $file]} {
        puts "FAIL changed paths: no $file"
        exit 1
    }
}
set ::clock_tree_built 1
source $::env(FLOW)/zcull/open.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# the changed nets as the stage's scope report lists them
set names {}
set reading 0
foreach line [split [read [set file [open $::env(SCOPE)]]] \n] {
    if {[regexp {^nets changed} $line]} {
        set reading 1
    } elseif {[regexp {^nets rerouted} $line]} {
        set reading 2
    } elseif {$reading == 2 && [regexp {^  (\S+)$} $line -> name]} {
        lappend names $name
    } elseif {$reading == 2} {
        break
    }
}
close $file
set nets [get_nets $names]
if {[llength $names] == 0 || [llength $nets] != [llength $names]} {
    puts "FAIL changed paths: [llength $names] nets in $::env(SCOPE), [llength $nets] found"
    exit 1
}
set pins [get_pins -of_objects $nets]

set status 0
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set where ""
        foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            puts "changed paths $::env(MODE) $corner $check: no path"
            continue
        }
        puts [format "changed paths %s %s %s: worst %+.1f ps at %s" $::env(MODE) $corner $check $worst $where]
        if {$worst < 0} {
            set status 1
        }
    }
}
exit $status
