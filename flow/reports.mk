# Clock-tree and SRAM timing reports

REPORT_DIR ?= $(BUILD)/reports
ECO_REPORT_DIR ?= $(ECO_DIR)/reports
REPORT_THREADS ?= 4
REPORT_CORNERS := $(HANDOFF_CORNERS)
REPORT_SRAM_CORNER := ss_100C_1v60
REPORT_INPUTS := $(SETTINGS_FILES) $(SDC_FUNC) $(SRAM_LIBS)
REPORT_CLOCKS := clk_core clk_cfg
REPORT_SRAMS := u_chainer.u_head0.u_macro u_chainer.u_head1.u_macro u_chainer.u_charge0.u_macro \
    u_chainer.u_charge1.u_macro u_delay.u_line0.u_macro u_delay.u_line1.u_macro u_delay.u_line2.u_macro \
    u_delay.u_line3.u_macro
CLOCK_SECTIONS := Tree|Clock gates|Sinks|Insertion delay|Skew|Slew|Summary
SRAM_SECTIONS := Setup paths into the inputs|Setup paths from the read data|Margins|Summary

# Run one report session and check its log and sections: script, report
# name, folder, database, SPEF, corner, sections. A failed run leaves no report.
define run_report
	@mkdir -p $(3)
	@rm -f $(3)/$(2).txt $(3)/$(2).rst
	REPORT_THREADS=$(REPORT_THREADS) REPORT_CORNER=$(6) REPORT_DB=$(4) REPORT_SPEF=$(5) REPORT_DIR=$(3) \
	    $(LAYOUT_RUN) scripts/$(1).tcl > $(3)/$(2).log 2>&1 || { rm -f $(3)/$(2).txt $(3)/$(2).rst; tail -20 $(3)/$(2).log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(3)/$(2).log; then \
	    rm -f $(3)/$(2).txt $(3)/$(2).rst; echo "reports: $(2) has constraints that match nothing"; exit 1; fi
	@sections='$(7)'; IFS='|'; for section in $$sections; do \
	    grep -qx "$$section" $(3)/$(2).txt || { rm -f $(3)/$(2).txt $(3)/$(2).rst; echo "reports: $(3)/$(2).txt has no section $$section"; exit 1; }; \
	done
	@grep -E '^(clock trees|sram timing):' $(3)/$(2).log
endef

# Read the summary lines of the clock reports into one table: table, reports, database
define clock_table
	@awk -v corners='$(REPORT_CORNERS)' -v clocks='$(REPORT_CLOCKS)' -v layout='$(3)' ' \
	    $$1 == "summary" { \
	        if (NF != 16) { print FILENAME ": summary line with " NF " fields: " $$0 > "/dev/stderr"; bad = 1; next } \
	        for (i = 4; i <= NF; i++) if ($$i !~ /^-?[0-9]+(\.[0-9]+)?$$/) { print FILENAME ": no figure in " $$i > "/dev/stderr"; bad = 1 } \
	        row[$$2 " " $$3] = $$0 \
	    } \
	    END { \
	        corner_count = split(corners, corner, " "); clock_count = split(clocks, clock, " "); \
	        for (k = 1; k <= clock_count; k++) for (c = 1; c <= corner_count; c++) \
	            if (!((clock[k] " " corner[c]) in row)) { print "reports: no figures of " clock[k] " at " corner[c] > "/dev/stderr"; bad = 1 } \
	        if (bad) exit 1; \
	        print "Clock trees"; print "==========="; print ""; \
	        print "Clock trees of " layout " in func mode, each corner timed in a"; \
	        print "session of its own. Insertion delay and skew are late arrivals of the rising"; \
	        print "edge at the flop and SRAM clock pins, counted from the clock edge at the port,"; \
	        print "with the 5% derate. The skew of the sinks is the latest minus the earliest"; \
	        print "arrival. The setup skew of report_clock_skew adds the clock uncertainty and"; \
	        print "CRPR to the worst pair joined by a path, and takes clock gate pins as capture"; \
	        print "registers. Slews are the worst at a sink and at any pin of the tree. Times are"; \
	        print "in ns."; print ""; \
	        print ".. list-table::"; print "   :header-rows: 1"; print ""; \
	        split("Clock|Corner|Sinks|Insertion, min|Insertion, mean|Insertion, max|Skew, sinks|Skew, flops|" \
	            "report_clock_skew, setup|Slew, sinks|Slew, tree|Buffers|Clock gates|Levels", head, "|"); \
	        for (i = 1; i <= 14; i++) print (i == 1 ? "   * - " : "     - ") head[i]; \
	        for (k = 1; k <= clock_count; k++) for (c = 1; c <= corner_count; c++) { \
	            split(row[clock[k] " " corner[c]], field, " "); \
	            print "   * - " field[2]; \
	            for (i = 3; i <= 14; i++) print "     - " field[i]; \
	            print "     - " field[15] " to " field[16] \
	        } \
	    }' $(2) > $(1).tmp || { rm -f $(1).tmp; exit 1; }
	@mv $(1).tmp $(1)
	@echo "reports: wrote $(1)"
endef

# Check the summary lines of the SRAM report: report, and the files it
# drops on failure
define sram_figures
	@awk -v instances='$(REPORT_SRAMS)' ' \
	    $$1 == "summary" { \
	        if (NF != 11) { print FILENAME ": summary line with " NF " fields: " $$0 > "/dev/stderr"; bad = 1; next } \
	        split("3 6 9 10 11", column, " "); \
	        for (i = 1; i <= 5; i++) if ($$column[i] !~ /^-?[0-9]+(\.[0-9]+)?$$/) { print FILENAME ": no figure in " $$column[i] > "/dev/stderr"; bad = 1 } \
	        seen[$$2] = 1 \
	    } \
	    END { \
	        count = split(instances, instance, " "); \
	        for (i = 1; i <= count; i++) if (!(instance[i] in seen)) { print "reports: no figures of " instance[i] > "/dev/stderr"; bad = 1 } \
	        exit bad \
	    }' $(1) || { rm -f $(2); exit 1; }
endef

# Base revision
reports: $(REPORT_DIR)/clock_trees.rst $(REPORT_DIR)/sram_timing.rst

$(REPORT_DIR)/clock_trees.%.txt: $(PNR_DIR)/7_final.odb $(HANDOFF_DIR)/$(TOP).%.spef scripts/clock_trees.tcl $(REPORT_INPUTS)
	$(call run_report,clock_trees,clock_trees.$*,$(REPORT_DIR),$(PNR_DIR)/7_final.odb,$(HANDOFF_DIR)/$(TOP).$*.spef,$*,$(CLOCK_SECTIONS))
$(REPORT_DIR)/clock_trees.rst: $(REPORT_CORNERS:%=$(REPORT_DIR)/clock_trees.%.txt)
	$(call clock_table,$@,$^,$(PNR_DIR)/7_final.odb)
$(REPORT_DIR)/sram_timing.txt $(REPORT_DIR)/sram_timing.rst &: $(PNR_DIR)/7_final.odb \
    $(HANDOFF_DIR)/$(TOP).$(REPORT_SRAM_CORNER).spef scripts/sram_timing.tcl $(REPORT_INPUTS)
	$(call run_report,sram_timing,sram_timing,$(REPORT_DIR),$(PNR_DIR)/7_final.odb,$(HANDOFF_DIR)/$(TOP).$(REPORT_SRAM_CORNER).spef,$(REPORT_SRAM_CORNER),$(SRAM_SECTIONS))
	$(call sram_figures,$(REPORT_DIR)/sram_timing.txt,$(REPORT_DIR)/sram_timing.txt $(REPORT_DIR)/sram_timing.rst)

# ECO revision
eco-reports: $(ECO_REPORT_DIR)/clock_trees.rst $(ECO_REPORT_DIR)/sram_timing.rst

$(ECO_REPORT_DIR)/clock_trees.%.txt: $(ECO_PNR_DIR)/$(TOP).odb $(ECO_HANDOFF_DIR)/$(TOP).%.spef scripts/clock_trees.tcl $(REPORT_INPUTS)
	$(call run_report,clock_trees,clock_trees.$*,$(ECO_REPORT_DIR),$(ECO_PNR_DIR)/$(TOP).odb,$(ECO_HANDOFF_DIR)/$(TOP).$*.spef,$*,$(CLOCK_SECTIONS))
$(ECO_REPORT_DIR)/clock_trees.rst: $(REPORT_CORNERS:%=$(ECO_REPORT_DIR)/clock_trees.%.txt)
	$(call clock_table,$@,$^,$(ECO_PNR_DIR)/$(TOP).odb)
$(ECO_REPORT_DIR)/sram_timing.txt $(ECO_REPORT_DIR)/sram_timing.rst &: $(ECO_PNR_DIR)/$(TOP).odb \
    $(ECO_HANDOFF_DIR)/$(TOP).$(REPORT_SRAM_CORNER).spef scripts/sram_timing.tcl $(REPORT_INPUTS)
	$(call run_report,sram_timing,sram_timing,$(ECO_REPORT_DIR),$(ECO_PNR_DIR)/$(TOP).odb,$(ECO_HANDOFF_DIR)/$(TOP).$(REPORT_SRAM_CORNER).spef,$(REPORT_SRAM_CORNER),$(SRAM_SECTIONS))
	$(call sram_figures,$(ECO_REPORT_DIR)/sram_timing.txt,$(ECO_REPORT_DIR)/sram_timing.txt $(ECO_REPORT_DIR)/sram_timing.rst)

.PHONY: reports eco-reports
