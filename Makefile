# Godwit-TRG build

TOP := godwit_trg

# Family of levels: the product, the compact derivative or the 100 MHz speed
# grade, each in a build folder of its own and with its settings read after
# the product's. The speed grade reads its own source list, with its own
# copies of the units that it restructures, and its own constraints.
FAMILY ?= product
FAMILY_RTL_LIST := rtl/files.f
SDC_DIR := constraints
ifeq ($(FAMILY),product)
BUILD := build
LEVEL := godwit_trg
SETTINGS_FILES := flow/settings.tcl
else ifeq ($(FAMILY),compact)
BUILD := build/compact
LEVEL := godwit_trg_compact
SETTINGS_FILES := flow/settings.tcl flow/settings_compact.tcl
else ifeq ($(FAMILY),fast)
BUILD := build/fast
LEVEL := godwit_trg_fast
SETTINGS_FILES := flow/settings.tcl flow/settings_fast.tcl
FAMILY_RTL_LIST := rtl/fast/files.f
SDC_DIR := constraints/fast
else
$(error FAMILY must be product, compact or fast, not $(FAMILY))
endif
export FLOW_FAMILY := $(FAMILY)

RTL_LIST ?= $(FAMILY_RTL_LIST)
RTL = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
SDC_FUNC := $(SDC_DIR)/func.sdc $(SDC_DIR)/common.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_DIR)/shift.sdc

SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
VIEW_DIR := $(BUILD)/views
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

CELL_LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(SRAM_MASTERS:%=$(VIEW_DIR)/%.lib)
SRAM_LEFS := $(SRAM_MASTERS:%=$(VIEW_DIR)/%.lef)

FLOW_COMMON = $(SETTINGS_FILES) flow/open.tcl flow/constraints.tcl flow/report.tcl flow/root_margin.tcl \
    $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS) $(LAYOUT_HOOK_FILES)

include tools/tools.mk
-include tools/checks.mk

all: final

# SRAM run-time views
$(SRAM_LIBS) $(SRAM_LEFS) &: flow/macro_views.tcl $(SETTINGS_FILES)
	tclsh flow/macro_views.tcl

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/$(TOP).v: $(RTL_LIST) $(RTL) tools/synth.tcl $(SETTINGS_FILES) $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
	@echo "synth: $(words $(RTL)) sources"
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_DIR) $(RTL_LIST) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

# Layout stages, each from the database of the one before
$(PNR_DIR)/1_synth.odb: $(SYNTH_DIR)/$(TOP).v flow/1_synth.tcl $(FLOW_COMMON)
	$(call run_stage,1_synth)
$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/1_synth.odb flow/2_floorplan.tcl flow/scan_replace.tcl $(FLOW_COMMON)
	$(call run_stage,2_floorplan)
$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v &: $(PNR_DIR)/2_floorplan.odb flow/3_place.tcl flow/eco_taps.tcl flow/spares.tcl eco/trial_netlist.v flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,3_place)
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb flow/4_cts.tcl $(FLOW_COMMON)
	$(call run_stage,4_cts)
$(PNR_DIR)/5_grt.odb: $(PNR_DIR)/4_cts.odb flow/5_grt.tcl $(FLOW_COMMON)
	$(call run_stage,5_grt)
$(PNR_DIR)/6_route.odb: $(PNR_DIR)/5_grt.odb flow/6_route.tcl $(FLOW_COMMON)
	$(call run_stage,6_route)
$(PNR_DIR)/7_final.odb $(PNR_DIR)/7_final.def $(PNR_DIR)/7_final.v $(PNR_DIR)/7_final.spef &: $(PNR_DIR)/6_route.odb flow/7_final.tcl $(FLOW_COMMON)
	$(call run_stage,7_final)

# GDS with the cell and SRAM layouts merged in
$(PNR_DIR)/7_final.gds: $(PNR_DIR)/7_final.def flow/gds_merge.py $(SRAM_LEFS)
	$(PYTHON_EXE) flow/gds_merge.py $(PNR_DIR)/7_final.def $@ $(VIEW_DIR) > $(PNR_DIR)/gds_merge.log 2>&1 || { tail -5 $(PNR_DIR)/gds_merge.log; exit 1; }
	@tail -1 $(PNR_DIR)/gds_merge.log

floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_grt.odb
route: $(PNR_DIR)/6_route.odb
final: $(PNR_DIR)/7_final.gds

# Floorplan and scan targets of the placed design
check-floorplan: $(PNR_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --netlist $(SYNTH_DIR)/$(TOP).v \
	    --chains $(PNR_DIR)/scan_chains.txt $(addprefix --settings ,$(SETTINGS_FILES)) --signoff $(SIGNOFF_CONFIG)

# Early sign-off of the placed design
early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def

# Flow part of CI, with the derivative's and the speed grade's placement,
# floorplan check and early sign-off side by side, and the proofs of the
# speed grade's placed netlist and of its RTL against the product's
ci-flow: place check-floorplan early equiv
	@mkdir -p build/compact build/fast
	@$(MAKE) --no-print-directory FAMILY=fast place check-floorplan early equiv product-rtl-equiv \
	    > build/fast/ci_flow.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory FAMILY=compact place check-floorplan early; status=$$?; \
	wait $$fast || { status=1; echo "ci-flow: the speed grade failed"; }; \
	grep -E '^(SIGNOFF |equiv: |CHECK |check_floorplan)' build/fast/ci_flow.log | sed 's/^/fast: /'; \
	exit $$status

# Checks of every landing
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

ci: ci-signoff ci-flow formal spare-test mask-test congestion-test power-window power-window-shifted directed-rtl directed-mutants \
    power-window-fast chainer-hold chainer-hold-never chainer-hold-one-per-hold chainer-scrub chainer-scrub-close-stuck \
    chainer-scrub-early-cleared chainer-scrub-upper-read chainer-scrub-two-steps-lost chainer-scrub-go-stuck \
    read-reset read-reset-open-gate \
    directed-fast directed-dense-hold_unspaced directed-dense-no_full_pick directed-bench-check directed-bench-check-stale \
    directed-way1-full-request

# The directed bench must be what its script writes from the testbench; the
# fault case compares the script's output with a copy that lost a line
directed-bench-check:
	python3 scripts/make_directed_tb.py --check

directed-bench-check-stale:
	@mkdir -p $(BUILD)/tests
	grep -v 'dense_block' tests/bench/godwit_trg_directed_tb.sv > $(BUILD)/tests/directed_tb_stale.sv
	! python3 scripts/make_directed_tb.py --check --target $(BUILD)/tests/directed_tb_stale.sv
	@echo "directed-bench-check-stale: the stale copy failed as expected"

# The speed grade's power windows, from its workload at 10.0 ns
power-window-fast:
	$(MAKE) --no-print-directory FAMILY=fast power-window

# Full sign-off of the levels of a list of families (FAMILIES, all three by
# default), at most two families at once, each in a log of its own
# (build/signoff.log for the product, build/NAME/signoff.log for the others).
# Each family runs sign-off of its base with SIGNOFF_ARGS, the proofs of its
# netlists, the project's own checks, the layout tool's power analysis, the
# spare report, the ECO and its proof, sign-off and record, and the
# spare-diode test with its fault case. Every step always runs, and the target
# fails if any fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
FAMILIES ?= product compact fast

signoff:
	sh scripts/families.sh signoff-family signoff "$(FAMILIES)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

signoff-family: final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory final-equiv || status=1; \
	if [ $(FAMILY) = fast ]; then $(MAKE) --no-print-directory product-rtl-equiv || status=1; fi; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory flow-power || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-record || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory diode-test || status=1; \
	$(MAKE) --no-print-directory diode-test-skip || status=1; \
	echo "signoff-family: $(FAMILY) ended with status $$status"; \
	exit $$status

# The product's base and ECO layouts and netlists must stay those of release
# 1.2. runs/release_1_2_layouts.sha256 is the output of sha256sum on the four
# files of run 10, a clean build of the release 1.2 sources.
release-1-2-sums: $(PNR_DIR)/7_final.def $(PNR_DIR)/7_final.v $(BUILD)/eco/pnr/$(TOP).def $(BUILD)/eco/pnr/$(TOP).v
	@test $(FAMILY) = product || { echo "release-1-2-sums: the product's layouts only"; exit 1; }
	sha256sum --strict -c runs/release_1_2_layouts.sha256

# Equivalence of the final base netlist with the RTL, in a folder of its own
final-equiv: $(PNR_DIR)/7_final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/7_final.v EQUIV_DIR=$(shell readlink -f $(BUILD))/equiv_final

# Equivalence of the final base netlist with the RTL of release 1.1, clock
# gates read as enables, so that no register's next state has changed. The
# release 1.1 sources come from its commit, and their synthesis guides the
# search beside this release's. Both designs start from a reset of both
# domains held for four cycles.
RTL_1_1_COMMIT := 0ffbad5
RTL_1_1_DIR := $(BUILD)/rtl_1_1
RTL_1_1_NETLIST ?= $(PNR_DIR)/7_final.v

$(RTL_1_1_DIR)/files.f:
	rm -rf $(RTL_1_1_DIR)
	mkdir -p $(RTL_1_1_DIR)
	git archive $(RTL_1_1_COMMIT) rtl | tar -x -C $(RTL_1_1_DIR)
	sed 's|^rtl/|$(RTL_1_1_DIR)/rtl/|' $(RTL_1_1_DIR)/rtl/files.f > $@

$(RTL_1_1_DIR)/synth/$(TOP).v: $(RTL_1_1_DIR)/files.f tools/synth.tcl $(SETTINGS_FILES) $(SDC_FUNC) \
    $(SRAM_LIBS) $(SRAM_LEFS)
	$(call eco_synth,$(RTL_1_1_DIR)/synth,$(RTL_1_1_DIR)/files.f)

# The netlist is taken as it stands (-o): with SYNTH_DIR pointing at release
# 1.1's synthesis, make would otherwise lay the base out again from stage 1.
release-equiv: $(RTL_1_1_NETLIST) $(RTL_1_1_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory -o $(RTL_1_1_NETLIST) equiv RTL_LIST=$(RTL_1_1_DIR)/files.f SYNTH_DIR=$(RTL_1_1_DIR)/synth \
	    EQUIV_NETLIST=$(RTL_1_1_NETLIST) EQUIV_DIR=$(shell readlink -f $(BUILD))/equiv_1_1 \
	    EQUIV_CLOCK_GATES=as_enables EQUIV_BASE_STAGES=$(SYNTH_DIR)/stages EQUIV_RESET=4

# Release bars of the levels of a list of families, after make signoff: with
# one family its base and ECO side by side, with more each family's base and
# then its ECO, two families at once, since more runs at once do not fit the
# memory of the machine
release:
	sh scripts/families.sh release-family release "$(FAMILIES)" \
	    RELEASE_SIDE_BY_SIDE=$(if $(word 2,$(FAMILIES)),0,1)

RELEASE_SIDE_BY_SIDE ?= 0

release-family:
	@if [ $(RELEASE_SIDE_BY_SIDE) = 1 ]; then \
	    signoff run $(ECO_SIGNOFF_CONFIG) --release > $(BUILD)/release_eco.log 2>&1 & eco=$$!; \
	    signoff run $(SIGNOFF_CONFIG) --release; status=$$?; \
	    wait $$eco || status=1; cat $(BUILD)/release_eco.log; \
	else \
	    signoff run $(SIGNOFF_CONFIG) --release; status=$$?; \
	    signoff run $(ECO_SIGNOFF_CONFIG) --release || status=1; \
	fi; \
	echo "release-family: $(FAMILY) ended with status $$status"; \
	exit $$status

# The four released levels, rebuilt from this checkout and compared with the
# sums of their releases: the product's and the derivative's base and ECO DEF
# files and final netlists, and their constraints, sign-off configurations,
# design files and limits (runs/released_levels.sha256). The families are
# laid out one after the other, beside a sign-off that may be running.
RELEASED_SUMS := runs/released_levels.sha256

released-levels:
	@status=0; \
	for family in product compact; do \
	    $(MAKE) --no-print-directory released-layouts FAMILY=$$family || status=1; \
	done; \
	sha256sum --strict -c $(RELEASED_SUMS) || status=1; \
	echo "released-levels: ended with status $$status"; \
	exit $$status

released-layouts: $(PNR_DIR)/7_final.def $(PNR_DIR)/7_final.v $(BUILD)/eco/pnr/$(TOP).def $(BUILD)/eco/pnr/$(TOP).v

# Hand-off views, each corner's timing model and parasitics in a session of its own
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP).%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP).%.spef) \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP).%.sdc)
HANDOFF_SCRIPTS := flow/handoff.tcl $(SETTINGS_FILES) $(SDC_ALL) $(SRAM_LIBS)
HANDOFF_INPUTS := $(PNR_DIR)/7_final.odb $(HANDOFF_SCRIPTS)

# Write one view: environment, log name, folder and database
define run_handoff
	@mkdir -p $(3)
	$(1) HANDOFF_DIR=$(3) HANDOFF_DB=$(4) $(LAYOUT_RUN) flow/handoff.tcl > $(3)/$(2).log 2>&1 || { tail -20 $(3)/$(2).log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(3)/$(2).log; then echo "handoff: $(2) has constraints that match nothing"; exit 1; fi
	@grep '^handoff:' $(3)/$(2).log
endef

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/7_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(TOP).v: $(PNR_DIR)/7_final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_INPUTS)
	$(call run_handoff,HANDOFF_VIEW=lef,lef,$(HANDOFF_DIR),$(PNR_DIR)/7_final.odb)
$(HANDOFF_DIR)/$(TOP).%.lib $(HANDOFF_DIR)/$(TOP).%.spef: $(HANDOFF_INPUTS)
	$(call run_handoff,HANDOFF_VIEW=lib HANDOFF_CORNER=$*,lib_$*,$(HANDOFF_DIR),$(PNR_DIR)/7_final.odb)
$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_INPUTS)
	$(call run_handoff,HANDOFF_VIEW=sdc HANDOFF_MODE=$*,sdc_$*,$(HANDOFF_DIR),$(PNR_DIR)/7_final.odb)

# Slack of the path classes of the speed grade's plan, at placement, global
# route and the final layout, and on the ECO layout
PATH_CLASS_DIR := $(BUILD)/reports
PATH_CLASS_STAGES := 3_place 5_grt 7_final

define run_path_classes
	@mkdir -p $(PATH_CLASS_DIR)
	CLASS_STAGE=$(1) CLASS_DB=$(2) CLASS_SPEF=$(3) CLASS_REPORT=$(4).txt CLASS_PATHS=$(4).rpt \
	    $(LAYOUT_RUN) flow/path_classes.tcl > $(4).log 2>&1 || { rm -f $(4).txt; tail -20 $(4).log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(4).log; then rm -f $(4).txt; echo "path-classes: constraints that match nothing"; exit 1; fi
	@cat $(4).txt
endef

path-classes: $(PATH_CLASS_STAGES:%=$(PATH_CLASS_DIR)/path_classes_%.txt)

$(PATH_CLASS_DIR)/path_classes_%.txt: $(PNR_DIR)/%.odb flow/path_classes.tcl $(FLOW_COMMON)
	$(call run_path_classes,$*,$<,$(if $(filter 7_final,$*),$(PNR_DIR)/7_final.spef),$(PATH_CLASS_DIR)/path_classes_$*)

eco-path-classes: $(PATH_CLASS_DIR)/path_classes_eco.txt

$(PATH_CLASS_DIR)/path_classes_eco.txt: $(BUILD)/eco/pnr/$(TOP).odb flow/path_classes.tcl $(FLOW_COMMON)
	$(call run_path_classes,7_final,$<,$(BUILD)/eco/pnr/$(TOP).spef,$(PATH_CLASS_DIR)/path_classes_eco)

# Picture of the routed layout, kept in doc/ at 600 pixels high
FAMILY_SUFFIX := $(if $(filter product,$(FAMILY)),,_$(FAMILY))
PICTURE := doc/layout$(FAMILY_SUFFIX).png

pictures: $(PICTURE)

$(PICTURE): $(PNR_DIR)/7_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HEIGHT=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture_7_final.log 2>&1 || { tail -5 $(PNR_DIR)/picture_7_final.log; exit 1; }
	@tail -1 $(PNR_DIR)/picture_7_final.log

# Congestion map of the global route by layer, from its guides, with the
# corridor above the head RAMs, the gap between them and the floor of the
# logic band below them, in um of the die
ifneq ($(FAMILY),compact)
CONGESTION_REGIONS := corridor=210,1524,1330,1934 gap=690,1126,850,1524 floor=210,966,1330,1126
else
CONGESTION_REGIONS := corridor=210,1524,1330,1678 gap=690,1126,850,1524 floor=210,966,1330,1126
endif
CONGESTION_PICTURE := doc/congestion$(FAMILY_SUFFIX).png
CONGESTION_REPORT := $(BUILD)/reports/congestion.txt

congestion: $(CONGESTION_REPORT)

$(CONGESTION_REPORT) $(CONGESTION_PICTURE) &: $(PNR_DIR)/5_grt.odb $(PNR_DIR)/3_place.def scripts/congestion_map.py $(SRAM_LEFS)
	@mkdir -p $(dir $(CONGESTION_REPORT))
	python3 scripts/congestion_map.py --guide $(PNR_DIR)/5_grt.guide --def $(PNR_DIR)/3_place.def \
	    $(addprefix --lef ,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)) \
	    --adjust "met1=0.45,met2=0.35,met3=0.10,met4=0.10" $(addprefix --region ,$(CONGESTION_REGIONS)) \
	    --out $(CONGESTION_REPORT) --png $(CONGESTION_PICTURE)

congestion-test:
	sh tests/congestion/run.sh $(BUILD)/tests/congestion

clean-layout:
	rm -rf $(PNR_DIR) $(HANDOFF_DIR)


.PHONY: path-classes eco-path-classes power-window-fast directed-bench-check directed-bench-check-stale
.PHONY: all synth floorplan place cts grt route final check-floorplan early ci-flow ci-signoff ci signoff signoff-family release release-family release-1-2-sums released-levels released-layouts final-equiv release-equiv \
    handoff pictures congestion congestion-test clean-layout

# Protocol models, outside CI
model:
	sh model/run.sh

.PHONY: model

# ECO revision
-include eco/eco.mk

# Clock-tree and SRAM timing reports of both revisions
-include flow/reports.mk

# Proofs that support the mutant records
-include tests/formal/formal.mk

# Spare cells of the base layout
-include flow/spares.mk
