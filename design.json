{
  "top": "parakeet_mlse",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/march_c.v",
    "rtl/common/sram_128x64.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync.v",
    "rtl/slice/acs.v",
    "rtl/slice/branch_metric.v",
    "rtl/slice/mlse_slice.v",
    "rtl/slice/reversal_buffer.v",
    "rtl/slice/slice_bist.v",
    "rtl/slice/slice_ctrl.v",
    "rtl/slice/slice_ingress.v",
    "rtl/slice/survivor.v",
    "rtl/slice/traceback.v",
    "rtl/top/axis_ingress.v",
    "rtl/top/csr.v",
    "rtl/top/dealer.v",
    "rtl/top/decision_buffer.v",
    "rtl/top/feeder.v",
    "rtl/top/lms.v",
    "rtl/top/packer.v",
    "rtl/top/parakeet_mlse.v",
    "rtl/top/register_file.v",
    "rtl/top/reset_sync.v",
    "rtl/top/sample_buffer.v",
    "rtl/top/splicer.v",
    "rtl/top/tap_history.v",
    "rtl/top/top_bist.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parakeet_mlse_tb",
    "files": [
      "tb/parakeet_mlse_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=overlap",
      "+test=lms",
      "+test=drain",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=bist",
      "+test=stress",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "mlse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/parakeet_mlse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
