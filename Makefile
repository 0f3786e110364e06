# HEMERA-RTS implementation flow

LEVEL ?= hemera_slice
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SECONDEXPANSION:

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TOOLS := yosys="$(shell yosys -V)" openroad="$(shell openroad -version)"

# Kit views that the stages read
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

rtl_files = $(shell python3 flow/rtl_files.py $(1))
sdc_files = $(wildcard constraints/common.sdc constraints/$(1)/*.sdc)
synth_files = flow/synth.tcl flow/abc.script flow/kit.tcl flow/settings/$(1)/synth.tcl $(KIT_VIEWS)
stage_files = flow/$(2).tcl flow/kit.tcl flow/common.tcl flow/settings/$(1)/$(2).tcl $(KIT_VIEWS)

# The top places the slice from its abstract
BLOCK_VIEWS_hemera := build/hemera_slice/abstract/hemera_slice.lef
BLOCK_STAMPS_hemera := build/hemera_slice/abstract/abstract.stamp

.PHONY: synth floorplan pdn place abstract image check-floorplan check-floorplan-fails ci-flow ci FORCE
FORCE:

synth: build/$(LEVEL)/synth/netlist.v
floorplan: build/$(LEVEL)/floorplan/floorplan.odb
pdn: build/$(LEVEL)/pdn/pdn.odb
place: build/$(LEVEL)/place/place.odb
abstract: build/hemera_slice/abstract/hemera_slice.lef
image: runs/$(LEVEL)_placed.png

# Each stage runs through flow/stage.sh, which compares the content of the stage's inputs, the stamps of the stages
# before it included, with the last successful run. Make itself only orders the stages.

# Synthesis
build/%/synth/netlist.v: FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/$*.json $(call rtl_files,$*) $(call synth_files,$*) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,$*)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Outline of both levels
build/outline/outline.tcl: build/hemera_slice/synth/netlist.v build/hemera/synth/netlist.v FORCE
	@flow/stage.sh $(@D)/outline.stamp $@ $(@D)/outline.log \
		build/hemera_slice/synth/synth.stamp build/hemera/synth/synth.stamp \
		flow/outline.tcl flow/kit.tcl flow/settings/hemera/outline.tcl $(TOOLS) -- \
		env STAGE_DIR=$(@D) $(OPENROAD) flow/outline.tcl

# Floorplan, scan flops, macros and pins
build/%/floorplan/floorplan.odb: build/%/synth/netlist.v build/outline/outline.tcl $$(BLOCK_VIEWS_$$*) FORCE
	@flow/stage.sh $(@D)/floorplan.stamp $@ $(@D)/floorplan.log \
		build/$*/synth/synth.stamp build/outline/outline.stamp $(BLOCK_STAMPS_$*) \
		flow/arrange_$*.tcl $(call stage_files,$*,floorplan) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl

# Power grid
build/%/pdn/pdn.odb: build/%/floorplan/floorplan.odb FORCE
	@flow/stage.sh $(@D)/pdn.stamp $@ $(@D)/pdn.log \
		build/$*/floorplan/floorplan.stamp $(call stage_files,$*,pdn) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/pdn.tcl

# Placement
build/%/place/place.odb: build/%/pdn/pdn.odb FORCE
	@flow/stage.sh $(@D)/place.stamp $@ $(@D)/place.log \
		build/$*/pdn/pdn.stamp $(call sdc_files,$*) $(call stage_files,$*,place) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/place.tcl

# Abstract and timing views of the slice, one session for each corner
build/hemera_slice/abstract/hemera_slice.lef: build/hemera_slice/place/place.odb FORCE
	@flow/stage.sh $(@D)/abstract.stamp $@ $(@D)/abstract.log \
		build/hemera_slice/place/place.stamp flow/abstract.tcl flow/kit.tcl flow/common.tcl $(KIT_VIEWS) \
		$(call sdc_files,hemera_slice) $(TOOLS) -- \
		bash -c 'for corner in fast slow typ; do \
			LEVEL=hemera_slice CORNER=$$corner STAGE_DIR=$(@D) $(OPENROAD) flow/abstract.tcl || exit 1; done'

# Layout picture
runs/%_placed.png: build/%/place/place.odb FORCE
	@flow/stage.sh build/$*/image/image.stamp $@ build/$*/image/image.log \
		build/$*/place/place.stamp flow/image.tcl $(TOOLS) -- \
		env LEVEL=$* IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@echo "image: $@, $$(stat -c %s $@) bytes"

# Floorplan and scan check of the placed level
check-floorplan: build/$(LEVEL)/place/place.odb $(BLOCK_VIEWS_$(LEVEL))
	LEVEL=$(LEVEL) $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a database with planted faults
check-floorplan-fails: build/$(LEVEL)/place/place.odb $(BLOCK_VIEWS_$(LEVEL))
	OPENROAD="$(OPENROAD)" scripts/check_floorplan_fails.sh $(LEVEL)

# Continuous integration: the slice through placement, with both syntheses side by side
ci-flow:
	$(MAKE) -j 2 build/hemera_slice/synth/netlist.v build/hemera/synth/netlist.v
	$(MAKE) place check-floorplan check-floorplan-fails LEVEL=hemera_slice

# Continuous integration: function and mutants of both levels, the flow through placement, and early sign-off
ci:
	scripts/ci.sh

.PHONY: cts groute
cts: build/$(LEVEL)/cts/cts.odb
groute: build/$(LEVEL)/route/route.odb

# Clock trees, SRAM clock lead and timing repair
build/%/cts/cts.odb: build/%/place/place.odb FORCE
	@flow/stage.sh $(@D)/cts.stamp $@ $(@D)/cts.log \
		build/$*/place/place.stamp $(call sdc_files,$*) $(call stage_files,$*,cts) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/cts.tcl

# Global routing
build/%/route/route.odb: build/%/cts/cts.odb FORCE
	@flow/stage.sh $(@D)/route.stamp $@ $(@D)/route.log \
		build/$*/cts/cts.stamp $(call sdc_files,$*) $(call stage_files,$*,route) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/route.tcl

# Detailed routing, from global routes without overflow that time within the limit
.PHONY: droute
droute: build/$(LEVEL)/droute/droute.odb
build/%/droute/droute.odb: build/%/route/route.odb FORCE
	@flow/stage.sh $(@D)/droute.stamp $@ $(@D)/droute.log \
		build/$*/route/route.stamp build/$*/route/timing.rpt flow/droute.tcl flow/kit.tcl flow/common.tcl \
		flow/settings/$*/route.tcl $(KIT_VIEWS) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/droute.tcl
