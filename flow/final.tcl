# ======================================================================
# flow/final.tcl
# Fill, final database, stream list and static drop
# ======================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block     [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir
flow_propagate_clocks

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing
# to the wires beside them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------
detailed_route -check_only -output_drc $final_dir/drc.rpt
set drc_markers 0
if {[file size $final_dir/drc.rpt] > 0} {
    set report [open $final_dir/drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$drc_markers > 0} { error "$drc_markers rule violations in the filled layout, see $final_dir/drc.rpt" }

flow_check_macros
flow_check_supplies
flow_check_constraints
flow_write_database $final_dir

# ----------------------------------------------------------------------
# Stream list
# ----------------------------------------------------------------------
# The GDS merge reads the DEF with these LEFs, replaces every cell by its
# layout and leaves the macros that have no layout as empty cells.
set stream [open $final_dir/stream.txt w]
puts $stream "top   $design"
puts $stream "def   [file normalize $final_dir/$design.def]"
puts $stream "tech  $klayout_tech"
puts $stream "lef   [concat [list $tech_lef] $cell_lefs $macro_lefs]"
puts $stream "gds   $cell_gds"
puts $stream "empty [join [lmap master $macro_masters { string cat ^ $master \$ }] |]"
close $stream

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# Bumps stand on a checkerboard of bump_pitch, centred on the die, VDD on
# even squares and VSS on odd ones, so that each rail's bumps lie about
# 50 um apart. A bump feeds the M9 straps of its rail under its pad, at
# points feed_step apart along each strap.
set die        [$block getDieArea]
set die_width  [to_um [$die dx]]
set die_height [to_um [$die dy]]
set columns    [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows       [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x0         [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0         [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set m9 [[ord::get_db_tech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            dict lappend straps $net [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [to_um [$box yMin]] [to_um [$box yMax]]]
        }
    }
}

set feeds {VDD {} VSS {}}
set bumps {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$x0 + $column * $bump_pitch}]
        set bump_y [expr {$y0 + $row * $bump_pitch}]
        dict lappend bumps $net [list $bump_x $bump_y]
        foreach strap [dict get $straps $net] {
            lassign $strap x strap_y0 strap_y1
            if {abs($x - $bump_x) > $bump_pad / 2.0} continue
            for {set y [expr {$bump_y - $bump_pad / 2.0 + $feed_step / 2.0}]} {$y < $bump_y + $bump_pad / 2.0} {set y [expr {$y + $feed_step}]} {
                if {$y >= $strap_y0 && $y <= $strap_y1} { dict lappend feeds $net [list $x $y] }
            }
        }
    }
}

set sources [open $final_dir/power_sources.toml w]
foreach net {VDD VSS} {
    if {![llength [dict get $feeds $net]]} { error "no M9 strap of $net lies under a bump" }
    set points [lmap point [dict get $feeds $net] { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------
# An estimate from Liberty power at default activity, fed at the bumps.
# The sign-off figure comes from the workload.
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
set supply $slow_supply
set figures [dict create fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] FILLER*]]]
foreach net {VDD VSS} {
    set vsrc [open $final_dir/$net.vsrc w]
    foreach bump [dict get $bumps $net] {
        puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $bump_pad [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $vsrc
    analyze_power_grid -net $net -vsrc $final_dir/$net.vsrc -voltage_file $final_dir/$net.voltage.csv
    set worst 0.0
    set csv [open $final_dir/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $csv
    dict set figures ir_estimate_${net}_pct [format %.2f [expr {100.0 * $worst / $supply}]]
}

flow_write_figures $final_dir [dict merge $figures [dict create \
    wns_ps      [format %.1f [flow_worst_slack -max]] \
    drc_markers $drc_markers]]
