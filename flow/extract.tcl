# ======================================================================
# flow/extract.tcl
# Parasitics of the final layout for hand-off
# ======================================================================

# The layout tool's own extraction keeps few couplings (none for timing),
# and put the hand-off views up to 10 ps off the sign-off timing. The
# hand-off SPEF is therefore extracted from the final DEF with OpenROAD's
# extractor, couplings kept, and the timing models are written from it.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
