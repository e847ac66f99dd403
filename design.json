{
  "top": "mtna_top",
  "files": [
    "rtl/mtna_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "port0_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port1_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port2_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port3_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port4_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port5_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port6_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "port7_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mtn0_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mtn1_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mtn0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mtn1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtna_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=sizes_small",
      "+test=sizes_large",
      "+test=resets",
      "+test=resets_sweep +verilator+rand+reset+2 +random_memories",
      "+test=errors_closed",
      "+test=table",
      "+test=apb",
      "+test=review",
      "+test=closes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "mtna_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mtna_top.func.sdc",
      "constraints/scan_lockup.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
