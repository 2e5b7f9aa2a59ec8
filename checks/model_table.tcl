set names {slow SS typical TT fast FF}
set rows {}
set corners {}
foreach path $argv {
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line corner view group direction check slack
        set row [list $group $direction $check]
        if {$row ni $rows} {
            lappend rows $row
        }
        if {$corner ni $corners} {
            lappend corners $corner
        }
        dict set slacks $row $corner $view $slack
    }
    close $file
}

# worst slack in ps at the ports of each interface, on the top's view and flat, and the view's
# error (view minus flat)
set columns {Interface Ports Check}
foreach corner $corners {
    set name [dict get $names $corner]
    lappend columns "$name view" "$name flat" "$name error"
}
set widths [lmap column $columns { expr {max([string length $column], 10)} }]
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc line {widths cells} {
    string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] " "]
}
puts $rule
puts [line $widths $columns]
puts $rule
foreach row $rows {
    set cells $row
    foreach corner $corners {
        set model [dict get $slacks $row $corner model]
        set flat [dict get $slacks $row $corner flat]
        lappend cells [format %+.1f $model] [format %+.1f $flat] [format %+.1f [expr {$model - $flat}]]
    }
    puts [line $widths $cells]
}
puts $rule
