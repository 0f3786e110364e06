# Release 2.0: a full-layer rebuild of both levels for power, on release 1.0's outlines, pins and macro places

RELEASE_2_DIR := build/release_2
RELEASE_2_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/release_2/*.patch))
RELEASE_2_LEVELS := hemera_slice_2 hemera_2

.PHONY: release-2-sources
release-2-sources: $(RELEASE_2_DIR)/src/patched.txt

# Copy of the released RTL and bench with the patches of releases 1.1 and 1.2, then release 2.0's
$(RELEASE_2_DIR)/src/patched.txt: FORCE
	@flow/stage.sh $(RELEASE_2_DIR)/src.stamp $@ $(RELEASE_2_DIR)/src.log \
		$(REVISION_RELEASED) $(RELEASE_2_PATCHES) flow/apply_patches.sh -- \
		flow/apply_patches.sh $(RELEASE_2_DIR)/src $(RELEASE_2_PATCHES)

# Settings of release 1.0 that release 2.0's settings source, and release 2.0's own steps, by stage
define release_2_inputs
SYNTH_INPUTS_$(1) := flow/settings/$(2)/synth.tcl
STAGE_INPUTS_$(1)_floorplan := flow/settings/$(2)/floorplan.tcl
STAGE_INPUTS_$(1)_pdn := flow/settings/$(2)/pdn.tcl
STAGE_INPUTS_$(1)_place := flow/settings/$(2)/place.tcl flow/spares.tcl flow/reset_tree.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_scan := flow/settings/$(2)/scan.tcl
STAGE_INPUTS_$(1)_cts := flow/settings/$(2)/cts.tcl flow/port_clock.tcl flow/clock_gates.tcl flow/clock_balance.tcl \
	flow/spare_clock.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_route := flow/settings/$(2)/route.tcl flow/settings/$(1)/cts.tcl flow/settings/$(2)/cts.tcl \
	flow/diodes.tcl flow/port_clock.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_droute := flow/settings/$(2)/route.tcl
STAGE_INPUTS_$(1)_eco := flow/settings/$(2)/route.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_abstract := flow/settings/$(1)/synth.tcl flow/settings/$(2)/synth.tcl
endef
$(foreach level,$(RELEASE_2_LEVELS),$(eval $(call release_2_inputs,$(level),$(call level_kind,$(level)))))

# The top places release 2.0's slice from its abstract and merges its GDS
BLOCK_VIEWS_hemera_2 := build/hemera_slice_2/abstract/hemera_slice.lef
BLOCK_STAMPS_hemera_2 := build/hemera_slice_2/abstract/abstract.stamp
BLOCK_GDS_hemera_2 := build/hemera_slice_2/final/final.gds
BLOCK_GDS_STAMPS_hemera_2 := build/hemera_slice_2/final/gds.stamp
ABSTRACT_hemera_slice_2 := $(BLOCK_VIEWS_hemera_2)
ABSTRACT_hemera_2 := $(BLOCK_VIEWS_hemera_2)
SLICE_2_NETLIST ?= build/hemera_slice_2/final/final.v
BLOCK_NETLISTS_hemera_2 = $(SLICE_2_NETLIST)

# Keep every stage's database, whichever level's run built it
# Make deletes the files of an implicit chain that it made in passing, such as the slice's stages in the top's run.
RELEASE_2_STAGES := floorplan pdn place scan cts route droute eco final
.SECONDARY: $(foreach level,$(RELEASE_2_LEVELS),$(foreach stage,$(RELEASE_2_STAGES),\
	build/$(level)/$(stage)/$(stage).odb))

# Synthesis of the patched sources
$(RELEASE_2_LEVELS:%=build/%/synth/netlist.v): build/%/synth/netlist.v: $(RELEASE_2_DIR)/src/patched.txt FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/$*.json $(call rtl_files,$*) $(call synth_files,$*) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,$*)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Floorplan in release 1.0's outline
# The outline is an input, not a target: its stage belongs to release 1.0 and is never run from here.
$(RELEASE_2_LEVELS:%=build/%/floorplan/floorplan.odb): build/%/floorplan/floorplan.odb: build/%/synth/netlist.v \
		$$(BLOCK_VIEWS_$$*) FORCE
	@flow/stage.sh $(@D)/floorplan.stamp $@ $(@D)/floorplan.log \
		build/$*/synth/synth.stamp build/outline/outline.tcl build/outline/outline.stamp $(BLOCK_STAMPS_$*) \
		flow/arrange_$(call level_kind,$*).tcl $(call stage_files,$*,floorplan) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl

# Abstract and timing views of release 2.0's slice, one session for each corner
build/hemera_slice_2/abstract/hemera_slice.lef: build/hemera_slice_2/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).odb FORCE
	@flow/stage.sh $(@D)/abstract.stamp $@ $(@D)/abstract.log \
		build/hemera_slice_2/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).stamp flow/abstract.tcl flow/kit.tcl \
		flow/common.tcl $(STAGE_INPUTS_hemera_slice_2_abstract) $(KIT_VIEWS) $(call sdc_files,hemera_slice_2) $(TOOLS) -- \
		bash -c 'for corner in fast slow typ; do \
			LEVEL=hemera_slice_2 CORNER=$$corner SOURCE_STAGE=$(ABSTRACT_SOURCE) STAGE_DIR=$(@D) \
			$(OPENROAD) flow/abstract.tcl || exit 1; done'

# The strict antenna deck on the merged GDS of both levels, each run to its end
# A gate over 200 at either level fails the target, after both have run. The GDS files are not prerequisites, so
# that the target never starts the flow's stages.
.PHONY: strict-antenna-release-2
strict-antenna-release-2:
	status=0; \
	for level in $(RELEASE_2_LEVELS); do \
		STRICT_THREADS=$(STRICT_THREADS) scripts/strict_antenna.sh build/$$level/final/final.gds \
			$$(echo $$level | sed 's/_2$$//') build/$$level/strict_antenna || status=1; \
	done; \
	exit $$status
