# ----------------------------------------------------------------------
# tubeworm_kf_base.toml
# Release 1.0: sources, layout and views
# ----------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/synth/tubeworm_kf.v"
def   = "build/final/tubeworm_kf.def"
gds   = "build/final/tubeworm_kf.gds"

# The LEF and both timing models are committed (make committed-views)
# and must equal the ones built from the layout that the run judges.
[[rebuilt]]
committed = "views/tubeworm_kf.lef"
built     = "build/views/tubeworm_kf.lef"

[[rebuilt]]
committed = "views/tubeworm_kf_SS.lib"
built     = "build/views/tubeworm_kf_SS.lib"

[[rebuilt]]
committed = "views/tubeworm_kf_FF.lib"
built     = "build/views/tubeworm_kf_FF.lib"
