# ECO tool commands

# Synthesis of the patched RTL with the base script
define eco_synth
	@mkdir -p $(1)
	rm -rf $(1)/stages
	$(SYNTH_RUN) $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1)/synth.log || true
endef

# The ECO script in one layout session. As in the base stages, a constraint
# that matches nothing fails the run.
define eco_layout
	ECO_THREADS=$(ECO_THREADS) $(LAYOUT_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(2); then echo "eco: the layout has constraints that match nothing"; exit 1; fi
	@grep -E '^(eco|report):' $(2)
endef

# Equivalence of the ECO netlist with the patched RTL, by the base rule in a
# folder of its own. The ceiling registers are spare flops on clk_core that
# load through a multiplexer, where the RTL gates their clock. The netlist
# comes from the base synthesis, whose stages guide the search as well, and
# both designs start from a reset of both domains held for four cycles.
ECO_EQUIV_DIR = $(shell readlink -f $(BUILD))/eco/equiv

# The ECO netlist is made before, by the caller's prerequisite; the proof's
# own make takes it as made (-o), since with the ECO's SYNTH_DIR the base
# layout's stages would look older than the ECO's synthesis and be laid out
# again.
define eco_equiv
	$(MAKE) --no-print-directory -o $(3) equiv RTL_LIST=$(1) SYNTH_DIR=$(2) EQUIV_NETLIST=$(3) EQUIV_DIR=$(ECO_EQUIV_DIR) \
	    EQUIV_CLOCK_GATES=as_enables EQUIV_BASE_STAGES=$(SYNTH_DIR)/stages EQUIV_RESET=4
endef

# The spare-diode test in one layout session on a copy of the ECO layout, as
# one shell command that exits with the test's status. The router's own option
# leaves the planted antenna violation uncured, and the test's lines are shown
# whether it passes or fails.
eco_diode_test = ( mkdir -p $(1); \
    ECO_THREADS=$(ECO_THREADS) DIODE_TEST_DIR=$(1) DIODE_TEST_FAULT=$(2) DIODE_TEST_ROUTE_ARGS=-skip_antennas \
    $(LAYOUT_RUN) eco/diode_test.tcl > $(1)/diode_test.log 2>&1; status=$$?; \
    grep -E '^(eco|diode-test):' $(1)/diode_test.log; [ $$status -eq 0 ] || tail -1 $(1)/diode_test.log; exit $$status )
