# Release 2.2: motion acceptance bounded by the lines still to leave, and the settings transfers' core side reset from
# the sampled reset, laid out anew at both levels with release 2.0's flow on release 1.0's outline

RELEASE_2_2_DIR := build/release_2_2
RELEASE_2_2_PATCHES := $(RELEASE_2_1_PATCHES) $(sort $(wildcard eco/release_2_2/*.patch))
RELEASE_2_2_LEVELS := hemera_slice_2_2 hemera_2_2

.PHONY: release-2-2-sources
release-2-2-sources: $(RELEASE_2_2_DIR)/src/patched.txt

# Copy of the released RTL and bench with the patches of releases 1.1 to 2.1, then release 2.2's
$(RELEASE_2_2_DIR)/src/patched.txt: FORCE
	@flow/stage.sh $(RELEASE_2_2_DIR)/src.stamp $@ $(RELEASE_2_2_DIR)/src.log \
		$(REVISION_RELEASED) $(RELEASE_2_2_PATCHES) flow/apply_patches.sh -- \
		flow/apply_patches.sh $(RELEASE_2_2_DIR)/src $(RELEASE_2_2_PATCHES)

# Settings of releases 1.0 and 2.0 that release 2.2's settings source, and release 2.0's own steps, by stage
define release_2_2_inputs
SYNTH_INPUTS_$(1) := flow/settings/$(2)_2/synth.tcl flow/settings/$(2)/synth.tcl
STAGE_INPUTS_$(1)_floorplan := flow/settings/$(2)_2/floorplan.tcl flow/settings/$(2)/floorplan.tcl
STAGE_INPUTS_$(1)_pdn := flow/settings/$(2)_2/pdn.tcl flow/settings/$(2)/pdn.tcl
STAGE_INPUTS_$(1)_place := flow/settings/$(2)_2/place.tcl flow/settings/$(2)/place.tcl flow/spares.tcl \
	flow/reset_tree.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_scan := flow/settings/$(2)_2/scan.tcl flow/settings/$(2)/scan.tcl
STAGE_INPUTS_$(1)_cts := flow/settings/$(2)_2/cts.tcl flow/settings/$(2)/cts.tcl flow/port_clock.tcl \
	flow/clock_gates.tcl flow/clock_balance.tcl flow/spare_clock.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_route := flow/settings/$(2)_2/route.tcl flow/settings/$(2)/route.tcl flow/settings/$(1)/cts.tcl \
	flow/settings/$(2)_2/cts.tcl flow/settings/$(2)/cts.tcl flow/diodes.tcl flow/port_clock.tcl flow/reset_report.tcl
STAGE_INPUTS_$(1)_droute := flow/settings/$(2)_2/route.tcl flow/settings/$(2)/route.tcl
STAGE_INPUTS_$(1)_eco := flow/settings/$(2)_2/eco.tcl flow/settings/$(2)_2/route.tcl flow/settings/$(2)/route.tcl \
	flow/reset_report.tcl
STAGE_INPUTS_$(1)_abstract := flow/settings/$(1)/synth.tcl flow/settings/$(2)_2/synth.tcl flow/settings/$(2)/synth.tcl
endef
$(foreach level,$(RELEASE_2_2_LEVELS),$(eval $(call release_2_2_inputs,$(level),$(call level_kind,$(level)))))

# The top places release 2.2's slice from its abstract and merges its GDS
BLOCK_VIEWS_hemera_2_2 := build/hemera_slice_2_2/abstract/hemera_slice.lef
BLOCK_STAMPS_hemera_2_2 := build/hemera_slice_2_2/abstract/abstract.stamp
BLOCK_GDS_hemera_2_2 := build/hemera_slice_2_2/final/final.gds
BLOCK_GDS_STAMPS_hemera_2_2 := build/hemera_slice_2_2/final/gds.stamp
ABSTRACT_hemera_slice_2_2 := $(BLOCK_VIEWS_hemera_2_2)
ABSTRACT_hemera_2_2 := $(BLOCK_VIEWS_hemera_2_2)
SLICE_2_2_NETLIST ?= build/hemera_slice_2_2/final/final.v
BLOCK_NETLISTS_hemera_2_2 = $(SLICE_2_2_NETLIST)

# Keep every stage's database, whichever level's run built it
RELEASE_2_2_STAGES := floorplan pdn place scan cts route droute eco final
.SECONDARY: $(foreach level,$(RELEASE_2_2_LEVELS),$(foreach stage,$(RELEASE_2_2_STAGES),\
	build/$(level)/$(stage)/$(stage).odb))

# Synthesis of the patched sources
$(RELEASE_2_2_LEVELS:%=build/%/synth/netlist.v): build/%/synth/netlist.v: $(RELEASE_2_2_DIR)/src/patched.txt FORCE
	@flow/stage.sh $(@D)/synth.stamp $@ $(@D)/summary.log \
		designs/$*.json $(call rtl_files,$*) $(call synth_files,$*) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) RTL_FILES="$(call rtl_files,$*)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Floorplan in release 1.0's outline, which releases 2.0 and 2.2 keep
# The outline is an input, not a target: its stage belongs to release 1.0 and is never run from here.
$(RELEASE_2_2_LEVELS:%=build/%/floorplan/floorplan.odb): build/%/floorplan/floorplan.odb: build/%/synth/netlist.v \
		$$(BLOCK_VIEWS_$$*) FORCE
	@flow/stage.sh $(@D)/floorplan.stamp $@ $(@D)/floorplan.log \
		build/$*/synth/synth.stamp build/outline/outline.tcl build/outline/outline.stamp $(BLOCK_STAMPS_$*) \
		flow/arrange_$(call level_kind,$*).tcl $(call stage_files,$*,floorplan) $(TOOLS) -- \
		env LEVEL=$* STAGE_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl

# Abstract and timing views of release 2.2's slice, one session for each corner
build/hemera_slice_2_2/abstract/hemera_slice.lef: build/hemera_slice_2_2/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).odb FORCE
	@flow/stage.sh $(@D)/abstract.stamp $@ $(@D)/abstract.log \
		build/hemera_slice_2_2/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).stamp flow/abstract.tcl flow/kit.tcl \
		flow/common.tcl $(STAGE_INPUTS_hemera_slice_2_2_abstract) $(KIT_VIEWS) $(call sdc_files,hemera_slice_2_2) \
		$(TOOLS) -- \
		bash -c 'for corner in fast slow typ; do \
			LEVEL=hemera_slice_2_2 CORNER=$$corner SOURCE_STAGE=$(ABSTRACT_SOURCE) STAGE_DIR=$(@D) \
			$(OPENROAD) flow/abstract.tcl || exit 1; done'

# Own checks of release 2.2 on its final databases, sign-off's extraction of them and the patched RTL
RELEASE_2_2_CHECKS := build/checks_release_2_2
RELEASE_2_2_FLAT := build/flat_release_2_2
RELEASE_2_2_FLAT_ENV = FLAT_TOP_NETLIST=build/signoff/hemera_2_2/layout/final.v \
	FLAT_SLICE_NETLIST=build/signoff/hemera_slice_2_2/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/hemera_2_2/parasitics \
	FLAT_SLICE_PARASITICS=build/signoff/hemera_slice_2_2/parasitics \
	FLAT_TOP_TIMING=build/signoff/hemera_2_2/timing FLAT_DIR=$(RELEASE_2_2_FLAT)
RELEASE_2_2_CHECK_ENV = CHECK_SLICE_DB=build/hemera_slice_2_2/final/final.odb \
	CHECK_TOP_DB=build/hemera_2_2/final/final.odb CHECK_SLICE_GDS=build/hemera_slice_2_2/final/final.gds \
	CHECK_TOP_GDS=build/hemera_2_2/final/final.gds CHECK_DIR=$(RELEASE_2_2_CHECKS)

# Every check runs, and the recipe fails at the end if any did
.PHONY: own-checks-release-2-2 four-state-release-2-2 strict-antenna-release-2-2
own-checks-release-2-2: $(RELEASE_2_2_DIR)/src/patched.txt
	status=0; \
	for level in $(RELEASE_2_2_LEVELS); do $(MAKE) scan-shift LEVEL=$$level || status=1; done; \
	for check in flat-timing flat-clock; do $(MAKE) $$check $(RELEASE_2_2_FLAT_ENV) || status=1; done; \
	for check in hold-buffers flat-utilization tm2-spacing; do \
		$(MAKE) $$check $(RELEASE_2_2_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) four-state-release-2-2 || status=1; \
	exit $$status

# Four-state reset simulation of the patched RTL of both levels
four-state-release-2-2: $(RELEASE_2_2_DIR)/src/patched.txt
	FOUR_STATE_DIR=$(RELEASE_2_2_CHECKS)/four_state scripts/four_state.sh hemera_slice \
		$(call rtl_files,hemera_slice_2_2)
	FOUR_STATE_DIR=$(RELEASE_2_2_CHECKS)/four_state scripts/four_state.sh hemera $(call rtl_files,hemera_2_2)

# The strict antenna deck on the merged GDS of both levels, each run to its end
# A gate over 200 at either level fails the target, after both have run. The GDS files are not prerequisites, so
# that the target never starts the flow's stages.
strict-antenna-release-2-2:
	status=0; \
	for level in $(RELEASE_2_2_LEVELS); do \
		STRICT_THREADS=$(STRICT_THREADS) scripts/strict_antenna.sh build/$$level/final/final.gds \
			$$(echo $$level | sed 's/_2_2$$//') build/$$level/strict_antenna || status=1; \
	done; \
	exit $$status

# Show the floorplan check's SRAM input rule failing on release 2.1's slice, whose tap transfer resets
# asynchronously three stages ahead of the tap memory
# Release 2.1's slice synthesis, with release 2.0's settings, is floorplanned in a folder of its own.
SRAM_INPUTS_2_1 := build/sram_inputs_2_1
.PHONY: sram-inputs-release-2-1
sram-inputs-release-2-1: build/hemera_slice_2_1/synth/netlist.v build/outline/outline.tcl
	mkdir -p $(SRAM_INPUTS_2_1)/floorplan
	env LEVEL=hemera_slice_2_1 STAGE_DIR=$(SRAM_INPUTS_2_1)/floorplan $(OPENROAD) flow/floorplan.tcl \
		>$(SRAM_INPUTS_2_1)/floorplan.log
	if env LEVEL=hemera_slice_2_1 STAGE=floorplan DATABASE=$(SRAM_INPUTS_2_1)/floorplan/floorplan.odb \
		$(OPENROAD) scripts/check_floorplan.tcl >$(SRAM_INPUTS_2_1)/check.log 2>&1; then \
		echo "sram-inputs-release-2-1: release 2.1's slice passed the floorplan check"; exit 1; fi
	grep "^FAIL sram-inputs:" $(SRAM_INPUTS_2_1)/check.log
	grep -m 2 "u_registers.u_transfer.valid.*asynchronous reset\|u_registers.u_transfer.q.*asynchronous reset" \
		$(SRAM_INPUTS_2_1)/check.log
	@echo "sram-inputs-release-2-1: the tap transfer's asynchronous reset ahead of the tap memory was reported"

# Continuous integration: release 2.2's syntheses, and its slice through placement and scan with the floorplan check
# The sources are made in a make of their own, since the syntheses' file lists are read from the patched folder.
# Release 1.0's two syntheses give the outline that release 2.2 keeps.
.PHONY: ci-flow-2-2
ci-flow-2-2:
	$(MAKE) release-2-1-sources release-2-2-sources
	$(MAKE) -j 4 build/hemera_slice/synth/netlist.v build/hemera/synth/netlist.v \
		build/hemera_slice_2_2/synth/netlist.v build/hemera_2_2/synth/netlist.v
	$(MAKE) build/outline/outline.tcl
	$(MAKE) scan check-floorplan check-floorplan-fails LEVEL=hemera_slice_2_2 STAGE=scan
	$(MAKE) sram-inputs-release-2-1

# Release 2.2's line: the slice, its recorded sign-off beside the top's build, the top's recorded sign-off, the strict
# antenna deck on both GDS files, the own checks and release 2.2's hand-off
# With RELEASE_RUNS=1 the release bars of both levels run after their recorded runs.
.PHONY: signoff-2-2 release-2-2
signoff-2-2:
	status=0; \
	$(MAKE) release-2-2-sources || exit 1; \
	$(MAKE) gds routed-image LEVEL=hemera_slice_2_2 || exit 1; \
	mkdir -p build/signoff build/release; \
	signoff run signoff/hemera_slice_2_2.toml -j $(SIGNOFF_JOBS) --record >build/signoff/hemera_slice_2_2.log 2>&1 & \
	slice=$$!; \
	$(MAKE) abstract gds routed-image LEVEL=hemera_2_2 || built=1; \
	if [ -n "$$built" ]; then wait $$slice; exit 1; fi; \
	$(MAKE) strict-antenna-release-2-2 >build/signoff/strict_antenna_release_2_2.log 2>&1 & \
	strict=$$!; \
	wait $$slice || status=1; \
	tail -n 3 build/signoff/hemera_slice_2_2.log; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		signoff run signoff/hemera_slice_2_2.toml -j $(SIGNOFF_JOBS) --release \
			--out build/release/hemera_slice_2_2 >build/release/hemera_slice_2_2.log 2>&1 & \
		slice_release=$$!; \
	fi; \
	signoff run signoff/hemera_2_2.toml -j $(TOP_SIGNOFF_JOBS) --record || status=1; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		signoff run signoff/hemera_2_2.toml -j $(SIGNOFF_JOBS) --release --out build/release/hemera_2_2 \
			>build/release/hemera_2_2.log 2>&1 & \
		top_release=$$!; \
	fi; \
	$(MAKE) own-checks-release-2-2 || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$strict || status=1; \
	tail -n 8 build/signoff/strict_antenna_release_2_2.log; \
	if [ -n "$(RELEASE_RUNS)" ]; then \
		wait $$slice_release || status=1; \
		tail -n 3 build/release/hemera_slice_2_2.log; \
		wait $$top_release || status=1; \
		tail -n 3 build/release/hemera_2_2.log; \
	fi; \
	exit $$status

# Release run of release 2.2 from a clean build folder
release-2-2:
	mkdir -p build/signoff build/release
	$(MAKE) build/outline/outline.tcl
	$(MAKE) signoff-2-2 RELEASE_RUNS=1

# Show release 2.2's workload run failing on release 2.1's RTL, which accepts a motion word while two lines hold the
# banks: release 2.1's sources with release 2.2's bench patch, in Verilator with the kit's SRAM models
SUSTAINED_2_1 := build/sustained_2_1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
.PHONY: sustained-release-2-1
sustained-release-2-1:
	mkdir -p $(SUSTAINED_2_1)
	flow/apply_patches.sh $(SUSTAINED_2_1)/src $(RELEASE_2_1_PATCHES) eco/release_2_2/04_bench.patch \
		>$(SUSTAINED_2_1)/patch.log
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module hemera_tb \
		$(SUSTAINED_2_1)/src/rtl/common/*.sv $(SUSTAINED_2_1)/src/rtl/sram/*.sv \
		$(SUSTAINED_2_1)/src/rtl/slice/*.sv $(SUSTAINED_2_1)/src/rtl/top/*.sv \
		$(foreach sram,$(SRAMS),$(SRAM_MODELS)/$(sram).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(CELL_MODELS)/sg13g2_stdcell.v \
		$(CELL_MODELS)/sg13g2_udp.v $(SUSTAINED_2_1)/src/tb/hemera_tb.sv \
		--Mdir $(SUSTAINED_2_1)/obj -o bench >$(SUSTAINED_2_1)/build.log 2>&1
	if $(SUSTAINED_2_1)/obj/bench +test=workload +period_ns=10 >$(SUSTAINED_2_1)/workload.log 2>&1; then \
		if ! grep -q "^BENCH FAIL" $(SUSTAINED_2_1)/workload.log; then \
			echo "sustained-release-2-1: release 2.1 passed the workload run"; exit 1; fi; \
	fi
	grep "^BENCH FAIL" $(SUSTAINED_2_1)/workload.log
	grep "^FIGURE" $(SUSTAINED_2_1)/workload.log
	grep -m 3 "over 4400" $(SUSTAINED_2_1)/workload.log
	@echo "sustained-release-2-1: $$(grep -c 'over 4400' $(SUSTAINED_2_1)/workload.log) limit misses on release 2.1"
