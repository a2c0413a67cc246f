# ======================================================================
# constraints/shift.sdc
# Scan shift mode clocks and scan ports
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# The tester runs both clock ports at 100 MHz from one source, edge-aligned.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk}]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Shift mode is defined by scan_en at 1, so every scan flop takes its scan
# input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Chains 0 to 6 hold clk flops and chain 7 the axi_clk flops. The tester
# drives and strobes them at 40% of the shift period.
set_input_delay  -clock clk     -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  -clock clk     -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk     -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk     -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  -clock axi_clk -max 4000 [get_ports {scan_in[7]}]
set_input_delay  -clock axi_clk -min 0    [get_ports {scan_in[7]}]
set_output_delay -clock axi_clk -max 4000 [get_ports {scan_out[7]}]
set_output_delay -clock axi_clk -min 0    [get_ports {scan_out[7]}]
