# ======================================================================
# flow/settings.tcl
# Floorplan, grid, scan and placement settings
# ======================================================================

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The die is release 2.0's, held fixed so that the chip takes release 3.0
# in its place with the same outline and pins. It was sized for 53%
# starting utilization at 1.4 : 1 from release 2.0's cells, counted as scan
# flops, and the five macros; the floorplan check holds the starting
# utilization on it to that target. The narrow margin keeps the outer
# rails' vias inside the die, and is a whole number of rows and of M1
# pitches.
set die_size           {174.528 124.740}
set target_utilization 0.53
set aspect_ratio       1.4
set core_margin_x      0.432
set core_margin_y      0.540

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Macro origins sit on a multiple of the M4 pitch, so that their pins meet
# M4 tracks. The halo is kept free of rows on every side.
set macro_grid_y       0.048
set macro_halo         1.08
set intake_channel     15.0
set bank_gap           1.08

# About five hold buffers go on each macro input. The band on the pin side
# keeps room for them at this fill, and global placement leaves it empty.
set hold_buffers_per_input 5
set hold_band_fill     0.5
set hold_band_min      2.16

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Spans are given on the plan's 163 um wide outline and scale with the
# real width. West pins use the upper half of the west edge.
set plan_width         163.0
set readout_span       {10.0 110.0}
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_edge_margin    2.0
set track_clearance    0.072

# ----------------------------------------------------------------------
# Readout strips
# ----------------------------------------------------------------------
# Stage 1 of the readout bus lies along the north edge and stage 2 along the
# south edge, over the bus span, at this fill.
set readout_registers  u_readout*
set readout_fill       0.5
set readout_strip_min  2.16

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# Layer, width, spacing, pitch and offset of each pair of straps, in um.
# M7 runs at twice release 2.0's density: with the SRAMs at their Liberty
# power at 1,056 MHz the drop at the Hough banks was 2.06% at 10.8 um.
set grid_rails {
    M1 0.018 0.54
    M2 0.018 0.54
}
set grid_straps {
    M5 0.120 0.072  5.40 0.300
    M6 0.288 0.096  5.40 0.513
    M7 0.288 0.128  5.40 1.000
    M8 1.600 1.000  8.00 1.000
    M9 1.600 1.000  8.00 1.000
}
set macro_straps {
    M5 0.120 0.072  2.16 0.600
}
set grid_pin_layer M9

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Chains 0 to 6 take the clk flops, balanced by count, and chain 7 the
# axi_clk flops. Each chain is walked in bands of this height.
set scan_chain_count     8
set scan_chain_for_clock {axi_clk 7}
set scan_band            5.4

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew    30.0

# SRAM clocks run ahead of the registers by the lead, through a gate strong
# enough for the macro's clock pin, hung on a tree net within reach. The
# wire to that net is priced in ps per um when the net is chosen.
set sram_clock_gate      ICGx4_ASAP7_75t_R
set sram_clock_lead      30.0
set sram_clock_reach     90.0
set sram_clock_wire_cost 0.5

# The two clock trees are balanced at their roots with these buffers.
set clock_delay_buffer     BUFx4_ASAP7_75t_R
set clock_balance_tolerance 10.0
set clock_balance_buffers  24
set hold_margin       5.0

# Setup repair after the tree aims above zero, so that sign-off keeps
# +20 ps at SS. Before the tree it aims at zero: upsized flops there made
# the tree builder double its leaf buffers and the clock power.
set setup_margin      20.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# The readout bus keeps to M5 to M7, and M7 over its span keeps this many
# times the bus's track count. A bus net may run this far beyond the core
# height on its way from pin to pin.
set readout_layers       M5-M7
set readout_m7_headroom  1.5
set readout_detour       20.0
set antenna_margin       10

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------
# Bumps stand on a checkerboard of this pitch with pads of this size, and
# each feeds its rail's M9 straps at points this far apart.
set fill_cells  {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set bump_pitch  35.0
set bump_pad    16.0
set feed_step   4.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set tap_distance     25.0
set place_density    0.60

# Repair aims this many percent under the slew and load limits, since the
# estimates read wires shorter than extraction does.
set slew_margin      20
set cap_margin       10
