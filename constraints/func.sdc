# ======================================================================
# constraints/func.sdc
# Functional mode clocks, drivers, loads and scan ports
# ======================================================================

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
# Release 3.0 runs the core at 1,056 MHz and the AXI clock at half that.
set core_period 947.0
set axi_period  1894.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------
# AXI clock
# ----------------------------------------------------------------------
# The chip divides axi_clk from clk, so both edges line up at the ports and
# every path between the two is timed, with no clock groups.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Scan shift is off in functional mode: scan_en is held at 0 so that only
# the functional data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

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

# Chains 0 to 6 hold clk flops and chain 7 the axi_clk flops. Their ports
# carry nothing in this mode and get half a period of their clock each way.
set core_half [expr {$core_period / 2.0}]
set axi_half  [expr {$axi_period / 2.0}]
set_input_delay  {*}$core_edge -max $core_half [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_edge -min 0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max $core_half [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$axi_edge  -max $axi_half [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge  -min 0         [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge  -max $axi_half [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge  -min 0         [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# Each reset is a registered signal of its own clock at chip level and is
# registered once inside, so it gets half its clock's period.
set_input_delay  {*}$core_edge -max $core_half [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0          [get_ports rst_n]
set_input_delay  {*}$axi_edge  -max $axi_half  [get_ports axi_rst_n]
set_input_delay  {*}$axi_edge  -min 0          [get_ports axi_rst_n]
