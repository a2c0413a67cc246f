# ----------------------------------------------------------------------
# tubeworm_kf_eco.toml
# Release 1.1: the seed-centre ECO on release 1.0
# ----------------------------------------------------------------------

# The patched copy of the sources; its bench reads the copy's cases.
design = "build/eco/design.json"

# The trackers' 32 run fills enlarge the equivalence problem, and at the
# standard time-outs the prover left 104 Hough seeder registers undecided,
# which the project's own proof of the same netlist decides.
patience = 3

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
except = [
    # Added by the ECO: copied gates, clock and scan enable buffers, ties
    # and the repair's buffers all carry the prefix.
    "eco_*",

    # Tracker registers and their clock gate, new sinks of the clk tree
    "u_peak_finder.allocated*",
    "u_peak_finder.box_*",
    "u_peak_finder.joined*",
    "u_peak_finder.lower_*",
    "u_peak_finder.next_*",
    "u_peak_finder.pair_*",
    "u_peak_finder.region*",
    "u_peak_finder.track_*",
    "u_peak_finder.u_track_gate.u_icg",

    # Removed: the peak finder's gates and repair buffers that only the
    # replaced cones of the seed queue read
    "u_peak_finder._*",
    "rebuffer2962",
    "rebuffer2963",
    "rebuffer3699",
    "rebuffer3702",
    "rebuffer3703",
    "rebuffer3704",
    "rebuffer3706",
    "rebuffer3707",
]
reason = "the ECO adds the peak finder's trackers behind their own clock gate, copies the seed queue's new cones in and removes the gates that nothing reads any more"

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
