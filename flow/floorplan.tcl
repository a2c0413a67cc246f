# ======================================================================
# flow/floorplan.tcl
# Outline, macros, taps, power grid, pins and readout strips
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# Flops count at the area of their scan twins, which replace them once the
# floorplan stands.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# The die is the fixed setting, and the core lies inside its margin. The
# starting utilization on that core is reported here and judged by the
# floorplan check.
lassign $die_size die_width die_height
set core   [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, starting utilization %.3f" \
    $cell_area $macro_area $die_width $die_height [expr {($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Hit buffers A and B stand flush with the east edge, pins facing west. The
# radius table stands north, west of buffer A across the intake channel,
# and the two Hough banks are stacked on the west edge in the south-west,
# both mirrored so that their pins face the core.
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

lassign [flow_macros fakeram7_256x32]   buffer_a buffer_b
lassign [flow_macros fakeram_256x64]    radius_table
lassign [flow_macros fakeregfile_64x64] bank_0 bank_1
foreach {role inst} [list "hit buffer A" $buffer_a "hit buffer B" $buffer_b \
                          "radius table" $radius_table "Hough bank 0" $bank_0 "Hough bank 1" $bank_1] {
    if {$inst eq ""} { error "no instance found for the $role" }
}

lassign [macro_size $buffer_a] buffer_width buffer_height
lassign [macro_size $radius_table] radius_width radius_height
lassign [macro_size $bank_0] bank_width bank_height
set south_y  [snap_up $core_y0 $macro_grid_y]
set bank_1_y [snap_up [expr {$south_y + $bank_height + $bank_gap}] $macro_grid_y]
set east_x   [expr {$core_x1 - $buffer_width}]

set macro_plan [list \
    $buffer_a     $east_x [snap_down [expr {$core_y1 - $buffer_height}] $macro_grid_y] R0 \
    $buffer_b     $east_x $south_y R0 \
    $radius_table [expr {$east_x - $intake_channel - $radius_width}] [snap_down [expr {$core_y1 - $radius_height}] $macro_grid_y] MY \
    $bank_0       $core_x0 $south_y MY \
    $bank_1       $core_x0 $bank_1_y MY]
foreach {inst x y orient} $macro_plan {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Hold buffer bands
# ----------------------------------------------------------------------
# Each band lies beside the halo on the pin side and is as wide as the hold
# buffers of the macro's driven inputs need at the band's fill.
set hold_buffer_area [master_area [$db findMaster $hold_buffer]]
foreach {inst x y orient} $macro_plan {
    set inputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} { incr inputs }
        }
    }
    lassign [macro_size $inst] macro_width macro_height
    set band [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area / ($macro_height * $hold_band_fill)}]
    set band [snap_up [expr {max($band, $hold_band_min)}] 0.054]
    set y0 [expr {max($core_y0, $y - $macro_halo)}]
    set y1 [expr {min($core_y1, $y + $macro_height + $macro_halo)}]
    if {$orient eq "R0"} {
        set x1 [expr {$x - $macro_halo}]
        set x0 [expr {$x1 - $band}]
    } else {
        set x0 [expr {$x + $macro_width + $macro_halo}]
        set x1 [expr {$x0 + $band}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    puts [format "hold band: %s, %d inputs, %.2f um wide" [$inst getName] $inputs $band]
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# Rails on M1 and M2 feed M5, M6, M7 and a dense M8 and M9 mesh, whose M9
# straps are the block's supply pins. Only M5 reaches the macros' M4 supply
# pins, so each macro gets its own M5 straps at a short pitch.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach {layer strap_width pitch} $grid_rails {
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $pitch -offset 0 -followpins
}
foreach {layer strap_width spacing pitch offset} $grid_straps {
    set reach [expr {$layer eq $grid_pin_layer ? "-extend_to_boundary" : "-extend_to_core_ring"}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset $reach
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the kit's spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {layer strap_width spacing pitch offset} $macro_straps {
    add_pdn_stripe -grid macros -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Pins sit on free tracks of their layer, away from the supply straps that
# reach the edge. Bit k of the readout bus takes the same x on the north
# and the south edge.
proc free_tracks {layer_name axis low high} {
    global track_clearance
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$axis eq "x"} {
                    lappend blocked [$box xMin] [$box xMax]
                } else {
                    lappend blocked [$box yMin] [$box yMax]
                }
            }
        }
    }
    set clearance [to_dbu [expr {$track_clearance + [to_um [$layer getWidth]]}]]
    set free {}
    foreach track $tracks {
        if {$track < [to_dbu $low] || $track > [to_dbu $high]} continue
        set open 1
        foreach {b0 b1} $blocked {
            if {$track > $b0 - $clearance && $track < $b1 + $clearance} { set open 0; break }
        }
        if {$open} { lappend free $track }
    }
    return $free
}

proc spread {tracks count} {
    if {[llength $tracks] < $count} { error "only [llength $tracks] free tracks for $count pins" }
    if {$count == 1} { return [list [lindex $tracks [expr {[llength $tracks] / 2}]]] }
    set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
    set chosen {}
    for {set i 0} {$i < $count} {incr i} { lappend chosen [lindex $tracks [expr {round($i * $step)}]] }
    return $chosen
}

proc bus_bits {name count} {
    set bits {}
    for {set i 0} {$i < $count} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc place_edge_pins {ports edge layer positions} {
    global die_width die_height
    foreach port $ports position $positions {
        set at [to_um $position]
        switch $edge {
            north { set location [list $at $die_height] }
            south { set location [list $at 0] }
            west  { set location [list 0 $at] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

set scale [expr {$die_width / $plan_width}]
lassign $readout_span readout_low readout_high
set readout_low  [expr {$readout_low * $scale}]
set readout_high [expr {$readout_high * $scale}]

set readout_in  [concat [bus_bits rdo_in_data 256]  [bus_bits rdo_in_tag 8]  rdo_in_valid]
set readout_out [concat [bus_bits rdo_out_data 256] [bus_bits rdo_out_tag 8] rdo_out_valid]
set readout_x   [spread [free_tracks $pin_layer_vertical x $readout_low $readout_high] [llength $readout_in]]
place_edge_pins $readout_in  north $pin_layer_vertical $readout_x
place_edge_pins $readout_out south $pin_layer_vertical $readout_x

# Hit pins lie over the intake channel between the radius table and buffer A.
set channel_low  [expr {[to_um [[$radius_table getBBox] xMax]] + $macro_halo}]
set channel_high [expr {[to_um [[$buffer_a getBBox] xMin]] - $macro_halo}]
set hit_ports    [concat hit_valid [bus_bits hit_data 32] hit_ready]
place_edge_pins $hit_ports north $pin_layer_vertical \
    [spread [free_tracks $pin_layer_vertical x $channel_low $channel_high] [llength $hit_ports]]

# Track pins lie on the south edge between the readout bus and buffer B.
set track_low   [expr {$readout_high + $pin_edge_margin}]
set track_high  [expr {[to_um [[$buffer_b getBBox] xMin]] - $macro_halo - $pin_edge_margin}]
set track_ports [concat trk_valid [bus_bits trk_data 64] trk_ready]
place_edge_pins $track_ports south $pin_layer_vertical \
    [spread [free_tracks $pin_layer_vertical x $track_low $track_high] [llength $track_ports]]

# West pins take the upper half of the west edge, above the Hough banks.
set west_low  [expr {max($die_height / 2, [to_um [[$bank_1 getBBox] yMax]] + $macro_halo) + $pin_edge_margin}]
set west_high [expr {$die_height - $pin_edge_margin}]
set west_ports [concat \
    [bus_bits scan_out 8] [bus_bits scan_in 8] scan_en axi_rst_n rst_n axi_clk clk \
    s_axi_awvalid [bus_bits s_axi_awaddr 12] s_axi_wvalid [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] \
    s_axi_awready s_axi_wready s_axi_bvalid [bus_bits s_axi_bresp 2] s_axi_bready \
    s_axi_arvalid [bus_bits s_axi_araddr 12] s_axi_arready \
    s_axi_rvalid [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] s_axi_rready]
place_edge_pins $west_ports west $pin_layer_horizontal \
    [spread [free_tracks $pin_layer_horizontal y $west_low $west_high] [llength $west_ports]]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ----------------------------------------------------------------------
# Readout strips
# ----------------------------------------------------------------------
# The two stages of the readout bus are found by connectivity: stage 1
# loads from the north pins, stage 2 drives the south pins, each at most
# through buffers or inverters. Their regions keep the bus straight from
# edge to edge and out of the centre.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc flop_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && $depth > 0} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[flop_loads [$out getNet] [expr {$depth - 1}]]
                }
            }
        } elseif {[[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

proc flop_driver {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {[is_repeater $inst] && $depth > 0} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [flop_driver [$in getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return ""
}

proc make_strip {name flops x0 y0 x1 y1} {
    global readout_registers
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops {
        if {![string match $readout_registers [$inst getName]]} {
            error "[$inst getName] is on the readout path but is not a readout register"
        }
        $group addInst $inst
    }
}

set stage_1 {}
foreach port $readout_in {
    set flops [flop_loads [[$block findBTerm $port] getNet] 3]
    if {[llength $flops] != 1} { error "$port loads [llength $flops] flops, not one" }
    lappend stage_1 {*}$flops
}
set stage_2 {}
foreach port $readout_out {
    set flop [flop_driver [[$block findBTerm $port] getNet] 3]
    if {$flop eq ""} { error "no readout flop drives $port" }
    lappend stage_2 $flop
}

set flop_area [master_area [$db findMaster SDFHx1_ASAP7_75t_R]]
set strip_height [expr {[llength $readout_in] * $flop_area / ($readout_fill * ($readout_high - $readout_low))}]
set strip_height [snap_up [expr {max($strip_height, $readout_strip_min)}] 0.27]
make_strip readout_stage_1 $stage_1 $readout_low [expr {$core_y1 - $strip_height}] $readout_high $core_y1
make_strip readout_stage_2 $stage_2 $readout_low $core_y0 $readout_high [expr {$core_y0 + $strip_height}]
puts [format "readout strips: %d and %d flops, %.2f um high" [llength $stage_1] [llength $stage_2] $strip_height]

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
flow_check_macros
flow_check_supplies 0
flow_check_constraints

flow_write_checkpoint $build_dir/floorplan [dict create \
    width_um       [format %.3f $die_width] \
    height_um      [format %.3f $die_height] \
    cell_area_um2  [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization    [format %.3f [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]]
