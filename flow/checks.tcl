# ======================================================================
# flow/checks.tcl
# Stage checks and checkpoint writing
# ======================================================================

proc to_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_macros {{master_name *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_name [$master getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------
# Register clock gates, with the cells that each clocks, found through the
# buffers and inverters of the tree below it. SRAM clock gates, which clock
# a macro, are left out.
proc flow_register_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sinks {}
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} { set sinks {}; set nets {}; break }
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                } else {
                    lappend sinks $load
                }
            }
        }
        if {[llength $sinks]} { lappend gates $inst $sinks }
    }
    return $gates
}

proc flow_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean and largest distance, in um, from each register clock gate to the
# centroid of the cells that it clocks.
proc flow_gate_spread {} {
    set distances {}
    foreach {gate sinks} [flow_register_gates] {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign [flow_centre $sink] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [flow_centre $gate] x y
        set count [llength $sinks]
        lappend distances [to_um [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]]
    }
    if {![llength $distances]} { return {0 0.0 0.0} }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    return [list [llength $distances] $mean [tcl::mathfunc::max {*}$distances]]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Every endpoint is timed and every port has its delay.
proc flow_check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops]} {
        error "constraints leave parts of the design untimed"
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Each macro is fixed inside the die, on the manufacturing grid, and
# overlaps no other macro.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [flow_macros] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "macros $name and $other overlap" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} { error "the design has no macros" }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS, and both nets form
# one connected grid with block pins. Until the cells are legalized only
# the grid itself can be checked.
proc flow_check_supplies {{cells_legal 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]" }
    foreach net {VDD VSS} {
        if {$cells_legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# ----------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------
# The database serves the next stage, the DEF the sign-off command and the
# pictures, and the report the run table. A routed stage writes its
# database before extraction, which drops the router's patches, and its
# figures after it.
proc flow_write_database {stage_dir} {
    global design
    file mkdir $stage_dir
    write_db  $stage_dir/$design.odb
    write_def $stage_dir/$design.def
}

proc flow_write_figures {stage_dir figures} {
    global stage_start
    set block [ord::get_db_block]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
        incr cells
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    dict set figures cells    $cells
    dict set figures area_um2 [format %.1f $area]
    dict set figures seconds  [expr {[clock seconds] - $stage_start}]
    set report [open $stage_dir/figures.txt w]
    dict for {key value} $figures { puts $report [format "%-22s %s" $key $value] }
    close $report
    dict for {key value} $figures { puts [format "figure %-22s %s" $key $value] }
}

proc flow_write_checkpoint {stage_dir figures} {
    flow_write_database $stage_dir
    flow_write_figures $stage_dir $figures
}
