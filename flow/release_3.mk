# Release 3.0: area recovery on a smaller outline

RELEASE_3_DIR := build/release_3
RELEASE_3_PATCHES := $(RELEASE_2_1_PATCHES) $(sort $(wildcard eco/release_3/*.patch))
RELEASE_3_LEVELS := hemera_slice_3 hemera_3

.PHONY: release-3-sources
release-3-sources: $(RELEASE_3_DIR)/src/patched.txt

# Copy of the released RTL and bench with the patches of releases 1.1 to 2.1, then release 3.0's
$(RELEASE_3_DIR)/src/patched.txt: FORCE
	@flow/stage.sh $(RELEASE_3_DIR)/src.stamp $@ $(RELEASE_3_DIR)/src.log \
		$(REVISION_RELEASED) $(RELEASE_3_PATCHES) flow/apply_patches.sh -- \
		flow/apply_patches.sh $(RELEASE_3_DIR)/src $(RELEASE_3_PATCHES)

# Settings of releases 1.0 and 2.0 that release 3.0's settings source, and the steps of release 2.0 that it keeps
define release_3_inputs
SYNTH_INPUTS_$(1) := flow/settings/$(2)_2/synth.tcl flow/settings/$(2)/synth.tcl
STAGE_INPUTS_$(1)_floorplan := flow/settings/$(2)_2/floorplan.tcl flow/settings/$(2)/floorplan.tcl
STAGE_INPUTS_$(1)_pdn := flow/settings/$(2)_2/pdn.tcl flow/settings/$(2)/pdn.tcl
STAGE_INPUTS_$(1)_place := flow/settings/$(2)_2/place.tcl flow/settings/$(2)/place.tcl flow/spares.tcl \
	flow/reset_tree.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_scan := flow/settings/$(2)_2/scan.tcl flow/settings/$(2)/scan.tcl
STAGE_INPUTS_$(1)_cts := flow/settings/$(2)_2/cts.tcl flow/settings/$(2)/cts.tcl flow/port_clock.tcl flow/clock_late.tcl \
	flow/clock_gates.tcl flow/clock_balance.tcl flow/spare_clock.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_route := flow/settings/$(2)_2/route.tcl flow/settings/$(2)/route.tcl flow/settings/$(1)/cts.tcl \
	flow/settings/$(2)_2/cts.tcl flow/settings/$(2)/cts.tcl flow/diodes.tcl flow/port_clock.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_droute := flow/settings/$(2)_2/route.tcl flow/settings/$(2)/route.tcl
STAGE_INPUTS_$(1)_eco := flow/settings/$(2)_2/eco.tcl flow/settings/$(2)_2/route.tcl flow/settings/$(2)/route.tcl \
	flow/reset_report.tcl
STAGE_INPUTS_$(1)_abstract := flow/settings/$(1)/synth.tcl flow/settings/$(2)_2/synth.tcl flow/settings/$(2)/synth.tcl
endef
$(foreach level,$(RELEASE_3_LEVELS),$(eval $(call release_3_inputs,$(level),$(call level_kind,$(level)))))

# The top places release 3.0's slice from its abstract and merges its GDS
BLOCK_VIEWS_hemera_3 := build/hemera_slice_3/abstract/hemera_slice.lef
BLOCK_STAMPS_hemera_3 := build/hemera_slice_3/abstract/abstract.stamp
BLOCK_GDS_hemera_3 := build/hemera_slice_3/final/final.gds
BLOCK_GDS_STAMPS_hemera_3 := build/hemera_slice_3/final/gds.stamp
ABSTRACT_hemera_slice_3 := $(BLOCK_VIEWS_hemera_3)
ABSTRACT_hemera_3 := $(BLOCK_VIEWS_hemera_3)
SLICE_3_NETLIST ?= build/hemera_slice_3/final/final.v
BLOCK_NETLISTS_hemera_3 = $(SLICE_3_NETLIST)

# Keep every stage's database, whichever level's run built it
RELEASE_3_STAGES := floorplan pdn place scan cts route droute eco final
.SECONDARY: $(foreach level,$(RELEASE_3_LEVELS),$(foreach stage,$(RELEASE_3_STAGES),\
	build/$(level)/$(stage)/$(stage).odb))

# Synthesis of the patched sources
$(RELEASE_3_LEVELS:%=build/%/synth/netlist.v): build/%/synth/netlist.v: $(RELEASE_3_DIR)/src/patched.txt FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/$*.json $(call rtl_files,$*) $(call synth_files,$*) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,$*)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Outline of both levels by release 1.0's rule, from release 3.0's syntheses
build/outline_3/outline.tcl: build/hemera_slice_3/synth/netlist.v build/hemera_3/synth/netlist.v FORCE
	@flow/stage.sh $(@D)/outline.stamp $@ $(@D)/outline.log \
		build/hemera_slice_3/synth/synth.stamp build/hemera_3/synth/synth.stamp \
		flow/outline.tcl flow/kit.tcl flow/settings/hemera/outline.tcl $(TOOLS) -- \
		env OUTLINE_SLICE_AREA=build/hemera_slice_3/synth/area.tcl OUTLINE_TOP_AREA=build/hemera_3/synth/area.tcl \
		STAGE_DIR=$(@D) $(OPENROAD) flow/outline.tcl

# Floorplan in release 3.0's outline
$(RELEASE_3_LEVELS:%=build/%/floorplan/floorplan.odb): build/%/floorplan/floorplan.odb: build/%/synth/netlist.v \
		build/outline_3/outline.tcl $$(BLOCK_VIEWS_$$*) FORCE
	@flow/stage.sh $(@D)/floorplan.stamp $@ $(@D)/floorplan.log \
		build/$*/synth/synth.stamp build/outline_3/outline.tcl build/outline_3/outline.stamp $(BLOCK_STAMPS_$*) \
		flow/arrange_$(call level_kind,$*).tcl $(call stage_files,$*,floorplan) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl

# Abstract and timing views of release 3.0's slice, one session for each corner
build/hemera_slice_3/abstract/hemera_slice.lef: build/hemera_slice_3/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).odb FORCE
	@flow/stage.sh $(@D)/abstract.stamp $@ $(@D)/abstract.log \
		build/hemera_slice_3/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).stamp flow/abstract.tcl flow/kit.tcl \
		flow/common.tcl $(STAGE_INPUTS_hemera_slice_3_abstract) $(KIT_VIEWS) $(call sdc_files,hemera_slice_3) $(TOOLS) -- \
		bash -c 'for corner in fast slow typ; do \
			LEVEL=hemera_slice_3 CORNER=$$corner SOURCE_STAGE=$(ABSTRACT_SOURCE) STAGE_DIR=$(@D) \
			$(OPENROAD) flow/abstract.tcl || exit 1; done'

# Area breakdown by unit and cell class, in the outline's terms, of the sources that BREAKDOWN_SOURCES names
# Each level is synthesized twice beside the other: once with one module a unit, and once with each unit's logic
# split further into adders, partial products and other logic (see scripts/area_breakdown.py).
BREAKDOWN_SOURCES ?= $(RELEASE_2_1_DIR)/src
BREAKDOWN_RELEASE ?= 2_1
BREAKDOWN_DIR ?= build/breakdown/$(BREAKDOWN_RELEASE)
BREAKDOWN_FLAT_hemera_slice ?= build/hemera_slice_2_1/synth/area.tcl
BREAKDOWN_FLAT_hemera ?= build/hemera_2_1/synth/area.tcl
BREAKDOWN_LEVEL_hemera_slice ?= hemera_slice_2
BREAKDOWN_LEVEL_hemera ?= hemera_2
build/hemera_slice_2_1/synth/area.tcl: build/hemera_slice_2_1/synth/netlist.v
build/hemera_2_1/synth/area.tcl: build/hemera_2_1/synth/netlist.v
BREAKDOWN_UNITS_hemera_slice := hemera_slice_accumulator.sv accumulator hemera_slice_read_add.sv accumulator \
	hemera_slice_bank_control.sv banks hemera_sram_2p_256x32.sv banks hemera_sram_1p_64x64.sv taps \
	hemera_slice_convolver.sv convolver hemera_slice_booth_digits.sv convolver hemera_slice_mac_lane.sv lane \
	hemera_slice_product_sum.sv lane hemera_slice_stream.sv stream hemera_slice_registers.sv registers \
	hemera_set_transfer.sv registers hemera_sync.sv registers hemera_ring_node.sv ring \
	hemera_reset_sync.sv glue hemera_slice.sv glue
BREAKDOWN_PP_hemera_slice := hemera_slice_product_sum.sv hemera_slice_booth_digits.sv
BREAKDOWN_KEEP_hemera_slice := hemera_slice_mac_lane
BREAKDOWN_UNITS_hemera := hemera_load_intake.sv load hemera_skid_buffer.sv load hemera_pulse_control.sv pulse \
	hemera_scatter_pipeline.sv pipeline hemera_echo_collect.sv echo hemera_top_registers.sv registers \
	hemera_set_transfer.sv registers hemera_sync.sv registers hemera_tie.sv registers hemera_ring_node.sv ring \
	hemera_sram_1p_1024x64.sv banks hemera_sram_1p_256x32.sv table hemera_reset_sync.sv glue hemera.sv glue
BREAKDOWN_BLACKBOXES_hemera := hemera_slice
breakdown_files = $(subst $(RELEASE_2_1_DIR)/src,$(BREAKDOWN_SOURCES),$(call rtl_files,$(1)_2_1))

.PHONY: area-breakdown
area-breakdown: $(foreach kind,hemera_slice hemera,$(foreach split,0 1,$(BREAKDOWN_DIR)/$(kind)_$(split)/stat.json)) \
		$(BREAKDOWN_FLAT_hemera_slice) $(BREAKDOWN_FLAT_hemera)
	python3 scripts/area_breakdown.py hemera_slice $(BREAKDOWN_DIR)/hemera_slice_0 $(BREAKDOWN_DIR)/hemera_slice_1 \
		$(BREAKDOWN_FLAT_hemera_slice) $(BREAKDOWN_DIR)/hemera_slice.json $(BREAKDOWN_DIR)/hemera_slice.txt
	python3 scripts/area_breakdown.py hemera $(BREAKDOWN_DIR)/hemera_0 $(BREAKDOWN_DIR)/hemera_1 \
		$(BREAKDOWN_FLAT_hemera) $(BREAKDOWN_DIR)/hemera.json $(BREAKDOWN_DIR)/hemera.txt

define breakdown_run
$(BREAKDOWN_DIR)/$(1)_$(2)/stat.json: FORCE
	@flow/stage.sh $$(@D)/breakdown.stamp $$@ $$(@D)/breakdown.log \
		$$(call breakdown_files,$(1)) scripts/area_breakdown.tcl flow/settings/$$(BREAKDOWN_LEVEL_$(1))/synth.tcl flow/map_cells.tcl flow/abc.script flow/kit.tcl $$(KIT_VIEWS) \
		$$(TOOLS) -- \
		env LEVEL=$$(BREAKDOWN_LEVEL_$(1)) LEVEL_TOP=$(1) OUT=$$(@D) SPLIT_CLASSES=$(2) CLOCK_PERIOD=10 \
		UNITS="$$(BREAKDOWN_UNITS_$(1))" PP_FILES="$$(BREAKDOWN_PP_$(1))" KEEP_MODULES="$$(BREAKDOWN_KEEP_$(1))" \
		BLACKBOXES="$$(BREAKDOWN_BLACKBOXES_$(1))" RTL_FILES="$$(call breakdown_files,$(1))" \
		yosys -q -l $$(@D)/yosys.log -c scripts/area_breakdown.tcl
endef
$(foreach kind,hemera_slice hemera,$(foreach split,0 1,$(eval $(call breakdown_run,$(kind),$(split)))))

# The same breakdown of release 3.0's sources with its own settings, against its own syntheses
.PHONY: area-breakdown-3
area-breakdown-3: $(RELEASE_3_DIR)/src/patched.txt build/hemera_slice_3/synth/netlist.v build/hemera_3/synth/netlist.v
	$(MAKE) area-breakdown BREAKDOWN_SOURCES=$(RELEASE_3_DIR)/src BREAKDOWN_RELEASE=3_0 \
		BREAKDOWN_FLAT_hemera_slice=build/hemera_slice_3/synth/area.tcl BREAKDOWN_FLAT_hemera=build/hemera_3/synth/area.tcl \
		BREAKDOWN_LEVEL_hemera_slice=hemera_slice_3 BREAKDOWN_LEVEL_hemera=hemera_3

# Show that the breakdown fails on statistics that are not of its level: the top's runs read as the slice's
.PHONY: area-breakdown-fails
area-breakdown-fails: $(BREAKDOWN_DIR)/hemera_0/stat.json $(BREAKDOWN_DIR)/hemera_1/stat.json
	if python3 scripts/area_breakdown.py hemera_slice $(BREAKDOWN_DIR)/hemera_0 $(BREAKDOWN_DIR)/hemera_1 \
		$(BREAKDOWN_FLAT_hemera_slice) $(BREAKDOWN_DIR)/fails.json >$(BREAKDOWN_DIR)/fails.log 2>&1; then \
		echo "area-breakdown-fails: the top's statistics passed as the slice's"; exit 1; fi
	grep -h "^area_breakdown: " $(BREAKDOWN_DIR)/fails.log
	@echo "area-breakdown-fails: the breakdown refused the top's statistics as the slice's"

# Four-state reset simulation of the patched RTL of both levels
.PHONY: four-state-release-3
four-state-release-3: $(RELEASE_3_DIR)/src/patched.txt
	FOUR_STATE_DIR=build/checks_release_3/four_state scripts/four_state.sh hemera_slice \
		$(call rtl_files,hemera_slice_3)
	FOUR_STATE_DIR=build/checks_release_3/four_state scripts/four_state.sh hemera $(call rtl_files,hemera_3)

# Continuous integration: release 3.0's syntheses and outline, and its slice through placement and scan
# The sources are made in a make of their own, since the syntheses' file lists are read from the patched folder.
.PHONY: ci-flow-3
ci-flow-3:
	$(MAKE) release-3-sources
	$(MAKE) -j 2 build/hemera_slice_3/synth/netlist.v build/hemera_3/synth/netlist.v
	$(MAKE) build/outline_3/outline.tcl
	$(MAKE) scan check-floorplan check-floorplan-fails LEVEL=hemera_slice_3 STAGE=scan
