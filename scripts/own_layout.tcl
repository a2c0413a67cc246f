# ======================================================================
# scripts/own_layout.tcl
# Vt mix, gating and readout depth
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

set slvt_limit         0.28
set gating_limit       0.90
set readout_bits       265
set arrival_share      0.05
set arrival_least_ps   30.0

proc result {name figure limit ok {detail ""}} {
    puts [join [list check $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}] $detail] "\t"]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(OWN_LAYOUT_DEF)
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result slvt_share [format "%.1f%%" [expr {100 * $share}]] [format "<= %.0f%%" [expr {100 * $slvt_limit}]] \
    [expr {$cells > 0 && $share <= $slvt_limit}] "$slvt of $cells cells"

# ----------------------------------------------------------------------
# Candidate file clock gating
# ----------------------------------------------------------------------
# A flop is gated when its clock pin reaches a clock gate's output through
# the tree's buffers and inverters alone.
proc behind_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        if {![is_repeater $driver]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    if {![string match u_candidate_file.* [$inst getName]] || ![is_flop $inst]} continue
    incr flops
    incr gated [behind_gate [[$inst findITerm CLK] getNet]]
}
set share [expr {$flops ? double($gated) / $flops : 0.0}]
result candidate_file_gating [format "%.1f%%" [expr {100 * $share}]] [format ">= %.0f%%" [expr {100 * $gating_limit}]] \
    [expr {$flops > 0 && $share >= $gating_limit}] "$gated of $flops flops behind a clock gate"

# Gated share of every unit's flops, for the record
set unit_flops [dict create]
set unit_gated [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} { set unit top }
    dict incr unit_flops $unit
    dict incr unit_gated $unit [behind_gate [[$inst findITerm CLK] getNet]]
}
foreach unit [lsort [dict keys $unit_flops]] {
    set flops [dict get $unit_flops $unit]
    set gated [dict get $unit_gated $unit]
    puts [format "gating\t%s\t%d\t%d\t%.1f%%" $unit $gated $flops [expr {100.0 * $gated / $flops}]]
}

# ----------------------------------------------------------------------
# Readout bus depth
# ----------------------------------------------------------------------
# Each bit runs from its north pin to one stage 1 flop, to one stage 2
# flop, to its south pin, with only buffers and inverters between. Scan
# inputs and scan_out ports on the way belong to the chains, not to the
# bus. Both flops invert, so the repeaters between must leave the bit
# upright.
proc loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin eq "SI"} continue
        if {[is_repeater $inst]} {
            set inverts [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [loads [$out getNet]] {
                    lassign $load kind object parity
                    lappend found [list $kind $object [expr {$parity ^ $inverts}]]
                }
            }
        } elseif {[is_flop $inst] && $pin eq "D"} {
            lappend found [list flop $inst 0]
        } else {
            lappend found [list logic "[$inst getName]/$pin" 0]
        }
    }
    return $found
}

proc names {found} {
    return [join [lmap load [lrange $found 0 2] {
        lassign $load kind object
        expr {$kind eq "flop" ? [$object getName] : $object}
    }] ", "]
}

proc readout_fault {bit_in bit_out} {
    set port [[ord::get_db_block] findBTerm $bit_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { return "$bit_in has no net" }
    set net [$port getNet]
    set parity 0
    foreach stage {1 2} {
        set found [loads $net]
        if {[llength $found] != 1 || [lindex $found 0 0] ne "flop"} { return "stage $stage of $bit_in meets [names $found]" }
        lassign [lindex $found 0] kind flop inverts
        if {![string match u_readout_pipe.* [$flop getName]]} { return "stage $stage of $bit_in is [$flop getName]" }
        set parity [expr {$parity ^ $inverts ^ 1}]
        set net [[$flop findITerm QN] getNet]
    }
    set found [loads $net]
    if {[llength $found] != 1 || [lindex $found 0 0] ne "port"} { return "stage 2 of $bit_in drives [names $found]" }
    lassign [lindex $found 0] kind name inverts
    if {$name ne $bit_out} { return "$bit_in leaves on $name" }
    if {$parity ^ $inverts} { return "$bit_in leaves inverted" }
    return ""
}

set bits {}
for {set i 0} {$i < 256} {incr i} { lappend bits "rdo_in_data\[$i\]" "rdo_out_data\[$i\]" }
for {set i 0} {$i < 8} {incr i} { lappend bits "rdo_in_tag\[$i\]" "rdo_out_tag\[$i\]" }
lappend bits rdo_in_valid rdo_out_valid
set faults {}
foreach {bit_in bit_out} $bits {
    set fault [readout_fault $bit_in $bit_out]
    if {$fault ne ""} { lappend faults $fault }
}
set straight [expr {[llength $bits] / 2 - [llength $faults]}]
result readout_depth "$straight bits" "$readout_bits bits, 1 flop a stage" \
    [expr {$straight == $readout_bits && [llength $bits] / 2 == $readout_bits}] \
    [expr {[llength $faults] ? "[llength $faults] faults, such as [lindex $faults 0]" : "no logic, two flops each"}]
