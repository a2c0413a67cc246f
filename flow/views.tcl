# ======================================================================
# flow/views.tcl
# Abstract, netlist, parasitics and constraints for hand-off
# ======================================================================

set flow_corners {slow}
set flow_hand_off 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set views_dir $build_dir/views
file mkdir $views_dir
flow_propagate_clocks

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer that the block uses, M1 to M9, is blocked over the whole die,
# so the chip routes nothing over the block and reaches only its pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
flow_view_header $views_dir/$design.lef flow/views.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
write_verilog -remove_cells $physical_cells $views_dir/$design.v

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Each mode as the layout reads it, with the port budgets' reference pins
# resolved.
foreach mode {func shift} {
    write_sdc -mode $mode $views_dir/${design}_$mode.sdc
}
