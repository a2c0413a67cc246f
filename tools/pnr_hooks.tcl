# ======================================================================
# tools/pnr_hooks.tcl
# Layout tool commands beyond OpenROAD's
# ======================================================================

# ----------------------------------------------------------------------
# Readout bus
# ----------------------------------------------------------------------
# set_net_routing holds the bus nets to their layers, and a length bound
# makes the router take them first and give way last.
proc hook_route_readout {nets layers length} {
    set_net_routing -layers $layers -max_length $length [get_nets $nets]
}
