# ======================================================================
# scripts/write_netlist.tcl
# Verilog netlist of a stage's database
# ======================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow kit.tcl]

read_db $::env(NETLIST_DB)

# Tap cells carry no logic and have no timing view.
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_FILE)
