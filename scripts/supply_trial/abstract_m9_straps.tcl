# ======================================================================
# scripts/supply_trial/abstract_m9_straps.tcl
# Trial abstract with M9 open over the supply straps
# ======================================================================

set flow_corners {slow}
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow load.tcl]

# The abstract is written as flow/views.tcl writes the hand-off one, and
# only its M9 blockage is replaced below.
set lef_file $::env(ABSTRACT_LEF)
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file

# ----------------------------------------------------------------------
# Strap openings
# ----------------------------------------------------------------------
# Each M9 supply shape is opened with the kit's M9 spacing for its width
# and length around it, so chip metal that lands on a strap keeps its
# spacing to the blockage, and no other net fits beside the strap.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set top      [[ord::get_db_tech] findLayer M9]
set outline  [$block getDieArea]
set die_xl   [$outline xMin]
set die_yl   [$outline yMin]
set die_xh   [$outline xMax]
set die_yh   [$outline yMax]

set openings {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $top} continue
            set width  [expr {min([$box getDX], [$box getDY])}]
            set length [expr {max([$box getDX], [$box getDY])}]
            set spacing [$top findV55Spacing $width $length]
            lappend openings [list \
                [expr {max($die_xl, [$box xMin] - $spacing)}] [expr {max($die_yl, [$box yMin] - $spacing)}] \
                [expr {min($die_xh, [$box xMax] + $spacing)}] [expr {min($die_yh, [$box yMax] + $spacing)}]]
        }
    }
}
if {[llength $openings] == 0} {
    error "no M9 supply shapes on the block's pins"
}

# ----------------------------------------------------------------------
# M9 blockage between the openings
# ----------------------------------------------------------------------
# The outline is cut into slabs at every opening edge in x. Each slab
# keeps the y ranges that no opening covers, and neighbouring slabs with
# the same range are joined.
set edges [list $die_xl $die_xh]
foreach opening $openings {
    lappend edges [lindex $opening 0] [lindex $opening 2]
}
set edges [lsort -integer -unique $edges]

set blockages {}
set running {}
foreach slab_xl [lrange $edges 0 end-1] slab_xh [lrange $edges 1 end] {
    set covered {}
    foreach opening $openings {
        lassign $opening xl yl xh yh
        if {$xl <= $slab_xl && $xh >= $slab_xh} { lappend covered [list $yl $yh] }
    }
    set free {}
    set y $die_yl
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span yl yh
        if {$yl > $y} { lappend free [list $y $yl] }
        set y [expr {max($y, $yh)}]
    }
    if {$y < $die_yh} { lappend free [list $y $die_yh] }

    set next {}
    foreach span $free {
        if {[dict exists $running $span]} {
            dict set next $span [dict get $running $span]
        } else {
            dict set next $span $slab_xl
        }
    }
    dict for {span start} $running {
        if {![dict exists $next $span]} {
            lappend blockages [list $start [lindex $span 0] $slab_xl [lindex $span 1]]
        }
    }
    set running $next
}
dict for {span start} $running {
    lappend blockages [list $start [lindex $span 0] $die_xh [lindex $span 1]]
}

# ----------------------------------------------------------------------
# Rewrite of the M9 blockage
# ----------------------------------------------------------------------
proc microns {value} {
    global dbu
    set text [format %.3f [expr {double($value) / $dbu}]]
    regsub {\.?0+$} $text "" text
    return $text
}

set handle [open $lef_file r]
set text [read $handle]
close $handle

set whole "     RECT  [microns $die_xl] [microns $die_yl] [microns $die_xh] [microns $die_yh] ;\n"
set old_block "    LAYER M9 ;\n$whole  END\nEND $design\n"
if {[string first $old_block $text] < 0} {
    error "the abstract does not block M9 over the whole outline as expected"
}
set new_block "    LAYER M9 ;\n"
foreach blockage [lsort -integer -index 0 $blockages] {
    lassign $blockage xl yl xh yh
    append new_block "     RECT  [microns $xl] [microns $yl] [microns $xh] [microns $yh] ;\n"
}
append new_block "  END\nEND $design\n"
set text [string map [list $old_block $new_block] $text]

# The tool's first line gives way to one that keeps the file apart from
# the hand-off views.
set header "# Supply trial abstract, M9 open over the straps (scripts/supply_trial/abstract_m9_straps.tcl). Not for hand-off."
regsub {^# generated-by:[^\n]*\n} $text "" text
set text "$header\n$text"

set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
puts "M9 openings: [llength $openings] supply shapes, M9 blockage: [llength $blockages] rectangles"
