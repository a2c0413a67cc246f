# ======================================================================
# constraints/shift.sdc
# Scan shift mode clocks, drivers, loads and scan ports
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

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# Data inputs come from a neighbouring block's port buffer (BUFx4), and the
# clock ports from a leaf of the chip's clock tree (BUFx8). Each output
# drives 10 fF: a BUFx4 input at the far block and up to 50 um of wire.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

# Chains 0 to 6 hold clk flops and chain 7 the axi_clk flops. The tester
# drives and strobes them at 40% of the shift period.
set_input_delay  {*}$core_edge -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$axi_edge  -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge  -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge  -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# The resets keep their functional budgets, half of the functional periods
# of 947.0 and 1894.0 ps.
set_input_delay  {*}$core_edge -max 473.5 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0     [get_ports rst_n]
set_input_delay  {*}$axi_edge  -max 947.0 [get_ports axi_rst_n]
set_input_delay  {*}$axi_edge  -min 0     [get_ports axi_rst_n]
