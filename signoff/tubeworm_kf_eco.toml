# ----------------------------------------------------------------------
# tubeworm_kf_eco.toml
# Release 1.1: the seed-centre ECO on release 1.0
# ----------------------------------------------------------------------

# The patched copy of the sources; its bench reads the copy's cases.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/tubeworm_kf.v"
def   = "build/eco/final/tubeworm_kf.def"
gds   = "build/eco/final/tubeworm_kf.gds"

# The 1.1 LEF and timing models are committed beside those of 1.0
# (make eco-committed-views).
[[rebuilt]]
committed = "views/tubeworm_kf_1v1.lef"
built     = "build/eco/views/tubeworm_kf.lef"

[[rebuilt]]
committed = "views/tubeworm_kf_1v1_SS.lib"
built     = "build/eco/views/tubeworm_kf_SS.lib"

[[rebuilt]]
committed = "views/tubeworm_kf_1v1_FF.lib"
built     = "build/eco/views/tubeworm_kf_FF.lib"

# ======================================================================
# Frozen design
# ======================================================================

# Release 1.0's routed layout is the start. Only the peak finder's new and
# removed cells, and the new clock sinks, may differ.
[frozen]
start  = "build/final/tubeworm_kf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO replaces the peak finder's changed cones and adds its trackers, their clock gates and clock buffers"

# ======================================================================
# Efficiency of release 1.1
# ======================================================================

# Single-track events of the workload's kind that converge
[[goal]]
figure = "bench_converged_pct"
min    = 80

# Events with two records equal but for the entry field, at most release
# 1.0's count on the same events (Tubeworm-KF engine specification, 8.1)
[[goal]]
figure = "bench_duplicate_events"
max    = 73
