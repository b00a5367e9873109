{
 "top": "mtc_top",
 "files": [
  "rtl/mtc_pkg.sv",
  "rtl/mtc_clock_gate.sv",
  "rtl/mtc_sync2.sv",
  "rtl/mtc_sram_tag.sv",
  "rtl/mtc_sram_data.sv",
  "rtl/mtc_slice_data.sv",
  "rtl/mtc_slice_fifo.sv",
  "rtl/mtc_slice_fill.sv",
  "rtl/mtc_slice_input.sv",
  "rtl/mtc_slice_issue.sv",
  "rtl/mtc_slice_miss_table.sv",
  "rtl/mtc_slice_parity.sv",
  "rtl/mtc_slice_replay.sv",
  "rtl/mtc_slice_return.sv",
  "rtl/mtc_slice_tags.sv",
  "rtl/mtc_slice.sv",
  "rtl/mtc_bvh_station.sv",
  "rtl/mtc_csr_port.sv",
  "rtl/mtc_csr_regs.sv",
  "rtl/mtc_fill_broadcast.sv",
  "rtl/mtc_foot.sv",
  "rtl/mtc_head.sv",
  "rtl/mtc_mid.sv",
  "rtl/mtc_miss_arbiter.sv",
  "rtl/mtc_miss_queue.sv",
  "rtl/mtc_request_crossbar.sv",
  "rtl/mtc_request_port.sv",
  "rtl/mtc_reset_control.sv",
  "rtl/mtc_return_arbiter.sv",
  "rtl/mtc_return_lane.sv",
  "rtl/mtc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.6667,
   "target_ns": 0.6667
  },
  {
   "port": "clk_csr",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_csr_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mtc_tb",
  "files": [
   "tb/models/fakeram7_64x28.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/mtc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset_core",
   "+test=reset_csr",
   "+test=invalidate",
   "+test=refill",
   "+test=parity",
   "+test=merge,replay_wake",
   "+test=backpressure,share",
   "+test=collide,unasked_fill",
   "+test=bvh",
   "+test=registers,reset_access"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ref.py",
 "macros": [
  "fakeram7_64x28",
  "fakeram_256x128",
  "mtc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mtc_top/top.mk",
  "sdc": [
   "constraints/mtc_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
