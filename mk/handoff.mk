# Hand-off views

HANDOFF := build/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_SLICE := $(HANDOFF)/flow_slice
HANDOFF_TOP := $(HANDOFF)/condor_ftu
HANDOFF_FLAT := $(HANDOFF)/flat_timing

# The design that ships is the ECO'd slice and the top finished with it in all four instances
HANDOFF_SLICE_SOURCE ?= $(ECO_LAYOUT_OUT)
HANDOFF_TOP_SOURCE ?= $(ECO_TOP_OUT)
HANDOFF_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
HANDOFF_FLAT_SOURCE ?= build/checks_eco/flat

# Files of one hand-off folder: the folder, then the cell name
handoff_files = $(addprefix $(1)/$(2),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  $(foreach corner,SS TT FF,_$(corner).spef) .sdc _func.sdc _shift.sdc)
HANDOFF_SLICE_FILES := $(call handoff_files,$(HANDOFF_SLICE),flow_slice)
HANDOFF_TOP_FILES := $(call handoff_files,$(HANDOFF_TOP),condor_ftu)
HANDOFF_FLAT_FILES := $(foreach mode,func shift,$(foreach corner,slow fast,$(addprefix $(HANDOFF_FLAT)/$(mode)_$(corner),.rpt .txt)))

# Write a level's timing view at one corner, and its LEF in the slow corner's session
# Arguments: level, build folder, hand-off folder, corner
define handoff_views
	@mkdir -p $(3) $(HANDOFF)/logs
	@echo "handoff: $(notdir $(3)) $(4) view"
	set -o pipefail; LEVEL=$(1) CORNERS=$(4) THREADS=$(HANDOFF_THREADS) HANDOFF_SOURCE=$(2) HANDOFF_DIR=$(3) VT_LIST="$(SLICE_VT)" \
	SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff.tcl 2>&1 \
	    | tee $(HANDOFF)/logs/$(notdir $(3))_$(4).log | { grep -E '^(handoff|Error|\[ERROR)' || true; }
endef

# Copy one file into a hand-off folder
define copy_file
	@mkdir -p $(@D)
	cp $(1) $@
endef

.PHONY: handoff handoff-slice handoff-top handoff-flat handoff-source handoff-check handoff-check-selftest

handoff: handoff-slice handoff-top handoff-flat
	$(MAKE) handoff-check

handoff-slice: $(HANDOFF_SLICE_FILES)
	@echo "handoff: $(HANDOFF_SLICE) holds $(words $(HANDOFF_SLICE_FILES)) files, from $(HANDOFF_SLICE_SOURCE)"

handoff-top: $(HANDOFF_TOP_FILES)
	@echo "handoff: $(HANDOFF_TOP) holds $(words $(HANDOFF_TOP_FILES)) files, from $(HANDOFF_TOP_SOURCE)"

handoff-flat: $(HANDOFF_FLAT_FILES)
	@echo "handoff: $(HANDOFF_FLAT) holds $(words $(HANDOFF_FLAT_FILES)) files, from $(HANDOFF_FLAT_SOURCE)"

# Stop every rule at once when a layout or report that the hand-off copies is missing
handoff-source:
	@missing=""; for file in $(addprefix $(HANDOFF_SLICE_SOURCE)/6_final,.gds .odb .spef .v) \
	    $(addprefix $(HANDOFF_TOP_SOURCE)/6_final,.gds .odb .spef .v) $(addprefix $(HANDOFF_FLAT_SOURCE)/,$(notdir $(HANDOFF_FLAT_FILES))); do \
	    test -f $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "handoff: missing$$missing; build the ECO'd pair and run make flat-timing-eco first" >&2; \
	    exit 1; \
	fi

# Slice: its views and layout files from the ECO'd slice's own folder, under the slice's cell name
$(HANDOFF_SLICE)/flow_slice_%.lib: $(wildcard $(HANDOFF_SLICE_SOURCE)/6_final.gds) flow/handoff.tcl $(BACKEND_COMMON) | handoff-source
	$(call handoff_views,flow_slice,$(HANDOFF_SLICE_SOURCE),$(HANDOFF_SLICE),$*)

$(HANDOFF_SLICE)/flow_slice.lef: $(HANDOFF_SLICE)/flow_slice_slow.lib | handoff-source ;

$(HANDOFF_SLICE)/flow_slice.gds: $(wildcard $(HANDOFF_SLICE_SOURCE)/6_final.gds) | handoff-source
	$(call copy_file,$(HANDOFF_SLICE_SOURCE)/6_final.gds)

$(HANDOFF_SLICE)/flow_slice.v: $(wildcard $(HANDOFF_SLICE_SOURCE)/6_final.gds) | handoff-source
	$(call copy_file,$(HANDOFF_SLICE_SOURCE)/6_final.v)

$(HANDOFF_SLICE)/flow_slice_%.spef: $(wildcard $(HANDOFF_SLICE_SOURCE)/6_final.gds) | handoff-source
	$(call copy_file,$(HANDOFF_SLICE_SOURCE)/6_final.spef)

$(HANDOFF_SLICE)/%.sdc: constraints/%.sdc
	$(call copy_file,$<)

# Top: its views on the ECO'd slice's views, one corner a session; its GDS holds the ECO'd slice
$(HANDOFF_TOP)/condor_ftu_%.lib: $(wildcard $(HANDOFF_TOP_SOURCE)/6_final.gds) flow/handoff.tcl $(TOP_BACKEND_COMMON) | handoff-source
	$(call handoff_views,condor_ftu,$(HANDOFF_TOP_SOURCE),$(HANDOFF_TOP),$*)

$(HANDOFF_TOP)/condor_ftu.lef: $(HANDOFF_TOP)/condor_ftu_slow.lib | handoff-source ;

$(HANDOFF_TOP)/condor_ftu.gds: $(wildcard $(HANDOFF_TOP_SOURCE)/6_final.gds) | handoff-source
	$(call copy_file,$(HANDOFF_TOP_SOURCE)/6_final.gds)

$(HANDOFF_TOP)/condor_ftu.v: $(wildcard $(HANDOFF_TOP_SOURCE)/6_final.gds) | handoff-source
	$(call copy_file,$(HANDOFF_TOP_SOURCE)/6_final.v)

$(HANDOFF_TOP)/condor_ftu_%.spef: $(wildcard $(HANDOFF_TOP_SOURCE)/6_final.gds) | handoff-source
	$(call copy_file,$(HANDOFF_TOP_SOURCE)/6_final.spef)

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	$(call copy_file,$<)

# Flat timing reports of the ECO'd pair
$(HANDOFF_FLAT)/%: $(wildcard $(HANDOFF_FLAT_SOURCE)/*) | handoff-source
	$(call copy_file,$(HANDOFF_FLAT_SOURCE)/$*)

# Hold the hand-off to the layouts that sign-off passed
HANDOFF_CHECK := python3 checks/handoff_check.py --handoff $(HANDOFF) --signoff-out $(SIGNOFF_OUT) \
  --slice-config signoff/flow_slice_eco.toml --top-config signoff/condor_ftu_eco.toml

handoff-check:
	$(HANDOFF_CHECK)

# The check must fail on a hand-off whose top is the frozen top, as its rules once wrote it
handoff-check-selftest:
	@rm -rf $(SELFTEST_BUILD)/handoff; mkdir -p $(SELFTEST_BUILD)
	cp -r $(HANDOFF) $(SELFTEST_BUILD)/handoff
	cp $(TOP_BUILD)/6_final.v $(SELFTEST_BUILD)/handoff/condor_ftu/condor_ftu.v
	cp $(TOP_BUILD)/6_final.gds $(SELFTEST_BUILD)/handoff/condor_ftu/condor_ftu.gds
	$(call expect_failure,handoff-frozen-top,^handoff-check: FAIL,$(subst --handoff $(HANDOFF),--handoff $(SELFTEST_BUILD)/handoff,$(HANDOFF_CHECK)))
