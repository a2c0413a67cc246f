# ======================================================================
# scripts/own_power.tcl
# Instance power for the drop estimate
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Cells at the typical corner. OWN_MACRO_LIBS may name other SRAM views,
# which is how the drop check is seen to fail.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set sram_libs [expr {[info exists ::env(OWN_MACRO_LIBS)] ? $::env(OWN_MACRO_LIBS) : $macro_libs}]
foreach lib [concat [kit_cell_libs TT] $sram_libs] { read_liberty $lib }
read_def $::env(OWN_LAYOUT_DEF)
set block [ord::get_db_block]
set work  $::env(OWN_WORK)
file mkdir $work

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, as in the flow.
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) { read_sdc $root/$sdc }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------
# The grid is solved in a session without Liberty, which takes the
# resistance per square and per cut from here.
set channel [open $work/resistance.tcl w]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT} || [$layer getResistance] == 0} continue
    puts $channel "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
}
close $channel

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------
# Reports name instances without the layout's escapes, or with some of them.
set layout_name [dict create]
set logic {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [string match DECAP* [$master getName]]} continue
    dict set layout_name [string map {\\ {}} [$inst getName]] [$inst getName]
    if {[$master isBlock]} {
        lappend macros [sta::find_instance [$inst getName]]
    } else {
        lappend logic [sta::find_instance [$inst getName]]
    }
}
if {![llength $macros]} { error "the layout has no SRAM macros" }

proc power_of {instances file} {
    report_power -instances $instances -digits 9 > $file
    set channel [open $file r]
    set found [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total]} {
            dict set found [string map {\\ {}} $name] $total
        }
    }
    close $channel
    return $found
}

# ----------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------
# Every SRAM clock pin toggles at the full rate of the functional clock,
# as if its gate were always open, so each macro draws its Liberty power
# in full.
set_power_activity -pins [get_pins -of_objects $macros -filter "is_clock"] -activity 2 -duty 0.5
set macro_watts [power_of $macros $work/sram_power.txt]
if {[dict size $macro_watts] != [llength $macros]} { error "no Liberty power for every SRAM: $macro_watts" }

# ----------------------------------------------------------------------
# Cell power
# ----------------------------------------------------------------------
# With a table from a sign-off power run on this layout, every cell draws
# the power found there, from the bench's workload. Otherwise the timer's
# vectorless activity stands in.
set cell_watts [dict create]
if {[info exists ::env(OWN_CELL_POWER)] && $::env(OWN_CELL_POWER) ne ""} {
    set channel [open $::env(OWN_CELL_POWER) r]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] name cell internal switching leakage total
        if {[dict exists $layout_name $name] && ![dict exists $macro_watts $name]} { dict set cell_watts $name $total }
    }
    close $channel
    set cell_source "workload power of [dict size $cell_watts] cells from sign-off"
} else {
    set cell_watts [power_of $logic $work/cell_power.txt]
    set cell_source "vectorless activity"
}
if {[dict size $cell_watts] != [llength $logic]} {
    error "power for [dict size $cell_watts] of [llength $logic] cells"
}

set channel [open $work/instance_power.tsv w]
dict for {name watts} [dict merge $cell_watts $macro_watts] { puts $channel "[dict get $layout_name $name]\t$watts" }
close $channel
set clock_mhz [expr {1e6 / [get_property [get_clocks clk] period]}]
set summary [format "SRAMs %.1f mW from Liberty at %.0f MHz, cells %.1f mW by %s" \
    [expr {1e3 * [tcl::mathop::+ {*}[dict values $macro_watts]]}] $clock_mhz \
    [expr {1e3 * [tcl::mathop::+ {*}[dict values $cell_watts]]}] $cell_source]
set channel [open $work/power_source.txt w]
puts $channel $summary
close $channel
puts "power: $summary"
