# ======================================================================
# scripts/own_floorplan.tcl
# Outline and starting utilization of the floorplan
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

set target_utilization 0.53
set utilization_band   0.01
set target_aspect      1.4
set aspect_band        0.01

proc result {name figure limit ok {detail ""}} {
    puts [join [list check $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}] $detail] "\t"]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(OWN_FLOORPLAN_DEF)
set block [ord::get_db_block]
set db    [ord::get_db]

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set die    [$block getDieArea]
set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
result outline_aspect [format "%.3f:1" $aspect] [format "%.1f:1 +/- %.2f" $target_aspect $aspect_band] \
    [expr {abs($aspect - $target_aspect) <= $aspect_band}] \
    [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# ----------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------
# Cells and macros over the core, taps left out. Flops count at the area
# of the scan twins that replace them right after this stage.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set name [$master getName]
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    set used [expr {$used + [area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
result start_utilization [format "%.1f%%" [expr {100 * $utilization}]] \
    [format "%.0f%% +/- %.0f" [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]] \
    [expr {abs($utilization - $target_utilization) <= $utilization_band + 1e-9}] \
    [format "%.1f of %.1f um2" $used $core_area]
