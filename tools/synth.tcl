# ======================================================================
# tools/synth.tcl
# Synthesis of the engine to ASAP7 cells
# ======================================================================

source flow/kit.tcl

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)
set netlist  $out_dir/$top.v

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# A cell library goes first, since the first file sets the time unit (ps).
foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_libs
read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs]
set_dont_use $synth_dont_use_cells
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------
# Every register of the RTL keeps its own flop, also where it is constant
# or equal to another from reset on, so that register-level checks find it.
set_register_policy keep
set_keep_registers

# Units stay apart only in name: logic is optimised across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST) r]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file

set rtl_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDE_DIRS) { lappend rtl_options -include $dir }
read_rtl {*}$rtl_options {*}$sources

foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The inner stages guide eqcheck from the RTL to this netlist; they leave
# the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat -paths $netlist
report_results         > $out_dir/results.txt
report_estimate        > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# ----------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------
# The unit is the first level of an instance's path; cells of the top
# itself count as "top".
set cell_area {}
set usage_file [open $out_dir/cell_usage.txt r]
foreach line [split [read $usage_file] "\n"] {
    if {[regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> count area master]} {
        dict set cell_area $master [expr {$area / $count}]
    }
}
close $usage_file

set masters {}
set pins {}
set instance ""
set netlist_file [open $netlist r]
while {[gets $netlist_file line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name] && [dict exists $cell_area $master]} {
        set instance $name
        dict set masters $instance $master
    } elseif {$instance ne "" && [regexp {^\s+\.(\w+)\((.*?)\),?$} $line -> pin net]} {
        dict set pins $instance $pin [string trim $net]
    } elseif {[regexp {^\s+\);} $line]} {
        set instance ""
    }
}
close $netlist_file

set gated_clocks {}
dict for {name master} $masters {
    if {[string match ICG* $master]} { dict set gated_clocks [dict get $pins $name GCLK] 1 }
}

set units {}
set totals {cells 0 area 0.0 flops 0 gated 0 slvt 0 gates 0}
set macros {}
dict for {name master} $masters {
    if {[string match fake* $master]} {
        lappend macros "$name $master"
        continue
    }
    set unit [expr {[string first . $name] > 0 ? [regsub {\[.*$} [lindex [split $name .] 0] {}] : "top"}]
    foreach key {cells area flops gated slvt gates} {
        if {![dict exists $units $unit $key]} { dict set units $unit $key 0 }
    }
    set counts [dict create cells 1 area [dict get $cell_area $master] flops 0 gated 0 slvt 0 gates 0]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict set counts flops 1
        if {[dict exists $gated_clocks [dict get $pins $name CLK]]} { dict set counts gated 1 }
    }
    if {[string match ICG* $master]} { dict set counts gates 1 }
    if {[string match *_ASAP7_75t_SL $master]} { dict set counts slvt 1 }
    dict for {key value} $counts {
        dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
}

set report [open $out_dir/cells_by_unit.txt w]
set rule [string repeat - 78]
puts $report [format "%-24s %8s %10s %7s %7s %6s %6s" unit cells area_um2 flops gated gates slvt]
puts $report $rule
foreach unit [lsort [dict keys $units]] {
    set row [dict get $units $unit]
    puts $report [format "%-24s %8d %10.1f %7d %7d %6d %6d" $unit \
        [dict get $row cells] [dict get $row area] [dict get $row flops] \
        [dict get $row gated] [dict get $row gates] [dict get $row slvt]]
}
puts $report $rule
puts $report [format "%-24s %8d %10.1f %7d %7d %6d %6d" total \
    [dict get $totals cells] [dict get $totals area] [dict get $totals flops] \
    [dict get $totals gated] [dict get $totals gates] [dict get $totals slvt]]
puts $report ""
foreach macro [lsort $macros] { puts $report [format "macro %-40s %s" {*}$macro] }
puts $report [format "SLVT share %.1f%% of cells, cap %.0f%%" \
    [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}] [expr {100 * $vt_slvt_cap}]]
close $report
