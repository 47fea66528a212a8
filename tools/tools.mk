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

# The speed grade's RTL against the product's, register for register: both
# references hold the same registers by name, width, kind and reset value,
# and the speed grade's synthesized netlist, which make equiv proves equal to
# its own RTL, is proved equal to the product's RTL. The fault case compares
# the product's registers with the ECO revision's, which add the ceiling.
PRODUCT_RTL_LIST := rtl/files.f
PRODUCT_RTL_DIR = $(shell readlink -f $(BUILD))/product_rtl
REF_LIBS = $(addprefix --lib ,$(CELL_LIB_SLOW) $(SRAM_LIBS))

define write_ref
	$(SYNTHESIS) ref --top $(TOP) $(REF_LIBS) -o $(1) --findings $(1).findings \
	    $$(grep -v -e '^ *#' -e '^ *$$' $(2)) > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }
endef

product-rtl-equiv: $(SYNTH_DIR)/$(TOP).v $(SRAM_LIBS)
	@test $(FAMILY) = fast || { echo "product-rtl-equiv: the speed grade's RTL only"; exit 1; }
	rm -rf $(PRODUCT_RTL_DIR)
	mkdir -p $(PRODUCT_RTL_DIR)
	$(call write_ref,$(PRODUCT_RTL_DIR)/product.v,$(PRODUCT_RTL_LIST))
	$(call write_ref,$(PRODUCT_RTL_DIR)/family.v,$(RTL_LIST))
	python3 scripts/register_names.py --name product-registers $(PRODUCT_RTL_DIR)/product.v $(PRODUCT_RTL_DIR)/family.v
	$(MAKE) --no-print-directory -o $(SYNTH_DIR)/$(TOP).v equiv RTL_LIST=$(PRODUCT_RTL_LIST) \
	    EQUIV_NETLIST=$(SYNTH_DIR)/$(TOP).v EQUIV_DIR=$(PRODUCT_RTL_DIR)/equiv

product-registers-other-design: $(SRAM_LIBS)
	$(MAKE) --no-print-directory eco-rtl
	@mkdir -p $(PRODUCT_RTL_DIR)_fault
	$(call write_ref,$(PRODUCT_RTL_DIR)_fault/product.v,$(PRODUCT_RTL_LIST))
	$(call write_ref,$(PRODUCT_RTL_DIR)_fault/eco.v,$(ECO_RTL_LIST))
	@if python3 scripts/register_names.py --name product-registers-other-design $(PRODUCT_RTL_DIR)_fault/product.v \
	    $(PRODUCT_RTL_DIR)_fault/eco.v; then echo "product-registers-other-design: FAIL, the ECO's registers passed"; exit 1; fi
	@echo "product-registers-other-design: PASS, the comparison failed on the ECO revision's registers"

.PHONY: product-rtl-equiv product-registers-other-design
