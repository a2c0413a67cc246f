# ======================================================================
# flow/sram_checks.tcl
# Setup and hold at the SRAM inputs, one corner
# ======================================================================

# One corner a session, on the hand-off parasitics, in both modes.
set report_corner $::env(VIEW_CORNER)
set flow_corners [list $report_corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

flow_propagate_clocks
read_spef $::env(REPORT_SPEF)

# ----------------------------------------------------------------------
# SRAM input pins
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        lappend sram_pins $pin
    }
}
if {![llength $sram_pins]} { error "no SRAM input pin found" }

# ----------------------------------------------------------------------
# Worst check of each kind, with the check value that the timer applied
# ----------------------------------------------------------------------
set lines [list [format "%-6s %-6s %-5s %6s %9s %10s  %s" mode corner check pins slack_ps check_ps endpoint]]
foreach scene [flow_scenes] {
    lassign [split $scene _] mode corner
    foreach {check kind} {setup max hold min} {
        set paths [find_timing_paths -path_delay $kind -to $sram_pins -scenes $scene -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "no $check path to an SRAM input in $scene" }
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        with_output_to_variable report { report_checks -path_delay $kind -to [get_pins $endpoint] -scenes $scene -format full }
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+library $check time" $report -> value]
            || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
            error "no library $check time or slack in the report of $endpoint"
        }
        lappend lines [format "%-6s %-6s %-5s %6d %9.1f %10.1f  %s" $mode $corner $check \
            [llength $sram_pins] $slack [expr {abs($value)}] $endpoint]
    }
}

set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
