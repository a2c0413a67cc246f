# ======================================================================
# scripts/readback_lef.tcl
# Size, pins and obstructions of the block's abstract
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

read_lef $tech_lef
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} { error "the abstract has no macro $::env(DESIGN)" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {dbu} {
    global units
    return [format %.4f [expr {double($dbu) / $units}]]
}

proc box_line {box} {
    return [join [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}

# ----------------------------------------------------------------------
# One line an item
# ----------------------------------------------------------------------
puts [join [list size [um [$master getWidth]] [um [$master getHeight]] [$master getType]] "\t"]

foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_line $box]] "\t"]
        }
    }
}

foreach box [$master getObstructions] {
    puts [join [list obs [box_line $box]] "\t"]
}
