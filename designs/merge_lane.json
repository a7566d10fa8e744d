{
  "top": "merge_lane",
  "files": [
    "rtl/merge_lane.v",
    "rtl/lane_*.v",
    "rtl/sram_list.v",
    "rtl/sram_result.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chamoli_pmu_tb",
    "files": [
      "rtl/chamoli_pmu.v",
      "rtl/clock_mux.v",
      "rtl/distributor.v",
      "rtl/drain.v",
      "rtl/list_fanout.v",
      "rtl/list_framing.v",
      "rtl/reg_cdc.v",
      "rtl/reg_port.v",
      "rtl/reset_sync.v",
      "rtl/skid_buffer.v",
      "rtl/skip_store.v",
      "rtl/splitter.v",
      "rtl/sram_skip.v",
      "rtl/stream_in.v",
      "rtl/sync_2ff.v",
      "rtl/test_clkgen.v",
      "rtl/tile_control.v",
      "rtl/tile_queue.v",
      "tb/chamoli_pmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=intersect",
      "+test=lopsided",
      "+test=andnot",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short",
      "+test=framing",
      "+test=queue",
      "+test=regs",
      "+test=reset",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chamoli_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/merge_lane/func.sdc",
      "constraints/merge_lane/shift.sdc",
      "constraints/merge_lane/capture.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}