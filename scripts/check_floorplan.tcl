# ======================================================================
# scripts/check_floorplan.tcl
# Placed layout and flow settings against the floorplan targets
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
source $root/flow/settings.tcl

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
set target_die               {174.528 124.740}
set target_utilization_value 0.53
set utilization_tolerance    0.01
set utilization_aim          0.535
set target_aspect            1.4
set aspect_tolerance         0.01
set top_signal_layer         M7
set top_supply_layer         M9
set slvt_limit               0.28
set channel_range            {14.0 16.0}
set edge_tolerance           0.05
set chain_target             8
set axi_chain_target         7

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "pass $name"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return 99 }
    return $number
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------
verdict settings:utilization [expr {abs($target_utilization - $target_utilization_value) < 1e-6}] \
    "the floorplan aims at $target_utilization"
verdict settings:die [expr {[llength $die_size] == 2 && abs([lindex $die_size 0] - [lindex $target_die 0]) < 1e-6
                            && abs([lindex $die_size 1] - [lindex $target_die 1]) < 1e-6}] \
    "the floorplan sets a die of $die_size um"
verdict settings:aspect [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "the floorplan aims at $aspect_ratio"
lassign $signal_layers low_layer high_layer
verdict settings:signal_layers \
    [expr {[layer_number $low_layer] >= 1 && [layer_number $high_layer] <= [layer_number $top_signal_layer]}] \
    "signals may use $low_layer to $high_layer"
lassign $clock_layers low_layer high_layer
verdict settings:clock_layers [expr {[layer_number $high_layer] <= [layer_number $top_signal_layer]}] \
    "clocks may use $low_layer to $high_layer"
set strap_layers [lmap {layer width spacing pitch offset} [concat $grid_straps $macro_straps] { set layer }]
set top_strap [tcl::mathfunc::max {*}[lmap layer $strap_layers { layer_number $layer }]]
verdict settings:grid_layers [expr {$top_strap == [layer_number $top_supply_layer] && $grid_pin_layer eq $top_supply_layer}] \
    "straps on $strap_layers, supply pins on $grid_pin_layer"

# ----------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {dbu} {
    global units
    return [expr {double($dbu) / $units}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
verdict outline [expr {abs($die_width / $die_height - $target_aspect) <= $aspect_tolerance
                       && abs($die_width - [lindex $target_die 0]) < 1e-6 && abs($die_height - [lindex $target_die 1]) < 1e-6}] \
    [format "%.3f x %.3f um is %.3f:1, against %.3f x %.3f um" $die_width $die_height [expr {$die_width / $die_height}] {*}$target_die]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# The starting figure counts the cells after the scan swap and the macros,
# taps left out, over the core; the floorplan is the same in both files.
proc used_area {components} {
    global db
    set area 0.0
    foreach {name master_name} $components {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no view of $master_name" }
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc def_section {file section} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set start [string first "\n$section " $text]
    set end   [string first "\nEND $section" $text $start]
    if {$start < 0 || $end < 0} { error "$file has no $section section" }
    return [string range $text $start $end]
}

set start_components {}
foreach line [split [def_section $::env(CHECK_START_DEF) COMPONENTS] "\n"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { lappend start_components $name $master }
}
set start_utilization [expr {[used_area $start_components] / $core_area}]
verdict utilization [expr {abs($start_utilization - $target_utilization_value) <= $utilization_tolerance}] \
    [format "%.3f after the scan swap" $start_utilization]
puts [format "figure start_utilization %.4f (aim at most %.3f: %s)" $start_utilization $utilization_aim \
    [expr {$start_utilization <= $utilization_aim ? "met" : "missed"}]]

set placed_components {}
foreach inst [$block getInsts] { lappend placed_components [$inst getName] [[$inst getMaster] getName] }
puts [format "figure placed_utilization %.3f" [expr {[used_area $placed_components] / $core_area}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b} {
    global edge_tolerance
    return [expr {abs($a - $b) <= $edge_tolerance}]
}

lassign [macros_of fakeram7_256x32]   buffer_a buffer_b
lassign [macros_of fakeram_256x64]    radius_table
lassign [macros_of fakeregfile_64x64] bank_0 bank_1
set macro_roles [list "hit buffer A" $buffer_a "hit buffer B" $buffer_b "radius table" $radius_table \
                      "Hough bank 0" $bank_0 "Hough bank 1" $bank_1]
set all_found 1
foreach {role inst} $macro_roles { if {$inst eq ""} { set all_found 0 } }
verdict macros:found $all_found "not every macro of the plan is in the layout"
if {!$all_found} {
    puts "floorplan check: $failures failures"
    exit 1
}

foreach {role inst} $macro_roles {
    verdict "macros:fixed $role" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getName] is [$inst getPlacementStatus]"
}

lassign [box_of $buffer_a] ax0 ay0 ax1 ay1
lassign [box_of $buffer_b] bx0 by0 bx1 by1
verdict "macros:hit buffer A" [expr {[$buffer_a getOrient] eq "R0" && [near $ax1 $core_x1] && [near $ay1 $core_y1]}] \
    "[$buffer_a getOrient] at ($ax0, $ay0), not R0 in the north-east corner"
verdict "macros:hit buffer B" [expr {[$buffer_b getOrient] eq "R0" && [near $bx1 $core_x1] && [near $by0 $core_y0]}] \
    "[$buffer_b getOrient] at ($bx0, $by0), not R0 in the south-east corner"

lassign [box_of $radius_table] rx0 ry0 rx1 ry1
set channel [expr {$ax0 - $rx1}]
lassign $channel_range channel_low channel_high
verdict "macros:radius table" [expr {[$radius_table getOrient] eq "MY" && [near $ry1 $core_y1]
    && $channel >= $channel_low && $channel <= $channel_high}] \
    [format "%s at (%.3f, %.3f), channel to buffer A %.2f um" [$radius_table getOrient] $rx0 $ry0 $channel]

lassign [box_of $bank_0] b0x0 b0y0 b0x1 b0y1
lassign [box_of $bank_1] b1x0 b1y0 b1x1 b1y1
verdict "macros:Hough banks" [expr {[$bank_0 getOrient] eq "MY" && [$bank_1 getOrient] eq "MY"
    && [near $b0x0 $core_x0] && [near $b1x0 $core_x0] && [near $b0y0 $core_y0]
    && $b1y0 >= $b0y1 && $b1y0 - $b0y1 <= 2.0 && $b1y1 <= 0.55 * $die_height}] \
    [format "%s %s at (%.3f, %.3f) and (%.3f, %.3f), not stacked in the south-west" \
        [$bank_0 getOrient] [$bank_1 getOrient] $b0x0 $b0y0 $b1x0 $b1y0]

# ----------------------------------------------------------------------
# Halos and hold buffer bands
# ----------------------------------------------------------------------
# No row lies within a macro's halo, and no cell once the placement is
# legal; a soft blockage lies beside each macro's pin side.
set cells_legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
set intruders {}
foreach {role inst} $macro_roles {
    lassign [box_of $inst] x0 y0 x1 y1
    set kx0 [expr {$x0 - $macro_halo + $edge_tolerance}]
    set ky0 [expr {$y0 - $macro_halo + $edge_tolerance}]
    set kx1 [expr {$x1 + $macro_halo - $edge_tolerance}]
    set ky1 [expr {$y1 + $macro_halo - $edge_tolerance}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] < $kx1 && [um [$box xMax]] > $kx0 && [um [$box yMin]] < $ky1 && [um [$box yMax]] > $ky0} {
            lappend intruders "row [$row getName] in the halo of the $role"
        }
    }
    foreach other [expr {$cells_legal ? [$block getInsts] : {}}] {
        if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "UNPLACED"} continue
        set box [$other getBBox]
        if {[um [$box xMin]] < $kx1 && [um [$box xMax]] > $kx0 && [um [$box yMin]] < $ky1 && [um [$box yMax]] > $ky0} {
            lappend intruders "[$other getName] in the halo of the $role"
        }
    }

    set pin_x [expr {[$inst getOrient] eq "R0" ? $x0 - $macro_halo : $x1 + $macro_halo}]
    set band 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {([near [um [$box xMax]] $pin_x] || [near [um [$box xMin]] $pin_x])
            && [um [$box yMin]] <= $y0 && [um [$box yMax]] >= $y1} { set band 1 }
    }
    verdict "hold band:$role" $band "no soft blockage on the pin side of [$inst getName]"
}
verdict halos [expr {![llength $intruders]}] "[llength $intruders] intruders, such as [lrange $intruders 0 2]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {x y} {
    global die_width die_height
    if {$x < 0.5} { return west }
    if {$x > $die_width - 0.5} { return east }
    if {$y < 0.5} { return south }
    if {$y > $die_height - 0.5} { return north }
    return inside
}

proc bits {name count} {
    set found {}
    for {set i 0} {$i < $count} {incr i} { lappend found "$name\[$i\]" }
    return $found
}

set misplaced {}
set readout_low  [expr {[lindex $readout_span 0] * $die_width / $plan_width}]
set readout_high [expr {[lindex $readout_span 1] * $die_width / $plan_width}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $name]
    if {![llength $place]} {
        lappend misplaced "$name has no pin"
        continue
    }
    lassign $place x y layer
    set edge [edge_of $x $y]
    if {[layer_number $layer] > [layer_number $top_signal_layer]} { lappend misplaced "$name on $layer" }
    switch -glob $name {
        hit_*     { set ok [expr {$edge eq "north" && $x >= $rx1 && $x <= $ax0}] }
        rdo_in_*  { set ok [expr {$edge eq "north" && $x >= $readout_low && $x <= $readout_high}] }
        rdo_out_* { set ok [expr {$edge eq "south" && $x >= $readout_low && $x <= $readout_high}] }
        trk_*     { set ok [expr {$edge eq "south" && $x > $readout_high && $x < $bx0}] }
        default   { set ok [expr {$edge eq "west" && $y >= $die_height / 2}] }
    }
    if {!$ok} { lappend misplaced [format "%s on the %s edge at (%.3f, %.3f)" $name $edge $x $y] }
}
verdict pins:sides [expr {![llength $misplaced]}] "[llength $misplaced] pins, such as [lrange $misplaced 0 2]"

set readout_in  [concat [bits rdo_in_data 256]  [bits rdo_in_tag 8]  rdo_in_valid]
set readout_out [concat [bits rdo_out_data 256] [bits rdo_out_tag 8] rdo_out_valid]
set order_faults {}
set last_x -1.0
foreach in $readout_in out $readout_out {
    set in_x  [lindex [pin_place $in] 0]
    set out_x [lindex [pin_place $out] 0]
    if {$in_x eq "" || $out_x eq ""} {
        lappend order_faults "$in or $out has no pin"
        continue
    }
    if {abs($in_x - $out_x) > 0.001} { lappend order_faults [format "%s at x %.3f, %s at x %.3f" $in $in_x $out $out_x] }
    if {$in_x <= $last_x} { lappend order_faults "$in is out of order" }
    set last_x $in_x
}
verdict pins:readout_order [expr {![llength $order_faults]}] \
    "[llength $order_faults] faults, such as [lrange $order_faults 0 2]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# M8 and M9 carry supplies only, and the block's supply pins are M9 straps.
# Signal routes are read from the NETS section of the DEF.
set high_signals [lsort -unique [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M(?:8|9)\M} \
    [def_section $::env(CHECK_DEF) NETS]]]
verdict layers:signals [expr {![llength $high_signals]}] "signal wires above $top_signal_layer: $high_signals"

set supply_pin_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pin_layers [[$box getTechLayer] getName] }
    }
}
verdict layers:supply_pins [expr {[llength $supply_pin_layers] && [lsort -unique $supply_pin_layers] eq $top_supply_layer}] \
    "supply pins on [lsort -unique $supply_pin_layers]"

# ----------------------------------------------------------------------
# Readout strips
# ----------------------------------------------------------------------
set strip_faults {}
foreach {group_name side} {readout_stage_1 north readout_stage_2 south} {
    set group [$block findGroup $group_name]
    if {$group eq "NULL"} {
        lappend strip_faults "no group $group_name"
        continue
    }
    set members {}
    foreach inst [$group getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend members $inst }
    }
    if {[llength $members] != 265} { lappend strip_faults "$group_name holds [llength $members] flops" }
    foreach inst $members {
        lassign [box_of $inst] x0 y0 x1 y1
        set far [expr {$side eq "north" ? $core_y1 - $y1 > 10.0 : $y0 - $core_y0 > 10.0}]
        if {$far || $x0 < $readout_low - 5.0 || $x1 > $readout_high + 5.0} {
            lappend strip_faults "[$inst getName] lies outside the $side strip"
        }
    }
}
verdict readout_strips [expr {![llength $strip_faults]}] "[llength $strip_faults] faults, such as [lrange $strip_faults 0 2]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain runs from scan_in[k] to scan_out[k] through scan inputs, with
# only buffers and inverters between flops. Every scan flop lies on exactly
# one chain, chain 7 holds the axi_clk flops and the others clk flops.
verdict settings:scan [expr {$scan_chain_count == $chain_target && $scan_chain_for_clock eq [list axi_clk $axi_chain_target]}] \
    "the flow stitches $scan_chain_count chains, with $scan_chain_for_clock"

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc next_stop {net depth} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[is_repeater $inst] && $depth > 0} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend stops {*}[next_stop [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $stops
}

proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set source [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} { return [clock_port [$source getNet]] }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
set visited [dict create]
set chain_faults {}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$scan_ports != $chain_target} { lappend chain_faults "$scan_ports scan inputs for $chain_target chains" }
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
    set chain_clock [expr {$chain == $axi_chain_target ? "axi_clk" : "clk"}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set stops [next_stop $net 12]
        if {[llength $stops] != 1} {
            lappend chain_faults "chain $chain branches or stops after $length flops at [$net getName]: $stops"
            break
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $object" }
            set ended 1
            break
        }
        if {[dict exists $visited [$object getName]]} {
            lappend chain_faults "[$object getName] lies on two chains"
            break
        }
        dict set visited [$object getName] $chain
        set clock [clock_port [[$object findITerm CLK] getNet]]
        if {$clock ne $chain_clock} {
            lappend chain_faults "chain $chain holds [$object getName] of clock '$clock'"
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {!$ended && ![llength $chain_faults]} { lappend chain_faults "chain $chain does not reach its output" }
    puts "figure scan_chain_$chain $length"
}
if {[dict size $visited] != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops lie on no chain"
}
verdict scan_chains [expr {![llength $chain_faults]}] "[llength $chain_faults] faults, such as [lrange $chain_faults 0 2]"

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
verdict vt_mix [expr {$cells > 0 && double($slvt) / $cells <= $slvt_limit}] \
    [format "%d of %d cells are SLVT" $slvt $cells]

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
