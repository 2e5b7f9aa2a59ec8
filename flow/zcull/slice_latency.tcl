source $::env(SETTINGS)

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(RC_RULES) -for_timing
source $::env(FLOW)/zcull/clock.tcl

# the slice's clock latency from its clock pin to every register, with an ideal edge at the pin; the top
# adds what its own slew at the pin costs, from the slice's views
set file [open $::env(OUTPUT) w]
set block [ord::get_db_block]
foreach corner $corners {
    set early ""
    set late ""
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        lassign [clock_arrival [get_full_name $pin] $corner] pin_early pin_late
        set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
        set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
        set total [expr {$total + ($pin_early + $pin_late) / 2}]
        incr count
    }
    set line [format "%s %.2f %.2f %.2f %d" $corner $early [expr {$total / $count}] $late $count]
    puts "slice latency $line"
    puts $file $line
}
close $file
