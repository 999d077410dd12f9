{
  "top": "cfec_lane",
  "files": [
    "rtl/cfec_pkg.sv",
    "rtl/lib/cfec_reset_sync.sv",
    "rtl/lib/cfec_sync2.sv",
    "rtl/lib/cfec_clock_gate.sv",
    "rtl/lib/cfec_clock_inverter.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6756,
      "target_ns": 0.6756
    },
    {
      "port": "rx_fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfec_lane_tb",
    "files": [
      "tb/cfec_lane_tb_pkg.sv",
      "tb/cfec_lane_tb.sv"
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
      "+test=decode",
      "+test=framing",
      "+test=latency +rx_phase_ns=0.13 +tx_phase_ns=0.41",
      "+test=transmit",
      "+test=line_rate +tx_phase_ns=0.77",
      "+test=workload",
      "+test=reset_core +seed=3",
      "+test=reset_rx +seed=4",
      "+test=reset_tx +seed=5",
      "+test=reset_all +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep +seed=7",
      "+test=reset_rx_phases +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfec/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfec_lane/config.mk",
    "sdc": [
      "constraints/cfec_lane_func.sdc"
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
