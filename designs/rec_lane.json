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
    "files": [
      "rtl/rec_clocks.sv",
      "rtl/rec_crc.sv",
      "rtl/rec_egress.sv",
      "rtl/rec_history.sv",
      "rtl/rec_ingress.sv",
      "rtl/rec_regs.sv",
      "rtl/rec_xbar.sv",
      "rtl/rec_top.sv",
      "rtl/rec_sram_256x256.sv",
      "tb/rec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=literal",
      "+test=workload",
      "+test=idle",
      "+test=one_lane",
      "+test=mixed +seed=1",
      "+test=registers +seed=2",
      "+test=drops +seed=3",
      "+test=window +seed=4",
      "+test=stalls +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=7 +core_only",
      "+test=cases +cases=cross_lane,mixed_lanes,oversize_drop,raw_single,repeat_one_lane,run_limit,segment_stamp,sizes,window_edge,zero_padding"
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
