{
  "top": "cfec_top",
  "files": [
    "rtl/cfec_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6756,
      "target_ns": 0.6756
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cfec_top_tb",
    "files": [
      "tb/cfec_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=force_traffic +seed=21",
      "+test=force_nak +seed=22",
      "+test=force_expiry +seed=23",
      "+test=force_dropped +seed=24",
      "+test=force_resets +seed=25",
      "+test=timeout_off +seed=26",
      "+test=reset_rx_nak +seed=27",
      "+test=standing_nak +seed=28"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfec/__init__.py",
  "macros": [
    "fakeram7_64x256",
    "cfec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfec_top/config.mk",
    "sdc": [
      "constraints/cfec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
