{
 "top": "hiz_slice",
 "files": [
  "build/1.2/source/rtl/lib/hiz_clamp.sv",
  "build/1.2/source/rtl/lib/hiz_clock_gate.sv",
  "build/1.2/source/rtl/lib/hiz_clock_mux.sv",
  "build/1.2/source/rtl/lib/hiz_l1_ram.sv",
  "build/1.2/source/rtl/lib/hiz_reset_sync.sv",
  "build/1.2/source/rtl/slice/hiz_leaf_bank.sv",
  "build/1.2/source/rtl/slice/hiz_slice.sv",
  "build/1.2/source/rtl/slice/hiz_slice_flags.sv",
  "build/1.2/source/rtl/slice/hiz_slice_lane.sv",
  "build/1.2/source/rtl/slice/hiz_slice_merge.sv",
  "build/1.2/source/rtl/slice/hiz_slice_queue.sv",
  "build/1.2/source/rtl/slice/hiz_slice_reduce.sv",
  "build/1.2/source/rtl/slice/hiz_slice_scheduler.sv",
  "build/1.2/source/rtl/slice/hiz_slice_union.sv",
  "build/1.2/source/rtl/slice/hiz_slice_union4.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9433,
   "target_ns": 0.9433
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "hiz_tb",
  "files": [
   "build/1.2/source/rtl/lib/hiz_clamp.sv",
   "build/1.2/source/rtl/lib/hiz_clock_gate.sv",
   "build/1.2/source/rtl/lib/hiz_clock_mux.sv",
   "build/1.2/source/rtl/lib/hiz_l1_ram.sv",
   "build/1.2/source/rtl/lib/hiz_reset_sync.sv",
   "build/1.2/source/rtl/top/hiz_clear_barrier.sv",
   "build/1.2/source/rtl/top/hiz_crossbar.sv",
   "build/1.2/source/rtl/top/hiz_level1.sv",
   "build/1.2/source/rtl/top/hiz_level2.sv",
   "build/1.2/source/rtl/top/hiz_link.sv",
   "build/1.2/source/rtl/top/hiz_port_register.sv",
   "build/1.2/source/rtl/top/hiz_power.sv",
   "build/1.2/source/rtl/top/hiz_query.sv",
   "build/1.2/source/rtl/top/hiz_top.sv",
   "macros/fakeregfile_128x64.sv",
   "macros/fakeram_256x64.sv",
   "tb/hiz_model.sv",
   "tb/hiz_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_slice0",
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
   "+test=reset +seed=2",
   "+test=mixed +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/hiz_model.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/hiz_slice/func_on.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
