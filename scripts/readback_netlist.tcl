# ======================================================================
# scripts/readback_netlist.tcl
# Port timing of the hand-off netlist with its parasitics
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
source $::env(READBACK_SETTINGS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [kit_cell_libs $corner] $macro_libs] { read_liberty $lib }
read_verilog $::env(READBACK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# ----------------------------------------------------------------------
# Worst slack of each interface
# ----------------------------------------------------------------------
set rows {}
set channel [open $::env(READBACK_PORTS)]
foreach line [split [read $channel] "\n"] {
    lassign [split $line "\t"] port direction row
    if {$direction in {in out}} { dict lappend rows $row [list $port $direction] }
}
close $channel

proc worst_path {ports direction delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst {none - -}
    foreach path [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

dict for {row members} $rows {
    set ports [lmap member $members { lindex $member 0 }]
    set direction [lindex $members 0 1]
    puts [join [concat row [list $row] [worst_path $ports $direction max] [worst_path $ports $direction min]] "\t"]
}

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------
# Port budgets count from the clock arrival at one register near the mean,
# late for max checks and early for min checks. The wrapper of the timing
# model puts the neighbours' registers there.
foreach {clock pin} $reference_pins {
    set register [get_pins $pin]
    set early [get_property $register arrival_min_rise]
    set late  [get_property $register arrival_max_rise]
    puts [join [list reference $clock $early $late] "\t"]
}

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------
# The constraints drive each clock pin from the chip's leaf cell. The
# arrival at the first cell behind the pin holds that cell's delay and the
# short wire to it.
foreach {clock period} $clock_periods {
    set port [get_ports $clock]
    set slews [list [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock]] {
        if {[get_property $pin direction] ne "input"} continue
        lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [join [concat clock_pin $clock $slews [lindex $arrivals 0] [lindex $arrivals end]] "\t"]
}
