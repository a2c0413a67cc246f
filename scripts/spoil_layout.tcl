# ======================================================================
# scripts/spoil_layout.tcl
# Layout copy that misses every own target
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SPOIL_DEF)
set block [ord::get_db_block]
set db    [ord::get_db]

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc driving_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {[set inst [driver $net]] ne "" && [is_repeater $inst]} { set net [[$inst findITerm A] getNet] }
    if {$inst eq "" || ![string match SDF* [[$inst getMaster] getName]]} { error "no flop drives $port" }
    return $inst
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The die grows a quarter wider and a row spans the new core.
set die [$block getDieArea]
set wider [expr {[$die xMin] + round(1.25 * [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
set row [lindex [$block getRows] 0]
set site [$row getSite]
lassign [$row getOrigin] x y
set sites [expr {($wider - 2 * $x) / [$site getWidth]}]
odb::dbRow_create $block spoil_row $site $x $y [$row getOrient] HORIZONTAL $sites [$site getWidth]

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && ![string match TAPCELL* $name]} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "spoil: $swapped cells to SLVT"

# ----------------------------------------------------------------------
# Layout faults
# ----------------------------------------------------------------------
# Only a layout with scan flops has them: the candidate file loses its
# clock gates, and two readout bits cross.
set has_scan 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set has_scan 1 } }
if {$has_scan} {
    set ungated 0
    foreach inst [$block getInsts] {
        if {![string match u_candidate_file.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        while {[set source [driver $net]] ne "" && [is_repeater $source]} { set net [[$source findITerm A] getNet] }
        if {$source eq "" || ![string match ICG* [[$source getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$source findITerm CLK] getNet]
        incr ungated
    }
    puts "spoil: $ungated candidate file flops ungated"

    set bit_0 [[driving_flop "rdo_out_data\[0\]"] findITerm D]
    set bit_1 [[driving_flop "rdo_out_data\[1\]"] findITerm D]
    set net_0 [$bit_0 getNet]
    set net_1 [$bit_1 getNet]
    $bit_0 disconnect
    $bit_1 disconnect
    $bit_0 connect $net_1
    $bit_1 connect $net_0
    puts "spoil: readout bits 0 and 1 crossed"
}

write_def $::env(SPOIL_OUT)

# ----------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------
# Copies of the SRAM Liberty whose every internal energy is ten times
# the kit's.
if {[info exists ::env(SPOIL_LIB_DIR)]} {
    file mkdir $::env(SPOIL_LIB_DIR)
    foreach lib $macro_libs {
        set channel [open $lib r]
        set lines [split [read $channel] "\n"]
        close $channel
        set energy 0
        set scaled {}
        foreach line $lines {
            if {[regexp {(rise|fall)_power} $line]} { set energy 1 }
            if {$energy && [regexp {^(\s*values\s*\(\s*")([^"]*)(".*)$} $line -> head numbers tail]} {
                set line "$head[join [lmap number [split $numbers ,] { expr {10.0 * [string trim $number]} }] {, }]$tail"
                set energy 0
            }
            lappend scaled $line
        }
        set channel [open [file join $::env(SPOIL_LIB_DIR) [file tail $lib]] w]
        puts -nonewline $channel [join $scaled "\n"]
        close $channel
    }
}
