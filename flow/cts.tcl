# ======================================================================
# flow/cts.tcl
# Clock tree, port budgets behind the tree, setup and hold repair
# ======================================================================

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Clock wires are priced as M5, where the trunks are routed, not at the
# platform's mean of all layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------
# The constraints are read again once the tree stands, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
estimate_parasitics -placement
flow_check_macros
flow_check_supplies
flow_check_constraints

flow_write_checkpoint $build_dir/cts [dict create \
    wns_ps      [format %.1f [sta::worst_slack -max]] \
    tns_ps      [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]]]
