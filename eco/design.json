{
  "top": "aucilla_tst",
  "files": [
    "build/eco/rtl/tst_ahb_slave.sv",
    "build/eco/rtl/tst_clock_gate.sv",
    "build/eco/rtl/tst_conn_mem.sv",
    "build/eco/rtl/tst_crossbar.sv",
    "build/eco/rtl/tst_egress_port.sv",
    "build/eco/rtl/tst_frame_timer.sv",
    "build/eco/rtl/tst_ingress_port.sv",
    "build/eco/rtl/tst_path_assign.sv",
    "build/eco/rtl/tst_ram_1p.sv",
    "build/eco/rtl/tst_ram_1r1w.sv",
    "build/eco/rtl/tst_req_fifo.sv",
    "build/eco/rtl/tst_reset_sync.sv",
    "build/eco/rtl/tst_status_sync.sv",
    "build/eco/rtl/tst_sync.sv",
    "build/eco/rtl/aucilla_tst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aucilla_tst_tb",
    "files": [
      "build/eco/tb/aucilla_tst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multicast",
      "+test=swap",
      "+test=remove",
      "+test=status",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cross",
      "+test=frame",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tst_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
