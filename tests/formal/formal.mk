# Formal proofs

FORMAL_DIR := $(BUILD)/formal

# Prove that the pending end-point tick needs no load enable
formal-pending-tick:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f --prefix $(abspath $(FORMAL_DIR))/pending_tick pending_tick.sby
	@grep -h 'DONE' $(FORMAL_DIR)/pending_tick_*/logfile.txt

# Prove that the mutant with the hold path of age_by_two inverted reads the
# same value wherever the register is read, and see the comparison in every
# cycle fail
formal-age-by-two:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f --prefix $(abspath $(FORMAL_DIR))/age_by_two age_by_two.sby
	@grep -h 'DONE' $(FORMAL_DIR)/age_by_two_*/logfile.txt

formal: formal-pending-tick formal-age-by-two

.PHONY: formal formal-pending-tick formal-age-by-two
