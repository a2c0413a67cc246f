# ----------------------------------------------------------------------
# tubeworm_kf.limits.toml
# Specification limits of the Tubeworm-KF engine
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the planned 60,000 cells, as a ceiling
cells = 120000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ======================================================================
# Clocks
# ======================================================================

[timing]

# Core clock, 960 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0417
uncertainty_ns = [0.008, 0.030]

# AXI clock, 480 MHz, divided from clk
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.0833
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ======================================================================
# Port budgets
# ======================================================================

# Hit stream
[[timing.port]]
name      = "hit_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Track records
[[timing.port]]
name      = "trk_*"
modes     = ["func"]
input_ns  = [0.0, 0.570]
output_ns = [0.0, 0.570]

# Readout bus
[[timing.port]]
name      = "rdo_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite slave
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.040]
output_ns = [0.0, 1.040]

# ======================================================================
# Power
# ======================================================================

# SRAM power booked for static drop
[power]
macro_mw.fakeram_256x64    = 1.5
macro_mw.fakeram7_256x32   = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# ======================================================================
# Throughput
# ======================================================================

# Event of 48 hits, 16 seeds and 24 layers
[[goal]]
figure = "bench_event_cycles"
max    = 840

# ======================================================================
# Outline
# ======================================================================

# Die at 1.4 : 1 and 53% starting utilization: 170.640 x 121.770 um for
# release 1.0's function, 174.528 x 124.740 um for release 1.1's
[[goal]]
figure = "die_area_um2"
max    = 21780
