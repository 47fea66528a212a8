# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Synthesis
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# Layout stages, one session each. The log is scanned afterwards for
# constraints that matched nothing, which the timer only warns about.
LAYOUT_RUN = $(LAYOUT) -exit
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(LAYOUT_HOOKS)/estimates.tcl $(LAYOUT_HOOKS)/route_repair.tcl
LAYOUT_UNMATCHED := STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|STA-0472|STA-0473

define run_stage
	@echo "layout: stage $(1)"
	@mkdir -p $(PNR_DIR)
	$(LAYOUT_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(PNR_DIR)/$(1).log; then echo "layout: $(1) has constraints that match nothing"; exit 1; fi
	@grep '^report:' $(PNR_DIR)/$(1).log || true
endef

# Equivalence of the placed netlist with the RTL. The checker refuses paths
# through a symbolic link and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below.
EQUIV_DIR = $(shell readlink -f $(BUILD))/equiv
EQUIV_LIBS = $(CELL_LIB_SLOW) $(abspath $(SRAM_LIBS))

EQUIV_NETLIST ?= $(PNR_DIR)/3_place.v
EQUIV_CLOCK_GATES ?=
EQUIV_BASE_STAGES ?=
EQUIV_RESET ?=

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@echo "equiv: placed netlist against the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(if $(EQUIV_BASE_STAGES),cp -r $(EQUIV_BASE_STAGES) $(EQUIV_DIR)/in/base_stages)
	tclsh tools/equiv_job.tcl $(EQUIV_DIR) $(EQUIV_NETLIST) "$(EQUIV_LIBS)" "$(EQUIV_CLOCK_GATES)" \
	    "$(if $(EQUIV_BASE_STAGES),in/base_stages)" "$(EQUIV_RESET)"
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; exit 1; fi
	@echo "equiv: PASS"

# Tool versions
versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(EQUIVALENCE) --version
	@$(SIMULATOR) --version

.PHONY: equiv versions
