{
 "top": "mtr_top",
 "files": [
  "build/eco/src/rtl/lib/*.sv",
  "build/eco/src/rtl/link/*.sv",
  "build/eco/src/rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "mtr_tb",
  "files": [
   "build/eco/src/tb/mtr_tb_pkg.sv",
   "build/eco/src/tb/mtr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=rules,conflict,overflow,counterexamples",
   "+test=timeout",
   "+test=registers",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
   "+test=tap",
   "+test=mbist_fault +sram_fault_path=u_link3.*g_bank[5].u_bank +sram_fault_addr=77 +sram_fault_bit=9 +sram_stuck1_path=u_link +sram_stuck1_addr=45 +sram_stuck1_bit=62",
   "+test=mbist_fault +sram_fault_path=u_macro +sram_fault_addr=50 +sram_fault_bit=17",
   "+test=flag_choice,flag_full,flag_flush",
   "+test=flag_idle,flag_clear,flag_clear_loss",
   "+test=flag_core_reset,flag_first_read,flag_hist_read,flag_cfg_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/mtr_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "mtr_link"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mtr_top/setup.tcl",
  "sdc": [
   "constraints/mtr_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "logic_cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ]
}