# ======================================================================
# flow/place.tcl
# Design repair, legalization and setup repair
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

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
    slvt_pct   [format %.1f [expr {100.0 * $slvt / $cells}]]]
