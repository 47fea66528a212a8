# Formal proofs

FORMAL_DIR := $(BUILD)/formal

# Prove that the pending end-point tick needs no load enable
formal-pending-tick:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f --prefix $(abspath $(FORMAL_DIR))/pending_tick pending_tick.sby
	@grep -h 'DONE' $(FORMAL_DIR)/pending_tick_*/logfile.txt

formal: formal-pending-tick

.PHONY: formal formal-pending-tick
