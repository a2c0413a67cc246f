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

# The unit that a new cell serves, from the change list or its name
proc eco_unit_of {name} {
    global cell_unit eco_units regions
    if {[dict exists $cell_unit $name]} { return [dict get $cell_unit $name] }
    foreach unit [dict keys $regions] { if {[string match $unit.* $name]} { return $unit } }
    return [lindex $eco_units 0]
}

# A repair buffer or clock buffer has no unit of its own: it counts for
# the unit whose box lies nearest it.
proc eco_home {name x y} {
    global cell_unit eco_units eco_prefix boxes
    set bare [string range $name [string length $eco_prefix] end]
    if {[dict exists $cell_unit $name]} { return [dict get $cell_unit $name] }
    foreach unit [dict keys $boxes] { if {[string match $unit.* $name] || [string match $unit.* $bare]} { return $unit } }
    set best ""
    set best_distance 1e30
    foreach unit [lsort -unique [concat $eco_units [dict values $cell_unit]]] {
        lassign [dict get $boxes $unit] x0 y0 x1 y1
        set distance [expr {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
        if {$distance < $best_distance} { set best $unit; set best_distance $distance }
    }
    return $best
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
set unit_x [dict create]
set unit_y [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set release_masters [$inst getName] [$master getName]
    dict set release_places [$inst getName] [$inst getLocation]
    set unit [lindex [split [$inst getName] .] 0]
    if {[string match u_* $unit] && $unit ne [$inst getName]} {
        lassign [eco_centre $inst] x y
        dict lappend unit_x $unit $x
        dict lappend unit_y $unit $y
    }
}

# Each unit's region is the box of its cells, trimmed at each side and
# then grown by a margin inside the core. New cells are held inside the
# region of the unit that they serve, and are measured against the whole
# box of its release cells. A neighbour whose registers read the changed
# logic (the candidate file's read port) gets a region too.
set regions [dict create]
set boxes   [dict create]
set core    [$block getCoreArea]
set margin  [to_dbu $eco_region_margin]
foreach unit [dict keys $unit_x] {
    set xs [lsort -integer [dict get $unit_x $unit]]
    set ys [lsort -integer [dict get $unit_y $unit]]
    set trim [expr {int([llength $xs] * $eco_region_trim)}]
    dict set regions $unit [list [expr {max([$core xMin], [lindex $xs $trim] - $margin)}] \
                                 [expr {max([$core yMin], [lindex $ys $trim] - $margin)}] \
                                 [expr {min([$core xMax], [lindex $xs end-$trim] + $margin)}] \
                                 [expr {min([$core yMax], [lindex $ys end-$trim] + $margin)}]]
    dict set boxes $unit [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
foreach unit $eco_units {
    puts [format "eco region of %s: %.1f %.1f to %.1f %.1f um" $unit {*}[lmap value [dict get $regions $unit] { to_um $value }]]
}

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
# The layout's netlist and the patched synthesis are compared by function,
# and the change list names the layout's cells, nets and pins.
set changes_file $eco_dir/changes.txt
set view_options {}
foreach lef [concat $cell_lefs $macro_lefs] { lappend view_options --lef $lef }
foreach lib $slow_libs { lappend view_options --lib $lib }
write_verilog -remove_cells $physical_cells $eco_dir/release.v
puts [exec python3 $root/scripts/eco_cones.py {*}[concat {*}[lmap unit $eco_units { list --unit $unit }]] {*}$view_options \
    $eco_dir/release.v $::env(ECO_NETLIST) $changes_file]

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
set cell_unit [dict create]
foreach register $registers {
    lassign $register name master kind unit
    switch $kind {
        new {
            foreach {plain scan} $scan_twins { if {[string match ${plain}_* $master]} { set master [string map [list $plain $scan] $master] } }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend new_insts $inst
            dict set cell_unit $name $unit
            if {[string match SDF* $master]} { lappend new_flops $inst } else { lappend new_gates $inst }
        }
        removed { lappend removed_registers [$block findInst $name] }
    }
}
foreach cell $cells {
    lassign $cell name master unit
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set cell_unit $name $unit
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
        dict set cell_unit [$tie getName] [eco_unit_of $inst_name]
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
proc eco_remove_dead {dropped} {
    global touched
    set removed 0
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
        incr removed
    }
    return $removed
}

set removed_gates [eco_remove_dead $dropped]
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
# of small fanout, and is held inside its unit's region. The mean is taken
# again a few times, so that cells joined only to new cells follow.
set places [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    lassign [dict get $regions [eco_unit_of [$inst getName]]] region_x0 region_y0 region_x1 region_y1
    dict set places [$inst getName] [list [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}]]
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
        lassign [dict get $regions [eco_unit_of [$inst getName]]] region_x0 region_y0 region_x1 region_y1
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

# The placer spreads the new cells to the ECO's density. One that it
# takes out of its unit's region is put back at the region's nearest edge
# before legalization, so that no unit's cells spill over the core.
eco_lock LOCKED
global_placement -incremental -density $eco_place_density
eco_lock PLACED
set pulled_back 0
foreach inst $new_insts {
    lassign [dict get $regions [eco_unit_of [$inst getName]]] region_x0 region_y0 region_x1 region_y1
    lassign [eco_centre $inst] x y
    set inside_x [expr {min(max($x, $region_x0), $region_x1)}]
    set inside_y [expr {min(max($y, $region_y0), $region_y1)}]
    if {$inside_x == $x && $inside_y == $y} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$inside_x - [$master getWidth] / 2}] [expr {$inside_y - [$master getHeight] / 2}]
    incr pulled_back
}
puts "eco: $pulled_back new cells put back into their unit's region"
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
# Each unit's new flops get an enable net and buffer of their own, hung
# on the net of the release's enable tree that has a load nearest to them.
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_tree [lmap net [eco_tree_nets $enable_port_net] { expr {$net eq $scan_enable || $net eq $enable_port_net ? [continue] : $net} }]
set enable_nets 0
foreach unit [lsort -unique [lmap inst $new_flops { eco_unit_of [$inst getName] }]] {
    set flops [lmap inst $new_flops { expr {[eco_unit_of [$inst getName]] eq $unit ? $inst : [continue]} }]
    if {![llength $flops]} continue
    set net $scan_enable
    if {$enable_nets} {
        set net [odb::dbNet_create $block ${eco_prefix}scan_en_$enable_nets]
        foreach inst $flops { [$inst findITerm SE] disconnect; [$inst findITerm SE] connect $net }
        dict set touched [$net getName] $net
    }
    set sum_x 0
    set sum_y 0
    foreach inst $flops { lassign [eco_centre $inst] x y; incr sum_x $x; incr sum_y $y }
    set flop_centre [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set enable_source [eco_nearest_net $enable_tree $flop_centre]
    set enable_buffer [odb::dbInst_create $block [$db findMaster $eco_scan_enable_buffer] ${eco_prefix}scan_en_buffer_$enable_nets]
    [$enable_buffer findITerm A] connect $enable_source
    [$enable_buffer findITerm Y] connect $net
    $enable_buffer setLocation {*}$flop_centre
    $enable_buffer setPlacementStatus PLACED
    dict set cell_unit [$enable_buffer getName] $unit
    dict set touched [$enable_source getName] $enable_source
    if {[$enable_source getWire] ne "NULL"} { odb::dbWire_destroy [$enable_source getWire] }
    puts "eco: scan enable of [llength $flops] flops of $unit from [$enable_source getName]"
    incr enable_nets
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# The clk chains are read from the layout, and the new order of each comes
# from eco_chains.py: new flops join the nearest chain, and neighbouring
# chains then hand flops over until every chain is within one flop of the
# others. A flop whose chain neighbour before it changed is linked again,
# straight from that neighbour's output. Buffers of the old links that
# then drive nothing are removed.
lassign $scan_chain_for_clock own_clock own_chain
set shared_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain != $own_chain} { lappend shared_chains $chain }
}
set release_chains [dict create]
set handle [open $eco_dir/chain_flops.txt w]
foreach chain $shared_chains {
    dict set release_chains $chain [eco_chain $chain]
    foreach inst [dict get $release_chains $chain] { puts $handle "chain $chain [$inst getName] [join [eco_centre $inst]]" }
}
foreach inst $new_flops { puts $handle "new [$inst getName] [join [eco_centre $inst]]" }
close $handle
puts [exec python3 $root/scripts/eco_chains.py $eco_dir/chain_flops.txt $eco_dir/chain_order.txt]

set new_order [dict create]
set handle [open $eco_dir/chain_order.txt]
while {[gets $handle line] >= 0} {
    lassign [split $line " "] chain name
    dict lappend new_order $chain [$block findInst $name]
}
close $handle

# The net that feeds a chain's first flop, and the load on its last flop's
# output that leads to scan_out, move with the ends.
set scan_dropped {}
set relinked 0
set new_per_chain [dict create]
foreach chain $shared_chains {
    set old [dict get $release_chains $chain]
    set order [dict get $new_order $chain]
    set before [dict create]
    set previous port
    foreach inst $old { dict set before [$inst getName] $previous; set previous [$inst getName] }
    set head_net [[[lindex $old 0] findITerm SI] getNet]
    set tail_net [[[lindex $old end] findITerm QN] getNet]
    set tail_loads {}
    foreach iterm [$tail_net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            lassign [eco_next_stop [$out getNet]] kind object
            if {$kind eq "port" && [$object getName] eq "scan_out\[$chain\]"} { lappend tail_loads $iterm }
        }
    }
    set tail_bterms [lmap bterm [$tail_net getBTerms] { expr {[$bterm getName] eq "scan_out\[$chain\]" ? $bterm : [continue]} }]

    set previous port
    dict set new_per_chain $chain 0
    foreach inst $order {
        set name [$inst getName]
        if {![dict exists $before $name]} { dict incr new_per_chain $chain }
        if {[dict exists $before $name] && [dict get $before $name] eq $previous} {
            set previous $name
            continue
        }
        set feed [expr {$previous eq "port" ? $head_net : [[[$block findInst $previous] findITerm QN] getNet]}]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "${previous}_scan"]
            [[$block findInst $previous] findITerm QN] connect $feed
        }
        set scan_in [$inst findITerm SI]
        set old_net [$scan_in getNet]
        if {$old_net ne "NULL"} {
            $scan_in disconnect
            lappend scan_dropped $old_net
            dict set touched [$old_net getName] $old_net
        }
        $scan_in connect $feed
        dict set touched [$feed getName] $feed
        incr relinked
        set previous $name
    }

    set last [lindex $order end]
    if {$last ne [lindex $old end]} {
        set output [$last findITerm QN]
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$last getName]_scan"] }
        foreach iterm $tail_loads { $iterm disconnect; $iterm connect [$output getNet] }
        foreach bterm $tail_bterms { $bterm disconnect; $bterm connect [$output getNet] }
        foreach net [list $tail_net [$output getNet]] { dict set touched [$net getName] $net }
        incr relinked
    }
    puts "eco: scan chain $chain: [llength $old] to [llength $order] flops"
}
set removed_gates [expr {$removed_gates + [eco_remove_dead $scan_dropped]}]
foreach chain $shared_chains {
    if {[llength [eco_chain $chain]] != [llength [dict get $new_order $chain]]} { error "scan chain $chain was not stitched as ordered" }
}
dict for {name net} $touched {
    if {[catch {$net getWire} wire]} { dict unset touched $name; continue }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $relinked scan links made again"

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
# Distance of each new cell from the box of its unit's release cells
set distances [open $eco_dir/distances.txt w]
foreach unit [lsort -unique [concat $eco_units [dict values $cell_unit]]] {
    lassign [dict get $boxes $unit] box_x0 box_y0 box_x1 box_y1
    set count 0
    set outside 0
    set sum 0.0
    set worst 0.0
    foreach name $added_names {
        set inst [$block findInst $name]
        lassign [eco_centre $inst] x y
        if {[eco_home $name $x $y] ne $unit} continue
        set dx [expr {max(0, $box_x0 - $x, $x - $box_x1)}]
        set dy [expr {max(0, $box_y0 - $y, $y - $box_y1)}]
        set distance [expr {hypot($dx, $dy) / 1000.0}]
        puts $distances [format "%s %s %.2f" $unit $name $distance]
        incr count
        if {$distance > 0} { incr outside }
        set sum [expr {$sum + $distance}]
        set worst [expr {max($worst, $distance)}]
    }
    dict set figures ${unit}_cells_added   $count
    dict set figures ${unit}_cells_outside $outside
    dict set figures ${unit}_mean_um       [format %.2f [expr {$count ? $sum / $count : 0}]]
    dict set figures ${unit}_worst_um      [format %.2f $worst]
}
close $distances

# What the ECO changed, by name, for the frozen table of its sign-off:
# new registers and clock gates (every other added cell has the prefix),
# and removed and resized release cells. A tree net that gains a sink is
# a change of that sink, not of its driver.
set frozen [open $eco_dir/frozen.txt w]
foreach inst [concat $new_flops $new_gates] { puts $frozen "added [$inst getName]" }
foreach name $removed_names { puts $frozen "removed $name" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_masters $name] && [dict get $release_masters $name] ne [[$inst getMaster] getName]} {
        puts $frozen "resized $name [dict get $release_masters $name] [[$inst getMaster] getName]"
    }
}
close $frozen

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
