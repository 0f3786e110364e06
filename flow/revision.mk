# Release 1.1: the REVISION register, added by a functional ECO on the released top database

REVISION_DIR := build/hemera_revision
REVISION_PATCHES := $(sort $(wildcard eco/revision/*.patch))
REVISION_RELEASED := $(sort $(shell find rtl tb -type f))

.PHONY: revision-sources
revision-sources: $(REVISION_DIR)/src/patched.txt

# Patched copy of the released RTL and bench
$(REVISION_DIR)/src/patched.txt: FORCE
	@flow/stage.sh $(REVISION_DIR)/src.stamp $@ $(REVISION_DIR)/src.log \
		$(REVISION_RELEASED) $(REVISION_PATCHES) flow/apply_patches.sh -- \
		flow/apply_patches.sh $(REVISION_DIR)/src $(REVISION_PATCHES)

# Synthesis of the patched RTL, the equivalence reference of the ECO
# The top's own settings apply, and the file list is the revision's, read once the patches stand.
.PHONY: revision-synth
revision-synth: $(REVISION_DIR)/synth/netlist.v
$(REVISION_DIR)/synth/netlist.v: $(REVISION_DIR)/src/patched.txt FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/hemera_revision.json $(call rtl_files,hemera_revision) $(call synth_files,hemera) $(TOOLS) -- \
		env LEVEL=hemera STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,hemera_revision)" \
		yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# ECO on the released top's final database
# The start is named by the content of its DEF and netlist, which the stage compares with the release record.
REVISION_START := build/hemera/final
REVISION_FINGERPRINT := eco/revision/release_1_0.md5
.PHONY: revision-eco revision-gds revision-image
revision-eco: $(REVISION_DIR)/eco/eco.odb
$(REVISION_DIR)/eco/eco.odb: $(REVISION_DIR)/synth/netlist.v build/hemera/final/final.odb FORCE
	@flow/stage.sh $(@D)/eco.stamp $@ $(@D)/eco.log \
		$(REVISION_START)/final.def $(REVISION_START)/final.v $(REVISION_DIR)/synth/synth.stamp \
		$(REVISION_DIR)/src/patched.txt $(REVISION_FINGERPRINT) flow/fingerprint.sh flow/revision_eco.tcl \
		flow/extract.tcl flow/scale_spef.py flow/kit.tcl flow/common.tcl flow/settings/hemera/route.tcl \
		$(KIT_VIEWS) $(BLOCK_STAMPS_hemera) $(TOOLS) -- \
		bash -c 'flow/fingerprint.sh $(REVISION_START) $(REVISION_FINGERPRINT) && \
		env LEVEL=hemera STAGE_DIR=$(@D) ECO_START=$(REVISION_START)/final.odb ECO_SOURCES=$(REVISION_DIR)/src \
		ECO_REFERENCE=$(REVISION_DIR)/synth/netlist.v $(OPENROAD) flow/revision_eco.tcl'

# GDS of the ECO's database, streamed as the released top's
revision-gds: $(REVISION_DIR)/eco/eco.gds
$(REVISION_DIR)/eco/eco.gds: $(REVISION_DIR)/eco/eco.odb $(BLOCK_GDS_hemera) FORCE
	@flow/stage.sh $(@D)/gds.stamp $@ $(@D)/gds.log \
		$(@D)/eco.stamp $(BLOCK_GDS_STAMPS_hemera) flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(BLOCK_VIEWS_hemera) \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(TOOLS) -- \
		env GDS_LEFS="$(KIT_LEFS) $(BLOCK_VIEWS_hemera)" GDS_FILES="$(KIT_GDS) $(BLOCK_GDS_hemera)" \
		GDS_LAYER_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(PYTHON_EXE) flow/gds.py $(@D)/eco.def $@ hemera

# Picture of the ECO's cells and routes
revision-image: runs/hemera_revision_eco.png
runs/hemera_revision_eco.png: $(REVISION_DIR)/eco/eco.odb FORCE
	@flow/stage.sh $(REVISION_DIR)/image/eco.stamp $@ $(REVISION_DIR)/image/eco.log \
		$(REVISION_DIR)/eco/eco.stamp flow/revision_image.tcl $(TOOLS) -- \
		env IMAGE_DB=$(REVISION_DIR)/eco/eco.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -threads $(THREADS) flow/revision_image.tcl
	@echo "image: $@, $$(stat -c %s $@) bytes"

# Own checks on the ECO's database, on sign-off's extraction of it, and on the patched RTL
# Arguments: the ECO's build folder, its sign-off run, the checks' folder, the flat reports' folder and the four-state
# target. Every check runs, and the recipe fails at the end if any did.
define eco_own_checks
	status=0; \
	$(MAKE) scan-shift LEVEL=hemera NETLIST=$(1)/eco/eco.v SCAN_SHIFT_DIR=$(1)/scan_shift || status=1; \
	for check in flat-timing flat-clock; do \
		$(MAKE) $$check FLAT_TOP_NETLIST=$(2)/layout/final.v FLAT_TOP_PARASITICS=$(2)/parasitics \
			FLAT_TOP_TIMING=$(2)/timing FLAT_DIR=$(4) || status=1; \
	done; \
	for check in hold-buffers flat-utilization tm2-spacing; do \
		$(MAKE) $$check CHECK_TOP_DB=$(1)/eco/eco.odb CHECK_TOP_GDS=$(1)/eco/eco.gds CHECK_DIR=$(3) || status=1; \
	done; \
	$(MAKE) $(5) || status=1; \
	exit $$status
endef

REVISION_SIGNOFF := build/signoff/hemera_revision
REVISION_CHECKS := build/checks_revision
.PHONY: own-checks-revision
own-checks-revision: $(REVISION_DIR)/src/patched.txt
	$(call eco_own_checks,$(REVISION_DIR),$(REVISION_SIGNOFF),$(REVISION_CHECKS),build/flat_revision,four-state-revision)

# Four-state reset simulation of the patched RTL
.PHONY: four-state-revision
four-state-revision: $(REVISION_DIR)/src/patched.txt
	FOUR_STATE_DIR=$(REVISION_CHECKS)/four_state scripts/four_state.sh hemera $(call rtl_files,hemera_revision)
