# ======================================================================
# flow/load.tcl
# Views, settings and the previous stage's checkpoint
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# The layout tool's own commands, where the tool layer gives them.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Stages up to placement time the functional mode at the slow corner. A
# stage that repairs hold names both corners in flow_corners before it
# loads, and is then timed in both modes at each corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists flow_corners]} {
    foreach corner $flow_corners {
        foreach lib [set ${corner}_libs] { read_liberty $lib }
    }
    foreach lib $macro_libs { read_liberty $lib }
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

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Each mode gets a scene at each corner, named MODE_CORNER. A stage that
# builds the clock tree reads the constraints again behind it.
proc flow_read_constraints {} {
    global flow_corners
    if {![info exists flow_corners]} {
        foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
        return
    }
    foreach sdc $::env(FLOW_SDC)  { read_sdc -mode func $sdc }
    foreach sdc $::env(SHIFT_SDC) { read_sdc -mode shift $sdc }
    if {[llength [sta::scenes]] > 1} return
    foreach mode {func shift} {
        foreach corner $flow_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [set ::${corner}_libs] $::macro_libs]
        }
    }
    set_mode func
}

proc flow_propagate_clocks {} {
    global flow_corners
    if {![info exists flow_corners]} {
        set_propagated_clock [all_clocks]
        return
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

proc flow_scenes {} {
    return [lmap scene [sta::scenes] { $scene name }]
}

# Worst setup or hold slack over every scene.
proc flow_worst_slack {side} {
    set worst 1e30
    foreach scene [flow_scenes] {
        set worst [expr {min($worst, [sta::worst_slack $side -scene $scene])}]
    }
    return $worst
}

flow_read_constraints

# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' values.
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
