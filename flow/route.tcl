# ======================================================================
# flow/route.tcl
# Readout bus tracks, global and detailed routing, antennas
# ======================================================================

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
flow_propagate_clocks
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# Readout bus
# ----------------------------------------------------------------------
# The bus nets are found by connectivity, from each stage 1 flop through
# any repeaters to its stage 2 flop.
proc readout_nets {net depth} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $depth == 0} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[readout_nets [$out getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set bus_nets {}
foreach inst [[$block findGroup readout_stage_1] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    lappend bus_nets {*}[readout_nets [[$inst findITerm QN] getNet] 8]
}
set bus_nets [lsort -unique $bus_nets]

# The span is the x range of the readout strips, over the whole core.
set core [$block getCoreArea]
set strip [lindex [[$block findRegion readout_stage_1] getBoundaries] 0]
set span [list [to_um [$strip xMin]] [to_um [$core yMin]] [to_um [$strip xMax]] [to_um [$core yMax]]]
lassign $span span_x0 span_y0 span_x1 span_y1

# M7 tracks in the span that no supply strap covers.
set m7 [[ord::get_db_tech] findLayer M7]
set blocked {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} { lappend blocked [$box xMin] [$box xMax] }
        }
    }
}
set half_pitch [expr {[$m7 getPitchX] / 2}]
set free_tracks 0
foreach track [[$block findTrackGrid $m7] getGridX] {
    if {$track < [$strip xMin] || $track > [$strip xMax]} continue
    set open 1
    foreach {b0 b1} $blocked {
        if {$track > $b0 - $half_pitch && $track < $b1 + $half_pitch} { set open 0; break }
    }
    incr free_tracks $open
}

# M7 capacity over the span is cut to what the bus needs with headroom, so
# that logic under the bus keeps to M2 to M6. The bus nets keep to M5 to M7
# and are routed first where the router can order nets.
set bus_bits 265
set m7_cut [expr {max(0.0, 1.0 - $bus_bits * $readout_m7_headroom / $free_tracks)}]
set_global_routing_region_adjustment $span -layer M7 -adjustment $m7_cut
if {[info commands hook_route_readout] ne ""} {
    hook_route_readout [lmap net $bus_nets { $net getName }] $readout_layers [expr {$span_y1 - $span_y0 + $readout_detour}]
}
puts [format "readout bus: %d nets, %d free M7 tracks over x %.1f to %.1f um, M7 cut by %.2f" \
    [llength $bus_nets] $free_tracks $span_x0 $span_x1 $m7_cut]

# ----------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------
# The global router stops on overflow, so detailed routing starts only on
# a route without it.
global_route -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
flow_repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/route/congestion.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit has no diode cell, so the repair bridges with metal.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only -ratio_margin $antenna_margin
    detailed_placement
    global_route -congestion_report_file $build_dir/route/congestion.rpt
}

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 0
set antenna_faults [check_antennas -report_file $build_dir/route/antenna.rpt]
if {$antenna_faults > 0} { error "$antenna_faults nets break the antenna rules after detailed routing" }

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
flow_check_macros
flow_check_supplies
flow_check_constraints
flow_write_database $build_dir/route

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

set drc_markers 0
if {[file size $build_dir/route/drc.rpt] > 0} {
    set report [open $build_dir/route/drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
flow_write_figures $build_dir/route [dict create \
    wns_ps      [format %.1f [flow_worst_slack -max]] \
    tns_ps      [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [flow_worst_slack -min]] \
    bus_nets    [llength $bus_nets] \
    m7_cut      [format %.2f $m7_cut] \
    drc_markers $drc_markers]
