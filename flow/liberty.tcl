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

read_spef $views_dir/$design.spef

set corner_name [dict get {slow SS fast FF} $view_corner]
set model $views_dir/${design}_$corner_name.lib
write_timing_model -scene func_$view_corner -library_name ${design}_$corner_name -cell_name $design $model

# ----------------------------------------------------------------------
# Operating conditions
# ----------------------------------------------------------------------
# The model is written with the tool's default conditions (0.70 V, 25 C)
# whatever the corner. A chip's timer reads them, so they are taken from
# the corner's own flop library.
set kit_lib [lsearch -inline -glob [set ${view_corner}_libs] *SEQ_RVT*]
set handle [open $kit_lib r]
set kit_text [read $handle 20000]
close $handle
foreach key {nom_process nom_temperature nom_voltage} {
    regexp "$key : (\[0-9.\]+);" $kit_text -> conditions($key)
}
regexp {operating_conditions \(([^)]+)\) \{[^\}]*\}} $kit_text conditions_group conditions_name

set handle [open $model r]
set text [read $handle]
close $handle
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regsub "$key : \[0-9.\]+;" $text "$key : $conditions($key);" text]} {
        error "the model has no $key"
    }
}
if {![regsub {voltage_map\("VDD", [0-9.]+\);} $text "voltage_map(\"VDD\", $conditions(nom_voltage));" text]} {
    error "the model has no VDD voltage map"
}
regsub {(voltage_map\("VSS", [0-9.]+\);\n)} $text "\\1  $conditions_group\n  default_operating_conditions : $conditions_name;\n" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

flow_view_header $model flow/liberty.tcl
