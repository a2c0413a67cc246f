# ======================================================================
# scripts/scan_chains.tcl
# Chain order of a layout, and its netlist
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
source $root/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------
# From each scan_in port, the next stop is the one scan input or scan_out
# port behind buffers and inverters. Each flop inverts, since only QN
# exists, and so does each inverter on the way.
proc next_stop {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName] 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend stops [list flop $inst 0]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set inverts [regexp {^(INV|CKINV)} $master]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach stop [next_stop [$out getNet]] {
                    lassign $stop kind object parity
                    lappend stops [list $kind $object [expr {$parity ^ $inverts}]]
                }
            }
        }
    }
    return $stops
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }

set table [open $::env(SCAN_TABLE) w]
set traced 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set parity 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set stops [next_stop $net]
        if {[llength $stops] != 1} {
            set end "stops after $length flops at [$net getName] with [llength $stops] loads"
            break
        }
        lassign [lindex $stops 0] kind object inverts
        set parity [expr {$parity ^ $inverts}]
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { error "chain $chain does not reach scan_out\[$chain\]: $end" }
    puts $table "$chain $length $parity"
    puts "chain $chain: $length flops, [expr {$parity ? "inverting" : "not inverting"}]"
    incr traced $length
}
close $table

if {$traced != $scan_flops} { error "the chains hold $traced of $scan_flops scan flops" }
