{
  "top": "arganil_idft",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/len_rom.sv",
    "rtl/bfly_wfta5.sv",
    "rtl/tw_lane.sv",
    "rtl/tw_gen.sv",
    "rtl/bfp.sv",
    "rtl/bfp_shift.sv",
    "rtl/bank_placement.sv",
    "rtl/addr_gen.sv",
    "rtl/buf_banks.sv",
    "rtl/compute_loop.sv",
    "rtl/sched.sv",
    "rtl/in_unit.sv",
    "rtl/out_unit.sv",
    "rtl/ring_node.sv",
    "rtl/arganil_idft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arganil_idft_tb",
    "files": [
      "tb/arganil_idft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=mix +seeds=1,2",
      "+test=prb273",
      "+test=l4",
      "+test=illegal",
      "+test=fullscale",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enable,halt",
      "+test=errors",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Unified architecture for 2, 3, 4, 5, and 7-point DFTs based on Winograd Fourier transform algorithm (Qureshi, Garrido and Gustafsson, Electronics Letters 49(5), 2013)"
    ]
  }
}
