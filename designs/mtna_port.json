{
  "top": "mtna_port",
  "files": [
    "rtl/mtna_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "port_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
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
      "port": "port_rx_rst_n",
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
    "top": "mtna_tb",
    "files": [
      "rtl/top/*.sv",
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
      "+test=errors",
      "+test=table",
      "+test=apb",
      "+test=review",
      "+test=closes"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/spec.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtna_port/settings.tcl",
    "sdc": [
      "constraints/mtna_port.func.sdc",
      "constraints/scan_lockup.func.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
