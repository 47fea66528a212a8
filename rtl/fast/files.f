rtl/sync_2ff.sv
rtl/fast/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/skid_buffer.sv
rtl/ingress.sv
rtl/priority_encoder.sv
rtl/home_allocator.sv
rtl/chainer_scrubber.sv
rtl/end_queue.sv
rtl/chainer.sv
rtl/wide_multiplier.sv
rtl/bragg.sv
rtl/delay_line.sv
rtl/matcher_lowest.sv
rtl/fast/matcher_entry.sv
rtl/fast/matcher.sv
rtl/cand_output.sv
rtl/core_regs.sv
rtl/cfg_port.sv
rtl/godwit_trg.sv
