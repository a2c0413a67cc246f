# ======================================================================
# flow/cts.tcl
# Clock trees, SRAM clocks, port budgets and timing repair
# ======================================================================

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder clusters macro clock pins on a tree of their own, which
# need not arrive with the registers that talk to them. Each SRAM clock pin
# leaves its clock gate until the register tree stands.
set sram_clocks {}
foreach inst [flow_macros] {
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[get_full_name $pin] has no clock" }
        lappend sram_clocks $iterm $net
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# Clock wires are priced as M5, where the trunks are routed, not at the
# platform's mean of all layers. The skew bound keeps the tree builder from
# spending skew on data paths, so that port registers stay near the mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ----------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------
# The constraints are read again once the tree stands, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
flow_read_constraints
flow_propagate_clocks
estimate_parasitics -placement

proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising clock at [get_full_name $pin]" }
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each SRAM clock gate is sized up to drive the macro's clock pin and is
# then hung on the tree net nearby whose arrival puts the SRAM clock
# sram_clock_lead ahead of the registers' mean, with the wire to that net
# priced at sram_clock_wire_cost ps per um. The lead eases the macros'
# 50 ps hold time at every SRAM input and costs only write paths, which
# have time to spare.
set sram_gate_master [$db findMaster $sram_clock_gate]
foreach {iterm net} $sram_clocks { $iterm connect $net }

set tree_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_buffers && $master ne $clock_root_buffer} continue
    set output [$inst findITerm Y]
    set pin [get_pins "[$inst getName]/Y"]
    if {[$output getNet] ne "NULL" && [sta::is_clock $pin]} { lappend tree_nets [$output getNet] $pin [$inst getLocation] }
}

foreach {iterm net} $sram_clocks {
    set gate ""
    foreach driver [$net getITerms] { if {[$driver isOutputSignal]} { set gate [$driver getInst] } }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} { error "[$net getName] is not driven by a clock gate" }
    $gate swapMaster $sram_gate_master
}
estimate_parasitics -placement

set tree_arrivals {}
foreach {tree_net driver_pin location} $tree_nets {
    lappend tree_arrivals $tree_net [rise_arrival $driver_pin func_slow] $location
}

set target [expr {[mean_clock_arrival clk func_slow] - $sram_clock_lead}]
foreach {iterm net} $sram_clocks {
    foreach driver [$net getITerms] { if {[$driver isOutputSignal]} { set gate [$driver getInst] } }
    set sram_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set gate_clock [$gate findITerm CLK]
    set gate_delay [expr {[rise_arrival $sram_pin func_slow] - [rise_arrival [get_pins "[$gate getName]/CLK"] func_slow]}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_cost 1e30
    foreach {tree_net arrival location} $tree_arrivals {
        lassign $location x y
        set distance [to_um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        if {$distance > $sram_clock_reach} continue
        set cost [expr {abs($arrival + $gate_delay - $target) + $sram_clock_wire_cost * $distance}]
        if {$cost < $best_cost} { set best_cost $cost; set best $tree_net }
    }
    if {$best eq ""} { error "no clock tree net lies within $sram_clock_reach um of [$gate getName]" }
    $gate_clock disconnect
    $gate_clock connect $best
}
estimate_parasitics -placement
foreach {iterm net} $sram_clocks {
    set sram_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "SRAM clock %s: %.1f ps, target %.1f ps" [get_full_name $sram_pin] [rise_arrival $sram_pin func_slow] $target]
}

# ----------------------------------------------------------------------
# Balance between the clocks
# ----------------------------------------------------------------------
# clk and axi_clk meet at the AXI handshake. The earlier tree gets delay
# buffers at its root until both means agree within a buffer's delay.
set clock_means [dict create]
foreach clock {clk axi_clk} { dict set clock_means $clock [mean_clock_arrival $clock func_slow] }
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $clock_means] 0]
foreach clock {clk axi_clk} {
    if {$clock eq $latest} continue
    set gap [expr {[dict get $clock_means $latest] - [dict get $clock_means $clock]}]
    set step 0.0
    set added 0
    while {$gap > $clock_balance_tolerance} {
        set count [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
        for {set i 0} {$i < $count} {incr i} {
            set root [[$block findBTerm $clock] getNet]
            set buffer [insert_buffer -net [$root getName] -buffer_cell $clock_delay_buffer \
                -buffer_name ${clock}_delay -net_name ${clock}_delayed]
            set_dont_touch $buffer
            incr added
        }
        estimate_parasitics -placement
        set new_gap [expr {[mean_clock_arrival $latest func_slow] - [mean_clock_arrival $clock func_slow]}]
        set step [expr {($gap - $new_gap) / $count}]
        if {$step <= 0 || $added > $clock_balance_buffers} { error "the $clock tree cannot be delayed to meet $latest" }
        set gap $new_gap
    }
    puts [format "clock balance: %s has %d delay buffers, %.1f ps before %s" $clock $added $gap $latest]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Setup and hold are repaired in both modes at both corners.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
estimate_parasitics -placement
flow_check_macros
flow_check_supplies
flow_check_constraints

set hold_buffers 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { incr hold_buffers } }

# The scan enable tree, which placement repair built, by its buffers and
# its largest fanout.
proc enable_tree {net} {
    set buffers 0
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            lassign [enable_tree [$out getNet]] below widest
            set buffers [expr {$buffers + 1 + $below}]
            set fanout [expr {max($fanout, $widest)}]
        }
    }
    return [list $buffers $fanout]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet]] enable_buffers enable_fanout
lassign [flow_gate_spread] gate_count gate_mean gate_max
puts [format "clock gates: %d, %.1f um from their registers on average, %.1f at most" $gate_count $gate_mean $gate_max]
foreach scene [flow_scenes] {
    puts [format "gate enables %s: setup %s ps, hold %s ps" $scene \
        [flow_group_slack gate_enable -max $scene] [flow_group_slack gate_enable -min $scene]]
}
flow_write_checkpoint $build_dir/cts [dict create \
    wns_ps       [format %.1f [flow_worst_slack -max]] \
    tns_ps       [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps  [format %.1f [flow_worst_slack -min]] \
    hold_buffers $hold_buffers \
    scan_en_buffers $enable_buffers \
    scan_en_fanout  $enable_fanout \
    enable_setup_ps [flow_group_slack gate_enable -max func_slow] \
    enable_hold_ps  [flow_group_slack gate_enable -min func_fast] \
    gate_to_registers_um [format %.1f $gate_mean] \
    clk_mean_ps  [format %.1f [mean_clock_arrival clk func_slow]] \
    axi_mean_ps  [format %.1f [mean_clock_arrival axi_clk func_slow]]]
