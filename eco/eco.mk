# ECO revision with the integral ceiling

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_BASE_DIR := $(ECO_DIR)/base
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RTL_LIST := $(ECO_SRC)/files.f
ECO_PATCHED := $(ECO_SRC)/patched
ECO_SIGNOFF_CONFIG := signoff/$(LEVEL)_eco.toml
ECO_THREADS ?= 6

include tools/eco.mk

# Copy the frozen sources and apply the patches, which must fit exactly
eco-rtl: $(ECO_PATCHED)
# The workload trace of the ECO revision replaces the base trace in the copy
ECO_TRACE := eco/workload_trace.hex

ECO_FAMILY_UNITS := $(if $(filter fast,$(FAMILY)),$(wildcard rtl/fast/*.sv))

$(ECO_PATCHED): eco/rtl.patch eco/tests.patch $(ECO_TRACE) $(RTL_LIST) $(RTL) \
    $(wildcard tb/*.sv model/*.py tests/cases/* tests/xcheck/* tests/models/* tests/directed/cases/*) scripts/make_directed_tb.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	# The speed grade's own copies of the units it restructures take the
	# product's places, so that the same patch applies to them
	$(if $(ECO_FAMILY_UNITS),cp $(ECO_FAMILY_UNITS) $(ECO_SRC)/rtl/)
	rm -rf $(ECO_SRC)/rtl/fast
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tests.patch
	cp $(ECO_TRACE) $(ECO_SRC)/tests/cases/workload_trace.hex
	# Point the patched testbench at this family's copy of the cases
	sed -i 's|"build/eco/src/tests/cases/"|"$(ECO_SRC)/tests/cases/"|' $(ECO_SRC)/tb/godwit_trg_tb.sv
	grep -q '"$(ECO_SRC)/tests/cases/"' $(ECO_SRC)/tb/godwit_trg_tb.sv
	# The directed bench of the ECO revision, from its patched testbench
	python3 scripts/make_directed_tb.py --source $(ECO_SRC)/tb/godwit_trg_tb.sv \
	    --target $(ECO_SRC)/tests/bench/godwit_trg_directed_tb.sv
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_RTL_LIST)
	touch $@

# Keep a sum of the patched RTL that changes only with its content, so that a
# change of a bench or a case does not synthesize and lay out the ECO again
ECO_RTL_SUM := $(ECO_DIR)/rtl.sum

$(ECO_RTL_SUM): $(ECO_PATCHED)
	( cd $(ECO_SRC) && sha256sum rtl/*.sv rtl/files.f ) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Write the ECO revision's expected workload trace from both models
eco-trace: $(ECO_PATCHED)
	python3 eco/make_trace.py --eco $(ECO_SRC) --out $(ECO_TRACE)

# Synthesis of the patched RTL, which gives the cones and the sign-off reference
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_RTL_SUM) tools/synth.tcl $(SETTINGS_FILES) $(SDC_FUNC) \
    $(SRAM_LIBS) $(SRAM_LEFS) | $(ECO_PATCHED)
	@echo "eco: synthesis of the patched RTL"
	$(call eco_synth,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST))

# The ECO script on a copy of the routed base layout
ECO_OUTPUTS := $(ECO_PNR_DIR)/$(TOP).odb $(ECO_PNR_DIR)/$(TOP).def $(ECO_PNR_DIR)/$(TOP).v $(ECO_PNR_DIR)/$(TOP).spef \
    $(ECO_PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/eco.spares $(ECO_PNR_DIR)/eco.rerouted

eco-layout: $(ECO_PNR_DIR)/$(TOP).gds

$(ECO_BASE_DIR)/7_final.def: $(PNR_DIR)/7_final.odb $(PNR_DIR)/7_final.def
	@mkdir -p $(ECO_BASE_DIR)
	cp $(PNR_DIR)/7_final.odb $(ECO_BASE_DIR)/7_final.odb
	cp $(PNR_DIR)/7_final.def $(ECO_BASE_DIR)/7_final.def

$(ECO_OUTPUTS) &: $(ECO_BASE_DIR)/7_final.def eco/eco.tcl eco/procs.tcl eco/diodes.tcl $(FLOW_COMMON)
	@echo "eco: layout"
	@mkdir -p $(ECO_PNR_DIR)
	$(call eco_layout,eco/eco.tcl,$(ECO_PNR_DIR)/eco.log)

$(ECO_PNR_DIR)/$(TOP).gds: $(ECO_PNR_DIR)/$(TOP).def flow/gds_merge.py $(SRAM_LEFS)
	$(PYTHON_EXE) flow/gds_merge.py $< $@ $(VIEW_DIR) > $(ECO_PNR_DIR)/gds_merge.log 2>&1 || { tail -5 $(ECO_PNR_DIR)/gds_merge.log; exit 1; }
	@tail -1 $(ECO_PNR_DIR)/gds_merge.log

# Equivalence of the ECO layout's netlist with the patched RTL
eco-equiv: $(ECO_PNR_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(call eco_equiv,$(ECO_RTL_LIST),$(ECO_SYNTH_DIR),$(ECO_PNR_DIR)/$(TOP).v)

# Sign-off of the ECO revision
eco-signoff: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# The project's own checks on the ECO revision's RTL and final layout, against
# the base floorplan and synthesis, whose outline the ECO keeps
eco-own-checks: eco-layout
	$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO_DIR)/checks \
	    CHECK_NETLIST=$(ECO_PNR_DIR)/$(TOP).v CHECK_DEF=$(ECO_PNR_DIR)/$(TOP).def \
	    CHECK_SPEF=$(ECO_PNR_DIR)/$(TOP).spef CHECK_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt \
	    RTL_LIST=$(ECO_RTL_LIST) CHECK_TB=$(ECO_SRC)/tb/godwit_trg_tb.sv \
	    CHECK_XCHECK_TB=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv CHECK_TRACE=$(ECO_TRACE)

eco: eco-layout eco-equiv

# Hand-off views of the ECO revision, written as the base revision's
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_VIEWS := $(ECO_HANDOFF_DIR)/$(TOP).gds $(ECO_HANDOFF_DIR)/$(TOP).v $(ECO_HANDOFF_DIR)/$(TOP).lef \
    $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/$(TOP).%.lib) $(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/$(TOP).%.spef) \
    $(HANDOFF_MODES:%=$(ECO_HANDOFF_DIR)/$(TOP).%.sdc)
ECO_HANDOFF_INPUTS := $(ECO_PNR_DIR)/$(TOP).odb $(HANDOFF_SCRIPTS)

eco-handoff: $(ECO_HANDOFF_VIEWS)
	@ls -l $(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/$(TOP).gds: $(ECO_PNR_DIR)/$(TOP).gds
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@
$(ECO_HANDOFF_DIR)/$(TOP).v: $(ECO_PNR_DIR)/$(TOP).v
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@
$(ECO_HANDOFF_DIR)/$(TOP).lef: $(ECO_HANDOFF_INPUTS)
	$(call run_handoff,HANDOFF_VIEW=lef,lef,$(ECO_HANDOFF_DIR),$(ECO_PNR_DIR)/$(TOP).odb)
$(ECO_HANDOFF_DIR)/$(TOP).%.lib $(ECO_HANDOFF_DIR)/$(TOP).%.spef: $(ECO_HANDOFF_INPUTS)
	$(call run_handoff,HANDOFF_VIEW=lib HANDOFF_CORNER=$*,lib_$*,$(ECO_HANDOFF_DIR),$(ECO_PNR_DIR)/$(TOP).odb)
$(ECO_HANDOFF_DIR)/$(TOP).%.sdc: $(ECO_HANDOFF_INPUTS)
	$(call run_handoff,HANDOFF_VIEW=sdc HANDOFF_MODE=$*,sdc_$*,$(ECO_HANDOFF_DIR),$(ECO_PNR_DIR)/$(TOP).odb)

# The ECO script's spare-diode step on an antenna violation planted in a copy
# of the ECO layout, and the fault case with the step skipped, which must fail
# on the net's violation
DIODE_TEST_DIR := $(ECO_DIR)/diode_test
DIODE_TEST_INPUTS := $(ECO_PNR_DIR)/$(TOP).odb $(ECO_PNR_DIR)/eco.rerouted eco/diode_test.tcl eco/procs.tcl \
    eco/diodes.tcl $(FLOW_COMMON)

diode-test: $(DIODE_TEST_INPUTS)
	@echo "diode-test: spare diode on a planted antenna violation"
	$(call eco_diode_test,$(DIODE_TEST_DIR),)
	@grep -q '^result: PASS' $(DIODE_TEST_DIR)/result.txt

diode-test-skip: $(DIODE_TEST_INPUTS)
	@echo "diode-test-skip: the same test with the spare-diode step skipped"
	@if $(call eco_diode_test,$(DIODE_TEST_DIR)/skip,skip); then \
	    echo "diode-test-skip: FAIL, the test passed without the spare-diode step"; exit 1; fi
	@grep -q '^no antenna violation on the net after the step *FAIL' $(DIODE_TEST_DIR)/skip/result.txt || \
	    { echo "diode-test-skip: FAIL, the test did not fail on the net's violation"; exit 1; }
	@echo "diode-test-skip: PASS, the test failed on the net's violation"

.PHONY: eco eco-rtl eco-synth eco-layout eco-equiv eco-signoff eco-handoff eco-trace eco-own-checks
.PHONY: diode-test diode-test-skip

# Masks that differ between the base and ECO layouts
include eco/masks.mk

# ECO record: which spare serves which function, the nets routed again and
# the masks that differ
ECO_RECORD_RUN ?= the ECO build in $(ECO_PNR_DIR)

eco-record: eco-masks
	python3 eco/eco_record.py --changes $(ECO_PNR_DIR)/eco.changes --spares $(ECO_PNR_DIR)/eco.spares \
	    --rerouted $(ECO_PNR_DIR)/eco.rerouted --masks $(ECO_PNR_DIR)/masks.txt --run "$(ECO_RECORD_RUN)" \
	    --out $(ECO_PNR_DIR)/eco_record.rst

.PHONY: eco-record
