{
 "top": "godwit_trg",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/fast/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x32.sv",
  "rtl/skid_buffer.sv",
  "rtl/ingress.sv",
  "rtl/priority_encoder.sv",
  "rtl/home_allocator.sv",
  "rtl/chainer_scrubber.sv",
  "rtl/end_queue.sv",
  "rtl/chainer.sv",
  "rtl/wide_multiplier.sv",
  "rtl/bragg.sv",
  "rtl/delay_line.sv",
  "rtl/matcher_lowest.sv",
  "rtl/fast/matcher_entry.sv",
  "rtl/fast/matcher.sv",
  "rtl/cand_output.sv",
  "rtl/core_regs.sv",
  "rtl/cfg_port.sv",
  "rtl/godwit_trg.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "clk_cfg",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "godwit_trg_tb",
  "files": [
   "tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
   "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "tb/godwit_trg_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +trace_check",
   "+test=scrub",
   "+test=quiet",
   "+test=michel",
   "+test=burst",
   "+test=stalls",
   "+test=wrap",
   "+test=registers",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_both"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/godwit_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/fast/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}