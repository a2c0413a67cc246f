# ======================================================================
# flow/liberty.tcl
# Timing model of the block at one corner
# ======================================================================

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The model must not count the clock port's driving cell
# into its arcs either, so the constraints' set_driving_cell does nothing
# here.
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
set ::clock_tree_built 1
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] load.tcl]

set views_dir $build_dir/views
file mkdir $views_dir
flow_propagate_clocks

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

set corner_name [dict get {slow SS fast FF} $view_corner]
write_timing_model -scene func_$view_corner -library_name ${design}_$corner_name -cell_name $design \
    $views_dir/${design}_$corner_name.lib
