# ======================================================================
# flow/eco.tcl
# Functional ECO on the routed release database
# ======================================================================

set flow_corners {slow fast}
set ::clock_tree_built 1
set ::env(STAGE_INPUT_DB) $::env(ECO_BASE_DB)
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco_settings.tcl

set block    [ord::get_db_block]
set db       [ord::get_db]
set root     [file dirname $flow_dir]
set base_dir [file dirname $::env(ECO_BASE_DB)]
set eco_dir  $::env(ECO_OUT_DIR)
file mkdir $eco_dir
flow_propagate_clocks
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Worst setup and hold slack at each corner, over both modes.
proc eco_slacks {when} {
    set figures {}
    foreach {corner label} {slow ss fast ff} {
        foreach side {max min} {
            set worst 1e30
            foreach mode {func shift} {
                set worst [expr {min($worst, [sta::worst_slack -$side -scene ${mode}_$corner])}]
            }
            dict set figures [expr {$side eq "max" ? "setup" : "hold"}]_${label}_${when}_ps [format %.1f $worst]
        }
    }
    return $figures
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc eco_count_markers {report} {
    if {![file exists $report] || [file size $report] == 0} { return 0 }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# ----------------------------------------------------------------------
# Release state
# ----------------------------------------------------------------------
# Slack is read from extracted wires, as the route stage reads it. The
# release's drop estimate and router markers come from its final stage.
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
set figures [eco_slacks before]
set handle [open $base_dir/figures.txt]
foreach {key value} [read $handle] {
    if {[regexp {^ir_estimate_(VDD|VSS)_pct$} $key -> net]} { dict set figures ir_estimate_${net}_before_pct $value }
    if {$key eq "drc_markers"} { dict set figures drc_before $value }
}
close $handle

set release_masters [dict create]
set release_places  [dict create]
set release_nets    [dict create]
foreach net [$block getNets] { dict set release_nets [$net getName] 1 }
set unit_x {}
set unit_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set release_masters [$inst getName] [$master getName]
    dict set release_places [$inst getName] [$inst getLocation]
    if {[string match $eco_unit.* [$inst getName]]} {
        lassign [eco_centre $inst] x y
        lappend unit_x $x
        lappend unit_y $y
    }
}

# The unit's region is the box of its cells, trimmed at each side.
set unit_x [lsort -integer $unit_x]
set unit_y [lsort -integer $unit_y]
set trim   [expr {int([llength $unit_x] * $eco_region_trim)}]
set region [list [lindex $unit_x $trim] [lindex $unit_y $trim] [lindex $unit_x end-$trim] [lindex $unit_y end-$trim]]
lassign $region region_x0 region_y0 region_x1 region_y1
puts [format "eco region: %.1f %.1f to %.1f %.1f um" {*}[lmap value $region { to_um $value }]]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# From a chain net, the next stop is the one scan input or scan_out port
# behind buffers and inverters.
proc eco_next_stop {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set stop [eco_next_stop [$out getNet]]
                    if {$stop ne ""} { return $stop }
                }
            }
        }
    }
    return ""
}

proc eco_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        lassign [eco_next_stop $net] kind object
        if {$kind ne "flop"} {
            if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} { error "scan chain $chain is broken after [llength $flops] flops" }
            return $flops
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    error "scan chain $chain ends open after [llength $flops] flops"
}

# ----------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------
# The release and patched netlists are compared by function, and the
# change list names the layout's cells, nets and pins.
set changes_file $eco_dir/changes.txt
set view_options {}
foreach lef [concat $cell_lefs $macro_lefs] { lappend view_options --lef $lef }
foreach lib $slow_libs { lappend view_options --lib $lib }
puts [exec python3 $root/scripts/eco_cones.py --unit $eco_unit {*}$view_options \
    $::env(ECO_BASE_NETLIST) $::env(ECO_NETLIST) $changes_file]

# Lines are split on spaces, not read as lists, since names hold escaped
# brackets.
set registers  {}
set cells      {}
set new_nets   {}
set leaves     {}
set pins       {}
set clock_pins {}
set handle [open $changes_file]
while {[gets $handle line] >= 0} {
    set fields [split [string trim $line] " "]
    set rest [lrange $fields 1 end]
    switch [lindex $fields 0] {
        register { lappend registers $rest }
        cell     { lappend cells $rest }
        net      { lappend new_nets [lindex $rest 0] }
        leaf     { dict set leaves [lindex $rest 0] [lrange $rest 1 end] }
        pin      { lappend pins $rest }
        clock    { lappend clock_pins $rest }
    }
}
close $handle

# ----------------------------------------------------------------------
# Fill out, incremental routing on
# ----------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------
# New flops are made as their scan twins at once.
set touched   [dict create]
set new_insts {}
set new_flops {}
set new_gates {}
set removed_registers {}
foreach register $registers {
    lassign $register name master kind
    switch $kind {
        new {
            foreach {plain scan} $scan_twins { if {[string match ${plain}_* $master]} { set master [string map [list $plain $scan] $master] } }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend new_insts $inst
            if {[string match SDF* $master]} { lappend new_flops $inst } else { lappend new_gates $inst }
        }
        removed { lappend removed_registers [$block findInst $name] }
    }
}
foreach cell $cells {
    lassign $cell name master
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}

set nets [dict create]
foreach name $new_nets { dict set nets $name [odb::dbNet_create $block $name] }

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------
# A register, macro or reused gate leaf is the net on that pin. A port
# leaf is the net behind the port buffer, and scan_en is the new flops'
# own enable net.
set scan_enable [odb::dbNet_create $block ${eco_prefix}scan_en]
dict set touched [$scan_enable getName] $scan_enable
set constants [dict create]
dict for {name leaf} $leaves {
    lassign $leaf kind object pin
    switch $kind {
        register - macro - gate {
            set inst [$block findInst $object]
            if {$inst eq "NULL"} { error "the change list names $object, which the database lacks" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${eco_prefix}[regsub -all {[\\\[\]]} $object _]_$pin]
                $iterm connect $net
            }
        }
        port {
            if {$object eq "scan_en"} {
                set net $scan_enable
            } else {
                set net [[$block findBTerm $object] getNet]
                set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                set load [lindex $loads 0]
                if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
                    set net [[[$load getInst] findITerm Y] getNet]
                }
            }
        }
        const {
            dict set constants $name $object
            continue
        }
    }
    dict set nets $name $net
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------
# Each constant input gets a tie cell of its own.
set dropped {}
set ties 0
foreach pin $pins {
    lassign $pin inst_name pin_name symbol
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "the change list names $inst_name, which the database lacks" }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend dropped $old
        dict set touched [$old getName] $old
    }
    if {[dict exists $constants $symbol]} {
        lassign [expr {[dict get $constants $symbol] ? $tie_high_cell : $tie_low_cell}] tie_master tie_pin
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${eco_prefix}tie_$ties]
        set net [odb::dbNet_create $block ${eco_prefix}tie_$ties]
        [$tie findITerm $tie_pin] connect $net
        lappend new_insts $tie
        incr ties
    } else {
        set net [dict get $nets $symbol]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

foreach inst $new_flops { [$inst findITerm SE] connect $scan_enable }

# ----------------------------------------------------------------------
# Removed registers and dead gates
# ----------------------------------------------------------------------
# A removed register leaves its chain at once: the chain loads on its
# output move to its scan input's net. Its other loads must be gates that
# die with it.
set open_outputs {}
foreach inst $removed_registers {
    set scan_in [[$inst findITerm SI] getNet]
    set output  [[$inst findITerm QN] getNet]
    foreach pin {D SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend dropped $net; dict set touched [$net getName] $net }
    }
    odb::dbInst_destroy $inst
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        set chain [expr {[[$iterm getMTerm] getName] eq "SI"}]
        if {!$chain && [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [eco_next_stop [$out getNet]] ne ""} { set chain 1 }
            }
        }
        if {$chain} { $iterm disconnect; $iterm connect $scan_in }
    }
    foreach bterm [$output getBTerms] { $bterm disconnect; $bterm connect $scan_in }
    lappend open_outputs $output
    dict set touched [$output getName] $output
}

# Gates that drive nothing go, and then those behind them, buffers and
# inverters included. Registers, clock gates and macros stay.
set removed_gates 0
set candidates {}
foreach net $dropped {
    set driver [eco_driver $net]
    if {$driver ne ""} { lappend candidates $driver }
}
while {[llength $candidates]} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[catch {$inst getName}]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|TAP|FILL)} [$master getName]]} continue
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lappend outputs $net
        incr loads [$net getBTermCount]
        foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
    }
    if {$loads} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        dict set touched [$net getName] $net
        set driver [eco_driver $net]
        if {$driver ne ""} { lappend candidates $driver }
    }
    incr removed_gates
}
puts "eco: $removed_gates dead gates removed"

foreach output $open_outputs {
    if {[$output getITermCount]} { error "[$output getName] of a removed register still drives [[[lindex [$output getITerms] 0] getInst] getName]" }
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
}

# Wires of nets that lost or gained pins are routed again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, over nets
# of small fanout, and is held inside the unit's region. The mean is taken
# again a few times, so that cells joined only to new cells follow.
set start [list [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}]]
set places [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    dict set places [$inst getName] $start
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $eco_centroid_fanout} continue
        foreach other [$net getITerms] { if {[$other getInst] ne $inst} { lappend others [$other getInst] } }
    }
    dict set neighbours [$inst getName] $others
}

for {set pass 0} {$pass < $eco_centroid_passes} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours [$inst getName]] {
            set name [$other getName]
            set place [expr {[dict exists $places $name] ? [dict get $places $name] : [eco_centre $other]}]
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
            incr count
        }
        if {!$count} continue
        set x [expr {min(max($sum_x / $count, $region_x0), $region_x1)}]
        set y [expr {min(max($sum_y / $count, $region_y0), $region_y1)}]
        dict set places [$inst getName] [list $x $y]
    }
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Every release cell is locked while the new ones are spread and
# legalized.
proc eco_lock {status} {
    global release_masters
    set from [expr {$status eq "LOCKED" ? "PLACED" : "LOCKED"}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq $from && [dict exists $release_masters [$inst getName]]} {
            $inst setPlacementStatus $status
        }
    }
}

proc eco_legalize {} {
    global eco_max_displacement
    eco_lock LOCKED
    detailed_placement -max_displacement $eco_max_displacement
    eco_lock PLACED
    check_placement -verbose
}

eco_lock LOCKED
global_placement -incremental -density $eco_place_density
eco_lock PLACED
eco_legalize

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------
# Each new clock gate, and each new flop without one, first joins the leaf
# net of its clock's tree that has a register nearest to it.

# Nets below a net, through buffers, that drive a sink of the kind
proc eco_tree_nets {net {sink_pattern *}} {
    set found {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $sink_pattern $master]} { incr sinks }
        if {[regexp {^(BUF|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[eco_tree_nets [$out getNet] $sink_pattern] }
            }
        }
    }
    if {$sinks} { lappend found $net }
    return $found
}

proc eco_nearest_net {nets place} {
    set best ""
    set best_distance 1e30
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set distance [eco_distance [eco_centre [$iterm getInst]] $place]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

set clock_leaves [dict create]
foreach clock_pin $clock_pins {
    lassign $clock_pin inst_name pin_name port
    if {![dict exists $clock_leaves $port]} {
        dict set clock_leaves $port [eco_tree_nets [[$block findBTerm $port] getNet] SDF*]
    }
    set inst [$block findInst $inst_name]
    set leaf [eco_nearest_net [dict get $clock_leaves $port] [eco_centre $inst]]
    [$inst findITerm $pin_name] connect $leaf
    dict set touched [$leaf getName] $leaf
    if {[$leaf getWire] ne "NULL"} { odb::dbWire_destroy [$leaf getWire] }
    puts "eco: $inst_name/$pin_name on [$leaf getName]"
}

# ----------------------------------------------------------------------
# Gated clocks
# ----------------------------------------------------------------------
# Sinks are split into groups of at most the cluster size, cut at the
# median of the longer side each time, and each group gets a leaf buffer.
proc eco_groups {members count} {
    if {$count <= 1} { return [list $members] }
    set xs [lmap member $members { lindex $member 1 0 }]
    set ys [lmap member $members { lindex $member 1 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set members [lsort -integer -index [list 1 $axis] $members]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $members]) * $first / $count)}]
    return [concat [eco_groups [lrange $members 0 $cut-1] $first] \
                   [eco_groups [lrange $members $cut end] [expr {$count - $first}]]]
}

set clock_buffers_added 0
proc eco_buffer_groups {net groups master} {
    global block db eco_prefix clock_buffers_added
    set buffers {}
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach member $group { incr sum_x [lindex $member 1 0]; incr sum_y [lindex $member 1 1] }
        set name ${eco_prefix}clkbuf_$clock_buffers_added
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set output [odb::dbNet_create $block ${eco_prefix}clknet_$clock_buffers_added]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend buffers [list [$buffer findITerm A] [list $x $y]]
        incr clock_buffers_added
    }
    return $buffers
}

set gate_master [$db findMaster $eco_clock_gate_master]
foreach gate $new_gates {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [list $iterm [eco_centre [$iterm getInst]]] : [continue]} }]
    if {[llength $sinks] <= $eco_clock_cluster} continue
    set leaves [eco_buffer_groups $net [eco_groups $sinks [expr {int(ceil(double([llength $sinks]) / $eco_clock_cluster))}]] $eco_clock_leaf_buffer]
    if {[llength $leaves] > $eco_clock_gate_fanout} {
        eco_buffer_groups $net [eco_groups $leaves [expr {int(ceil(double([llength $leaves]) / $eco_clock_gate_fanout))}]] $eco_clock_trunk_buffer
    }
    $gate swapMaster $gate_master
    puts "eco: [$gate getName] drives [llength $sinks] sinks through [llength $leaves] leaf buffers"
}

# ----------------------------------------------------------------------
# Gated clock arrival
# ----------------------------------------------------------------------
# On the leaf net, the gate and the buffers behind it make its registers
# late, which costs hold buffers and moves the clock's mean arrival that
# the port budgets count from. Each new gate moves to the net of the
# ungated tree whose arrival, with the gated branch's delay and the wire
# to that net priced at eco_clock_wire_cost ps per um, puts its
# registers nearest the clock's mean arrival.
proc eco_rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising clock at [get_full_name $pin]" }
    return [expr {($early + $late) / 2.0}]
}

estimate_parasitics -placement
foreach clock_pin $clock_pins {
    lassign $clock_pin inst_name pin_name port
    set gate [$block findInst $inst_name]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gate_clock [$gate findITerm $pin_name]
    set leaf [$gate_clock getNet]

    set sinks {}
    foreach net [eco_tree_nets [[$gate findITerm GCLK] getNet] SDF*] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend sinks [get_pins "[[$iterm getInst] getName]/CLK"] }
        }
    }
    set branch_delay [expr {[tcl::mathop::+ {*}[lmap pin $sinks { eco_rise_arrival $pin }]] / [llength $sinks]
                            - [eco_rise_arrival [get_pins $inst_name/$pin_name]]}]
    set target [expr {[mean_clock_arrival $port func_slow] - $branch_delay}]

    set place [eco_centre $gate]
    set best ""
    set best_cost 1e30
    foreach net [eco_tree_nets [[$block findBTerm $port] getNet]] {
        set driver [eco_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
        set distance 1e30
        foreach iterm [$net getITerms] { set distance [expr {min($distance, [eco_distance [eco_centre [$iterm getInst]] $place])}] }
        set cost [expr {abs([eco_rise_arrival [get_pins "[$driver getName]/Y"]] - $target) + $eco_clock_wire_cost * [to_um $distance]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best ne $leaf} {
        $gate_clock disconnect
        $gate_clock connect $best
        foreach net [list $leaf $best] {
            dict set touched [$net getName] $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts [format "eco: %s/%s on %s, branch %.1f ps, tree net target %.1f ps" $inst_name $pin_name [$best getName] $branch_delay $target]
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
# The new enable net hangs on the net of the release's enable tree that
# has a load nearest to the new flops.
set sum_x 0
set sum_y 0
foreach inst $new_flops { lassign [eco_centre $inst] x y; incr sum_x $x; incr sum_y $y }
set flop_centre [list [expr {$sum_x / max(1, [llength $new_flops])}] [expr {$sum_y / max(1, [llength $new_flops])}]]
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_tree [lmap net [eco_tree_nets $enable_port_net] { expr {$net eq $scan_enable || $net eq $enable_port_net ? [continue] : $net} }]
set enable_source [eco_nearest_net $enable_tree $flop_centre]
set enable_buffer [odb::dbInst_create $block [$db findMaster $eco_scan_enable_buffer] ${eco_prefix}scan_en_buffer]
[$enable_buffer findITerm A] connect $enable_source
[$enable_buffer findITerm Y] connect $scan_enable
$enable_buffer setLocation {*}$flop_centre
$enable_buffer setPlacementStatus PLACED
dict set touched [$enable_source getName] $enable_source
if {[$enable_source getWire] ne "NULL"} { odb::dbWire_destroy [$enable_source getWire] }
puts "eco: scan enable of [llength $new_flops] flops from [$enable_source getName]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# The clk chains are filled up to a common length, each from the new
# flops next in x, and each share is walked in bands as the release's
# chains are. It goes in between the two chain neighbours that make its
# detour shortest, in whichever direction is shorter.
lassign $scan_chain_for_clock own_clock own_chain
set shared_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain != $own_chain} { lappend shared_chains $chain }
}
set release_chains [dict create]
foreach chain $shared_chains { dict set release_chains $chain [eco_chain $chain] }

set total [llength $new_flops]
foreach chain $shared_chains { incr total [llength [dict get $release_chains $chain]] }
set open [llength $shared_chains]
set shares [dict create]
set remaining $total
set lengths [lmap chain $shared_chains { list $chain [llength [dict get $release_chains $chain]] }]
foreach pair [lsort -integer -decreasing -index 1 $lengths] {
    lassign $pair chain length
    set target [expr {int(ceil(double($remaining) / $open))}]
    dict set shares $chain [expr {max(0, $target - $length)}]
    set remaining [expr {$remaining - max($target, $length)}]
    incr open -1
}
set extra [expr {[llength $new_flops] - [tcl::mathop::+ {*}[dict values $shares]]}]
foreach chain $shared_chains {
    if {$extra == 0} break
    if {$extra > 0} { dict incr shares $chain; incr extra -1 }
    if {$extra < 0 && [dict get $shares $chain] > 0} { dict incr shares $chain -1; incr extra }
}

set band [to_dbu $scan_band]
set by_x [lsort -integer -index 1 [lmap inst $new_flops { list $inst [lindex [eco_centre $inst] 0] }]]
set new_per_chain [dict create]
foreach chain $shared_chains {
    set count [dict get $shares $chain]
    set share [lmap pair [lrange $by_x 0 $count-1] { lindex $pair 0 }]
    set by_x [lrange $by_x $count end]
    dict set new_per_chain $chain $count
    if {!$count} continue

    set ordered {}
    foreach inst $share {
        lassign [eco_centre $inst] x y
        set row [expr {$y / $band}]
        lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set share [lmap member [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] { lindex $member 0 }]

    set flops [dict get $release_chains $chain]
    set previous [eco_centre [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
    set first [eco_centre [lindex $share 0]]
    set last  [eco_centre [lindex $share end]]
    set best_cost 1e30
    foreach next $flops {
        set here [eco_centre $next]
        foreach direction {0 1} {
            lassign [expr {$direction ? [list $last $first] : [list $first $last]}] entry exit
            set cost [expr {[eco_distance $previous $entry] + [eco_distance $exit $here] - [eco_distance $previous $here]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $next $direction]
            }
        }
        set previous $here
    }
    lassign $best next direction
    if {$direction} { set share [lreverse $share] }

    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    dict set touched [$link getName] $link
    if {[$link getWire] ne "NULL"} { odb::dbWire_destroy [$link getWire] }
    foreach inst $share {
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $link
        }
    }
    [$next findITerm SI] connect $link
    puts "eco: scan chain $chain takes $count new flops before [$next getName]"
}

# ----------------------------------------------------------------------
# Legalization and global routes
# ----------------------------------------------------------------------
eco_legalize
global_connect
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# ----------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------
# Release cells and untouched nets are held, so that only new cells are
# sized and only new or touched nets are buffered. The clock nets of the
# patch are held too. The marks are taken off before routing.
estimate_parasitics -global_routing
set gated_nets {}
foreach gate $new_gates {
    set output [$gate findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gated_nets [$output getNet] }
}
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch]} continue
    if {[dict exists $release_masters $name] || [string match ${eco_prefix}clkbuf_* $name] || $inst in $new_gates} { lappend held_cells $name }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    set free [expr {([dict exists $touched $name] || [string match $eco_prefix* $name]) && [$net getSigType] ne "CLOCK"
                    && ![string match ${eco_prefix}clknet_* $name] && $net ni $gated_nets}]
    if {!$free} { lappend held_nets $name }
}
set_dont_touch $held_cells
set_dont_touch $held_nets

global_route -start_incremental
eco_lock LOCKED
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
eco_lock PLACED
eco_legalize
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
unset_dont_touch $held_cells
unset_dont_touch $held_nets

# ----------------------------------------------------------------------
# Added and removed cells
# ----------------------------------------------------------------------
# Buffers of the repairs take the prefix too, so that every added cell
# but the new registers and clock gates is found by it.
set added_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_masters $name] || [[$inst getMaster] isFiller]} continue
    if {![string match $eco_prefix* $name] && $inst ni $new_flops && $inst ni $new_gates} {
        set name $eco_prefix$name
        $inst rename $name
    }
    lappend added_names $name
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $release_nets $name] && ![string match $eco_prefix* $name]} { $net rename $eco_prefix$name }
}
set removed_names [lmap name [dict keys $release_masters] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
foreach {file names} [list cells_added.txt $added_names cells_removed.txt $removed_names] {
    set handle [open $eco_dir/$file w]
    puts $handle [join [lsort $names] \n]
    close $handle
}

# No release cell may have moved.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_places $name] && [$inst getLocation] ne [dict get $release_places $name]} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] release cells moved, such as [lrange $moved 0 4]" }

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The wires of every signal net on that instance
# are then destroyed too, and the route is run again.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr rerouted }
}
for {set attempt 1} {[catch {detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 0} message]} {incr attempt} {
    set blocked {}
    foreach word [split $message] {
        set inst [$block findInst [file dirname [string trimright $word ".,:;"]]]
        if {$inst ne "NULL"} { lappend blocked $inst }
    }
    if {![string match *DRT-1231* $message] || ![llength $blocked] || $attempt >= $eco_route_attempts} { error $message }
    foreach inst $blocked {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        puts "eco: wires at [$inst getName] routed again after DRT-1231"
    }
}
set antenna_faults [check_antennas -report_file $eco_dir/antenna.rpt]
if {$antenna_faults > 0} { error "$antenna_faults nets break the antenna rules after detailed routing" }

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $eco_dir/drc.rpt
set drc_markers [eco_count_markers $eco_dir/drc.rpt]
if {$drc_markers > 0} { error "$drc_markers rule violations in the filled layout, see $eco_dir/drc.rpt" }

flow_check_macros
flow_check_supplies
flow_check_constraints
flow_write_database $eco_dir

# ----------------------------------------------------------------------
# Stream list
# ----------------------------------------------------------------------
set stream [open $eco_dir/stream.txt w]
puts $stream "top   $design"
puts $stream "def   [file normalize $eco_dir/$design.def]"
puts $stream "tech  $klayout_tech"
puts $stream "lef   [concat [list $tech_lef] $cell_lefs $macro_lefs]"
puts $stream "gds   $cell_gds"
puts $stream "empty [join [lmap master $macro_masters { string cat ^ $master \$ }] |]"
close $stream

# ----------------------------------------------------------------------
# Static drop and slack
# ----------------------------------------------------------------------
# An estimate from Liberty power at default activity, as the release's
# final stage makes it. The grid and the bumps are the release's, so its
# feed files serve.
extract_parasitics -for_timing -ext_model_file $rcx_rules
set figures [dict merge $figures [eco_slacks after]]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $base_dir/$net.vsrc -voltage_file $eco_dir/$net.voltage.csv
    set worst 0.0
    set csv [open $eco_dir/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $slow_supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $csv
    dict set figures ir_estimate_${net}_after_pct [format %.2f [expr {100.0 * $worst / $slow_supply}]]
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_masters $name] && [dict get $release_masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
dict set figures drc_after      [expr {[eco_count_markers $eco_dir/route_drc.rpt] + $drc_markers}]
dict set figures cells_added    [llength $added_names]
dict set figures cells_removed  [llength $removed_names]
dict set figures cells_resized  $resized
dict set figures cells_moved    [llength $moved]
dict set figures nets_rerouted  $rerouted
dict set figures new_flops      [llength $new_flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    dict set figures chain_${chain}_flops [llength [eco_chain $chain]]
    dict set figures chain_${chain}_new   [expr {[dict exists $new_per_chain $chain] ? [dict get $new_per_chain $chain] : 0}]
}
flow_write_figures $eco_dir $figures
