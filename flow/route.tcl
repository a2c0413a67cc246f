# ======================================================================
# flow/route.tcl
# Global and detailed routing with repair between them
# ======================================================================

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------
global_route -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/route/congestion.rpt

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 0
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
flow_check_macros
flow_check_supplies
flow_check_constraints

flow_write_checkpoint $build_dir/route [dict create \
    wns_ps      [format %.1f [sta::worst_slack -max]] \
    tns_ps      [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]]]
