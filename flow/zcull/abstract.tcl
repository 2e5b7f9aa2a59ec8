read_db $::env(INPUT)

# the chip grid joins the top on its M9 straps, so those alone become the supply pins
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        puts "abstract: $name has no straps on [$pin_layer getName]"
        exit 1
    }
    set term [$block findBTerm $name]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach strap $straps {
        odb::dbBox_create $pin $pin_layer {*}$strap
    }
    $pin setPlacementStatus FIRM
}

# the abstract blocks every layer that holds metal, so the M9 straps and the cuts that land on them
# are dropped in this session only, and M9 stays open beside the pins
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set top [$via getTopLayer]
            } else {
                set top [$box getTechLayer]
            }
            if {$top eq $pin_layer} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
