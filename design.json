{
  "top": "canastero_dsm",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    },
    {
      "port": "clk_b",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_fab",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "canastero_dsm_tb",
    "files": [
      "tb/dsm_reference_pkg.sv",
      "tb/canastero_dsm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=retune +seed=3",
      "+test=saturation +seed=4",
      "+test=axi +seed=5",
      "+test=capture +seed=6",
      "+test=resets +seed=7",
      "+test=switch +seed=8",
      "+test=obs +seed=9",
      "+test=extremes +seed=10",
      "+test=meet +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
