# Physical flow, clock tree to GDS and hand-off views

BACKEND_THREADS ?= 8
BACKEND_CORNERS := slow fast
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl constraints/flow_slice.sdc
TOP_BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl flow/top_layers.tcl constraints/condor_ftu.sdc
SLICE_VIEW_DIR := $(SLICE_BUILD)/views
SLICE_FINAL_VIEWS := $(foreach corner,slow typical fast,$(SLICE_VIEW_DIR)/flow_slice_$(corner).lib)
SLICE_EARLY_DIR := $(SLICE_BUILD)/views_route
SLICE_EARLY_VIEWS := $(foreach corner,slow typical fast,$(SLICE_EARLY_DIR)/flow_slice_$(corner).lib)
SLICE_GRT_DIR := $(SLICE_BUILD)/views_grt
SLICE_GRT_VIEWS := $(foreach corner,slow typical fast,$(SLICE_GRT_DIR)/flow_slice_$(corner).lib)
VIEW_CORNERS := slow typical fast

# Threshold flavours from the slice's threshold swap on (flow/vt_stage.tcl): its stages and every
# session that opens its database after it read SLVT too
SLICE_VT := LVT RVT SLVT

# Run one back-end stage of a level at both corners, logging beside its checkpoint and timing it
# A third argument names the slice views that the top reads, the final ones by default, a fourth
# the threshold flavours, LVT and RVT by default, and a fifth the corners, slow and fast by default.
define backend_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(notdir $(basename $(2)))"
	set -o pipefail; start=$$(date +%s); $(if $(4),VT_LIST="$(4)") \
	LEVEL=$(1) THREADS=$(or $(STAGE_THREADS),$(BACKEND_THREADS)) CORNERS="$(if $(5),$(5),$(BACKEND_CORNERS))" SLICE_VIEWS=$(if $(3),$(3),$(SLICE_VIEW_DIR)) ROUTED_STAGE=$(if $(filter flow_slice,$(1)),$(SLICE_ROUTED_STAGE),$(TOP_ROUTED_STAGE)) \
	QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -gui -threads $(or $(STAGE_THREADS),$(BACKEND_THREADS)) $(2) 2>&1 \
	    | tee $(FLOW_BUILD)/$(1)/logs/$(notdir $(basename $(2))).log \
	    | { grep -E '^(flow|macros|supplies|constraints|stream|Error|\[ERROR)|^[0-9]_[0-9a-z_]+:' || true; } \
	    || { echo "flow: $(1) $(notdir $(basename $(2))) failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "flow: $(1) $(notdir $(basename $(2))) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: cts-slice groute-slice route-slice eco-slice final-slice views-slice backend-slice

cts-slice: $(SLICE_BUILD)/4_1_cts.odb
groute-slice: $(SLICE_BUILD)/5_1_grt.odb
route-slice: $(SLICE_BUILD)/5_2_route.odb
eco-slice: $(SLICE_BUILD)/5_3_eco.odb
final-slice: $(SLICE_BUILD)/6_final.gds
views-slice: $(foreach corner,$(VIEW_CORNERS),$(SLICE_BUILD)/views/flow_slice_$(corner).lib)
backend-slice: final-slice views-slice

# Clock tree, global and detailed routing, timing repair on the routed layout, fill and GDS
# Each level's finish stage starts from the stage named here. The slice finishes from its routed-layout
# repair, which now times on the global router's guides and routes the whole slice again (slice-eco-9:
# 0 markers, setup -91.9 ps and TNS -3,842 ps against -91.2 and -8,396 ps, clock skew 72 against 107 ps).
# The top's repair likewise (top-eco-2: 0 markers against 9, setup -23.7 ps against -30.2 ps).
# Each level then mends the nets that the repair's extraction reads over the slew limits, data and
# clock, and routes only those (flow/fix_stage.tcl), and swaps cells on its failing paths to SLVT on
# the extracted layout (flow/vt_stage.tcl); top-final-5 read -24.0 ps of setup at SS without the swap,
# on the final slice views.
SLICE_ROUTED_STAGE ?= 5_6_hold
TOP_ROUTED_STAGE ?= 5_6_hold

# The slice's stages from its routed-layout repair to its finish take more threads than the rest:
# the top waits on them for the slice's final views, so they run alone for most of their time. The
# count is pinned here, since a stage repeats exactly only at a fixed count.
SLICE_REPAIR_THREADS ?= 14
$(SLICE_BUILD)/5_3_eco.odb $(SLICE_BUILD)/5_4_fix.odb $(SLICE_BUILD)/5_5_vt.odb $(SLICE_BUILD)/5_6_hold.odb \
  $(SLICE_BUILD)/6_final.gds: private STAGE_THREADS = $(SLICE_REPAIR_THREADS)
$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_BUILD)/3_4_place.odb flow/cts.tcl flow/clock_tree.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/cts.tcl)

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_1_cts.odb flow/global_route.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/global_route.tcl)

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb flow/detail_route.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/detail_route.tcl)

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/5_2_route.odb flow/eco_clock.tcl flow/eco_timing.tcl flow/clock_tree.tcl flow/clock_eco.tcl \
  flow/grid_eco.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/eco_clock.tcl)
	$(call backend_stage,flow_slice,flow/eco_timing.tcl)

$(SLICE_BUILD)/5_4_fix.odb: $(SLICE_BUILD)/5_3_eco.odb flow/fix_stage.tcl flow/mend.tcl flow/clock_tree.tcl flow/grid_cleanup.tcl flow/grid_eco.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/fix_stage.tcl,,,slow typical fast)

$(SLICE_BUILD)/5_5_vt.odb: $(SLICE_BUILD)/5_4_fix.odb flow/vt_stage.tcl flow/vt_swap.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/vt_stage.tcl,,$(SLICE_VT))

# Hold on the swapped slice's extraction: delay buffers in front of the endpoints that still fail,
# such as the scan input's path into the first register of chain 0 (flow/hold_eco.tcl)
$(SLICE_BUILD)/5_6_hold.odb: $(SLICE_BUILD)/5_5_vt.odb flow/hold_eco.tcl flow/tidy.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/hold_eco.tcl,,$(SLICE_VT),slow typical fast)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/$(SLICE_ROUTED_STAGE).odb flow/finish.tcl flow/tidy.tcl flow/clip_pins.tcl $(BACKEND_COMMON)
	$(call backend_stage,flow_slice,flow/finish.tcl,,$(SLICE_VT))

$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_BUILD)/6_final.v: $(SLICE_BUILD)/6_final.gds ;

# Hand-off views of the routed slice, one corner a session
$(SLICE_BUILD)/views/flow_slice_%.lib: $(SLICE_BUILD)/6_final.gds flow/views.tcl flow/clip_pins.tcl $(BACKEND_COMMON)
	@mkdir -p $(SLICE_BUILD)/views
	@echo "flow: flow_slice views, $* corner"
	set -o pipefail; LEVEL=flow_slice THREADS=$(BACKEND_THREADS) CORNERS=$* VT_LIST="$(SLICE_VT)" \
	    openroad -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl 2>&1 \
	    | tee $(SLICE_BUILD)/logs/views_$*.log | { grep -E '^(views|Error|\[ERROR)' || true; }

# Views of the routed slice before its timing repair, on which the top builds its tree and routes
$(SLICE_EARLY_DIR)/flow_slice_%.lib: $(SLICE_BUILD)/5_2_route.odb flow/views.tcl flow/clip_pins.tcl $(BACKEND_COMMON)
	@mkdir -p $(SLICE_EARLY_DIR)
	@echo "flow: flow_slice routed views, $* corner"
	set -o pipefail; LEVEL=flow_slice THREADS=$(BACKEND_THREADS) CORNERS=$* VIEW_STAGE=route \
	    openroad -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl 2>&1 \
	    | tee $(SLICE_BUILD)/logs/views_route_$*.log | { grep -E '^(views|Error|\[ERROR)' || true; }

# Views of the slice's global route, on which the top builds its tree and routes beside the slice's detailed routing
$(SLICE_GRT_DIR)/flow_slice_%.lib: $(SLICE_BUILD)/5_1_grt.odb flow/views.tcl flow/clip_pins.tcl $(BACKEND_COMMON)
	@mkdir -p $(SLICE_GRT_DIR)
	@echo "flow: flow_slice global-route views, $* corner"
	set -o pipefail; LEVEL=flow_slice THREADS=$(BACKEND_THREADS) CORNERS=$* VIEW_STAGE=grt \
	    openroad -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl 2>&1 \
	    | tee $(SLICE_BUILD)/logs/views_grt_$*.log | { grep -E '^(views|Error|\[ERROR)' || true; }

# The slow corner's session writes the LEF, netlist, SPEF and GDS copies
$(SLICE_BUILD)/views/flow_slice.lef $(SLICE_BUILD)/views/flow_slice.gds: $(SLICE_BUILD)/views/flow_slice_slow.lib ;

# The top's tree and routing on the slice's global-route views, its repair on the routed slice's views,
# its fill, GDS and reports on the final ones
.PHONY: grt-views-slice early-views-slice cts-top groute-top route-top eco-top final-top backend-top

grt-views-slice: $(SLICE_GRT_VIEWS)
early-views-slice: $(SLICE_EARLY_VIEWS)

cts-top: $(TOP_BUILD)/4_1_cts.odb
groute-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_2_route.odb
eco-top: $(TOP_BUILD)/5_3_eco.odb
final-top backend-top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_4_place.odb flow/cts_top.tcl flow/clock_tree.tcl flow/tidy.tcl $(TOP_BACKEND_COMMON) $(SLICE_GRT_VIEWS)
	$(call backend_stage,condor_ftu,flow/cts_top.tcl,$(SLICE_GRT_DIR))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_1_cts.odb flow/global_route.tcl $(TOP_BACKEND_COMMON)
	$(call backend_stage,condor_ftu,flow/global_route.tcl,$(SLICE_GRT_DIR))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/detail_route.tcl $(TOP_BACKEND_COMMON)
	$(call backend_stage,condor_ftu,flow/detail_route.tcl,$(SLICE_GRT_DIR))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb flow/eco_timing.tcl flow/mend.tcl flow/clock_tree.tcl flow/grid_eco.tcl $(TOP_BACKEND_COMMON) $(SLICE_EARLY_VIEWS)
	$(call backend_stage,condor_ftu,flow/eco_timing.tcl,$(SLICE_EARLY_DIR),,slow typical fast)

$(TOP_BUILD)/5_4_fix.odb: $(TOP_BUILD)/5_3_eco.odb flow/fix_stage.tcl flow/mend.tcl flow/clock_tree.tcl flow/grid_cleanup.tcl flow/grid_eco.tcl \
  $(TOP_BACKEND_COMMON) $(SLICE_EARLY_VIEWS)
	$(call backend_stage,condor_ftu,flow/fix_stage.tcl,$(SLICE_EARLY_DIR),,slow typical fast)

# The top's fix stage is left out of its chain: it cleared the slew misses but left 172 router
# markers in the strip after three passes that stopped on pins without access (top-fix-3). The top
# mends its nets inside its repair instead.
TOP_VT_FROM ?= 5_3_eco
$(TOP_BUILD)/5_5_vt.odb: $(TOP_BUILD)/$(TOP_VT_FROM).odb flow/vt_stage.tcl flow/vt_swap.tcl flow/grid_cleanup.tcl \
  $(SLICE_FINAL_VIEWS) $(TOP_BACKEND_COMMON)
	$(call backend_stage,condor_ftu,flow/vt_stage.tcl,,$(SLICE_VT))

$(TOP_BUILD)/5_5_vt.odb: export VT_FROM := $(TOP_VT_FROM)

# Hold on the swapped top's extraction: delay buffers in front of the endpoints that still fail,
# such as scan-shift paths with no cell between two registers (flow/hold_eco.tcl)
$(TOP_BUILD)/5_6_hold.odb: $(TOP_BUILD)/5_5_vt.odb flow/hold_eco.tcl flow/tidy.tcl $(SLICE_FINAL_VIEWS) $(TOP_BACKEND_COMMON)
	$(call backend_stage,condor_ftu,flow/hold_eco.tcl,,$(SLICE_VT),slow typical fast)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/$(TOP_ROUTED_STAGE).odb flow/finish.tcl flow/tidy.tcl $(SLICE_FINAL_VIEWS) $(SLICE_VIEW_DIR)/flow_slice.gds $(TOP_BACKEND_COMMON)
	$(call backend_stage,condor_ftu,flow/finish.tcl,,$(SLICE_VT))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.gds ;

# Supply bumps of the top for sign-off, from its power grid
.PHONY: bumps
bumps: signoff/condor_ftu.bumps.toml

signoff/condor_ftu.bumps.toml: $(TOP_BUILD)/2_3_pdn.odb flow/bumps.tcl
	LEVEL=condor_ftu THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS) flow/bumps.tcl 2>&1 \
	    | tee $(TOP_BUILD)/logs/bumps.log | { grep -E '^(bumps|Error|\[ERROR)' || true; }
