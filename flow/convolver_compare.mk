# Release 3.0's convolver against release 2.1's with the carry-save registers cut, cycle by cycle

CONVOLVER_COMPARE_3_DIR := build/convolver_compare_3
CONVOLVER_COMPARE_3 = CONVOLVER_COMPARE_DIR=$(CONVOLVER_COMPARE_3_DIR) \
	CONVOLVER_REFERENCE_SOURCES=$(RELEASE_2_1_DIR)/src CONVOLVER_DESIGN_SOURCES=$(RELEASE_3_DIR)/src \
	scripts/convolver_compare.sh

.PHONY: convolver-compare-3 convolver-compare-3-fails

# Two seeds with resets near tap writes, then one with few resets, so that most lines run to their end
convolver-compare-3: $(RELEASE_3_DIR)/src/patched.txt $(RELEASE_2_1_DIR)/src/patched.txt
	$(CONVOLVER_COMPARE_3) 5000000 1
	$(CONVOLVER_COMPARE_3) 5000000 2
	$(CONVOLVER_COMPARE_3) 10000000 3 +calm

# Show that the bench fails on the three-product lane with bit 0 of its sample sum dropped
convolver-compare-3-fails: $(RELEASE_3_DIR)/src/patched.txt $(RELEASE_2_1_DIR)/src/patched.txt
	$(CONVOLVER_COMPARE_3) --planted 200000 1
