# ======================================================================
# flow/clock_report.tcl
# Clock tree figures of one stage at one corner
# ======================================================================

# One corner a session, so that each arrival is that corner's own.
set report_corner $::env(VIEW_CORNER)
set report_stage  $::env(REPORT_STAGE)
set flow_corners [list $report_corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
flow_propagate_clocks
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Register clock pins by branch
# ----------------------------------------------------------------------
# A register is gated when a register clock gate lies on its clock path.
# Latency is taken midway between the early and the late rising arrival.
set gated {}
foreach {gate sinks} [flow_register_gates] {
    foreach sink $sinks { dict set gated [$sink getName] 1 }
}

set branches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/CLK"]
    if {$pin eq ""} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set branch [expr {[dict exists $gated [$inst getName]] ? "gated" : "free"}]
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend branches "$clock $branch" [list $latency [get_property $pin slew_max_rise]]
    dict lappend branches "$clock all" [list $latency [get_property $pin slew_max_rise]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set lines {}
lappend lines [format "%-8s %-6s %6s %8s %8s %8s %7s %9s" clock branch sinks min_ps mean_ps max_ps skew_ps slew_ps]
foreach key [lsort [dict keys $branches]] {
    set latencies [lmap entry [dict get $branches $key] { lindex $entry 0 }]
    set slews     [lmap entry [dict get $branches $key] { lindex $entry 1 }]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %7.1f %9.1f" {*}$key [llength $latencies] \
        $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}

lassign [flow_gate_spread] gate_count gate_mean gate_max
lappend lines [format "clock gates %d, %.1f um from their registers on average, %.1f at most" $gate_count $gate_mean $gate_max]
lappend lines [format "gate enables: setup %s ps, hold %s ps" \
    [flow_group_slack gate_enable -max func_$report_corner] [flow_group_slack gate_enable -min func_$report_corner]]

set report [open $build_dir/$report_stage/clock_$report_corner.txt w]
foreach line $lines {
    puts $report $line
    puts $line
}
close $report
