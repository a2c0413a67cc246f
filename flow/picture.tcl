# ======================================================================
# flow/picture.tcl
# Picture of a placed layout from its DEF
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The view shows cells, macros, blockages and pins. The supply grid and
# the rails would hide the cells, so wires are left out.
set die_width  [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$die_width / 640.0}]
gui::show [subst -nocommands {
    gui::fit
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $::env(PICTURE_FILE)
}] false
