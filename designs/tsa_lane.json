{
  "top": "tsa_lane",
  "files": [
    "rtl/lib/tsa_capture_ram.v",
    "rtl/lib/tsa_clock_gate.v",
    "rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_lane",
    "files": [
      "tests/lane/tb_lane.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=tests/cases/lane/rate100.hex",
      "+case=tests/cases/lane/rate098.hex",
      "+case=tests/cases/lane/loads.hex",
      "+case=tests/cases/lane/table.hex",
      "+case=tests/cases/lane/stress.hex",
      "+case=tests/cases/lane/reacquire.hex +locked=900",
      "+case=tests/cases/lane/faster.hex",
      "+case=tests/cases/lane/slower.hex",
      "+case=tests/cases/lane/slow_loads.hex",
      "+case=tests/cases/lane/table_walk.hex",
      "+case=tests/cases/lane/gate_parity.hex"
    ]
  },
  "spec": "doc/lane.rst",
  "model": "model/lane_model.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "flow": {
    "config": "flow/tsa_lane/config.mk",
    "sdc": [
      "constraints/tsa_lane.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
