# ======================================================================
# flow/place.tcl
# Design repair, legalization and setup repair
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Clock gates among their registers
# ----------------------------------------------------------------------
# Global placement left some gates up to 95 um from the middle of their
# registers. Each register clock gate moves to the median of its
# registers, so that the tree below it starts among them, and the enable
# paths are repaired from there.
lassign [flow_gate_spread] gate_count placed_mean placed_max
foreach {gate sinks} [flow_register_gates] {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [flow_centre $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $sinks] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------
estimate_parasitics -placement
flow_repair_design
detailed_placement
lassign [flow_gate_spread] gate_count gate_mean gate_max
puts [format "clock gates: %d, %.1f um from their registers on average (%.1f at most), %.1f (%.1f) as placed" \
    $gate_count $gate_mean $gate_max $placed_mean $placed_max]

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------
# Hold waits for the clock tree: before it every clock is ideal.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
estimate_parasitics -placement
flow_check_macros
flow_check_supplies
flow_check_constraints

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

flow_write_checkpoint $build_dir/place [dict create \
    wns_ps     [format %.1f [sta::worst_slack -max]] \
    tns_ps     [format %.1f [sta::total_negative_slack -max]] \
    slvt_pct   [format %.1f [expr {100.0 * $slvt / $cells}]] \
    gates      $gate_count \
    gate_to_registers_um [format %.1f $gate_mean]]
