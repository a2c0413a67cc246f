# ======================================================================
# flow/picture.tcl
# Pictures of a layout from its DEF
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set style routed
if {[info exists ::env(PICTURE_STYLE)]} { set style $::env(PICTURE_STYLE) }
if {$style ni {routed units}} { error "unknown picture style $style" }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------
# Routed view
# ----------------------------------------------------------------------
# Cells, macros, blockages, pins and every signal layer. The supply grid
# and the rails would hide the cells, so power and ground are left out.
set routed_resolution [expr {$die_width / 640.0}]
set routed_view {
    gui::fit
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $routed_resolution $::env(PICTURE_FILE)
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------
# Each unit is one highlight group of the viewer. The group number fixes
# its colour, which the legend repeats as the viewer draws it on black. A
# cell belongs to the first unit whose pattern matches its hierarchical
# name. Clock tree, repair and tap cells match none and keep the viewer's
# grey.
set units {
    kalman_lane                  0   #00e800  {u_kalman_lane.*}
    candidate_file               1   #e8e800  {u_candidate_file.*}
    hough_seeder                 2   #00e8e8  {u_hough_seeder.*}
    peak_finder                  3   #e800e8  {u_peak_finder.*}
    "intake, hit_buffers"        8   #e89700  {u_intake.* u_hit_buffers.*}
    "config_regs, AXI"           12  #e0a0b0  {u_config_regs.* u_axi_core.* u_axi_slave.*}
    track_output                 4   #e80000  {u_track_output.*}
    "readout strips"             7   #0000e8  {u_readout_pipe.*}
    "event_control, top level"   13  #803f10  {u_event_control.* _*_ *$_*}
}

proc unit_group {name} {
    global units
    # A cell that an ECO of release 1.1 added carries its unit's name
    # behind "eco_".
    regsub {^eco_(u_)} $name {\1} name
    foreach {unit group colour patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return -1
}

# ----------------------------------------------------------------------
# Macro labels
# ----------------------------------------------------------------------
# The role comes from the parent instance: u_hit_buffer_a gives "Hit
# buffer A", u_hough_bank0 gives "Hough bank 0".
proc macro_role {inst} {
    set parent [lindex [split [$inst getName] .] end-1]
    set role [string map {_ " "} [regsub {^u_} $parent ""]]
    set role [regsub {([a-z])([0-9]+)$} $role {\1 \2}]
    if {[regexp {^(.*) ([a-z])$} $role -> head letter]} { set role "$head [string toupper $letter]" }
    return [string toupper $role 0 0]
}

# The viewer draws a label on one line, so a role that does not fit the
# macro is split at a space into two labels.
proc label_lines {text width char_width} {
    if {[string length $text] * $char_width <= $width} { return [list $text] }
    set words [split $text]
    for {set i 1} {$i < [llength $words]} {incr i} {
        set lines [list [join [lrange $words 0 $i-1]] [join [lrange $words $i end]]]
        if {[tcl::mathfunc::max {*}[lmap line $lines { string length $line }]] * $char_width <= $width} {
            return $lines
        }
    }
    return {}
}

proc to_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Units view
# ----------------------------------------------------------------------
# Signal nets stay on with their wires hidden, because the viewer draws a
# pin only when its net is shown. Fill cells are left out, so the empty
# rows stay black. A macro too narrow for its label is labelled in the
# margin beside the nearer side edge of the die.
set label_size   10
set side_margin  26.0
set legend_rows  4
set image_width  1000
set resolution   [expr {($die_width + 2 * $side_margin) / $image_width}]
# A character of a label is taken as 0.8 of the font size wide.
set char_width   [expr {0.8 * $label_size * $resolution}]
set line_pitch   [expr {1.6 * $label_size * $resolution}]
set legend_top   -3.0
set area [list -$side_margin [expr {$legend_top - $legend_rows * $line_pitch - 1.0}] \
               [expr {$die_width + $side_margin}] [expr {$die_height + 2.0}]]

set units_view {
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Rows/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    set counts [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            continue
        }
        set group [unit_group [$inst getName]]
        if {$group < 0} continue
        gui::highlight_inst [$inst getName] $group
        dict incr counts $group
    }

    # Legend
    set column_width [expr {$die_width / 3.0}]
    set entry 0
    foreach {unit group colour patterns} [concat $units {"clock tree, repair, tap" -1 #a0a0a0 {}}] {
        if {$group >= 0} {
            if {![dict exists $counts $group]} { error "no cells found for $unit" }
            puts [format "unit  %-26s group %2d  %6d cells  %s" $unit $group [dict get $counts $group] $colour]
        }
        set x [expr {($entry / $legend_rows) * $column_width}]
        set y [expr {$legend_top - ($entry % $legend_rows + 0.5) * $line_pitch}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size $label_size "\u25a0"
        add_label -position [list [expr {$x + 3 * $char_width}] $y] -anchor "left center" -color #e0e0e0 -size $label_size $unit
        incr entry
    }

    # Macros
    if {[llength $macros] != 5} { error "found [llength $macros] macros, not five" }
    foreach inst $macros {
        set box   [$inst getBBox]
        set role  [macro_role $inst]
        set x     [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y     [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set lines [label_lines $role [to_um [$box getDX]] $char_width]
        set anchor center
        if {$lines eq ""} {
            set lines [list $role]
            if {$x < $die_width / 2} {
                set x -1.0
                set anchor "right center"
            } else {
                set x [expr {$die_width + 1.0}]
                set anchor "left center"
            }
        }
        set y [expr {$y + ([llength $lines] - 1) * $line_pitch / 2}]
        foreach line $lines {
            add_label -position [list $x $y] -anchor $anchor -color white -size $label_size $line
            set y [expr {$y - $line_pitch}]
        }
        gui::selection_add_inst [$inst getName]
        puts [format "macro %-36s %s" [$inst getName] $role]
    }

    save_image -area $area -resolution $resolution $::env(PICTURE_FILE)
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
gui::show [expr {$style eq "units" ? $units_view : $routed_view}] false
