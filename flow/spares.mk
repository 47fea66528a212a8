# Spare cell report

SPARE_REPORT := $(BUILD)/reports/spares.txt
SPARE_TEST_DIR := $(BUILD)/tests/spares
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

spare-report: $(SPARE_REPORT)

# Keep the report of a failed run as spares.txt.failed, so that the next make
# runs the report again and the reason can still be read
$(SPARE_REPORT): $(PNR_DIR)/7_final.def scripts/spare_report.py eco/trial_netlist.v $(CELL_LEF) $(SRAM_LEFS)
	@mkdir -p $(dir $@)
	@rm -f $@ $@.failed
	python3 scripts/spare_report.py --def $< $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) --trial eco/trial_netlist.v --out $@.tmp; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	    if [ -f $@.tmp ]; then mv $@.tmp $@.failed; echo "spares: report of the failed run in $@.failed"; fi; \
	    exit $$status; \
	fi
	@mv $@.tmp $@

spare-test:
	sh tests/spares/run.sh $(SPARE_TEST_DIR)

.PHONY: spare-report spare-test
