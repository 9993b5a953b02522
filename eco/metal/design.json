{
 "top": "arganil_idft",
 "files": [
  "build/metal/src/rtl/sync_2ff.sv",
  "build/metal/src/rtl/reset_sync.sv",
  "build/metal/src/rtl/clk_gate.sv",
  "build/metal/src/rtl/sram_256x128.sv",
  "build/metal/src/rtl/sram_256x64.sv",
  "build/metal/src/rtl/len_rom.sv",
  "build/metal/src/rtl/bfly_wfta5.sv",
  "build/metal/src/rtl/tw_lane.sv",
  "build/metal/src/rtl/tw_gen.sv",
  "build/metal/src/rtl/bfp.sv",
  "build/metal/src/rtl/bfp_shift.sv",
  "build/metal/src/rtl/bank_placement.sv",
  "build/metal/src/rtl/addr_gen.sv",
  "build/metal/src/rtl/buf_banks.sv",
  "build/metal/src/rtl/compute_loop.sv",
  "build/metal/src/rtl/sched.sv",
  "build/metal/src/rtl/in_unit.sv",
  "build/metal/src/rtl/out_unit.sv",
  "build/metal/src/rtl/ring_node.sv",
  "build/metal/src/rtl/arganil_idft.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.904,
   "target_ns": 0.904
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
   "build/metal/src/tb/arganil_idft_tb.sv"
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
  "config": "eco/eco.mk",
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
