{
 "top": "godwit_trg",
 "files": [
  "build/fast/eco/src/rtl/sync_2ff.sv",
  "build/fast/eco/src/rtl/reset_sync.sv",
  "build/fast/eco/src/rtl/clock_gate.sv",
  "build/fast/eco/src/rtl/sram_256x32.sv",
  "build/fast/eco/src/rtl/sram_512x32.sv",
  "build/fast/eco/src/rtl/skid_buffer.sv",
  "build/fast/eco/src/rtl/ingress.sv",
  "build/fast/eco/src/rtl/priority_encoder.sv",
  "build/fast/eco/src/rtl/home_allocator.sv",
  "build/fast/eco/src/rtl/chainer_scrubber.sv",
  "build/fast/eco/src/rtl/end_queue.sv",
  "build/fast/eco/src/rtl/chainer.sv",
  "build/fast/eco/src/rtl/wide_multiplier.sv",
  "build/fast/eco/src/rtl/bragg.sv",
  "build/fast/eco/src/rtl/delay_line.sv",
  "build/fast/eco/src/rtl/matcher_lowest.sv",
  "build/fast/eco/src/rtl/matcher_entry.sv",
  "build/fast/eco/src/rtl/matcher.sv",
  "build/fast/eco/src/rtl/cand_output.sv",
  "build/fast/eco/src/rtl/core_regs.sv",
  "build/fast/eco/src/rtl/cfg_port.sv",
  "build/fast/eco/src/rtl/godwit_trg.sv"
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
   "build/fast/eco/src/tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
   "build/fast/eco/src/tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "build/fast/eco/src/tb/godwit_trg_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/fast/eco/src/tests/cases"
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
   "+test=reset_both",
   "+test=ceiling"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/fast/eco/src/model/godwit_model.py",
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