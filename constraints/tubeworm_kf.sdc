# ======================================================================
# constraints/tubeworm_kf.sdc
# Port budgets, resets and derates for every mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock arrival reference
# ----------------------------------------------------------------------
# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------
# Hit stream
# ----------------------------------------------------------------------
set_input_delay  {*}$core_edge -max 420 [get_ports {hit_valid hit_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_edge -max 420 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0   [get_ports hit_ready]

# ----------------------------------------------------------------------
# Track records
# ----------------------------------------------------------------------
set_input_delay  {*}$core_edge -max 570 [get_ports trk_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports trk_ready]
set_output_delay {*}$core_edge -max 570 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {trk_valid trk_data[*]}]

# ----------------------------------------------------------------------
# Readout bus
# ----------------------------------------------------------------------
set_input_delay  {*}$core_edge -max 470 [get_ports {rdo_in_data[*] rdo_in_tag[*] rdo_in_valid}]
set_input_delay  {*}$core_edge -min 0   [get_ports {rdo_in_data[*] rdo_in_tag[*] rdo_in_valid}]
set_output_delay {*}$core_edge -max 470 [get_ports {rdo_out_data[*] rdo_out_tag[*] rdo_out_valid}]
set_output_delay {*}$core_edge -min 0   [get_ports {rdo_out_data[*] rdo_out_tag[*] rdo_out_valid}]

# ----------------------------------------------------------------------
# AXI4-Lite slave
# ----------------------------------------------------------------------
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max 1040 $axi_inputs
set_input_delay  {*}$axi_edge -min 0    $axi_inputs
set_output_delay {*}$axi_edge -max 1040 $axi_outputs
set_output_delay {*}$axi_edge -min 0    $axi_outputs

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% each way
# and their setup and hold checks are 10% stricter. The timer scales a hold
# check by the early factor, so both checks take 1.10.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
