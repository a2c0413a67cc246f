# ======================================================================
# scripts/supply_trial/wrapper.tcl
# Chip grid and M9 crossing over one engine
# ======================================================================

set trial_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $trial_dir]] flow kit.tcl]

set block_lef  $::env(BLOCK_LEF)
set grid_style $::env(GRID_STYLE)
set out_dir    $::env(TRIAL_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $block_lef
read_verilog $trial_dir/chip.v
link_design tubeworm_chip

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The die leaves about 15 um around the block on every side.
set block_x 15.12
set block_y 14.58
set block_w 170.64
set block_h 121.77
initialize_floorplan -die_area {0 0 201.6 151.2} -core_area {0 0 201.6 151.2} -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_engine -origin [list $block_x $block_y] -orientation R0 -status FIRM

# ----------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------
add_global_connect -net VDD -inst_pattern u_engine -pin_pattern {^VDD$} -power
add_global_connect -net VSS -inst_pattern u_engine -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Pad straps 16 um wide stand in for the bump rows of the integration
# notes, centred at block y = 8.385 + 35j with VDD on even rows. The
# offset places the first strap's centre line.
define_pdn_grid -name chip -pins Pad
add_pdn_stripe -grid chip -layer Pad -width 16 -pitch 70 -spacing 19 \
    -offset [expr {$block_y + 8.385}] -starts_with POWER -extend_to_boundary

# The pad_m9 style also continues the block's straps with chip M9 of the
# same net, x and width over the whole die.
if {$grid_style eq "pad_m9"} {
    add_pdn_stripe -grid chip -layer M9 -width 1.6 -pitch 8 -spacing 1.0 \
        -offset [expr {$block_x + 1.432}] -starts_with GROUND
    add_pdn_connect -grid chip -layers {M9 Pad}
}

# The unjoined style leaves the block out, to show what the checks say of
# pins that nothing reaches.
if {$grid_style ne "unjoined"} {
    define_pdn_grid -name block -macro -instances u_engine
    add_pdn_connect -grid block -layers {M9 Pad}
}

if {$grid_style eq "unjoined"} {
    pdngen -skip_trim -failed_via_report $out_dir/failed_vias.rpt
} else {
    pdngen -failed_via_report $out_dir/failed_vias.rpt
}

# ----------------------------------------------------------------------
# Supply pins reached
# ----------------------------------------------------------------------
# Counts the V9 arrays that land inside each M9 supply pin of the block.
set block [ord::get_db_block]
set inst  [$block findInst u_engine]
set report [open $out_dir/pins.rpt w]
set pins_total 0
set pins_reached 0
set arrays_total 0
foreach net_name {VDD VSS} {
    set cut_boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {[[$via getBottomLayer] getName] ne "M9"} continue
            lappend cut_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    set iterm [$inst findITerm $net_name]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M9"} continue
            set origin [$inst getOrigin]
            set xl [expr {[$geometry xMin] + [lindex $origin 0]}]
            set xh [expr {[$geometry xMax] + [lindex $origin 0]}]
            set yl [expr {[$geometry yMin] + [lindex $origin 1]}]
            set yh [expr {[$geometry yMax] + [lindex $origin 1]}]
            # The abstract also gives each strap two end stubs 40 nm high,
            # which are not counted as pins.
            if {$yh - $yl < 1000} continue
            lappend shapes [list $xl $yl $xh $yh]
        }
    }
    foreach shape [lsort -index 0 -integer $shapes] {
        lassign $shape xl yl xh yh
        set count 0
        foreach cut $cut_boxes {
            lassign $cut cxl cyl cxh cyh
            if {$cxl >= $xl && $cxh <= $xh && $cyl >= $yl && $cyh <= $yh} { incr count }
        }
        incr pins_total
        incr arrays_total $count
        if {$count > 0} { incr pins_reached }
        puts $report [format "%-4s x %8.3f to %8.3f  V9 via arrays %d" $net_name \
            [expr {($xl - $block_x * 1000) / 1000.0}] [expr {($xh - $block_x * 1000) / 1000.0}] $count]
    }
}
close $report
puts "TRIAL pins reached: $pins_reached of $pins_total"
puts "TRIAL V9 arrays on the pins: $arrays_total"

# Chip M9 that the grid generator kept over the block
set over_block 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            if {[$sbox xMax] > $block_x * 1000 && [$sbox xMin] < ($block_x + $block_w) * 1000
                && [$sbox yMax] > $block_y * 1000 && [$sbox yMin] < ($block_y + $block_h) * 1000} {
                incr over_block
            }
        }
    }
}
puts "TRIAL chip M9 shapes over the block: $over_block"

# ----------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $out_dir/check_$net_name.rpt} message]} {
        puts "TRIAL check_power_grid $net_name: error: $message"
    } else {
        puts "TRIAL check_power_grid $net_name: $message"
    }
}
write_def $out_dir/chip_grid.def

# ----------------------------------------------------------------------
# M9 crossing
# ----------------------------------------------------------------------
# One net joins a north pin and a south pin placed over the block's first
# VDD strap clearance, and may use only M8 and M9.
set cross_x [expr {$block_x + 5.332}]
place_pin -pin_name cross_north -layer M9 -location [list $cross_x 151.2] -pin_size {0.04 0.4} -force_to_die_boundary
place_pin -pin_name cross_south -layer M9 -location [list $cross_x 0] -pin_size {0.04 0.4} -force_to_die_boundary
set_routing_layers -signal M8-M9
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0

write_def $out_dir/chip_routed.def

# ----------------------------------------------------------------------
# Design rules over the whole chip
# ----------------------------------------------------------------------
# The checker needs the global router's cell grid, so it runs last and
# covers the grid and the crossing net together. The probe style adds a
# VDD M9 bar over the blockage between two straps, which the checker must
# flag.
if {$grid_style eq "probe"} {
    set probe [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $probe [[ord::get_db_tech] findLayer M9] \
        [expr {int(($block_x + 6.0) * 1000)}] [expr {int(($block_y + 50.0) * 1000)}] \
        [expr {int(($block_x + 7.4) * 1000)}] [expr {int(($block_y + 60.0) * 1000)}] STRIPE
}
drt::check_drc -output_file $out_dir/chip_drc.rpt

set violations 0
if {[file exists $out_dir/chip_drc.rpt]} {
    set handle [open $out_dir/chip_drc.rpt r]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "TRIAL design rule violations: $violations"
