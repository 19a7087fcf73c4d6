{
  "top": "darter_rsp",
  "files": [
    "build/eco/src/rtl/darter_sync2.v",
    "build/eco/src/rtl/darter_clkmux.v",
    "build/eco/src/rtl/darter_clkgate.v",
    "build/eco/src/rtl/darter_clkrst.v",
    "build/eco/src/rtl/darter_async_fifo.v",
    "build/eco/src/rtl/darter_window_rom.v",
    "build/eco/src/rtl/darter_ingress.v",
    "build/eco/src/rtl/darter_bank.v",
    "build/eco/src/rtl/darter_cube.v",
    "build/eco/src/rtl/darter_addrgen.v",
    "build/eco/src/rtl/darter_xbar.v",
    "build/eco/src/rtl/darter_twiddle_rom.v",
    "build/eco/src/rtl/darter_bfly.v",
    "build/eco/src/rtl/darter_engine.v",
    "build/eco/src/rtl/darter_cfar_lane.v",
    "build/eco/src/rtl/darter_cfar_fifo.v",
    "build/eco/src/rtl/darter_cfar.v",
    "build/eco/src/rtl/darter_ahb_slave.v",
    "build/eco/src/rtl/darter_regs.v",
    "build/eco/src/rtl/darter_window_bridge.v",
    "build/eco/src/rtl/darter_seq.v",
    "build/eco/src/rtl/darter_rsp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fab",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_adc",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "darter_rsp_tb",
    "files": [
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_adc",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=edge_cases",
      "+test=framing",
      "+test=window",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/darter_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_processing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
