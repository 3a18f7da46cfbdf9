# Physical flow, synthesis through placement

FLOW_BUILD := build/flow
SLICE_BUILD := $(FLOW_BUILD)/flow_slice
TOP_BUILD := $(FLOW_BUILD)/condor_ftu
CLOCK_PERIOD_PS ?= 1000
FLOW_COMMON := flow/common.tcl
SLICE_VIEWS := $(foreach corner,slow typical fast,$(SLICE_BUILD)/flow_slice_$(corner).lib)

# Take each level's RTL from its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_SYNTH_RTL := $(if $(wildcard designs/flow_slice.json),$(call design_files,designs/flow_slice.json),rtl/ftu_pkg.sv $(filter-out rtl/ftu_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SYNTH_RTL := $(if $(wildcard design.json),$(call design_files,design.json),rtl/ftu_pkg.sv $(filter-out rtl/ftu_pkg.sv,$(wildcard rtl/*.sv)))

# Run one OpenROAD stage of a level, logging beside its checkpoint; a third argument of -gui draws pictures offscreen
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(notdir $(basename $(2)))"
	set -o pipefail; LEVEL=$(1) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(3) -threads $(THREADS) $(2) 2>&1 \
	    | tee $(FLOW_BUILD)/$(1)/logs/$(notdir $(basename $(2))).log \
	    | { grep -E '^(flow|scan|macros|supplies|constraints|strip|abstract|sizes|Error|\[ERROR)|slack|overflow' || true; }
endef

# Keep every checkpoint, intermediate ones too
.SECONDARY:

.PHONY: sizes synth-slice floorplan-slice pdn-slice scan-slice gplace-slice place-slice abstract-slice
.PHONY: synth-top floorplan-top pdn-top scan-top strip-top gplace-top place-top flow-clean

sizes: $(FLOW_BUILD)/sizes.tcl
synth-slice: $(SLICE_BUILD)/1_synth.v
floorplan-slice: $(SLICE_BUILD)/2_1_floorplan.odb
scan-slice: $(SLICE_BUILD)/2_2_scan.odb
pdn-slice: $(SLICE_BUILD)/2_3_pdn.odb
gplace-slice: $(SLICE_BUILD)/3_2_stitch.odb
place-slice: $(SLICE_BUILD)/3_4_place.odb
abstract-slice: $(SLICE_BUILD)/flow_slice.lef $(SLICE_VIEWS)

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_1_floorplan.odb
scan-top: $(TOP_BUILD)/2_2_scan.odb
pdn-top: $(TOP_BUILD)/2_3_pdn.odb
strip-top: $(TOP_BUILD)/reports/strip_route.rpt
gplace-top: $(TOP_BUILD)/3_2_stitch.odb
place-top: $(TOP_BUILD)/3_4_place.odb

# Synthesis
$(SLICE_BUILD)/1_synth.v: $(SLICE_SYNTH_RTL) flow/synth.tcl
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "flow: flow_slice synthesis"
	set -o pipefail; LEVEL=flow_slice CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(SLICE_SYNTH_RTL)" \
	    yosys -q -c flow/synth.tcl -l $(SLICE_BUILD)/logs/synth.log >/dev/null
	@grep -A3 'Number of cells\|cells$$' $(SLICE_BUILD)/reports/synth_stat.txt | head -4

$(TOP_BUILD)/1_synth.v: $(TOP_SYNTH_RTL) flow/synth.tcl
	@mkdir -p $(TOP_BUILD)/logs
	@echo "flow: condor_ftu synthesis"
	set -o pipefail; LEVEL=condor_ftu CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(TOP_SYNTH_RTL)" \
	    yosys -q -c flow/synth.tcl -l $(TOP_BUILD)/logs/synth.log >/dev/null
	@grep -A3 'Number of cells\|cells$$' $(TOP_BUILD)/reports/synth_stat.txt | head -4

# Outlines: the slice's from its own netlist, the top's from both
$(FLOW_BUILD)/slice_sizes.tcl: $(SLICE_BUILD)/1_synth.v flow/sizes.py
	python3 flow/sizes.py flow_slice

$(FLOW_BUILD)/sizes.tcl: $(SLICE_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v flow/sizes.py
	python3 flow/sizes.py

# Floorplans and power grids of each level
$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/1_synth.v $(FLOW_BUILD)/slice_sizes.tcl flow/floorplan_slice.tcl constraints/flow_slice.sdc \
  constraints/flow_slice_pins.tcl $(FLOW_COMMON)
	$(call run_stage,flow_slice,flow/floorplan_slice.tcl)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(FLOW_BUILD)/sizes.tcl $(SLICE_BUILD)/flow_slice.lef $(SLICE_VIEWS) flow/floorplan_top.tcl constraints/condor_ftu.sdc $(FLOW_COMMON)
	$(call run_stage,condor_ftu,flow/floorplan_top.tcl)

$(SLICE_BUILD)/2_3_pdn.odb: $(SLICE_BUILD)/2_2_scan.odb flow/pdn_slice.tcl $(FLOW_COMMON)
	$(call run_stage,flow_slice,flow/pdn_slice.tcl)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_scan.odb flow/pdn_top.tcl $(FLOW_COMMON)
	$(call run_stage,condor_ftu,flow/pdn_top.tcl)

# Stages common to both levels
$(FLOW_BUILD)/%/2_2_scan.odb: $(FLOW_BUILD)/%/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,$*,flow/scan_swap.tcl)

$(FLOW_BUILD)/%/3_1_gplace.odb: $(FLOW_BUILD)/%/2_3_pdn.odb flow/global_place.tcl constraints/%.sdc $(FLOW_COMMON)
	$(call run_stage,$*,flow/global_place.tcl)

$(FLOW_BUILD)/%/3_2_stitch.odb: $(FLOW_BUILD)/%/3_1_gplace.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,$*,flow/scan_stitch.tcl)

$(FLOW_BUILD)/%/3_3_resize.odb: $(FLOW_BUILD)/%/3_2_stitch.odb flow/resize.tcl $(FLOW_COMMON)
	$(call run_stage,$*,flow/resize.tcl)

# Spare cells of the slice for the late change, placed after global placement
$(SLICE_BUILD)/3_2_spares.odb: $(SLICE_BUILD)/3_2_stitch.odb flow/spares.tcl $(FLOW_COMMON)
	$(call run_stage,flow_slice,flow/spares.tcl)

$(SLICE_BUILD)/3_3_resize.odb: $(SLICE_BUILD)/3_2_spares.odb flow/resize.tcl $(FLOW_COMMON)
	$(call run_stage,flow_slice,flow/resize.tcl)

$(FLOW_BUILD)/%/3_4_place.odb: $(FLOW_BUILD)/%/3_3_resize.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_stage,$*,flow/detail_place.tcl,-gui)

# Placed abstract of the slice for the top: LEF, and one timing view per corner, each in a session of its own
$(SLICE_BUILD)/flow_slice_%.lib: $(SLICE_BUILD)/3_4_place.odb flow/abstract.tcl flow/clip_pins.tcl constraints/flow_slice.sdc $(FLOW_COMMON)
	@echo "flow: flow_slice abstract, $* view"
	set -o pipefail; CORNERS=$* LEVEL=flow_slice THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl 2>&1 \
	    | tee $(SLICE_BUILD)/logs/abstract_$*.log | { grep -E '^(abstract|Error|\[ERROR)' || true; }

$(SLICE_BUILD)/flow_slice.lef: $(SLICE_BUILD)/flow_slice_slow.lib ;

# Global route of the top's floorplan to prove the strip
$(TOP_BUILD)/reports/strip_route.rpt: $(TOP_BUILD)/2_3_pdn.odb flow/strip_route.tcl flow/top_layers.tcl $(FLOW_COMMON)
	$(call run_stage,condor_ftu,flow/strip_route.tcl,-gui)

# Nets across each north-south cut of the top's strip, on a given checkpoint of the top
.PHONY: strip-demand
strip-demand:
	LEVEL=condor_ftu THREADS=$(THREADS) CHECKPOINT=$(or $(CHECKPOINT),3_4_place.odb) openroad -exit -no_init flow/strip_demand.tcl 2>&1 \
	    | tee $(TOP_BUILD)/logs/strip_demand.log | { grep -E '^(strip|Error|\[ERROR)' || true; }

# Frozen pin places of the slice, from a routed slice (PIN_SOURCE, named PIN_RUN in the file)
.PHONY: freeze-pins
freeze-pins:
	PIN_SOURCE=$(PIN_SOURCE) PIN_FILE=constraints/flow_slice_pins.tcl PIN_RUN=$(PIN_RUN) \
	    openroad -exit -no_init flow/freeze_pins.tcl 2>&1 | { grep -E '^(pins|Error|\[ERROR)' || true; }

# Slice port budgets against the top's placement, at SS
.PHONY: port-budgets
port-budgets: $(TOP_BUILD)/3_4_place.odb
	LEVEL=condor_ftu CORNERS=slow THREADS=$(THREADS) openroad -exit -no_init flow/port_budgets.tcl 2>&1 \
	    | tee $(TOP_BUILD)/logs/port_budgets.log | { grep -E '^(budgets|Error|\[ERROR)' || true; }

# Floorplan pictures of a level's checkpoint: macros, pins and placement density
.PHONY: pictures
pictures:
	for level in flow_slice condor_ftu; do \
	    LEVEL=$$level THREADS=$(THREADS) CHECKPOINT=$(or $(CHECKPOINT),3_4_place.odb) QT_QPA_PLATFORM=offscreen \
	        openroad -exit -no_init -gui flow/pictures.tcl 2>&1 | grep -E '^(pictures|Error|\[ERROR)'; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)

