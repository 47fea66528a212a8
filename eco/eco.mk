# ECO revision with the integral ceiling

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_BASE_DIR := $(ECO_DIR)/base
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RTL_LIST := $(ECO_SRC)/files.f
ECO_PATCHED := $(ECO_SRC)/patched
ECO_SIGNOFF_CONFIG := signoff/godwit_trg_eco.toml
ECO_THREADS ?= 6

include tools/eco.mk

# Copy the frozen sources and apply the patches, which must fit exactly
eco-rtl: $(ECO_PATCHED)
$(ECO_PATCHED): eco/rtl.patch eco/tests.patch $(RTL_LIST) $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tests.patch
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_RTL_LIST)
	touch $@

# Synthesis of the patched RTL, which gives the cones and the sign-off reference
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_PATCHED) tools/synth.tcl flow/settings.tcl constraints/func.sdc constraints/common.sdc \
    $(SRAM_LIBS) $(SRAM_LEFS)
	@echo "eco: synthesis of the patched RTL"
	$(call eco_synth,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST))

# The ECO script on a copy of the routed base layout
ECO_OUTPUTS := $(ECO_PNR_DIR)/$(TOP).odb $(ECO_PNR_DIR)/$(TOP).def $(ECO_PNR_DIR)/$(TOP).v $(ECO_PNR_DIR)/$(TOP).spef

eco-layout: $(ECO_PNR_DIR)/$(TOP).gds

$(ECO_BASE_DIR)/7_final.def: $(PNR_DIR)/7_final.odb $(PNR_DIR)/7_final.def
	@mkdir -p $(ECO_BASE_DIR)
	cp $(PNR_DIR)/7_final.odb $(ECO_BASE_DIR)/7_final.odb
	cp $(PNR_DIR)/7_final.def $(ECO_BASE_DIR)/7_final.def

$(ECO_PNR_DIR)/cones.tcl: $(ECO_SYNTH_DIR)/$(TOP).v eco/cones.py
	@mkdir -p $(ECO_PNR_DIR)
	python3 eco/cones.py $< $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $@ \
	    --register 'u_regs.cfg_ceiling[*'

$(ECO_OUTPUTS) &: $(ECO_BASE_DIR)/7_final.def $(ECO_PNR_DIR)/cones.tcl eco/eco.tcl tools/hooks/eco_repair.tcl $(FLOW_COMMON)
	@echo "eco: layout"
	$(call eco_layout,eco/eco.tcl,$(ECO_PNR_DIR)/eco.log)

$(ECO_PNR_DIR)/$(TOP).gds: $(ECO_PNR_DIR)/$(TOP).def flow/gds_merge.py $(SRAM_LEFS)
	$(PYTHON_EXE) flow/gds_merge.py $< $@ > $(ECO_PNR_DIR)/gds_merge.log 2>&1 || { tail -5 $(ECO_PNR_DIR)/gds_merge.log; exit 1; }
	@tail -1 $(ECO_PNR_DIR)/gds_merge.log

# Equivalence of the ECO layout's netlist with the patched RTL
eco-equiv: $(ECO_PNR_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(call eco_equiv,$(ECO_RTL_LIST),$(ECO_SYNTH_DIR),$(ECO_PNR_DIR)/$(TOP).v)

# Sign-off of the ECO revision
eco-signoff: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG)

eco: eco-layout eco-equiv

.PHONY: eco eco-rtl eco-synth eco-layout eco-equiv eco-signoff
