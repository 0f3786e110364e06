# Release 2.1: the unmapped-address status bit at every ring node, by a metal-only ECO on release 2.0's databases

RELEASE_2_1_DIR := build/release_2_1
RELEASE_2_1_PATCHES := $(RELEASE_2_PATCHES) $(sort $(wildcard eco/release_2_1/*.patch))
RELEASE_2_1_LEVELS := hemera_slice_2_1 hemera_2_1

.PHONY: release-2-1-sources
release-2-1-sources: $(RELEASE_2_1_DIR)/src/patched.txt

# Copy of the released RTL and bench with the patches of releases 1.1 to 2.0, then release 2.1's
$(RELEASE_2_1_DIR)/src/patched.txt: FORCE
	@flow/stage.sh $(RELEASE_2_1_DIR)/src.stamp $@ $(RELEASE_2_1_DIR)/src.log \
		$(REVISION_RELEASED) $(RELEASE_2_1_PATCHES) flow/apply_patches.sh -- \
		flow/apply_patches.sh $(RELEASE_2_1_DIR)/src $(RELEASE_2_1_PATCHES)

# Synthesis of the patched sources with release 2.0's settings, the equivalence reference of each ECO
$(RELEASE_2_1_LEVELS:%=build/%/synth/netlist.v): build/%/synth/netlist.v: $(RELEASE_2_1_DIR)/src/patched.txt FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/$*.json $(call rtl_files,$*) $(call synth_files,$(patsubst %_1,%,$*)) $(TOOLS) -- \
		env LEVEL=$(patsubst %_1,%,$*) STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,$*)" \
		yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Settings of release 2.0 that release 2.1's sessions source
STAGE_INPUTS_hemera_slice_2_1 := $(foreach stage,synth floorplan pdn place route,flow/settings/hemera_slice_2/$(stage).tcl \
	flow/settings/hemera_slice/$(stage).tcl)
STAGE_INPUTS_hemera_2_1 := $(foreach stage,synth floorplan pdn place route,flow/settings/hemera_2/$(stage).tcl \
	flow/settings/hemera/$(stage).tcl)

# Start of each ECO: release 2.0's final database of the level, named by its recorded fingerprint
ECO_START_hemera_slice_2_1 := hemera_slice_2
ECO_START_hemera_2_1 := hemera_2
ECO_FINGERPRINT_hemera_slice_2_1 := eco/release_2_1/release_2_0_slice.md5
ECO_FINGERPRINT_hemera_2_1 := eco/release_2_1/release_2_0_top.md5

# The top takes release 2.1's slice: its abstract from the slice's ECO database, and its GDS
ECO_BLOCK_STAMPS_hemera_2_1 := build/hemera_slice_2_1/abstract/abstract.stamp
BLOCK_VIEWS_hemera_2_1 := build/hemera_slice_2_1/abstract/hemera_slice.lef
BLOCK_GDS_hemera_2_1 := build/hemera_slice_2_1/eco/eco.gds
BLOCK_GDS_STAMPS_hemera_2_1 := build/hemera_slice_2_1/eco/gds.stamp
SLICE_2_1_NETLIST ?= build/hemera_slice_2_1/eco/eco.v

.PHONY: release-2-1-mapping release-2-1-eco release-2-1-gds
release-2-1-mapping: $(RELEASE_2_1_LEVELS:%=build/%/mapping/mapping.rpt)
release-2-1-eco: $(RELEASE_2_1_LEVELS:%=build/%/eco/eco.odb)
release-2-1-gds: $(RELEASE_2_1_LEVELS:%=build/%/eco/eco.gds)

# Spare cell mapping, checked on the start and reported before any wire is routed
# The start's databases are inputs by content, not targets, so that these rules never run release 2.0's stages.
$(RELEASE_2_1_LEVELS:%=build/%/mapping/mapping.rpt): build/%/mapping/mapping.rpt: FORCE
	@flow/stage.sh $(@D)/mapping.stamp $@ $(@D)/mapping.log \
		build/$(ECO_START_$*)/final/final.def build/$(ECO_START_$*)/final/final.v $(ECO_FINGERPRINT_$*) \
		eco/release_2_1/$*.map signoff/$*.toml flow/spare_map.py flow/spare_mapping.py flow/fingerprint_db.sh \
		$(TOOLS) -- \
		bash -c 'flow/fingerprint_db.sh $(ECO_FINGERPRINT_$*) build/$(ECO_START_$*)/final/final.def \
		build/$(ECO_START_$*)/final/final.v && \
		env ECO_START_DB=build/$(ECO_START_$*)/final/final.odb ECO_MAPPING=eco/release_2_1/$*.map \
		ECO_GOALS=signoff/$*.toml ECO_REPORT=$@ ECO_NETS=$(@D)/changed_nets.txt \
		openroad -python -no_init -no_splash -threads 1 -exit flow/spare_map.py'

# Metal-only ECO on the mapping
$(RELEASE_2_1_LEVELS:%=build/%/eco/eco.odb): build/%/eco/eco.odb: build/%/mapping/mapping.rpt \
		$$(BLOCK_VIEWS_$$*) FORCE
	@flow/stage.sh $(@D)/eco.stamp $@ $(@D)/eco.log \
		build/$*/mapping/mapping.stamp $(ECO_BLOCK_STAMPS_$*) flow/spare_eco.tcl flow/spare_route.py \
		flow/spare_splice.py flow/spare_pins.py flow/spare_mapping.py flow/netlist_pins.py flow/eco_time.tcl \
		flow/extract.tcl flow/scale_spef.py flow/kit.tcl flow/common.tcl $(wildcard flow/settings/$*/*.tcl) \
		$(STAGE_INPUTS_$*) $(call sdc_files,$*) $(KIT_VIEWS) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) ECO_START=build/$(ECO_START_$*)/final ECO_START_LEVEL=$(ECO_START_$*) \
		ECO_MAPPING=eco/release_2_1/$*.map ECO_NETS=build/$*/mapping/changed_nets.txt \
		$(OPENROAD) flow/spare_eco.tcl

# Abstract and timing views of release 2.1's slice from its ECO database, one session for each corner
build/hemera_slice_2_1/abstract/hemera_slice.lef: build/hemera_slice_2_1/eco/eco.odb FORCE
	@flow/stage.sh $(@D)/abstract.stamp $@ $(@D)/abstract.log \
		build/hemera_slice_2_1/eco/eco.stamp flow/abstract.tcl flow/kit.tcl flow/common.tcl \
		$(wildcard flow/settings/hemera_slice_2_1/*.tcl) $(STAGE_INPUTS_hemera_slice_2_1) $(KIT_VIEWS) \
		$(call sdc_files,hemera_slice_2_1) $(TOOLS) -- \
		bash -c 'for corner in fast slow typ; do \
			LEVEL=hemera_slice_2_1 CORNER=$$corner SOURCE_STAGE=eco STAGE_DIR=$(@D) \
			$(OPENROAD) flow/abstract.tcl || exit 1; done'

# GDS of each ECO's database, streamed as release 2.0's
$(RELEASE_2_1_LEVELS:%=build/%/eco/eco.gds): build/%/eco/eco.gds: build/%/eco/eco.odb $$(BLOCK_GDS_$$*) FORCE
	@flow/stage.sh $(@D)/gds.stamp $@ $(@D)/gds.log \
		$(@D)/eco.stamp $(BLOCK_GDS_STAMPS_$*) flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(BLOCK_VIEWS_$*) \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(TOOLS) -- \
		env GDS_LEFS="$(KIT_LEFS) $(BLOCK_VIEWS_$*)" GDS_FILES="$(KIT_GDS) $(BLOCK_GDS_$*)" \
		GDS_LAYER_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(PYTHON_EXE) flow/gds.py $(@D)/eco.def $@ $(call level_kind,$*)

# Own checks of release 2.1 on its ECO databases, sign-off's extraction of them and the patched RTL
RELEASE_2_1_CHECKS := build/checks_release_2_1
RELEASE_2_1_FLAT := build/flat_release_2_1
BLOCK_NETLISTS_hemera_2_1 = $(SLICE_2_1_NETLIST)
RELEASE_2_1_FLAT_ENV = FLAT_TOP_NETLIST=build/signoff/hemera_2_1/layout/final.v \
	FLAT_SLICE_NETLIST=build/signoff/hemera_slice_2_1/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/hemera_2_1/parasitics \
	FLAT_SLICE_PARASITICS=build/signoff/hemera_slice_2_1/parasitics \
	FLAT_TOP_TIMING=build/signoff/hemera_2_1/timing FLAT_DIR=$(RELEASE_2_1_FLAT)
RELEASE_2_1_CHECK_ENV = CHECK_SLICE_DB=build/hemera_slice_2_1/eco/eco.odb CHECK_TOP_DB=build/hemera_2_1/eco/eco.odb \
	CHECK_SLICE_GDS=build/hemera_slice_2_1/eco/eco.gds CHECK_TOP_GDS=build/hemera_2_1/eco/eco.gds \
	CHECK_DIR=$(RELEASE_2_1_CHECKS)

# Every check runs, and the recipe fails at the end if any did
.PHONY: own-checks-release-2-1 four-state-release-2-1 strict-antenna-release-2-1
own-checks-release-2-1: $(RELEASE_2_1_DIR)/src/patched.txt
	status=0; \
	for level in $(RELEASE_2_1_LEVELS); do \
		$(MAKE) scan-shift LEVEL=$$level NETLIST=build/$$level/eco/eco.v SCAN_SHIFT_DIR=build/$$level/scan_shift \
			|| status=1; \
	done; \
	for check in flat-timing flat-clock; do $(MAKE) $$check $(RELEASE_2_1_FLAT_ENV) || status=1; done; \
	for check in hold-buffers flat-utilization tm2-spacing; do \
		$(MAKE) $$check $(RELEASE_2_1_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) four-state-release-2-1 || status=1; \
	exit $$status

# Four-state reset simulation of the patched RTL of both levels
four-state-release-2-1: $(RELEASE_2_1_DIR)/src/patched.txt
	FOUR_STATE_DIR=$(RELEASE_2_1_CHECKS)/four_state scripts/four_state.sh hemera_slice \
		$(call rtl_files,hemera_slice_2_1)
	FOUR_STATE_DIR=$(RELEASE_2_1_CHECKS)/four_state scripts/four_state.sh hemera $(call rtl_files,hemera_2_1)

# The strict antenna deck on the merged GDS of both ECOs, each run to its end
# A gate over 200 at either level fails the target, after both have run. The GDS files are not prerequisites, so
# that the target never starts the flow's stages.
strict-antenna-release-2-1:
	status=0; \
	for level in $(RELEASE_2_1_LEVELS); do \
		STRICT_THREADS=$(STRICT_THREADS) scripts/strict_antenna.sh build/$$level/eco/eco.gds \
			$$(echo $$level | sed 's/_2_1$$//') build/$$level/strict_antenna || status=1; \
	done; \
	exit $$status

# Pictures of each ECO's changed nets
.PHONY: routed-image-release-2-1
routed-image-release-2-1: $(RELEASE_2_1_LEVELS:%=runs/%_eco.png)
$(RELEASE_2_1_LEVELS:%=runs/%_eco.png): runs/%_eco.png: build/%/eco/eco.odb FORCE
	@flow/stage.sh build/$*/image/eco.stamp $@ build/$*/image/eco.log \
		build/$*/eco/eco.stamp eco/release_2_1/$*.map flow/spare_image.tcl $(TOOLS) -- \
		env IMAGE_DB=build/$*/eco/eco.odb IMAGE_NETS=build/$*/mapping/changed_nets.txt \
		IMAGE_MAPPING=eco/release_2_1/$*.map IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -threads $(THREADS) flow/spare_image.tcl

# Masks that differ from release 2.0's GDS, layer by layer, at each level
.PHONY: release-2-1-masks
release-2-1-masks:
	status=0; \
	for level in $(RELEASE_2_1_LEVELS); do \
		$(PYTHON_EXE) scripts/mask_diff.py build/$${level%_1}/final/final.gds build/$$level/eco/eco.gds \
			--keep Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 --block hemera_slice \
			| tee build/$$level/masks.rpt || status=1; \
	done; \
	exit $$status
