# Own checks

CHECK_DIR = $(BUILD)/checks
CHECK_THREADS = 3
CHECK_NETLIST = $(PNR_DIR)/7_final.v
CHECK_DEF = $(PNR_DIR)/7_final.def
CHECK_SPEF = $(PNR_DIR)/7_final.spef
CHECK_CHAINS = $(PNR_DIR)/scan_chains.txt
CHECK_SYNTH = $(SYNTH_DIR)/$(TOP).v
CHECK_FLOORPLAN = $(PNR_DIR)/2_floorplan.def
CHECK_TB = tb/godwit_trg_tb.sv
CHECK_XCHECK_TB = tests/xcheck/xcheck_tb.sv
CHECK_TRACE = tests/cases/workload_trace.hex
# Core clock period of every simulation, and the design description with
# the clocks' periods: the family's
CHECK_PERIOD ?= $(if $(filter fast,$(FAMILY)),10.0,12.0)
CHECK_DESIGN ?= $(if $(filter fast,$(FAMILY)),designs/godwit_trg_fast.json,design.json)

# Simulation with the kit's functional cell models and the SRAM models
CHECK_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_CELLS = -DFUNCTIONAL -DUNIT_DELAY= -v $(CHECK_MODEL_DIR)/primitives.v -v $(CHECK_MODEL_DIR)/sky130_fd_sc_hd.v
CHECK_SRAMS = $(SRAM_MASTERS:%=tests/models/%.v)
CHECK_SIM = $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(CHECK_CELLS)
CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify {netlist} $(CHECK_SRAMS)
CHECK_SIM_RTL = $(CHECK_SIM) -f $(RTL_LIST) $(CHECK_SRAMS)

# Timing sessions for the port registers, one corner each
CHECK_TIMING = openroad -exit -no_init -threads $(CHECK_THREADS) scripts/port_skew.tcl

CHECK_WORKLOAD = --top godwit_trg_tb $(CHECK_TB) +test=workload +trace_check +trace_print +period_ns=$(CHECK_PERIOD)

OWN_CHECKS = scan-shift xcheck-rtl xcheck-netlist port-skew utilization trace-match-rtl trace-match-netlist \
    $(if $(filter fast,$(FAMILY)),phase-runs-rtl phase-runs-netlist)
OWN_FAULTS = scan-shift-cut xcheck-forced port-skew-shifted utilization-small-core trace-match-moved trace-match-listed-data \
    $(if $(filter fast,$(FAMILY)),phase-runs-other-design)

# Scan shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --work $(CHECK_DIR)/scan -- $(CHECK_SIM_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb

scan-shift-cut:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --work $(CHECK_DIR)/scan_cut --cut-chain 3 --name $@ --expect-fail '^chain 3 \(' \
	    -- $(CHECK_SIM_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb

# Four-state run from an unknown start, on the RTL and the final netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/xcheck_rtl \
	    -- $(CHECK_SIM_RTL) $(CHECK_XCHECK_TB) --top xcheck_tb +period_ns=$(CHECK_PERIOD)

xcheck-netlist:
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/xcheck_netlist --netlist $(CHECK_NETLIST) \
	    -- $(CHECK_SIM_NETLIST) $(CHECK_XCHECK_TB) --top xcheck_tb +period_ns=$(CHECK_PERIOD)

xcheck-forced:
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/xcheck_forced --expect-fail 'first cand_valid' \
	    -- $(CHECK_SIM_RTL) $(CHECK_XCHECK_TB) --top xcheck_tb +period_ns=$(CHECK_PERIOD) +force_x=cand_valid

# Clock arrival at the port registers of the routed layout
port-skew:
	python3 scripts/port_skew.py --def $(CHECK_DEF) --spef $(CHECK_SPEF) --design $(CHECK_DESIGN) --work $(CHECK_DIR)/skew \
	    -- $(CHECK_TIMING)

port-skew-shifted:
	python3 scripts/port_skew.py --def $(CHECK_DEF) --spef $(CHECK_SPEF) --design $(CHECK_DESIGN) --work $(CHECK_DIR)/skew_shifted \
	    --corners tt_025C_1v80 --move-clock-pin --name $@ --expect-fail 'lies -[0-9]+ ps from the mean arrival of clk_core, outside' -- $(CHECK_TIMING)

# Frozen core, starting and final utilization
utilization:
	python3 scripts/utilization.py --synth $(CHECK_SYNTH) --floorplan $(CHECK_FLOORPLAN) \
	    --final $(CHECK_DEF) $(addprefix --settings ,$(SETTINGS_FILES))

utilization-small-core:
	python3 scripts/utilization.py --synth $(CHECK_SYNTH) --floorplan $(CHECK_FLOORPLAN) \
	    --final $(CHECK_DEF) $(addprefix --settings ,$(SETTINGS_FILES)) --drop-rows 0.1 --name $@ --expect-fail '^floorplan core'

# Workload trace against the locked trace. A run whose records differ from
# the trace only in their cycles is an open item while tb/pending lists the
# trace comparison; the fault case flips a bit of one record as well, which
# the open list does not cover.
CHECK_OPEN_LIST = tb/pending

trace-match: trace-match-rtl trace-match-netlist

trace-match-rtl:
	python3 scripts/trace_match.py --name $@ --trace $(CHECK_TRACE) --work $(CHECK_DIR)/trace_rtl \
	    --open-list $(CHECK_OPEN_LIST) -- $(CHECK_SIM_RTL) $(CHECK_WORKLOAD)

trace-match-netlist:
	python3 scripts/trace_match.py --name $@ --trace $(CHECK_TRACE) --work $(CHECK_DIR)/trace_netlist \
	    --open-list $(CHECK_OPEN_LIST) --netlist $(CHECK_NETLIST) -- $(CHECK_SIM_NETLIST) $(CHECK_WORKLOAD)

trace-match-moved:
	python3 scripts/trace_match.py --name $@ --trace $(CHECK_TRACE) --work $(CHECK_DIR)/trace_moved \
	    --change-record 10 --expect-fail '^record 10:' -- $(CHECK_SIM_RTL) $(CHECK_WORKLOAD)

trace-match-listed-data:
	python3 scripts/trace_match.py --name $@ --trace $(CHECK_TRACE) --work $(CHECK_DIR)/trace_listed_data \
	    --open-list $(CHECK_OPEN_LIST) --change-record 10 --change-data --expect-fail '^record 10:' \
	    -- $(CHECK_SIM_RTL) $(CHECK_WORKLOAD)

# Register and reset tests at two more phases of clk_cfg. At 10.0 ns every
# clk_cfg edge of the testbench's own phase (37.3 ns) falls 2.3 ns after a
# clk_core edge; these phases put it 5.83 ns after one and 0.43 ns before the
# next. Each test runs at each phase on the RTL and on the final netlist.
# The hundredths keep the testbench's jittered resets, which it times from
# clk_cfg in steps of 0.1 ns, off the clk_core edges: at 40.8 ns a core reset
# fell on a clk_core edge to the picosecond, where the testbench's check of
# the outputs in reset races the reset itself.
PHASE_TESTS = registers reset_core reset_cfg reset_both
PHASE_CFG_NS = 40.83 44.57

# Run the tests at the phases: name, folder, netlist option, simulator command
define phase_runs
	@failed=""; \
	for phase in $(PHASE_CFG_NS); do for test in $(PHASE_TESTS); do \
	    python3 scripts/run_bench.py --bench-lines --name $(1)-$$test-$$phase --work $(2)/$$test-$$phase $(3) \
	        -- $(4) --top godwit_trg_tb $(CHECK_TB) +test=$$test +period_ns=$(CHECK_PERIOD) +cfg_phase_ns=$$phase \
	        || failed="$$failed $$test@$$phase"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "CHECK $(1) FAIL:$$failed"; exit 1; fi; \
	echo "CHECK $(1) PASS: $(words $(PHASE_TESTS)) tests at $(words $(PHASE_CFG_NS)) phases"
endef

phase-runs: phase-runs-rtl phase-runs-netlist

phase-runs-rtl:
	$(call phase_runs,$@,$(CHECK_DIR)/phase_rtl,,$(CHECK_SIM_RTL))

phase-runs-netlist:
	$(call phase_runs,$@,$(CHECK_DIR)/phase_netlist,--netlist $(CHECK_NETLIST),$(CHECK_SIM_NETLIST))

# Fault case: the same runs on the ECO revision's RTL, whose identity and
# THRESH read-back differ from what this testbench expects, must fail
phase-runs-other-design: $(ECO_PATCHED)
	@if $(MAKE) --no-print-directory phase-runs-rtl RTL_LIST=$(ECO_RTL_LIST) CHECK_DIR=$(CHECK_DIR)/phase_other \
	    PHASE_TESTS=registers; then echo "CHECK $@ FAIL: the runs passed on another design"; exit 1; fi
	@echo "CHECK $@ PASS: the runs failed on the ECO revision's RTL"

.PHONY: phase-runs phase-runs-rtl phase-runs-netlist phase-runs-other-design

# Power window of the workload in every sign-off configuration, from the
# RTL run with the window monitor as a second top
POWER_WORKLOAD = --top godwit_trg_tb $(CHECK_TB) +test=workload +trace_check +period_ns=$(CHECK_PERIOD) \
    --top power_window_monitor tests/power/power_window_monitor.sv
POWER_CONFIGS = $(addprefix --config signoff/,$(if $(filter fast,$(FAMILY)),godwit_trg_fast.toml godwit_trg_fast_eco.toml,\
    godwit_trg.toml godwit_trg_eco.toml godwit_trg_compact.toml godwit_trg_compact_eco.toml))

power-window:
	python3 scripts/power_window.py --check $(POWER_CONFIGS) --work $(CHECK_DIR)/power_window \
	    --open-list $(CHECK_OPEN_LIST) -- $(CHECK_SIM_RTL) $(POWER_WORKLOAD)

power-window-shifted:
	python3 scripts/power_window.py --check $(POWER_CONFIGS) --work $(CHECK_DIR)/power_window_shifted \
	    --open-list $(CHECK_OPEN_LIST) --shift-ns 12 --name $@ --expect-fail 'from_ns is [0-9.]+, the run gives [0-9.]+' \
	    -- $(CHECK_SIM_RTL) $(POWER_WORKLOAD)

power-window-write:
	python3 scripts/power_window.py --write $(POWER_CONFIGS) --work $(CHECK_DIR)/power_window \
	    -- $(CHECK_SIM_RTL) $(POWER_WORKLOAD)

.PHONY: power-window power-window-shifted power-window-write

# Every check on the current build, or every fault case, to the end
own-checks own-checks-faults:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_FAULTS)); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	    echo "$@: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every check passed"

.PHONY: own-checks own-checks-faults xcheck trace-match $(OWN_CHECKS) $(OWN_FAULTS)

# The layout tool's own power analysis of the final layout, at the typical
# corner, from a dump of the final netlist's simulation: the quiet test as a
# low rate, and the workload over sign-off's power window as the sustained
# rate. The dump's time step is 1 ps.
FLOW_POWER_DIR = $(BUILD)/power
FLOW_POWER_DB = $(PNR_DIR)/7_final.odb
FLOW_POWER_SPEF = $(HANDOFF_DIR)/$(TOP).tt_025C_1v80.spef
FLOW_POWER_FROM_NS = $(shell awk -F'= *' '$$1 ~ /^from_ns/ {print $$2}' $(SIGNOFF_CONFIG))
FLOW_POWER_TO_NS = $(shell awk -F'= *' '$$1 ~ /^to_ns/ {print $$2}' $(SIGNOFF_CONFIG))

# Simulate with a dump and take the power: name, test, read arguments
define flow_power
	@mkdir -p $(FLOW_POWER_DIR)/$(1)
	@rm -f $(FLOW_POWER_DIR)/$(1)/power.txt
	python3 scripts/run_bench.py --bench-lines --name flow-power-$(1) --work $(FLOW_POWER_DIR)/$(1) --netlist $(CHECK_NETLIST) \
	    -- $(CHECK_SIM_NETLIST) --top godwit_trg_tb $(CHECK_TB) +test=$(2) +period_ns=$(CHECK_PERIOD) \
	    -vcd $(FLOW_POWER_DIR)/$(1)/dump.vcd
	POWER_THREADS=$(CHECK_THREADS) POWER_DB=$(FLOW_POWER_DB) POWER_SPEF=$(FLOW_POWER_SPEF) \
	    POWER_VCD=$(FLOW_POWER_DIR)/$(1)/dump.vcd POWER_SCOPE=godwit_trg_tb/dut POWER_NAME=$(1) \
	    POWER_READ_ARGS="$(3)" POWER_REPORT=$(FLOW_POWER_DIR)/$(1)/power.txt \
	    $(LAYOUT_RUN) scripts/flow_power.tcl > $(FLOW_POWER_DIR)/$(1)/power.log 2>&1 || \
	    { rm -f $(FLOW_POWER_DIR)/$(1)/power.txt; tail -20 $(FLOW_POWER_DIR)/$(1)/power.log; exit 1; }
	@rm -f $(FLOW_POWER_DIR)/$(1)/dump.vcd
	@grep '^flow power:' $(FLOW_POWER_DIR)/$(1)/power.log
endef

flow-power: flow-power-quiet flow-power-workload

flow-power-quiet: $(FLOW_POWER_DB) $(FLOW_POWER_SPEF)
	$(call flow_power,quiet,quiet,)

flow-power-workload: $(FLOW_POWER_DB) $(FLOW_POWER_SPEF)
	@test -n "$(FLOW_POWER_FROM_NS)" -a -n "$(FLOW_POWER_TO_NS)" || { echo "flow-power: no power window in $(SIGNOFF_CONFIG)"; exit 1; }
	$(call flow_power,workload,workload,-begin_time $(FLOW_POWER_FROM_NS)000 -end_time $(FLOW_POWER_TO_NS)000)

.PHONY: flow-power flow-power-quiet flow-power-workload

# Directed runs with the word gates of the age map, the home map and the
# replayed word held open, and the slot monitor, which fails a run whose
# held slots lie closer than 17 slots, on the RTL and on copies with
# sign-off's four surviving mutants. The scrub test brings the homes case,
# which takes all 512 homes, way1_ages keeps muons open in way 1, backlog
# ends a stopping track behind bursts of one-hit segments, one word in every
# slot, dense_block ends one beside a block of hits that fills every port
# cycle of head RAM 0, dense_way1 one in way 1 beside that block, which
# only the full pick ends in time, and window_limit_paced one in way 1
# behind eight full segments beside a block in way 1, at 20.8 words a tick
# and a window sum of 45 ticks. window_limit is the same with stream 0's
# markers beside the block's words, about 21.8 words a tick, which the
# scrubber that ends one head a held slot loses. window_limit_blocked adds a
# second block on stream 0, so that every word of the blocks' ticks is a hit
# and head RAM 1 has a free port cycle after the muon's staleness only in
# the slot two after each held slot. Poppy starts every register unknown,
# which shows the home map's lost reset.
DIRECTED_SIM = $(CHECK_SIM_RTL) $(CHECK_TB) --top godwit_trg_tb --top gates_open tests/directed/gates_open.sv \
    --top slot_monitor tests/directed/slot_monitor.sv +period_ns=$(CHECK_PERIOD)
DIRECTED_RUNS = --run scrub --run stalls=way1_ages --run stalls=backlog --run stalls=dense_block --run stalls=dense_way1 \
    --run stalls=window_limit_paced --run stalls=window_limit --run stalls=window_limit_blocked
DIRECTED_REQUIRE = --require '^slot monitor:'
DIRECTED_MUTANTS = 3 8 93 101
DIRECTED_MUTANT_DIR = $(BUILD)/mutants

directed-rtl:
	python3 scripts/directed_test.py --name $@ --work $(CHECK_DIR)/directed_rtl $(DIRECTED_RUNS) $(DIRECTED_REQUIRE) \
	    -- $(DIRECTED_SIM)

# The dense block and the window limit in the speed grade, 25 words a tick
# at 10.0 ns, on its RTL
directed-fast:
	$(MAKE) --no-print-directory FAMILY=fast directed-fast-run

directed-fast-run:
	python3 scripts/directed_test.py --name directed-fast --work $(CHECK_DIR)/directed_fast \
	    --run stalls=dense_block_fast --run stalls=window_limit_paced_fast --run stalls=window_limit_fast \
	    --run stalls=window_limit_blocked_fast \
	    $(DIRECTED_REQUIRE) -- $(DIRECTED_SIM)

# Fault cases of the dense block: a scrubber that holds whenever its target
# finds no port, which must hold slots closer than 17, and one that neither
# takes the full pick first nor lets a waiting target give way to it, which
# must lose the Michel hit
DENSE_FAULT_hold_unspaced = held slots [0-9]+ and [0-9]+ lie [0-9]+ slots apart, fewer than 17
DENSE_FAULT_no_full_pick = missing record f8015e1000661e10

# Fault case of the muon in way 1: a copy whose full pick never sees its
# position, 319, leaves the muon behind the bursts' waiting heads, so that
# its entry comes after its first Michel hit, 28 ticks before the end
# point, has left the ring. The record must miss that hit.
directed-way1-full-request: RTL_LIST = $(DIRECTED_MUTANT_DIR)/full_request_319/files.f
directed-way1-full-request:
	python3 scripts/make_mutant.py --mutant full_request_319 --out $(DIRECTED_MUTANT_DIR)/full_request_319
	python3 scripts/directed_test.py --name $@ --work $(CHECK_DIR)/directed_way1_full_request --run stalls=dense_way1 \
	    $(DIRECTED_REQUIRE) --expect-fail 'missing record cf81601806a61e10' -- $(DIRECTED_SIM)

directed-dense-%: RTL_LIST = $(DIRECTED_MUTANT_DIR)/$*/files.f
directed-dense-%:
	python3 scripts/make_mutant.py --mutant $* --out $(DIRECTED_MUTANT_DIR)/$*
	python3 scripts/directed_test.py --name $@ --work $(CHECK_DIR)/directed_dense_$* --run stalls=dense_block \
	    $(DIRECTED_REQUIRE) --expect-fail '$(DENSE_FAULT_$*)' -- $(DIRECTED_SIM)

# One mutant: its RTL copy, and the directed runs expected to fail on it
directed-mutant-%:
	python3 scripts/make_mutant.py --mutant $* --out $(DIRECTED_MUTANT_DIR)/m$*
	$(MAKE) --no-print-directory directed-run-mutant RTL_LIST=$(DIRECTED_MUTANT_DIR)/m$*/files.f \
	    DIRECTED_NAME=$@ DIRECTED_WORK=$(CHECK_DIR)/directed_m$*

directed-run-mutant:
	python3 scripts/directed_test.py --name $(DIRECTED_NAME) --work $(DIRECTED_WORK) $(DIRECTED_RUNS) $(DIRECTED_REQUIRE) \
	    --expect-fail 'the testbench printed BENCH FAIL' -- $(DIRECTED_SIM)

directed-mutants:
	@failed=""; \
	for mutant in $(DIRECTED_MUTANTS); do \
	    $(MAKE) --no-print-directory directed-mutant-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: not caught:$$failed"; exit 1; fi; \
	echo "$@: every mutant caught"

.PHONY: directed-rtl directed-mutants directed-run-mutant directed-fast directed-fast-run directed-way1-full-request

# Chainer unit test of the scrubber's hold, on the RTL and on a copy whose
# scrubber never asks for a hold, whose closed heads are then read in slots
# whose hits take the port, so that they end with wrong words
CHAINER_HOLD_SIM = $(CHECK_SIM_RTL) tests/chainer/chainer_hold_tb.sv --top chainer_hold_tb

chainer-hold:
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/chainer_hold --timeout 300 \
	    -- $(CHAINER_HOLD_SIM)

chainer-hold-never: RTL_LIST = $(DIRECTED_MUTANT_DIR)/never_hold/files.f
chainer-hold-never:
	python3 scripts/make_mutant.py --mutant never_hold --out $(DIRECTED_MUTANT_DIR)/never_hold
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/chainer_hold_never --timeout 300 --show '^(chainer_hold|RESULT)' \
	    --expect-fail '0 held slots, [0-9]+ held slots with one read, [1-9][0-9]* errors' \
	    -- $(CHAINER_HOLD_SIM)

# Fault case: the copy whose scrubber takes its next target only after the
# held slot reads one head in each held slot, which the test's count of held
# slots with one read must show
chainer-hold-one-per-hold: RTL_LIST = $(DIRECTED_MUTANT_DIR)/one_per_hold/files.f
chainer-hold-one-per-hold:
	python3 scripts/make_mutant.py --mutant one_per_hold --out $(DIRECTED_MUTANT_DIR)/one_per_hold
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/chainer_hold_one_per_hold --timeout 300 --show '^(chainer_hold|RESULT)' \
	    --expect-fail '[1-9][0-9]* held slots with one read' \
	    -- $(CHAINER_HOLD_SIM)

.PHONY: chainer-hold chainer-hold-never chainer-hold-one-per-hold

# Chainer unit test of the scrubber's drops, order and holds and of the age
# steps, with a held phase in which stale heads wait beside a dense block
# that takes the port cycles of their head RAM, on the RTL and on mutant
# copies, each of which must fail on the check that is written for it. The
# forced c+1 read now shows as segments that never end, since the
# scrubber's forecast of its port reads the c+1 read without the forced
# term.
CHAINER_SCRUB_SIM = $(CHECK_SIM_RTL) tests/chainer/chainer_scrub_tb.sv --top chainer_scrub_tb
CHAINER_SCRUB_FAULTS = chainer-scrub-close-stuck chainer-scrub-early-cleared chainer-scrub-upper-read \
    chainer-scrub-two-steps-lost chainer-scrub-go-stuck

SCRUB_FAULT_close_stuck = [1-9][0-9]* segments ended twice, [1-9][0-9]* hits joined an ended segment
SCRUB_FAULT_early_cleared = [1-9][0-9]* ends out of staleness order
SCRUB_FAULT_upper_read_forced = [1-9][0-9]* segments stale too long, [1-9][0-9]* never ended
SCRUB_FAULT_two_steps_lost = [1-9][0-9]* segments stale too long
SCRUB_FAULT_go_stuck = [1-9][0-9]* ends out of staleness order

chainer-scrub:
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/chainer_scrub --timeout 120 -- $(CHAINER_SCRUB_SIM)

# Write a mutant copy and run the test on it: mutant
define chainer_scrub_fault
	python3 scripts/make_mutant.py --mutant $(1) --out $(DIRECTED_MUTANT_DIR)/$(1)
	python3 scripts/run_bench.py --name $@ --work $(CHECK_DIR)/chainer_scrub_$(1) --timeout 120 \
	    --show '^(chainer_scrub|RESULT)' --expect-fail '$(SCRUB_FAULT_$(1))' -- $(CHAINER_SCRUB_SIM)
endef

chainer-scrub-close-stuck: RTL_LIST = $(DIRECTED_MUTANT_DIR)/close_stuck/files.f
chainer-scrub-close-stuck:
	$(call chainer_scrub_fault,close_stuck)

chainer-scrub-early-cleared: RTL_LIST = $(DIRECTED_MUTANT_DIR)/early_cleared/files.f
chainer-scrub-early-cleared:
	$(call chainer_scrub_fault,early_cleared)

chainer-scrub-upper-read: RTL_LIST = $(DIRECTED_MUTANT_DIR)/upper_read_forced/files.f
chainer-scrub-upper-read:
	$(call chainer_scrub_fault,upper_read_forced)

chainer-scrub-two-steps-lost: RTL_LIST = $(DIRECTED_MUTANT_DIR)/two_steps_lost/files.f
chainer-scrub-two-steps-lost:
	$(call chainer_scrub_fault,two_steps_lost)

# The copy with the scrubber's t_go held at 1 replaces a waiting target
# with the next pick in every slot, so that the heads that wait in a
# blocked head RAM take turns and the held slots end them out of order.
# The held phase must show those ends out of staleness order.
chainer-scrub-go-stuck: RTL_LIST = $(DIRECTED_MUTANT_DIR)/go_stuck/files.f
chainer-scrub-go-stuck:
	$(call chainer_scrub_fault,go_stuck)

.PHONY: chainer-scrub $(CHAINER_SCRUB_FAULTS)

# Held read data across a core reset that reaches one flop of its gate's
# enable before the others, with the register port's own testbench. The
# flop waiting is forced only where the RTL's register file has it. The
# fault case forces the gate open across the reset, which must fail.
READ_RESET_SIM = $(CHECK_SIM_RTL) tests/directed/read_reset_tb.sv --top read_reset_tb +period_ns=$(CHECK_PERIOD) \
    $(if $(shell grep -ls 'logic *waiting;' $(filter %/core_regs.sv,$(RTL))),-DWAITING_FLOP)

read-reset:
	python3 scripts/run_bench.py --bench-lines --name $@ --work $(CHECK_DIR)/read_reset -- $(READ_RESET_SIM)

read-reset-open-gate:
	python3 scripts/run_bench.py --bench-lines --name $@ --work $(CHECK_DIR)/read_reset_open_gate \
	    --expect-fail 'the testbench printed BENCH FAIL' -- $(READ_RESET_SIM) +open_gate

.PHONY: read-reset read-reset-open-gate
