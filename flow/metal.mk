# Release 1.2: REVISION reads 0x12 and an antenna jumper, by a metal-only ECO on release 1.1's top database

METAL_DIR := build/hemera_metal
METAL_PATCHES := $(REVISION_PATCHES) $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-sources
metal-sources: $(METAL_DIR)/src/patched.txt

# Copy of the released RTL and bench with release 1.1's patches, then release 1.2's
$(METAL_DIR)/src/patched.txt: FORCE
	@flow/stage.sh $(METAL_DIR)/src.stamp $@ $(METAL_DIR)/src.log \
		$(REVISION_RELEASED) $(METAL_PATCHES) flow/apply_patches.sh -- \
		flow/apply_patches.sh $(METAL_DIR)/src $(METAL_PATCHES)

# Synthesis of the patched RTL, the equivalence reference of the ECO
.PHONY: metal-synth
metal-synth: $(METAL_DIR)/synth/netlist.v
$(METAL_DIR)/synth/netlist.v: $(METAL_DIR)/src/patched.txt FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/hemera_metal.json $(call rtl_files,hemera_metal) $(call synth_files,hemera) $(TOOLS) -- \
		env LEVEL=hemera STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,hemera_metal)" \
		yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Metal ECO on release 1.1's database
# The start is named by the content of its DEF and netlist, which must equal release 1.1's recorded fingerprint.
METAL_START := $(REVISION_DIR)/eco
METAL_FINGERPRINT := eco/metal/release_1_1.md5
.PHONY: metal-eco metal-gds metal-image
metal-eco: $(METAL_DIR)/eco/eco.odb
$(METAL_DIR)/eco/eco.odb: $(METAL_DIR)/synth/netlist.v $(REVISION_DIR)/eco/eco.odb FORCE
	@flow/stage.sh $(@D)/eco.stamp $@ $(@D)/eco.log \
		$(METAL_START)/eco.def $(METAL_START)/eco.v $(METAL_DIR)/synth/synth.stamp \
		$(METAL_DIR)/src/patched.txt $(METAL_FINGERPRINT) flow/fingerprint_db.sh flow/metal_eco.tcl \
		flow/metal_route.py flow/metal_splice.py flow/netlist_pins.py flow/eco_time.tcl flow/extract.tcl flow/scale_spef.py \
		flow/kit.tcl flow/common.tcl $(KIT_VIEWS) $(BLOCK_STAMPS_hemera) $(TOOLS) -- \
		bash -c 'flow/fingerprint_db.sh $(METAL_FINGERPRINT) $(METAL_START)/eco.def $(METAL_START)/eco.v && \
		env LEVEL=hemera STAGE_DIR=$(@D) ECO_START=$(METAL_START) ECO_SOURCES=$(METAL_DIR)/src \
		ECO_REFERENCE=$(METAL_DIR)/synth/netlist.v $(OPENROAD) flow/metal_eco.tcl'

# GDS of the ECO's database, streamed as the released top's
metal-gds: $(METAL_DIR)/eco/eco.gds
$(METAL_DIR)/eco/eco.gds: $(METAL_DIR)/eco/eco.odb $(BLOCK_GDS_hemera) FORCE
	@flow/stage.sh $(@D)/gds.stamp $@ $(@D)/gds.log \
		$(@D)/eco.stamp $(BLOCK_GDS_STAMPS_hemera) flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(BLOCK_VIEWS_hemera) \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(TOOLS) -- \
		env GDS_LEFS="$(KIT_LEFS) $(BLOCK_VIEWS_hemera)" GDS_FILES="$(KIT_GDS) $(BLOCK_GDS_hemera)" \
		GDS_LAYER_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(PYTHON_EXE) flow/gds.py $(@D)/eco.def $@ hemera

# Masks that differ from release 1.1's GDS, layer by layer
.PHONY: metal-masks
metal-masks: $(METAL_DIR)/eco/eco.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(REVISION_DIR)/eco/eco.gds $(METAL_DIR)/eco/eco.gds \
		--keep Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 | tee $(METAL_DIR)/masks.rpt

# Pictures of the rerouted tie nets and of the antenna jumper
metal-image: runs/hemera_metal_ties.png
runs/hemera_metal_ties.png: $(METAL_DIR)/eco/eco.odb FORCE
	@flow/stage.sh $(METAL_DIR)/image/eco.stamp $@ $(METAL_DIR)/image/eco.log \
		$(METAL_DIR)/eco/eco.stamp flow/metal_image.tcl $(TOOLS) -- \
		env IMAGE_DB=$(METAL_DIR)/eco/eco.odb IMAGE_TIES=$@ IMAGE_JUMPER=runs/hemera_metal_jumper.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) flow/metal_image.tcl
	@echo "image: $@ and runs/hemera_metal_jumper.png, $$(stat -c %s $@) and \
		$$(stat -c %s runs/hemera_metal_jumper.png) bytes"

# Own checks on the ECO's database, on sign-off's extraction of it, and on the patched RTL
METAL_SIGNOFF := build/signoff/hemera_metal
METAL_CHECKS := build/checks_metal
.PHONY: own-checks-metal
own-checks-metal: $(METAL_DIR)/src/patched.txt
	$(call eco_own_checks,$(METAL_DIR),$(METAL_SIGNOFF),$(METAL_CHECKS),build/flat_metal,four-state-metal)

# Four-state reset simulation of the patched RTL
.PHONY: four-state-metal
four-state-metal: $(METAL_DIR)/src/patched.txt
	FOUR_STATE_DIR=$(METAL_CHECKS)/four_state scripts/four_state.sh hemera $(call rtl_files,hemera_metal)

# The strict antenna deck of the sign-off guide on the ECO's GDS, run to its end: long, and outside make signoff
# The GDS is not a prerequisite, so that the target never starts the flow's stages.
STRICT_THREADS ?= 4
.PHONY: strict-antenna-metal
strict-antenna-metal:
	STRICT_THREADS=$(STRICT_THREADS) scripts/strict_antenna.sh $(METAL_DIR)/eco/eco.gds hemera $(METAL_DIR)/strict_antenna
