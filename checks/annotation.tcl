# drivers that the parasitics leave unannotated, from the timer's annotation report
#
# A driver whose flat net has no load (a spare's open output, an unused adder output) has no wire
# to extract and is only counted. Every other listed driver, and any line of the report that is not
# read, is a fault. Loads are counted on the flat net, since a driver inside a slice whose net leaves
# by an output port has its loads at the top.
proc driver_loads {name} {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {$port ne ""} {
        set net [get_nets -quiet -of_objects $port]
    } elseif {$pin ne ""} {
        set net [$pin net]
    } else {
        return -1
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }

    # load pins and output ports of the flat net
    set loads 0
    set flat [$net connected_pin_iterator]
    while {[$flat has_next]} {
        set other [$flat next]
        if {[get_full_name $other] ne $name && [$other is_load]} {
            incr loads
        }
    }
    $flat finish

    # pins of the local net that lead to another level
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name && [$other is_hierarchical]} {
            incr loads
        }
    }
    return $loads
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

# each net of a SPEF: the pins and ports that its *CONN lists, without escapes, and those of them that
# its *RES lines do not join by resistors to the one holding most of the others
proc spef_nets {spef} {
    global spef_nets_read
    if {[info exists spef_nets_read($spef)]} {
        return $spef_nets_read($spef)
    }
    set file [open $spef]
    set text [read $file]
    close $file

    set names [dict create]
    set start [string first "\n*NAME_MAP" $text]
    set end [string first "\n*D_NET" $text]
    if {$start >= 0 && $start < $end} {
        foreach {line index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} \
            [string range $text $start $end]] {
            dict set names $index $name
        }
    }

    set nets [dict create]
    set net ""
    set section ""
    set listed {}
    set resistors {}
    foreach line [split $text \n] {
        if {[string match {\*D_NET *} $line]} {
            set net [spef_name $names [lindex [split $line] 1]]
            set section ""
            set listed {}
            set resistors {}
        } elseif {[string trim $line] eq ""} {
            continue
        } elseif {$net ne "" && $line eq "*END"} {
            dict set nets $net [list $listed [spef_unjoined $listed $resistors]]
            set net ""
            set section ""
        } elseif {[string index $line 0] eq "*"} {
            set section [lindex [split $line] 0]
            if {$section eq "*I" || $section eq "*P"} {
                set section *CONN
                set fields [split $line]
                lappend listed [spef_node $names [lindex $fields 1]]
            }
        } elseif {$section eq "*RES"} {
            set fields [split [string trim $line]]
            if {[llength $fields] < 4} {
                error "[file tail $spef]: resistor line not read in net $net: $line"
            }
            lappend resistors [spef_node $names [lindex $fields 1]] [spef_node $names [lindex $fields 2]]
        }
    }
    if {$net ne ""} {
        error "[file tail $spef]: net $net has no *END"
    }
    set spef_nets_read($spef) $nets
    return $nets
}

# a node of a net: a port, an instance's pin as instance/pin, or the net's own node as net/number
proc spef_node {names token} {
    set colon [string last : $token]
    if {$colon > 0} {
        return "[spef_name $names [string range $token 0 [expr {$colon - 1}]]]/[string range $token [expr {$colon + 1}] end]"
    }
    return [spef_name $names $token]
}

# the listed nodes that resistors do not join to the group holding most listed nodes
proc spef_unjoined {listed resistors} {
    set group [dict create]
    set members [dict create]
    set next 0
    foreach {from to} $resistors {
        foreach node [list $from $to] {
            if {![dict exists $group $node]} {
                dict set group $node $next
                dict set members $next [list $node]
                incr next
            }
        }
        set a [dict get $group $from]
        set b [dict get $group $to]
        if {$a == $b} {
            continue
        }
        if {[llength [dict get $members $a]] < [llength [dict get $members $b]]} {
            lassign [list $b $a] a b
        }
        foreach node [dict get $members $b] {
            dict set group $node $a
        }
        dict set members $a [concat [dict get $members $a] [dict get $members $b]]
        dict unset members $b
    }

    # a node that no resistor reaches is a group of its own
    set count [dict create]
    foreach node [lsort -unique $listed] {
        if {[dict exists $group $node]} {
            set id [dict get $group $node]
        } else {
            set id "alone $node"
        }
        dict lappend count $id $node
    }
    if {[dict size $count] < 2} {
        return {}
    }
    set most ""
    foreach id [dict keys $count] {
        if {$most eq "" || [llength [dict get $count $id]] > [llength [dict get $count $most]]} {
            set most $id
        }
    }
    set unjoined {}
    foreach id [dict keys $count] {
        if {$id ne $most} {
            lappend unjoined {*}[dict get $count $id]
        }
    }
    return [lsort $unjoined]
}

proc spef_name {names token} {
    if {[dict exists $names $token]} {
        set token [dict get $names $token]
    }
    return [string map {\\ {}} $token]
}

# The annotation report judges a net whose parasitics come from several SPEFs only where the last
# SPEF read reached it. With the slices' output nets left out of the top's SPEF of the release
# layouts, it lists the outputs of the slice read last and none of the other three, and a top net
# that lists a slice's pin with no resistor to it passes it whatever the order. So every net of a
# level that joins two or more pins or ports there, and whose flat net has a driver and a load, must
# also be in that level's SPEF with exactly those pins and ports, and its resistors there must join
# each of them to the others. The scope is "" for the top, or a slice instance.
proc parasitics_coverage_faults {label spef scope} {
    if {[catch {spef_nets $spef} given]} {
        puts "FAULT $label: $given"
        puts "$label parasitics in [expr {$scope eq "" ? "top" : $scope}]: not read"
        return 1
    }
    if {$scope eq ""} {
        set nets [get_nets -quiet *]
        set where top
        set prefix ""
    } else {
        set nets [get_nets -quiet $scope/*]
        set where $scope
        set prefix $scope/
    }

    set wired 0
    set faults 0
    set absent 0
    set open 0
    foreach net $nets {
        set joins {}
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            lappend joins [get_full_name [$pins next]]
        }
        $pins finish
        set terms [$net term_iterator]
        while {[$terms has_next]} {
            lappend joins [get_full_name [[$terms next] pin]]
        }
        $terms finish
        if {$scope eq ""} {
            foreach port [get_ports -quiet -of_objects $net] {
                lappend joins [get_full_name $port]
            }
        }
        if {[llength $joins] < 2} {
            continue
        }

        set drivers 0
        set loads 0
        set flat [$net connected_pin_iterator]
        while {[$flat has_next]} {
            set pin [$flat next]
            if {[$pin is_driver]} {
                incr drivers
            }
            if {[$pin is_load]} {
                incr loads
            }
        }
        $flat finish
        if {$drivers == 0 || $loads == 0} {
            continue
        }
        incr wired

        set name [string map {\\ {}} [get_name $net]]
        set problem ""
        if {![dict exists $given $name]} {
            set problem "has a wire and no parasitics in [file tail $spef]"
            incr absent
        } else {
            lassign [dict get $given $name] listed unjoined
            set listed [lsort -unique $listed]
            set wanted {}
            foreach join $joins {
                set join [string map {\\ {}} $join]
                if {$prefix ne "" && [string first $prefix $join] == 0} {
                    set join [string range $join [string length $prefix] end]
                }
                lappend wanted $join
            }
            set wanted [lsort -unique $wanted]
            set missing {}
            foreach join $wanted {
                if {$join ni $listed} {
                    lappend missing $join
                }
            }
            set unknown {}
            foreach join $listed {
                if {$join ni $wanted} {
                    lappend unknown $join
                }
            }
            set wrong {}
            if {$missing ne ""} {
                lappend wrong "leave out [join $missing {, }]"
            }
            if {$unknown ne ""} {
                lappend wrong "name [join $unknown {, }], which it does not join"
            }
            if {$wrong ne ""} {
                set problem "has parasitics in [file tail $spef] that [join $wrong { and }]"
                incr absent
            } elseif {$unjoined ne ""} {
                set problem "has parasitics in [file tail $spef] whose resistors do not join\
                    [join $unjoined {, }] to the rest of the net"
                incr open
            }
        }
        if {$problem ne ""} {
            if {$faults < 20} {
                puts "FAULT $label: $where net [get_full_name $net] $problem"
            }
            incr faults
        }
    }
    if {$wired == 0} {
        puts "FAULT $label: no net with a wire found in $where"
        incr faults
    }
    puts "$label parasitics in $where: $wired nets with a wire, $absent without their parasitics,\
        $open with a pin or port that no resistor joins"
    return $faults
}
