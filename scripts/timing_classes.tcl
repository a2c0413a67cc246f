# ======================================================================
# scripts/timing_classes.tcl
# Setup slack by path class and unit at SS
# ======================================================================

# The stage's database is timed in functional mode at the slow corner,
# with the clocks ideal before the tree and propagated after it.
set report_stage $::env(REPORT_STAGE)
if {$report_stage ni {place global_place}} { set ::clock_tree_built 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set block [ord::get_db_block]
if {[info exists ::clock_tree_built]} { flow_propagate_clocks }
if {$report_stage in {route final}} {
    set_extraction_rules_file $rcx_rules
    extract_parasitics -for_timing -ext_model_file $rcx_rules
} else {
    estimate_parasitics -placement
}

set aim_ps    20.0
set window_ps [expr {$aim_ps + 94.6}]
set out_file  $::env(REPORT_FILE)

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------
# Each endpoint goes to the first class that matches its worst path.
proc port_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return [regsub {\[.*$} $name {}] }
    return ""
}

proc unit_of {name} {
    if {[string first . $name] < 0} { return top }
    return [regsub {\[.*$} [lindex [split $name .] 0] {}]
}

proc path_class {start_pin end_pin} {
    set start [get_full_name $start_pin]
    set end   [get_full_name $end_pin]
    set start_port [port_of $start_pin]
    set end_port   [port_of $end_pin]
    if {$start_port eq "trk_ready"}                 { return "trk_ready into the track output" }
    if {[string match hit_* $start_port]}           { return "hit stream into the intake" }
    if {[string match rdo_* $start_port]}           { return "readout bus inputs" }
    if {[string match s_axi_* $start_port]}         { return "AXI inputs" }
    if {$start_port ne ""}                          { return "other inputs" }
    if {[string match trk_* $end_port]}             { return "track record outputs" }
    if {$end_port ne ""}                            { return "other outputs" }
    if {[regexp {^u_kalman_lane\.u_mul_[^.]+\.(low|high)_q} $end]}   { return "lane multipliers, partial products" }
    if {[regexp {^u_kalman_lane\.u_mul_[^.]+\.(low|high)_q} $start]
        && [string match u_kalman_lane.* $end]}                      { return "lane, full-width sums after a multiplier" }
    if {[string match u_kalman_lane.* $end]}        { return "lane, gain, reciprocal and other stages" }
    if {[string match */ENA $end]}                  { return "clock gate enables" }
    return "[unit_of $end] registers"
}

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window_ps -sort_by_slack]
set classes [dict create]
set units   [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set class [path_class $start $end]
    set unit  [unit_of [get_full_name $end]]
    foreach {table key} [list classes $class units $unit] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key [dict create worst $slack tns 0.0 failing 0 under_aim 0 window 0 \
                start [get_full_name $start] end [get_full_name $end]]
        }
        set row [dict get [set $table] $key]
        dict incr row window
        if {$slack < 0}       { dict incr row failing; dict set row tns [expr {[dict get $row tns] + $slack}] }
        if {$slack < $aim_ps} { dict incr row under_aim }
        dict set $table $key $row
    }
}

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------
set cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} continue
    set unit [unit_of [$inst getName]]
    if {![dict exists $cells $unit]} { dict set cells $unit [dict create cells 0 slvt 0 area 0.0] }
    set row [dict get $cells $unit]
    dict incr row cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr row slvt }
    dict set row area [expr {[dict get $row area] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    dict set cells $unit $row
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set channel [open $out_file w]
puts $channel [format "stage %s, func at SS, WNS %.1f ps, TNS %.1f ps, %d endpoints within %.1f ps" $report_stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $paths] $window_ps]
puts $channel ""
puts $channel [format "%-44s %8s %9s %7s %8s %7s  %s" class worst_ps tns_ps failing under_20 window "worst endpoint (from)"]
foreach class [lsort [dict keys $classes]] {
    set row [dict get $classes $class]
    puts $channel [format "%-44s %8.1f %9.1f %7d %8d %7d  %s (%s)" $class [dict get $row worst] [dict get $row tns] \
        [dict get $row failing] [dict get $row under_aim] [dict get $row window] [dict get $row end] [dict get $row start]]
}
puts $channel ""
puts $channel [format "%-20s %8s %9s %7s %8s %7s %8s %6s %6s %9s" unit worst_ps tns_ps failing under_20 window cells slvt slvt_pct area_um2]
set totals [dict create cells 0 slvt 0 area 0.0]
foreach unit [lsort [dict keys $cells]] {
    set row [dict get $cells $unit]
    set timing [expr {[dict exists $units $unit] ? [dict get $units $unit] : [dict create worst "" tns 0.0 failing 0 under_aim 0 window 0]}]
    set worst [dict get $timing worst]
    puts $channel [format "%-20s %8s %9.1f %7d %8d %7d %8d %6d %6.1f %9.1f" $unit \
        [expr {$worst eq "" ? "--" : [format %.1f $worst]}] [dict get $timing tns] [dict get $timing failing] \
        [dict get $timing under_aim] [dict get $timing window] [dict get $row cells] [dict get $row slvt] \
        [expr {100.0 * [dict get $row slvt] / max(1, [dict get $row cells])}] [dict get $row area]]
    foreach key {cells slvt area} { dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}] }
}
puts $channel [format "%-20s %8s %9s %7s %8s %7s %8d %6d %6.1f %9.1f" total "" "" "" "" "" [dict get $totals cells] \
    [dict get $totals slvt] [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}] [dict get $totals area]]
close $channel
puts "timing classes: $out_file"
