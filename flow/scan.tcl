# ======================================================================
# flow/scan.tcl
# Swap of every flop for its muxed scan twin
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------
# The twin has two more pins, so it cannot take the flop's place in one
# step: a new instance takes its name, place, group and nets, and scan_en
# on its enable. The scan inputs stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} { set twin [string map [list $plain $scan] $name] }
    }
    if {$twin eq ""} continue

    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no scan twin $twin for $name" }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $master "scan_swap_$swapped"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}

set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} { error "[llength $plain_flops] flops have no scan twin, such as [lrange $plain_flops 0 4]" }
global_connect
puts "scan swap: $swapped flops"

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
flow_check_macros
flow_check_supplies 0

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
flow_write_checkpoint $build_dir/scan [dict create \
    scan_flops  $swapped \
    utilization [format %.3f [expr {$used / ([to_um [$core dx]] * [to_um [$core dy]])}]]]
