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

# A level's kind is its module, which names its constraints in every release (hemera_slice_2 and hemera_slice_3
# build hemera_slice).
# SYNTH_INPUTS_<level> and STAGE_INPUTS_<level>_<stage> list the files that a stage reads beyond its own settings,
# such as the settings that those source.
level_kind = $(patsubst %_3,%,$(patsubst %_2,%,$(patsubst %_2_1,%,$(patsubst %_2_2,%,$(1)))))
rtl_files = $(shell python3 flow/rtl_files.py $(1))
sdc_files = $(wildcard constraints/common.sdc constraints/$(call level_kind,$(1))/*.sdc)
synth_files = flow/synth.tcl flow/map_cells.tcl flow/abc.script flow/kit.tcl flow/settings/$(1)/synth.tcl $(SYNTH_INPUTS_$(1)) $(KIT_VIEWS)
stage_files = flow/$(2).tcl flow/kit.tcl flow/common.tcl flow/settings/$(1)/$(2).tcl $(STAGE_INPUTS_$(1)_$(2)) $(KIT_VIEWS)

# The top places the slice from its abstract
BLOCK_VIEWS_hemera := build/hemera_slice/abstract/hemera_slice.lef
BLOCK_STAMPS_hemera := build/hemera_slice/abstract/abstract.stamp

.PHONY: synth floorplan pdn place abstract image check-floorplan check-floorplan-fails ci-flow ci FORCE
FORCE:

synth: build/$(LEVEL)/synth/netlist.v
floorplan: build/$(LEVEL)/floorplan/floorplan.odb
pdn: build/$(LEVEL)/pdn/pdn.odb
place: build/$(LEVEL)/place/place.odb
abstract: $$(or $$(ABSTRACT_$$(LEVEL)),build/hemera_slice/abstract/hemera_slice.lef)
image: runs/$(LEVEL)_placed.png
routed-image: runs/$(LEVEL)_routed.png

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

# Scan chains
.PHONY: scan
scan: build/$(LEVEL)/scan/scan.odb
build/%/scan/scan.odb: build/%/place/place.odb FORCE
	@flow/stage.sh $(@D)/scan.stamp $@ $(@D)/scan.log \
		build/$*/place/place.stamp $(call sdc_files,$*) $(call stage_files,$*,scan) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/scan.tcl

# Scan shift simulation of every chain, on the final netlists unless NETLIST (and SLICE_NETLIST at the top) are given
NETLIST ?= build/$(LEVEL)/final/final.v
SLICE_NETLIST ?= build/hemera_slice/final/final.v
SCAN_SHIFT_DIR ?= build/$(LEVEL)/scan_shift
block_netlists = $(if $(filter hemera,$(LEVEL)),$(SLICE_NETLIST))$(BLOCK_NETLISTS_$(LEVEL))

.PHONY: scan-shift scan-shift-fails
scan-shift:
	python3 scripts/scan_shift.py run $(LEVEL) $(SCAN_SHIFT_DIR) $(NETLIST) $(block_netlists)

# Show that the simulation fails on a copy of the netlist with one flop left out of chain 0
scan-shift-fails:
	python3 scripts/scan_shift.py break $(LEVEL) $(NETLIST) $(SCAN_SHIFT_DIR)/broken/netlist.v
	status=0; python3 scripts/scan_shift.py run $(LEVEL) $(SCAN_SHIFT_DIR)/broken $(SCAN_SHIFT_DIR)/broken/netlist.v \
		$(block_netlists) | tee $(SCAN_SHIFT_DIR)/broken/scan_shift.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^scan_shift: FAIL scan_out\[0\]' $(SCAN_SHIFT_DIR)/broken/scan_shift.log; then \
		echo "scan-shift-fails: the broken chain was not reported"; exit 1; fi; \
	echo "scan-shift-fails: the broken chain was reported"

# Abstract and timing views of the slice, one session for each corner
# The views come from the final database, or from the placed one where the top is placed early (CI).
ABSTRACT_SOURCE ?= final
build/hemera_slice/abstract/hemera_slice.lef: build/hemera_slice/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).odb FORCE
	@flow/stage.sh $(@D)/abstract.stamp $@ $(@D)/abstract.log \
		build/hemera_slice/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).stamp flow/abstract.tcl flow/kit.tcl flow/common.tcl $(KIT_VIEWS) \
		$(call sdc_files,hemera_slice) $(TOOLS) -- \
		bash -c 'for corner in fast slow typ; do \
			LEVEL=hemera_slice CORNER=$$corner SOURCE_STAGE=$(ABSTRACT_SOURCE) STAGE_DIR=$(@D) \
			$(OPENROAD) flow/abstract.tcl || exit 1; done'

# Layout pictures, placed and routed
runs/%_placed.png: build/%/place/place.odb FORCE
	@flow/stage.sh build/$*/image/image.stamp $@ build/$*/image/image.log \
		build/$*/place/place.stamp flow/image.tcl $(TOOLS) -- \
		env LEVEL=$* STAGE=place IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@echo "image: $@, $$(stat -c %s $@) bytes"

runs/%_routed.png: build/%/final/final.odb FORCE
	@flow/stage.sh build/$*/image/routed.stamp $@ build/$*/image/routed.log \
		build/$*/final/final.stamp flow/image.tcl $(TOOLS) -- \
		env LEVEL=$* STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
	@echo "image: $@, $$(stat -c %s $@) bytes"

# Floorplan and scan check of the placed level
# The chains are checked too from the scan stage on
STAGE ?= place
check-floorplan: build/$(LEVEL)/$(STAGE)/$(STAGE).odb $(BLOCK_VIEWS_$(LEVEL))
	LEVEL=$(LEVEL) STAGE=$(STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a database with planted faults
check-floorplan-fails: build/$(LEVEL)/$(STAGE)/$(STAGE).odb $(BLOCK_VIEWS_$(LEVEL))
	STAGE=$(STAGE) OPENROAD="$(OPENROAD)" scripts/check_floorplan_fails.sh $(LEVEL)

# Continuous integration: release 2.0's slice through placement and scan, with the syntheses side by side
# Release 1.0's two syntheses give the outline that release 2.0 keeps.
ci-flow:
	$(MAKE) release-2-sources
	$(MAKE) -j 4 build/hemera_slice/synth/netlist.v build/hemera/synth/netlist.v \
		build/hemera_slice_2/synth/netlist.v build/hemera_2/synth/netlist.v
	$(MAKE) build/outline/outline.tcl
	$(MAKE) scan check-floorplan check-floorplan-fails LEVEL=hemera_slice_2 STAGE=scan

# Continuous integration: function and mutants of both levels, the flow through placement, and early sign-off
ci:
	scripts/ci.sh

.PHONY: cts groute
cts: build/$(LEVEL)/cts/cts.odb
groute: build/$(LEVEL)/route/route.odb

# Clock trees, SRAM clock lead and timing repair
build/%/cts/cts.odb: build/%/scan/scan.odb FORCE
	@flow/stage.sh $(@D)/cts.stamp $@ $(@D)/cts.log \
		build/$*/scan/scan.stamp $(call sdc_files,$*) $(call stage_files,$*,cts) $(TOOLS) -- \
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
		build/$*/route/route.stamp build/$*/route/timing.rpt flow/droute.tcl flow/antenna_margin.tcl flow/kit.tcl \
		flow/common.tcl \
		flow/settings/$*/route.tcl $(STAGE_INPUTS_$*_droute) $(KIT_VIEWS) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/droute.tcl

# Timing and antenna repair on the routed database
.PHONY: eco final gds
eco: build/$(LEVEL)/eco/eco.odb
build/%/eco/eco.odb: build/%/droute/droute.odb FORCE
	@flow/stage.sh $(@D)/eco.stamp $@ $(@D)/eco.log \
		build/$*/droute/droute.stamp $(call sdc_files,$*) flow/eco.tcl flow/antenna_margin.tcl flow/clock_leaves.tcl \
		flow/extract.tcl \
		flow/scale_spef.py flow/kit.tcl flow/common.tcl \
		flow/settings/$*/route.tcl $(wildcard flow/settings/$*/eco.tcl) $(STAGE_INPUTS_$*_eco) $(KIT_VIEWS) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/eco.tcl

# Fill, final database, netlist and DEF
final: build/$(LEVEL)/final/final.odb
build/%/final/final.odb: build/%/eco/eco.odb FORCE
	@flow/stage.sh $(@D)/final.stamp $@ $(@D)/final.log \
		build/$*/eco/eco.stamp flow/final.tcl flow/kit.tcl flow/common.tcl $(STAGE_INPUTS_$*_final) $(KIT_VIEWS) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) SOURCE_STAGE=eco $(OPENROAD) flow/final.tcl

# GDS, streamed with every LEF named in full and each macro's layout merged
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
BLOCK_GDS_hemera := build/hemera_slice/final/final.gds
BLOCK_GDS_STAMPS_hemera := build/hemera_slice/final/gds.stamp
gds: build/$(LEVEL)/final/final.gds
build/%/final/final.gds: build/%/final/final.odb $$(BLOCK_GDS_$$*) FORCE
	@flow/stage.sh $(@D)/gds.stamp $@ $(@D)/gds.log \
		build/$*/final/final.stamp $(BLOCK_GDS_STAMPS_$*) flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(BLOCK_VIEWS_$*) \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(TOOLS) -- \
		env GDS_LEFS="$(KIT_LEFS) $(BLOCK_VIEWS_$*)" GDS_FILES="$(KIT_GDS) $(BLOCK_GDS_$*)" \
		GDS_LAYER_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		$(PYTHON_EXE) flow/gds.py build/$*/final/final.def $@ $(call level_kind,$*)

# Own checks: hold cells, flat utilization, TopMetal2 spacing and four-state reset simulation
CHECK_SLICE_DB ?= build/hemera_slice/final/final.odb
CHECK_TOP_DB ?= build/hemera/final/final.odb
CHECK_SLICE_GDS ?= build/hemera_slice/final/final.gds
CHECK_TOP_GDS ?= build/hemera/final/final.gds
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_DIR ?= build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HOLD_LIMIT_PCT ?= 10
HOLD_NAMES ?= hold*
UTIL_MIN_PCT ?=
UTIL_MAX_PCT ?=

.PHONY: hold-buffers flat-utilization tm2-spacing four-state checks-fail

hold-buffers:
	@mkdir -p $(CHECK_DIR)
	SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) HOLD_NAMES='$(HOLD_NAMES)' \
		$(CHECK_OPENROAD) scripts/hold_buffers.tcl | tee $(CHECK_DIR)/hold_buffers.log

flat-utilization:
	@mkdir -p $(CHECK_DIR)
	SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) UTIL_MIN_PCT=$(UTIL_MIN_PCT) UTIL_MAX_PCT=$(UTIL_MAX_PCT) \
		$(CHECK_OPENROAD) scripts/flat_utilization.tcl | tee $(CHECK_DIR)/flat_utilization.log

tm2-spacing:
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(CHECK_TOP_GDS) --bare $(CHECK_SLICE_GDS) \
		--report $(CHECK_DIR)/tm2_spacing.rpt

# Netlists of the top and the slice, when given, are simulated at gate level as well
FOUR_STATE_NETLISTS ?=
four-state:
	FOUR_STATE_DIR=$(CHECK_DIR)/four_state scripts/four_state.sh hemera
	FOUR_STATE_DIR=$(CHECK_DIR)/four_state scripts/four_state.sh hemera_slice
	$(if $(FOUR_STATE_NETLISTS),FOUR_STATE_DIR=$(CHECK_DIR)/four_state_netlist \
		scripts/four_state.sh hemera $(FOUR_STATE_NETLISTS))

checks-fail:
	CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_TOP_GDS=$(CHECK_TOP_GDS) \
		CHECK_PYTHON=$(CHECK_PYTHON) CHECK_OPENROAD="$(CHECK_OPENROAD)" CHECK_DIR=$(CHECK_DIR) scripts/checks_fail.sh

# Full rebuild and sign-off of release 1.0 at both levels, of release 1.1's functional ECO and of release 1.2's metal
# ECO, hours long and outside CI
# The slice is built first, because the top takes its views and its GDS. The slice's sign-off runs beside the top's
# flow, on SIGNOFF_JOBS cores, and ends before the top's sign-off, which reads its verdict. Both ECOs are built one
# after the other beside the top's sign-off, and their sign-offs run side by side beside the own checks of release 1.0.
# Each recorded run writes its figures to runs/signoff.csv. Every step after the builds runs even when one before it
# fails, and the target fails at the end if any did. With RELEASE_RUNS=1 (make release), the release bars of the two
# levels that release 1.2 hands off, hemera_slice and hemera_metal, run as soon as each level's recorded run has
# ended, into build/release/; the target then waits for them too. Release 1.0's and 1.1's release runs stand as
# recorded in their run records.
SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 8
RELEASE_RUNS ?=
.PHONY: signoff signoff-1 signoff-2 release own-checks

# Both release lines side by side, each line's output marked with its name
# Release 1.0's outline, which release 2.0 keeps, is built first, so that the lines never build a stage together.
signoff:
	mkdir -p build/signoff build/release
	$(MAKE) build/outline/outline.tcl
	status=0; \
	$(MAKE) signoff-1 2>&1 | sed -u 's/^/[1.x] /' & \
	line_1=$$!; \
	$(MAKE) signoff-2 2>&1 | sed -u 's/^/[2.0] /' || status=1; \
	wait $$line_1 || status=1; \
	exit $$status

signoff-1:
	status=0; \
	$(MAKE) gds routed-image LEVEL=hemera_slice || exit 1; \
	mkdir -p build/signoff build/release; \
	signoff run signoff/hemera_slice.toml -j $(SIGNOFF_JOBS) --record >build/signoff/hemera_slice.log 2>&1 & \
	slice=$$!; \
	$(MAKE) abstract gds routed-image LEVEL=hemera || built=1; \
	wait $$slice || status=1; \
	tail -n 3 build/signoff/hemera_slice.log; \
	[ -z "$$built" ] || exit 1; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		signoff run signoff/hemera_slice.toml -j $(SIGNOFF_JOBS) --release --out build/release/hemera_slice \
			>build/release/hemera_slice.log 2>&1 & \
		slice_release=$$!; \
	fi; \
	$(MAKE) revision-gds revision-image metal-gds metal-image metal-masks >build/signoff/eco_build.log 2>&1 & \
	ecos=$$!; \
	signoff run signoff/hemera.toml -j $(TOP_SIGNOFF_JOBS) --record || status=1; \
	if ! wait $$ecos; then tail -n 20 build/signoff/eco_build.log; exit 1; fi; \
	signoff run signoff/hemera_revision.toml -j $(SIGNOFF_JOBS) --record >build/signoff/hemera_revision.log 2>&1 & \
	revision=$$!; \
	signoff run signoff/hemera_metal.toml -j $(SIGNOFF_JOBS) --record >build/signoff/hemera_metal.log 2>&1 & \
	metal=$$!; \
	$(MAKE) own-checks || status=1; \
	wait $$metal || status=1; \
	tail -n 3 build/signoff/hemera_metal.log; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		signoff run signoff/hemera_metal.toml -j $(SIGNOFF_JOBS) --release --out build/release/hemera_metal \
			>build/release/hemera_metal.log 2>&1 & \
		metal_release=$$!; \
	fi; \
	wait $$revision || status=1; \
	tail -n 3 build/signoff/hemera_revision.log; \
	$(MAKE) own-checks-revision || status=1; \
	$(MAKE) own-checks-metal || status=1; \
	$(MAKE) handoff HANDOFF_TOP=hemera_metal HANDOFF_DIR=build/handoff_1_2 || status=1; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		wait $$slice_release || status=1; \
		tail -n 3 build/release/hemera_slice.log; \
		wait $$metal_release || status=1; \
		tail -n 3 build/release/hemera_metal.log; \
	fi; \
	exit $$status

# Release runs: make signoff with the release bars of hemera_slice and hemera_metal
# A release run compares its figures with runs/signoff.csv and may not write them, so each follows its level's
# recorded run. Its reports go to build/release/, and the recorded runs' folders, which the top's runs and the
# hand-off read, stay.
release:
	$(MAKE) signoff RELEASE_RUNS=1

# Each line's release run alone, for a machine or a session that cannot hold both lines side by side
# Release 1.x's line alone took 3 h 39 min at 8 threads (release 1.2's release run), and release 2.0's line is as
# large, so both lines together use the machine's cores twice over. Each part builds release 1.0's outline first.
.PHONY: release-1 release-2
release-1 release-2:
	mkdir -p build/signoff build/release
	$(MAKE) build/outline/outline.tcl
	$(MAKE) signoff-$(subst release-,,$@) RELEASE_RUNS=1

# Release 2.0's line with release 2.1's ECOs on it: release 2.1's patched sources and their syntheses (the references
# of its sign-off's rtl and equiv checks), release 2.0's slice, release 2.1's slice ECO on it, release 2.0's top on the
# first and release 2.1's top ECO on the second, then the sign-off of all four levels, the strict antenna deck on
# every GDS file, the own checks, the hand-offs of both releases and the masks that release 2.1 changes
# The sources are made in a make of their own, since the syntheses' file lists are read from the patched folder.
# The slices' recorded runs follow one another beside the top's build, the tops' recorded runs go side by side once
# both have ended (a top's run reads its slice's report, which a slice's run empties while it runs), and the release
# bars of both 2.1 levels run together at the end.
# With RELEASE_RUNS=1 the release bars of release 2.1's levels run after their recorded runs; those of release 2.0,
# which its release run passed on databases of the fingerprints that the ECOs check, run as well with
# RELEASE_2_0_BARS=1.
RELEASE_2_0_BARS ?=
signoff-2:
	status=0; \
	$(MAKE) release-2-1-sources || exit 1; \
	$(MAKE) -j 2 build/hemera_slice_2_1/synth/netlist.v build/hemera_2_1/synth/netlist.v || exit 1; \
	$(MAKE) gds routed-image LEVEL=hemera_slice_2 || exit 1; \
	$(MAKE) build/hemera_slice_2_1/eco/eco.gds build/hemera_slice_2_1/abstract/hemera_slice.lef || exit 1; \
	mkdir -p build/signoff build/release; \
	( \
		result=0; \
		signoff run signoff/hemera_slice_2.toml -j $(SIGNOFF_JOBS) --record >build/signoff/hemera_slice_2.log 2>&1 \
			|| result=1; \
		signoff run signoff/hemera_slice_2_1.toml -j $(SIGNOFF_JOBS) --record \
			>build/signoff/hemera_slice_2_1.log 2>&1 || result=1; \
		exit $$result \
	) & \
	slices=$$!; \
	$(MAKE) abstract gds routed-image LEVEL=hemera_2 || built=1; \
	[ -n "$$built" ] || $(MAKE) build/hemera_2_1/eco/eco.gds routed-image-release-2-1 || built=1; \
	if [ -n "$$built" ]; then wait $$slices; exit 1; fi; \
	$(MAKE) strict-antenna-release-2 strict-antenna-release-2-1 >build/signoff/strict_antenna_release_2.log 2>&1 & \
	strict=$$!; \
	wait $$slices || status=1; \
	tail -n 3 build/signoff/hemera_slice_2.log build/signoff/hemera_slice_2_1.log; \
	signoff run signoff/hemera_2.toml -j $(TOP_SIGNOFF_JOBS) --record >build/signoff/hemera_2.log 2>&1 & \
	top=$$!; \
	signoff run signoff/hemera_2_1.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		signoff run signoff/hemera_slice_2_1.toml -j $(SIGNOFF_JOBS) --release \
			--out build/release/hemera_slice_2_1 >build/release/hemera_slice_2_1.log 2>&1 & \
		slice_release=$$!; \
		signoff run signoff/hemera_2_1.toml -j $(SIGNOFF_JOBS) --release --out build/release/hemera_2_1 \
			>build/release/hemera_2_1.log 2>&1 & \
		top_release=$$!; \
	fi; \
	wait $$top || status=1; \
	tail -n 3 build/signoff/hemera_2.log; \
	if [ -n "$(RELEASE_2_0_BARS)" ]; then \
		signoff run signoff/hemera_slice_2.toml -j $(SIGNOFF_JOBS) --release --out build/release/hemera_slice_2 \
			>build/release/hemera_slice_2.log 2>&1 || status=1; \
		tail -n 3 build/release/hemera_slice_2.log; \
		signoff run signoff/hemera_2.toml -j $(SIGNOFF_JOBS) --release --out build/release/hemera_2 \
			>build/release/hemera_2.log 2>&1 || status=1; \
		tail -n 3 build/release/hemera_2.log; \
	fi; \
	$(MAKE) own-checks-release-2 || status=1; \
	$(MAKE) own-checks-release-2-1 || status=1; \
	$(MAKE) handoff HANDOFF_TOP=hemera_2_1 HANDOFF_DIR=build/handoff_2_1 || status=1; \
	$(MAKE) handoff HANDOFF_TOP=hemera_2 HANDOFF_DIR=build/handoff_2_0 || status=1; \
	$(MAKE) release-2-1-masks || status=1; \
	wait $$strict || status=1; \
	tail -n 8 build/signoff/strict_antenna_release_2.log; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		wait $$slice_release || status=1; \
		tail -n 3 build/release/hemera_slice_2_1.log; \
		wait $$top_release || status=1; \
		tail -n 3 build/release/hemera_2_1.log; \
	fi; \
	exit $$status

# Own checks on the final databases and on sign-off's extracted views
own-checks:
	status=0; \
	for level in hemera_slice hemera; do $(MAKE) scan-shift LEVEL=$$level || status=1; done; \
	for check in flat-timing flat-clock hold-buffers flat-utilization tm2-spacing four-state; do \
		$(MAKE) $$check || status=1; done; \
	exit $$status

# Flat timing and clock report across both levels, from the sign-off runs' netlists and parasitics
FLAT_TOP_NETLIST ?= build/signoff/hemera/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/hemera_slice/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/hemera/parasitics
FLAT_TOP_TIMING ?= build/signoff/hemera/timing
FLAT_SLICE_PARASITICS ?= build/signoff/hemera_slice/parasitics
FLAT_DIR ?= build/flat
FLAT_MIN_SLACK ?= 0.0
# The specification's clock targets, and the plan's insertion to the top's port registers
FLAT_INSERTION_LIMIT ?= 5.1
FLAT_SKEW_LIMIT ?= 0.8
FLAT_PORT_LIMIT ?= 2.0
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_SLICE_PARASITICS=$(FLAT_SLICE_PARASITICS) \
	FLAT_TOP_TIMING=$(FLAT_TOP_TIMING) \
	FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_PORT_LIMIT=$(FLAT_PORT_LIMIT)

.PHONY: flat-timing flat-clock flat-fails

# Setup and hold of the flat design in both modes at both corners, four sta runs side by side
flat-timing:
	env $(FLAT_ENV) FLAT_JOBS=4 tclsh scripts/flat_runs.tcl scripts/flat_timing.tcl $(FLAT_DIR)/timing \
		func:slow func:fast shift:slow shift:fast

# Clock insertion and skew by instance and SRAM in both modes at both corners
flat-clock:
	env $(FLAT_ENV) FLAT_JOBS=4 tclsh scripts/flat_runs.tcl scripts/flat_clock.tcl $(FLAT_DIR)/clock \
		func:slow func:fast shift:slow shift:fast

# Show each script failing once: flat timing without the slice's parasitics, and the clock report on a tightened skew
flat-fails:
	@rm -rf $(FLAT_DIR)/fails
	@mkdir -p $(FLAT_DIR)/fails/no_parasitics
	@echo "flat-fails: flat timing with an empty slice parasitics folder, log in $(FLAT_DIR)/fails/timing.log"
	@if env $(FLAT_ENV) FLAT_SLICE_PARASITICS=$(FLAT_DIR)/fails/no_parasitics tclsh scripts/flat_runs.tcl \
		scripts/flat_timing.tcl $(FLAT_DIR)/fails/timing func:slow >$(FLAT_DIR)/fails/timing.log; then \
		echo "flat-fails: flat timing passed without the slice's parasitics"; exit 1; fi
	@grep -h "^ERROR: missing file $(FLAT_DIR)/fails/no_parasitics/" $(FLAT_DIR)/fails/timing/func_slow/run.log
	@echo "flat-fails: flat clock report with a skew limit of 0.001 ns, log in $(FLAT_DIR)/fails/clock.log"
	@if env $(FLAT_ENV) FLAT_SKEW_LIMIT=0.001 tclsh scripts/flat_runs.tcl \
		scripts/flat_clock.tcl $(FLAT_DIR)/fails/clock func:slow >$(FLAT_DIR)/fails/clock.log; then \
		echo "flat-fails: flat clock report passed a skew limit of 0.001 ns"; exit 1; fi
	@grep -o -w "clk skew in u_slice0 [0-9.]* ns over 0.001 ns" $(FLAT_DIR)/fails/clock/func_slow/run.log
	@echo "flat-fails: both scripts failed as expected"

include flow/handoff.mk
include flow/revision.mk
include flow/metal.mk
include flow/release_2.mk
include flow/power.mk
include flow/formal.mk
include flow/release_2_checks.mk
include flow/release_2_1.mk
include flow/release_2_2.mk
include flow/release_3.mk
include flow/convolver_compare.mk
