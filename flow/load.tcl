# ======================================================================
# flow/load.tcl
# Views, settings and the previous stage's checkpoint
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Stages up to placement time the slow corner alone. A stage that repairs
# hold names both corners in flow_corners before it loads.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists flow_corners]} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_verilog $::env(STAGE_INPUT_NETLIST)
    link_design $design
}
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }

# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' values.
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
