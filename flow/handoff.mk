# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STAGE = $(HANDOFF_DIR).partial

# Top and slice of the hand-off, each named by its sign-off run
# The default is release 2.2 from the final databases of its own levels, hemera_2_2 and hemera_slice_2_2.
# HANDOFF_TOP=hemera_2_1 gives release 2.1 from the ECO databases of hemera_2_1 and hemera_slice_2_1,
# HANDOFF_TOP=hemera_2 release 2.0 from the final databases of hemera_2 and hemera_slice_2,
# HANDOFF_TOP=hemera_metal release 1.2 from the metal ECO's database, hemera_revision release 1.1 from the
# functional ECO's database and hemera release 1.0 from the released final database, all three with release 1.0's
# slice. The files keep the cells' names, hemera and hemera_slice, in every release.
HANDOFF_TOP ?= hemera_2_2
ifeq ($(HANDOFF_TOP),hemera)
HANDOFF_RELEASE ?= 1.0
HANDOFF_TOP_DIR ?= build/hemera/final
HANDOFF_TOP_STEM ?= final
HANDOFF_FLAT_DIR ?= $(or $(FLAT_DIR),build/flat)
else ifeq ($(HANDOFF_TOP),hemera_revision)
HANDOFF_RELEASE ?= 1.1
HANDOFF_TOP_DIR ?= build/$(HANDOFF_TOP)/eco
HANDOFF_TOP_STEM ?= eco
HANDOFF_FLAT_DIR ?= build/flat_revision
else ifeq ($(HANDOFF_TOP),hemera_metal)
HANDOFF_RELEASE ?= 1.2
HANDOFF_TOP_DIR ?= build/$(HANDOFF_TOP)/eco
HANDOFF_TOP_STEM ?= eco
HANDOFF_FLAT_DIR ?= build/flat_metal
else ifeq ($(HANDOFF_TOP),hemera_2)
HANDOFF_RELEASE ?= 2.0
HANDOFF_SLICE ?= hemera_slice_2
HANDOFF_TOP_DIR ?= build/$(HANDOFF_TOP)/final
HANDOFF_TOP_STEM ?= final
HANDOFF_FLAT_DIR ?= build/flat_release_2
else ifeq ($(HANDOFF_TOP),hemera_2_1)
HANDOFF_RELEASE ?= 2.1
HANDOFF_SLICE ?= hemera_slice_2_1
HANDOFF_SLICE_DIR ?= build/hemera_slice_2_1/eco
HANDOFF_SLICE_STEM ?= eco
HANDOFF_TOP_DIR ?= build/$(HANDOFF_TOP)/eco
HANDOFF_TOP_STEM ?= eco
HANDOFF_FLAT_DIR ?= build/flat_release_2_1
else ifeq ($(HANDOFF_TOP),hemera_2_2)
HANDOFF_RELEASE ?= 2.2
HANDOFF_SLICE ?= hemera_slice_2_2
HANDOFF_TOP_DIR ?= build/$(HANDOFF_TOP)/final
HANDOFF_TOP_STEM ?= final
HANDOFF_FLAT_DIR ?= build/flat_release_2_2
else
$(error HANDOFF_TOP=$(HANDOFF_TOP) is no top of a release, use hemera_2_2, hemera_2_1, hemera_2, hemera_metal, \
	hemera_revision or hemera)
endif
HANDOFF_SLICE ?= hemera_slice
HANDOFF_SLICE_DIR ?= build/$(HANDOFF_SLICE)/final
HANDOFF_SLICE_STEM ?= final
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_DIR)/$(HANDOFF_SLICE_STEM).odb
HANDOFF_ARGS = --signoff $(HANDOFF_SIGNOFF_DIR) --flat $(HANDOFF_FLAT_DIR) --release $(HANDOFF_RELEASE) \
	--top-dir $(HANDOFF_TOP_DIR) --top-stem $(HANDOFF_TOP_STEM) --top-run $(HANDOFF_TOP) --slice-run $(HANDOFF_SLICE) \
	--slice-dir $(HANDOFF_SLICE_DIR) --slice-stem $(HANDOFF_SLICE_STEM)
HANDOFF_FAILS_DIR = $(HANDOFF_DIR)_fails
HANDOFF_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-inputs handoff-fails

# Check the final databases, sign-off's parasitics and the flat reports before anything is written
# The databases are never named as prerequisites, because their own rules would run the flow stages again. The
# previous hand-off is removed first, so that a failed one leaves no older views in its place.
handoff-inputs:
	rm -rf $(HANDOFF_DIR)
	python3 scripts/handoff_manifest.py inputs $(HANDOFF_ARGS)

# Write the views into a staging folder, and move it in place once every file and report section is checked
handoff: | handoff-inputs
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)/logs
	python3 scripts/handoff_manifest.py collect $(HANDOFF_ARGS) --out $(HANDOFF_STAGE)
	python3 scripts/handoff_budgets.py constraints/hemera_slice/interfaces.sdc $(HANDOFF_STAGE)/hemera_slice_budgets.sdc
	@session() { \
		log=$(HANDOFF_STAGE)/logs/$$1.log; \
		shift; \
		echo "handoff: $$*, log in $$log"; \
		if ! env HANDOFF_DIR=$(HANDOFF_STAGE) STAGE_DIR=$(HANDOFF_STAGE) \
			HANDOFF_TOP_DB=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STEM).odb HANDOFF_SLICE_DB=$(HANDOFF_SLICE_DB) \
			"$$@" $(HANDOFF_OPENROAD) flow/handoff.tcl \
			>$$log 2>&1; then \
			tail -n 20 $$log; \
			echo "handoff: ERROR: $$* failed, log in $$log"; \
			exit 1; \
		fi; \
	}; \
	for level in hemera_slice hemera; do \
		session $${level}_layout LEVEL=$$level VIEW=layout; \
		for corner in slow typ fast; do \
			session $${level}_liberty_$$corner LEVEL=$$level VIEW=liberty CORNER=$$corner; \
		done; \
		for mode in func shift; do \
			session $${level}_constraints_$$mode LEVEL=$$level VIEW=constraints MODE=$$mode; \
		done; \
	done
	python3 scripts/handoff_manifest.py finish $(HANDOFF_ARGS) --out $(HANDOFF_STAGE)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR) written, files listed in $(HANDOFF_DIR)/manifest.txt"

# Show the hand-off failing on a sign-off folder without the top's parasitics, and on a flat clock report whose
# shift section at the slow corner is empty
handoff-fails:
	@rm -rf $(HANDOFF_FAILS_DIR)
	@mkdir -p $(HANDOFF_FAILS_DIR)/signoff/$(HANDOFF_SLICE) $(HANDOFF_FAILS_DIR)/signoff/$(HANDOFF_TOP) \
		$(HANDOFF_FAILS_DIR)/flat
	@ln -s $(abspath $(HANDOFF_SIGNOFF_DIR))/$(HANDOFF_SLICE)/layout $(HANDOFF_FAILS_DIR)/signoff/$(HANDOFF_SLICE)/layout
	@ln -s $(abspath $(HANDOFF_SIGNOFF_DIR))/$(HANDOFF_SLICE)/parasitics \
		$(HANDOFF_FAILS_DIR)/signoff/$(HANDOFF_SLICE)/parasitics
	@ln -s $(abspath $(HANDOFF_SIGNOFF_DIR))/$(HANDOFF_TOP)/layout $(HANDOFF_FAILS_DIR)/signoff/$(HANDOFF_TOP)/layout
	@echo "handoff-fails: hand-off without the top's parasitics, log in $(HANDOFF_FAILS_DIR)/no_parasitics.log"
	@if $(HANDOFF_MAKE) handoff HANDOFF_SIGNOFF_DIR=$(HANDOFF_FAILS_DIR)/signoff \
		HANDOFF_DIR=$(HANDOFF_FAILS_DIR)/no_parasitics >$(HANDOFF_FAILS_DIR)/no_parasitics.log 2>&1; then \
		echo "handoff-fails: the hand-off passed without the top's parasitics"; exit 1; fi
	@grep "ERROR: missing sign-off parasitics folder $(HANDOFF_FAILS_DIR)/signoff/$(HANDOFF_TOP)/parasitics" \
		$(HANDOFF_FAILS_DIR)/no_parasitics.log
	@cp -r $(HANDOFF_FLAT_DIR)/timing $(HANDOFF_FLAT_DIR)/clock $(HANDOFF_FAILS_DIR)/flat
	@: >$(HANDOFF_FAILS_DIR)/flat/clock/shift_slow/table_insertion.txt
	@echo "handoff-fails: hand-off with an empty clock table, log in $(HANDOFF_FAILS_DIR)/empty_report.log"
	@if $(HANDOFF_MAKE) handoff HANDOFF_FLAT_DIR=$(HANDOFF_FAILS_DIR)/flat \
		HANDOFF_DIR=$(HANDOFF_FAILS_DIR)/empty_report >$(HANDOFF_FAILS_DIR)/empty_report.log 2>&1; then \
		echo "handoff-fails: the hand-off passed with an empty clock table"; exit 1; fi
	@grep "ERROR: empty $(HANDOFF_FAILS_DIR)/flat/clock/shift_slow/table_insertion.txt" \
		$(HANDOFF_FAILS_DIR)/empty_report.log
	@if [ -e $(HANDOFF_FAILS_DIR)/no_parasitics ] || [ -e $(HANDOFF_FAILS_DIR)/empty_report ]; then \
		echo "handoff-fails: a failed hand-off left its folder behind"; exit 1; fi
	@echo "handoff-fails: both bad inputs failed the hand-off as expected"
