# ======================================================================
# scripts/readback_liberty.tcl
# Port timing of a chip holding only the block
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
source $::env(READBACK_SETTINGS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# The kit's buffers stand in for the neighbours' port drivers and the
# chip's clock tree leaves.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(READBACK_LEF)
foreach lib [lsearch -all -inline [kit_cell_libs $corner] *_INVBUF_RVT_*] { read_liberty $lib }
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_WRAPPER)
link_design chip

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
foreach {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]
set_propagated_clock [all_clocks]
foreach port $held_low { set_case_analysis 0 [get_ports $port] }

# The model's clock-to-output arcs are nominal, while its setup and hold
# arcs hold the block's derate already. The chip therefore derates delays
# alone, its own and the block's, as the block's sign-off did.
set_timing_derate -early $derate_early -cell_delay -net_delay
set_timing_derate -late  $derate_late  -cell_delay -net_delay

# ----------------------------------------------------------------------
# Drivers, loads and budgets
# ----------------------------------------------------------------------
# Budgets count from the block's reference register, late for max checks
# and early for min checks, so the neighbours' registers sit there.
set ports {}
set channel [open $::env(READBACK_PORTS)]
foreach line [split [read $channel] "\n"] {
    lassign [split $line "\t"] port direction row clock low high driver load
    if {$port eq ""} continue
    if {$driver ne ""} { set_driving_cell -lib_cell $driver -pin Y [get_ports $port] }
    if {$load ne ""} { set_load $load [get_ports $port] }
    if {$direction ni {in out}} continue
    lassign [dict get $reference $clock] early late
    if {$direction eq "in"} {
        set_input_delay  -clock $clock -max [expr {$high + $late}]  [get_ports $port]
        set_input_delay  -clock $clock -min [expr {$low + $early}]  [get_ports $port]
    } else {
        set_output_delay -clock $clock -max [expr {$high - $late}]  [get_ports $port]
        set_output_delay -clock $clock -min [expr {$low - $early}]  [get_ports $port]
    }
    lappend ports $port $direction
}
close $channel

# ----------------------------------------------------------------------
# Clock insertion of the model
# ----------------------------------------------------------------------
with_output_to_variable text { report_clock_latency -include_internal_latency -digits 3 }
set clock ""
set edge ""
foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) ->} $line -> edge]} continue
    if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> early late]} {
        puts [join [list insertion $clock $early $late] "\t"]
    }
}

# ----------------------------------------------------------------------
# Worst arc of each port
# ----------------------------------------------------------------------
# A port whose arcs are missing has no constrained path and reads none.
proc worst_slack {port direction delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

foreach {port direction} $ports {
    puts [join [list port $port [worst_slack $port $direction max] [worst_slack $port $direction min]] "\t"]
}
