# Release 3.0: area recovery on a smaller outline

RELEASE_3_DIR := build/release_3

# Area breakdown by unit and cell class, in the outline's terms, of the sources that BREAKDOWN_SOURCES names
# Each level is synthesized twice beside the other: once with one module a unit, and once with each unit's logic
# split further into adders, partial products and other logic (see scripts/area_breakdown.py).
BREAKDOWN_SOURCES ?= $(RELEASE_2_1_DIR)/src
BREAKDOWN_RELEASE ?= 2_1
BREAKDOWN_DIR ?= build/breakdown/$(BREAKDOWN_RELEASE)
BREAKDOWN_FLAT_hemera_slice ?= build/hemera_slice_2_1/synth/area.tcl
BREAKDOWN_FLAT_hemera ?= build/hemera_2_1/synth/area.tcl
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
		$$(call breakdown_files,$(1)) scripts/area_breakdown.tcl flow/map_cells.tcl flow/abc.script flow/kit.tcl $$(KIT_VIEWS) \
		$$(TOOLS) -- \
		env LEVEL_TOP=$(1) OUT=$$(@D) SPLIT_CLASSES=$(2) CLOCK_PERIOD=10 ADDER_MAP=ks \
		UNITS="$$(BREAKDOWN_UNITS_$(1))" PP_FILES="$$(BREAKDOWN_PP_$(1))" KEEP_MODULES="$$(BREAKDOWN_KEEP_$(1))" \
		BLACKBOXES="$$(BREAKDOWN_BLACKBOXES_$(1))" RTL_FILES="$$(call breakdown_files,$(1))" \
		yosys -q -l $$(@D)/yosys.log -c scripts/area_breakdown.tcl
endef
$(foreach kind,hemera_slice hemera,$(foreach split,0 1,$(eval $(call breakdown_run,$(kind),$(split)))))

# Show that the breakdown fails on statistics that are not of its level: the top's runs read as the slice's
.PHONY: area-breakdown-fails
area-breakdown-fails: $(BREAKDOWN_DIR)/hemera_0/stat.json $(BREAKDOWN_DIR)/hemera_1/stat.json
	if python3 scripts/area_breakdown.py hemera_slice $(BREAKDOWN_DIR)/hemera_0 $(BREAKDOWN_DIR)/hemera_1 \
		$(BREAKDOWN_FLAT_hemera_slice) $(BREAKDOWN_DIR)/fails.json >$(BREAKDOWN_DIR)/fails.log 2>&1; then \
		echo "area-breakdown-fails: the top's statistics passed as the slice's"; exit 1; fi
	grep -h "^area_breakdown: " $(BREAKDOWN_DIR)/fails.log
	@echo "area-breakdown-fails: the breakdown refused the top's statistics as the slice's"
