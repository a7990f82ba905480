{
  "top": "rec_lane",
  "files": [
    "rtl/rec_pkg.sv",
    "rtl/lane_align.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_drain.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_fingerprint.sv",
    "rtl/lane_index.sv",
    "rtl/lane_pack.sv",
    "rtl/lane_stage.sv",
    "rtl/lane_verify.sv",
    "rtl/rec_lane.sv",
    "rtl/rec_sram_64x256.sv",
    "rtl/rec_sram_256x64.sv",
    "rtl/rec_clock_gate.sv",
    "rtl/rec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rec_top_tb",
    "files": [],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/lane.mk",
    "sdc": [
      "constraints/rec_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
