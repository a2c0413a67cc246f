# ----------------------------------------------------------------------
# tubeworm_kf.toml
# Sign-off configuration of the Tubeworm-KF engine
# ----------------------------------------------------------------------

include = ["signoff/tubeworm_kf.limits.toml"]
name    = "tubeworm_kf"
design  = "design.json"

# The bench's efficiency test on the final netlist takes about 19.5
# minutes of one core on the sign-off machine (run r36), just under the
# command's 20-minute limit of a run, and three of its four starts ran out
# of time. Each tool's time-out is doubled for this design's size.
patience = 2

# The AXI clock is divided from clk outside the block, edge-aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/tubeworm_kf.v"
def   = "build/final/tubeworm_kf.def"
gds   = "build/final/tubeworm_kf.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/tubeworm_kf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/tubeworm_kf.sdc"]

# ======================================================================
# Macros
# ======================================================================

# Radius table
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.sv"]

# Hit buffers A and B
[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["sim/macros/fakeram7_256x32.sv"]

# Hough banks 0 and 1
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the RTL ties scan_out low"

# ======================================================================
# Structure
# ======================================================================

# The reserved bits of the hit word are ignored (Tubeworm-KF engine
# specification, section 5.1), and so are bits 1:0 of every AXI address,
# since each register is a 32-bit word (Tubeworm-KF interface, section 4).
[[allow]]
what   = "unread_input"
names  = ["hit_data[30]", "hit_data[29]", "hit_data[23]", "hit_data[22]", "hit_data[15]", "hit_data[14]", "hit_data[13]", "hit_data[12]", "hit_data[11]", "hit_data[10]", "hit_data[9]", "hit_data[8]",
          "s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "reserved hit word bits and the byte offset of AXI addresses are ignored by the specification"

# ======================================================================
# Port budgets
# ======================================================================

# Clock ports are driven by a leaf of the chip's clock tree.
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name   = "axi_clk"
driver = "BUFx8_ASAP7_75t_R"

# Each reset is a registered signal of its own clock at chip level and is
# registered once inside, so it gets half its clock's period, stated as a
# share of the period so that it follows the clock.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = "axi_rst_n"
modes     = ["func"]
input_pct = [0.0, 50.0]

# Scan ports carry nothing in functional mode and get half a period of
# their chain's clock: chain 7 holds the axi_clk flops, 0 to 6 the clk
# flops.
[[timing.port]]
name       = "scan_*[7]"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The tester drives and strobes the chains at 40% of the 10 ns shift
# period.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in shift mode, of which
# the hit stream's is the shortest.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

# Data inputs come from a neighbouring block's port buffer, and each
# output drives a BUFx4 input at the far block and up to 50 um of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ======================================================================
# Power
# ======================================================================

# The bench's sustained workload gives the activity: the command takes the
# run named for it. The supplies are fed at the bumps: a checkerboard of
# 35 um pitch centred on the die, each rail's bumps about 50 um apart,
# feeding the M9 straps of their rail under a 16 um pad at points 4 um
# apart. The source points below are the final stage's output
# (build/final/power_sources.toml, written by flow/final.tcl), copied in
# for release 2.0's outline.
[power]
sources.VDD = [
    ["M9", 20.032, 3.870],
    ["M9", 20.032, 7.870],
    ["M9", 20.032, 11.870],
    ["M9", 20.032, 15.870],
    ["M9", 12.032, 3.870],
    ["M9", 12.032, 7.870],
    ["M9", 12.032, 11.870],
    ["M9", 12.032, 15.870],
    ["M9", 92.032, 3.870],
    ["M9", 92.032, 7.870],
    ["M9", 92.032, 11.870],
    ["M9", 92.032, 15.870],
    ["M9", 84.032, 3.870],
    ["M9", 84.032, 7.870],
    ["M9", 84.032, 11.870],
    ["M9", 84.032, 15.870],
    ["M9", 164.032, 3.870],
    ["M9", 164.032, 7.870],
    ["M9", 164.032, 11.870],
    ["M9", 164.032, 15.870],
    ["M9", 156.032, 3.870],
    ["M9", 156.032, 7.870],
    ["M9", 156.032, 11.870],
    ["M9", 156.032, 15.870],
    ["M9", 60.032, 38.870],
    ["M9", 60.032, 42.870],
    ["M9", 60.032, 46.870],
    ["M9", 60.032, 50.870],
    ["M9", 52.032, 38.870],
    ["M9", 52.032, 42.870],
    ["M9", 52.032, 46.870],
    ["M9", 52.032, 50.870],
    ["M9", 124.032, 38.870],
    ["M9", 124.032, 42.870],
    ["M9", 124.032, 46.870],
    ["M9", 124.032, 50.870],
    ["M9", 116.032, 38.870],
    ["M9", 116.032, 42.870],
    ["M9", 116.032, 46.870],
    ["M9", 116.032, 50.870],
    ["M9", 20.032, 73.870],
    ["M9", 20.032, 77.870],
    ["M9", 20.032, 81.870],
    ["M9", 20.032, 85.870],
    ["M9", 12.032, 73.870],
    ["M9", 12.032, 77.870],
    ["M9", 12.032, 81.870],
    ["M9", 12.032, 85.870],
    ["M9", 92.032, 73.870],
    ["M9", 92.032, 77.870],
    ["M9", 92.032, 81.870],
    ["M9", 92.032, 85.870],
    ["M9", 84.032, 73.870],
    ["M9", 84.032, 77.870],
    ["M9", 84.032, 81.870],
    ["M9", 84.032, 85.870],
    ["M9", 164.032, 73.870],
    ["M9", 164.032, 77.870],
    ["M9", 164.032, 81.870],
    ["M9", 164.032, 85.870],
    ["M9", 156.032, 73.870],
    ["M9", 156.032, 77.870],
    ["M9", 156.032, 81.870],
    ["M9", 156.032, 85.870],
    ["M9", 60.032, 108.870],
    ["M9", 60.032, 112.870],
    ["M9", 60.032, 116.870],
    ["M9", 60.032, 120.870],
    ["M9", 52.032, 108.870],
    ["M9", 52.032, 112.870],
    ["M9", 52.032, 116.870],
    ["M9", 52.032, 120.870],
    ["M9", 124.032, 108.870],
    ["M9", 124.032, 112.870],
    ["M9", 124.032, 116.870],
    ["M9", 124.032, 120.870],
    ["M9", 116.032, 108.870],
    ["M9", 116.032, 112.870],
    ["M9", 116.032, 116.870],
    ["M9", 116.032, 120.870],
]
sources.VSS = [
    ["M9", 57.432, 3.870],
    ["M9", 57.432, 7.870],
    ["M9", 57.432, 11.870],
    ["M9", 57.432, 15.870],
    ["M9", 49.432, 3.870],
    ["M9", 49.432, 7.870],
    ["M9", 49.432, 11.870],
    ["M9", 49.432, 15.870],
    ["M9", 129.432, 3.870],
    ["M9", 129.432, 7.870],
    ["M9", 129.432, 11.870],
    ["M9", 129.432, 15.870],
    ["M9", 121.432, 3.870],
    ["M9", 121.432, 7.870],
    ["M9", 121.432, 11.870],
    ["M9", 121.432, 15.870],
    ["M9", 17.432, 38.870],
    ["M9", 17.432, 42.870],
    ["M9", 17.432, 46.870],
    ["M9", 17.432, 50.870],
    ["M9", 9.432, 38.870],
    ["M9", 9.432, 42.870],
    ["M9", 9.432, 46.870],
    ["M9", 9.432, 50.870],
    ["M9", 89.432, 38.870],
    ["M9", 89.432, 42.870],
    ["M9", 89.432, 46.870],
    ["M9", 89.432, 50.870],
    ["M9", 81.432, 38.870],
    ["M9", 81.432, 42.870],
    ["M9", 81.432, 46.870],
    ["M9", 81.432, 50.870],
    ["M9", 161.432, 38.870],
    ["M9", 161.432, 42.870],
    ["M9", 161.432, 46.870],
    ["M9", 161.432, 50.870],
    ["M9", 153.432, 38.870],
    ["M9", 153.432, 42.870],
    ["M9", 153.432, 46.870],
    ["M9", 153.432, 50.870],
    ["M9", 57.432, 73.870],
    ["M9", 57.432, 77.870],
    ["M9", 57.432, 81.870],
    ["M9", 57.432, 85.870],
    ["M9", 49.432, 73.870],
    ["M9", 49.432, 77.870],
    ["M9", 49.432, 81.870],
    ["M9", 49.432, 85.870],
    ["M9", 129.432, 73.870],
    ["M9", 129.432, 77.870],
    ["M9", 129.432, 81.870],
    ["M9", 129.432, 85.870],
    ["M9", 121.432, 73.870],
    ["M9", 121.432, 77.870],
    ["M9", 121.432, 81.870],
    ["M9", 121.432, 85.870],
    ["M9", 17.432, 108.870],
    ["M9", 17.432, 112.870],
    ["M9", 17.432, 116.870],
    ["M9", 17.432, 120.870],
    ["M9", 9.432, 108.870],
    ["M9", 9.432, 112.870],
    ["M9", 9.432, 116.870],
    ["M9", 9.432, 120.870],
    ["M9", 89.432, 108.870],
    ["M9", 89.432, 112.870],
    ["M9", 89.432, 116.870],
    ["M9", 89.432, 120.870],
    ["M9", 81.432, 108.870],
    ["M9", 81.432, 112.870],
    ["M9", 81.432, 116.870],
    ["M9", 81.432, 120.870],
    ["M9", 161.432, 108.870],
    ["M9", 161.432, 112.870],
    ["M9", 161.432, 116.870],
    ["M9", 161.432, 120.870],
    ["M9", 153.432, 108.870],
    ["M9", 153.432, 112.870],
    ["M9", 153.432, 116.870],
    ["M9", 153.432, 120.870],
]

# ======================================================================
# Hand-off views
# ======================================================================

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

# ======================================================================
# Goals
# ======================================================================

# Single-track events of the workload's kind that converge
[[goal]]
figure = "bench_converged_pct"
min    = 80

# Events with two records equal but for the entry field: none, since each
# record of an event is sent once
[[goal]]
figure = "bench_duplicate_events"
max    = 0

# Workload power at TT, within release 2.0's budget at the faster clock
# (release 2.0: 26.62 mW at 960 MHz)
[[goal]]
figure = "power_mw"
max    = 30.0

# Release 3.0 is the 1,056 MHz speed grade: the core clock at 0.947 ns
# and the AXI clock at 1.894 ns, inside the specification's longest
# periods.
[[goal]]
figure = "period_ns"
max    = 0.947

[[goal]]
figure = "period_axi_clk_ns"
max    = 1.894
