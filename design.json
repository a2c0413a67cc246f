{
  "top": "tubeworm_kf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_radius_table.sv",
    "rtl/sram_hit_buffer.sv",
    "rtl/sram_hough_bank.sv",
    "rtl/angle_table.sv",
    "rtl/recip_table.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_reciprocal.sv",
    "rtl/nearest_slot.sv",
    "rtl/slot_walker.sv",
    "rtl/intake.sv",
    "rtl/hit_buffers.sv",
    "rtl/hough_seeder.sv",
    "rtl/peak_finder.sv",
    "rtl/event_control.sv",
    "rtl/candidate_file.sv",
    "rtl/kalman_lane.sv",
    "rtl/track_output.sv",
    "rtl/readout_pipe.sv",
    "rtl/axi_slave.sv",
    "rtl/axi_core.sv",
    "rtl/config_regs.sv",
    "rtl/tubeworm_kf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.947,
      "target_ns": 0.947
    },
    {
      "port": "axi_clk",
      "period_ns": 1.894,
      "target_ns": 1.894
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tubeworm_kf_tb",
    "files": [
      "tb/tubeworm_kf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 38,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed +seed=1",
      "+test=forks",
      "+test=backpressure +seed=7",
      "+test=short_after_long +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=axi_regs +seed=5",
      "+test=reset_axi +seed=6",
      "+test=reset_traffic +seed=8",
      "+test=efficiency",
      "+test=plateaus +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tubeworm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/tubeworm_kf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
