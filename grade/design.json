{
  "top": "l1d",
  "files": [
    "build/l1d_950/release_1_1/rtl/l1d_pkg.sv",
    "build/l1d_950/release_1_1/rtl/l1d_array_control.sv",
    "build/l1d_950/release_1_1/rtl/l1d_clock_gate.sv",
    "build/l1d_950/release_1_1/rtl/l1d_config.sv",
    "build/l1d_950/release_1_1/rtl/l1d_data_array.sv",
    "build/l1d_950/release_1_1/rtl/l1d_datapath.sv",
    "build/l1d_950/release_1_1/rtl/l1d_gather_queue.sv",
    "build/l1d_950/release_1_1/rtl/l1d_l2_port.sv",
    "build/l1d_950/release_1_1/rtl/l1d_pipeline.sv",
    "build/l1d_950/release_1_1/rtl/l1d_plru.sv",
    "build/l1d_950/release_1_1/rtl/l1d_reload.sv",
    "build/l1d_950/release_1_1/rtl/l1d_request_queue.sv",
    "build/l1d_950/release_1_1/rtl/l1d_tag_array.sv",
    "build/l1d_950/release_1_1/rtl/l1d_tag_compare.sv",
    "build/l1d_950/release_1_1/rtl/l1d_translation.sv",
    "build/l1d_950/release_1_1/rtl/l1d_walker.sv",
    "build/l1d_950/release_1_1/rtl/l1d_write_buffer.sv",
    "build/l1d_950/release_1_1/rtl/l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.05,
      "target_ns": 1.05
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "build/l1d_950/release_1_1/tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.050",
      "+test=streams +period_ns=1.050",
      "+test=pipeline +period_ns=1.050",
      "+test=translate +period_ns=1.050",
      "+test=reset +period_ns=1.050",
      "+test=random +seed=1 +period_ns=1.050",
      "+test=random +seed=2 +gather=0 +period_ns=1.050",
      "+test=random +seed=3 +translate=1 +period_ns=1.050",
      "+test=random +seed=4 +translate=2 +period_ns=1.050",
      "+test=random +seed=5 +l2_ready=30 +l2_latency_max=40 +beat_gaps=40 +period_ns=1.050",
      "+test=random +seed=6 +translate=1 +gather=0 +beat_gaps=25 +period_ns=1.050",
      "+test=random +seed=7 +l2_ready=60 +beat_gaps=10 +period_ns=1.050"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/l1d_950/release_1_1/model/l1d_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "flow/l1d.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the store-through data cache's commit history"
    ]
  }
}
