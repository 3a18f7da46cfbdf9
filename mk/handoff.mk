# Hand-off views

HANDOFF := build/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_SLICE := $(HANDOFF)/flow_slice
HANDOFF_TOP := $(HANDOFF)/condor_ftu
HANDOFF_ECO := $(HANDOFF)/flow_slice_eco

# The ECO'd slice comes from make ptp-final-slice, outside these rules
ECO_SLICE_BUILD ?= $(ECO_LAYOUT_OUT)

# Files of one hand-off folder: the folder, then the cell name
handoff_files = $(addprefix $(1)/$(2),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  $(foreach corner,SS TT FF,_$(corner).spef) .sdc _func.sdc _shift.sdc)
HANDOFF_SLICE_FILES := $(call handoff_files,$(HANDOFF_SLICE),flow_slice)
HANDOFF_TOP_FILES := $(call handoff_files,$(HANDOFF_TOP),condor_ftu)
HANDOFF_ECO_FILES := $(call handoff_files,$(HANDOFF_ECO),flow_slice)

# Write a level's timing view at one corner, and its LEF in the slow corner's session
# Arguments: level, build folder, hand-off folder, corner
define handoff_views
	@mkdir -p $(3) $(HANDOFF)/logs
	@echo "handoff: $(notdir $(3)) $(4) view"
	set -o pipefail; LEVEL=$(1) CORNERS=$(4) THREADS=$(HANDOFF_THREADS) HANDOFF_SOURCE=$(2) HANDOFF_DIR=$(3) VT_LIST="$(SLICE_VT)" \
	SLICE_VIEWS=$(SLICE_VIEW_DIR) openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff.tcl 2>&1 \
	    | tee $(HANDOFF)/logs/$(notdir $(3))_$(4).log | { grep -E '^(handoff|Error|\[ERROR)' || true; }
endef

# Copy one file into a hand-off folder
define copy_file
	@mkdir -p $(@D)
	cp $(1) $@
endef

.PHONY: handoff handoff-slice handoff-top handoff-eco handoff-eco-source

handoff: handoff-slice handoff-top handoff-eco

handoff-slice: $(HANDOFF_SLICE_FILES)
	@echo "handoff: $(HANDOFF_SLICE) holds $(words $(HANDOFF_SLICE_FILES)) files"

handoff-top: $(HANDOFF_TOP_FILES)
	@echo "handoff: $(HANDOFF_TOP) holds $(words $(HANDOFF_TOP_FILES)) files"

handoff-eco: handoff-eco-source $(HANDOFF_ECO_FILES)
	@echo "handoff: $(HANDOFF_ECO) holds $(words $(HANDOFF_ECO_FILES)) files, from $(ECO_SLICE_BUILD)"

# Slice: the views of its view stage, the layout files of its finish stage
# The layout files follow the GDS, which the finish stage writes after the database and netlist.
$(HANDOFF_SLICE)/flow_slice_%.lib: $(SLICE_VIEW_DIR)/flow_slice_%.lib
	$(call copy_file,$<)

$(HANDOFF_SLICE)/flow_slice.lef: $(SLICE_VIEW_DIR)/flow_slice.lef
	$(call copy_file,$<)

$(HANDOFF_SLICE)/flow_slice.gds: $(SLICE_BUILD)/6_final.gds
	$(call copy_file,$<)

$(HANDOFF_SLICE)/flow_slice.v: $(SLICE_BUILD)/6_final.gds
	$(call copy_file,$(SLICE_BUILD)/6_final.v)

$(HANDOFF_SLICE)/flow_slice_%.spef: $(SLICE_BUILD)/6_final.gds
	$(call copy_file,$(SLICE_BUILD)/6_final.spef)

$(HANDOFF_SLICE)/%.sdc: constraints/%.sdc
	$(call copy_file,$<)

# Top: its views on the final slice views, one corner a session
$(HANDOFF_TOP)/condor_ftu_%.lib: $(TOP_BUILD)/6_final.gds flow/handoff.tcl $(SLICE_FINAL_VIEWS) $(SLICE_VIEW_DIR)/flow_slice.lef \
  $(TOP_BACKEND_COMMON)
	$(call handoff_views,condor_ftu,$(TOP_BUILD),$(HANDOFF_TOP),$*)

$(HANDOFF_TOP)/condor_ftu.lef: $(HANDOFF_TOP)/condor_ftu_slow.lib ;

$(HANDOFF_TOP)/condor_ftu.gds: $(TOP_BUILD)/6_final.gds
	$(call copy_file,$<)

$(HANDOFF_TOP)/condor_ftu.v: $(TOP_BUILD)/6_final.gds
	$(call copy_file,$(TOP_BUILD)/6_final.v)

$(HANDOFF_TOP)/condor_ftu_%.spef: $(TOP_BUILD)/6_final.gds
	$(call copy_file,$(TOP_BUILD)/6_final.spef)

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	$(call copy_file,$<)

# ECO'd slice: its views from its final layout, under the slice's own cell name
# Every rule waits for the check of its folder, so that a missing ECO stops the target.
handoff-eco-source:
	@missing=""; for file in 6_final.gds 6_final.odb 6_final.spef 6_final.v; do \
	    test -f $(ECO_SLICE_BUILD)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "handoff: no ECO'd slice in $(ECO_SLICE_BUILD) (missing$$missing); run the ECO stage or set ECO_SLICE_BUILD" >&2; \
	    exit 1; \
	fi

$(HANDOFF_ECO)/flow_slice_%.lib: $(wildcard $(ECO_SLICE_BUILD)/6_final.gds) flow/handoff.tcl $(BACKEND_COMMON) | handoff-eco-source
	$(call handoff_views,flow_slice,$(ECO_SLICE_BUILD),$(HANDOFF_ECO),$*)

$(HANDOFF_ECO)/flow_slice.lef: $(HANDOFF_ECO)/flow_slice_slow.lib | handoff-eco-source ;

$(HANDOFF_ECO)/flow_slice.gds: $(wildcard $(ECO_SLICE_BUILD)/6_final.gds) | handoff-eco-source
	$(call copy_file,$(ECO_SLICE_BUILD)/6_final.gds)

$(HANDOFF_ECO)/flow_slice.v: $(wildcard $(ECO_SLICE_BUILD)/6_final.gds) | handoff-eco-source
	$(call copy_file,$(ECO_SLICE_BUILD)/6_final.v)

$(HANDOFF_ECO)/flow_slice_%.spef: $(wildcard $(ECO_SLICE_BUILD)/6_final.gds) | handoff-eco-source
	$(call copy_file,$(ECO_SLICE_BUILD)/6_final.spef)

$(HANDOFF_ECO)/%.sdc: constraints/%.sdc | handoff-eco-source
	$(call copy_file,$<)
