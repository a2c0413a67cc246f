# ======================================================================
# scripts/own_ir.tcl
# Static drop with the SRAMs at their Liberty power
# ======================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

set drop_limit_pct 2.0
set supply_volts   0.7
set nets           {VDD VSS}

proc result {name figure limit ok {detail ""}} {
    puts [join [list check $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}] $detail] "\t"]
}

# ----------------------------------------------------------------------
# Grid and loads
# ----------------------------------------------------------------------
# No Liberty is read here, so each instance draws exactly the power that
# the power session wrote. With Liberty loaded the solver was seen to put
# out drops many times larger for the same loads.
set work $::env(OWN_WORK)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(OWN_LAYOUT_DEF)
source $work/resistance.tcl

set loads 0
set channel [open $work/instance_power.tsv r]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name watts
    set_pdnsim_inst_power -inst $name -power $watts
    incr loads
}
close $channel
if {!$loads} { error "no instance power" }

set channel [open $work/power_source.txt r]
set power_source [string trim [read $channel]]
close $channel

set physical [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [string match DECAP* [$master getName]]} {
        dict set physical [$inst getName] 1
    }
}

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------
# Feed points come as layer, x and y lines in NET.feeds, from the sign-off
# configuration, each a square as wide as an M9 strap. Without them every
# M9 supply pin feeds the grid.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set feed_size 1.6
foreach net $nets {
    set voltages $work/$net.voltage.csv
    file delete $voltages
    set feeds $work/$net.feeds
    if {[file exists $feeds] && [file size $feeds]} {
        set channel [open $feeds r]
        set points [split [string trim [read $channel]] "\n"]
        close $channel
        set vsrc $work/$net.vsrc
        set channel [open $vsrc w]
        foreach point $points {
            lassign $point layer x y
            puts $channel [format "%s, %s, %.2f, %.3f" $x $y $feed_size [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        }
        close $channel
        set feed "[llength $points] points of the sign-off configuration"
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
    } else {
        set feed "every M9 pin"
        analyze_power_grid -net $net -voltage_file $voltages
    }

    set channel [open $voltages r]
    gets $channel
    set worst 0.0
    set where ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ","] inst terminal layer x y volts
        if {[dict exists $physical $inst]} continue
        set drop [expr {$net eq "VSS" ? $volts : $supply_volts - $volts}]
        if {$drop >= $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $channel
    if {$where eq ""} { error "no voltages for $net" }
    set pct [expr {100 * $worst / $supply_volts}]
    result ir_drop_$net [format "%.2f%%" $pct] [format "<= %.0f%%" $drop_limit_pct] [expr {$pct <= $drop_limit_pct}] \
        [format "estimate: %.1f mV at %s, fed at %s; %s" [expr {1e3 * $worst}] $where $feed $power_source]
}
