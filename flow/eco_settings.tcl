# ======================================================================
# flow/eco_settings.tcl
# Settings of the functional ECO on the routed release
# ======================================================================

# ----------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------
# Endpoints of the changed units (ECO_UNITS), and those whose cones reach
# into them, are compared and patched. Every cell and net that the ECO adds
# but the new registers and clock gates carries the prefix.
set eco_units  $::env(ECO_UNITS)
set eco_prefix eco_

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# New cells start at the mean of the pins they connect to, held inside
# the box of their unit's release cells, trimmed by this share of them at
# each side and grown by the margin, in um. For the peak finder that is
# about the box that reaches Hough bank 0 and the south edge, whose rows
# have about 500 um2 free at the placement density. The placer then spreads them to this density around the
# locked release cells, and legalization may move them this far, in um.
set eco_region_trim      0.05
set eco_region_margin    10.0
set eco_centroid_passes  8
set eco_centroid_fanout  16
set eco_place_density    0.70
set eco_max_displacement 40

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# New flops go to the clk chains only, and the scan enable reaches each
# unit's new flops through a buffer of its own from the nearest net of
# the enable tree.
set eco_scan_enable_buffer BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------
# The release hangs 12 to 28 flops on each buffer behind a clock gate,
# with five to eight such buffers on a gate of x6 to x8 drive. A new gate
# gets the same: leaf buffers for clusters of this size, and a level of
# trunk buffers where it would drive more than the gate fanout.
set eco_clock_gate_master  ICGx8DC_ASAP7_75t_L
set eco_clock_leaf_buffer  BUFx8_ASAP7_75t_R
set eco_clock_trunk_buffer BUFx12_ASAP7_75t_R
set eco_clock_cluster      16
set eco_clock_gate_fanout  6

# A new gate then moves up the ungated tree, with the wire to its new net
# priced in ps per um.
set eco_clock_wire_cost    0.5

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Detailed routing is run again at most this often after the router stops
# on a pin that it cannot reach.
set eco_route_attempts 3
