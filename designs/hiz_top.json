{
 "top": "hiz_top",
 "files": [
  "rtl/lib/hiz_clamp.sv",
  "rtl/lib/hiz_clock_gate.sv",
  "rtl/lib/hiz_clock_mux.sv",
  "rtl/lib/hiz_l1_ram.sv",
  "rtl/lib/hiz_reset_sync.sv",
  "rtl/slice/hiz_leaf_bank.sv",
  "rtl/slice/hiz_slice.sv",
  "rtl/slice/hiz_slice_flags.sv",
  "rtl/slice/hiz_slice_lane.sv",
  "rtl/slice/hiz_slice_merge.sv",
  "rtl/slice/hiz_slice_queue.sv",
  "rtl/slice/hiz_slice_reduce.sv",
  "rtl/slice/hiz_slice_scheduler.sv",
  "rtl/slice/hiz_slice_union.sv",
  "rtl/slice/hiz_slice_union4.sv",
  "rtl/top/hiz_clear_barrier.sv",
  "rtl/top/hiz_crossbar.sv",
  "rtl/top/hiz_level1.sv",
  "rtl/top/hiz_level2.sv",
  "rtl/top/hiz_link.sv",
  "rtl/top/hiz_port_register.sv",
  "rtl/top/hiz_power.sv",
  "rtl/top/hiz_query.sv",
  "rtl/top/hiz_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9433,
   "target_ns": 0.9433
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hiz_tb",
  "files": [
   "tb/hiz_model.sv",
   "tb/hiz_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=order2x2",
   "+test=latency",
   "+test=sameaddr",
   "+test=clear",
   "+test=query",
   "+test=inphase",
   "+test=power",
   "+test=reset +seed=1",
   "+test=mixed +seed=1",
   "+test=mixed +seed=16",
   "+test=drain"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/hiz_model.sv",
 "macros": [
  "hiz_slice",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/hiz_top/func_on.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
