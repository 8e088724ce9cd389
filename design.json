{
  "top": "aucilla_tst",
  "files": [
    "rtl/tst_ahb_slave.sv",
    "rtl/tst_clock_gate.sv",
    "rtl/tst_conn_mem.sv",
    "rtl/tst_crossbar.sv",
    "rtl/tst_egress_port.sv",
    "rtl/tst_frame_timer.sv",
    "rtl/tst_ingress_port.sv",
    "rtl/tst_path_assign.sv",
    "rtl/tst_ram_1p.sv",
    "rtl/tst_ram_1r1w.sv",
    "rtl/tst_req_fifo.sv",
    "rtl/tst_reset_sync.sv",
    "rtl/tst_status_sync.sv",
    "rtl/tst_sync.sv",
    "rtl/aucilla_tst.sv",
    "tests/assertions/tst_map_writes.sv"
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
      "tb/aucilla_tst_tb.sv"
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
    "config": "flow/config.mk",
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
