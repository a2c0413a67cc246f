# ======================================================================
# flow/global_place.tcl
# Global placement and scan chain stitching
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------
# Synthesis buffers go first, since they were chosen before the cells had
# places. A placement for wire length alone then gives the flops the places
# by which the chains are ordered.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_buffers
global_placement -density $place_density

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each flop's clock port is found through the clock gates before it, so no
# chain mixes clocks. The clk flops are cut into columns of equal count,
# one chain each, and every column is walked in bands from south to north,
# turning at each band, one clock branch after another. The chains invert
# at every flop.
proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set source [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} { return [clock_port [$source getNet]] }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { error "no clock port reaches [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

lassign $scan_chain_for_clock own_clock own_chain
if {[lsort [dict keys $domains]] ne [lsort [list clk $own_clock]]} {
    error "flops on clocks [dict keys $domains], not clk and $own_clock"
}
set chains [dict create $own_chain [dict get $domains $own_clock]]
set shared [dict get $domains clk]

set shared_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain != $own_chain} { lappend shared_chains $chain }
}
set shared [lsort -integer -index 1 $shared]
set per_chain [expr {int(ceil(double([llength $shared]) / [llength $shared_chains]))}]
foreach chain $shared_chains {
    dict set chains $chain [lrange $shared 0 [expr {$per_chain - 1}]]
    set shared [lrange $shared $per_chain end]
}

# Within a column the flops are taken branch by branch: those behind one
# clock gate, or on the free tree, follow one another, and the branches
# come in the order of their middle flop along the walk. A shift path
# between two flops of one branch shares that branch's clock path, so it
# needs few hold buffers; one between branches meets the skew between them.
proc walk_key {x y band} {
    set row [expr {$y / $band}]
    return [list [expr {$row % 2 ? -$x : $x}] $row]
}

set band [to_dbu $scan_band]
set stitched 0
dict for {chain members} $chains {
    set branches {}
    foreach member $members {
        lassign $member inst x y
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        dict lappend branches $clock_net [list $inst {*}[walk_key $x $y $band]]
    }
    set walked {}
    dict for {clock_net flops} $branches {
        set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
        set middle [lindex $flops [expr {[llength $flops] / 2}]]
        lappend walked [list $flops [lindex $middle 1] [lindex $middle 2]]
    }
    set ordered {}
    foreach branch [lsort -integer -index 2 [lsort -integer -index 1 $walked]] {
        lappend ordered {*}[lindex $branch 0]
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach member $ordered {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
        incr stitched
    }

    # The RTL ties scan_out low; its tie cell goes once the port is stitched.
    # Where synthesis shares that tie with other loads, the net is renamed,
    # since a netlist would read its old name as the port.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        } else {
            $tie_net rename "scan_tie_$chain"
        }
    }
    puts "scan chain $chain: [llength $ordered] flops"
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every switching port gets a buffer of its own. buffer_ports passes over
# scan_en, which case analysis holds in both modes.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------
global_placement -incremental -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------
estimate_parasitics -placement
flow_check_macros
flow_check_supplies 0
flow_check_constraints

flow_write_checkpoint $build_dir/global_place [dict create \
    scan_flops $stitched \
    wns_ps     [format %.1f [sta::worst_slack -max]] \
    tns_ps     [format %.1f [sta::total_negative_slack -max]]]
