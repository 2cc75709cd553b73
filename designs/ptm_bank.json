{
 "top": "ptm_bank",
 "files": [
  "rtl/ptm_pkg.sv",
  "rtl/ptm_reset_sync.sv",
  "rtl/ptm_clock_gate.sv",
  "rtl/ptm_tag_sram.sv",
  "rtl/ptm_age_sram.sv",
  "rtl/ptm_bank_compare.sv",
  "rtl/ptm_bank_counters.sv",
  "rtl/ptm_bank_first.sv",
  "rtl/ptm_bank_init.sv",
  "rtl/ptm_bank_issue.sv",
  "rtl/ptm_bank_oldest.sv",
  "rtl/ptm_bank_queue.sv",
  "rtl/ptm_bank_response.sv",
  "rtl/ptm_bank_select.sv",
  "rtl/ptm_bank_walker.sv",
  "rtl/ptm_bank_write.sv",
  "rtl/ptm_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ptm_tb",
  "files": [
   "rtl/ptm_pkg.sv",
   "rtl/coney_ptm.sv",
   "rtl/ptm_clock_buffer.sv",
   "rtl/ptm_clock_mux.sv",
   "rtl/ptm_head.sv",
   "rtl/ptm_head_credit.sv",
   "rtl/ptm_head_decode.sv",
   "rtl/ptm_head_egress.sv",
   "rtl/ptm_head_ingress.sv",
   "rtl/ptm_head_lowest.sv",
   "rtl/ptm_head_lowest_tag.sv",
   "rtl/ptm_head_map.sv",
   "rtl/ptm_head_response.sv",
   "rtl/ptm_head_retire.sv",
   "rtl/ptm_head_rsp_buffer.sv",
   "rtl/ptm_head_tables.sv",
   "rtl/ptm_lane_stage.sv",
   "rtl/ptm_pll.sv",
   "build/bench/tb/ptm_ref_pkg.sv",
   "build/bench/tb/ptm_drive_if.sv",
   "build/bench/tb/ptm_sense_if.sv",
   "build/bench/tb/ptm_bench_pkg.sv",
   "build/bench/tb/ptm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=hazards",
   "+test=retire",
   "+test=limit",
   "+test=config",
   "+test=reset",
   "+test=bypass",
   "+test=parity",
   "+test=backpressure",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/bench/tb/ptm_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/ptm_bank.func.sdc",
   "constraints/ptm_bank.shift.sdc"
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
