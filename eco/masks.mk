# Mask comparison of the ECO revision

MASK_THREADS ?= 4

# Check the comparison on small layouts
mask-test:
	$(PYTHON_EXE) tests/masks/test_mask_diff.py

# Compare every GDS layer of the base and ECO layouts
# The comparison runs on every call because a failing report must never look up to date.
eco-masks: $(PNR_DIR)/7_final.gds $(ECO_PNR_DIR)/$(TOP).gds
	$(PYTHON_EXE) eco/mask_diff.py --base $(PNR_DIR)/7_final.gds --eco $(ECO_PNR_DIR)/$(TOP).gds \
	    --top $(TOP) --out $(ECO_PNR_DIR)/masks.txt --threads $(MASK_THREADS)

.PHONY: mask-test eco-masks
