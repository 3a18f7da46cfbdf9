# ECO: PTP messages as control traffic

ECO_BUILD := build/eco
ECO_PATCH := eco/ptp.patch
ECO_TB_PATCH := $(wildcard eco/ptp_tb.patch)
ECO_TB_BUILD := $(ECO_BUILD)/tb_build
ECO_VECTORS ?= ptp

# The benches come from the patched copy of tb/ when there is a bench patch, else from tb/
ECO_TB_DIR := $(if $(ECO_TB_PATCH),$(ECO_BUILD)/tb,tb)
ECO_SLICE_SOURCES := $(addprefix $(ECO_BUILD)/,$(SLICE_RTL)) $(patsubst tb/%,$(ECO_TB_DIR)/%,$(TB_CELLS)) \
  $(ECO_TB_DIR)/flow_slice_tb.sv
ECO_TOP_SOURCES := $(addprefix $(ECO_BUILD)/,$(TOP_RTL)) $(patsubst tb/%,$(ECO_TB_DIR)/%,$(TB_CELLS)) \
  $(ECO_TB_DIR)/condor_ftu_tb.sv

# A frozen run whose vectors PTP changes reads its ptp_ version instead (slice_ptp_parse.hex
# for parse), and the PTP runs follow, two in the slice and three at the top, so that neither
# bench has more than 12 runs. ECO_VECTORS=frozen runs the frozen runs alone.
comma := ,
eco_test = $(patsubst +test=%,%,$(firstword $(subst $(comma), ,$(1))))
eco_run = $(if $(wildcard tests/cases/$(1)_ptp_$(call eco_test,$(2)).hex),$(subst +test=,+test=ptp_,$(2)),$(2))

ifeq ($(ECO_VECTORS),frozen)
ECO_SLICE_RUNS := $(SLICE_RUNS)
ECO_TOP_RUNS := $(TOP_RUNS)
else
ECO_SLICE_RUNS := $(foreach run,$(SLICE_RUNS),$(call eco_run,slice,$(run))) \
  +test=ptp,+verilator+rand+reset+2,+verilator+seed+20 \
  +test=ptp_pressure,+verilator+rand+reset+2,+verilator+seed+21
ECO_TOP_RUNS := $(foreach run,$(TOP_RUNS),$(call eco_run,top,$(run))) \
  +test=ptp,+verilator+rand+reset+2,+verilator+seed+20 \
  +test=ptp_stats,+verilator+rand+reset+2,+verilator+seed+21 \
  +test=ptp_pressure,+verilator+rand+reset+2,+verilator+seed+22
endif

.PHONY: ptp-rtl ptp-cases ptp-bench-slice ptp-bench-top ptp-synth-slice

ptp-rtl: $(ECO_BUILD)/patched

# Regenerate the ECO's vectors from the reference model
ptp-cases:
	$(PYTHON) model/gen_cases.py --checks 6 --ptp

# Copy the frozen RTL and apply the ECO. The patches must apply exactly, without fuzz,
# so that a change to the frozen files stops the build.
$(ECO_BUILD)/patched: $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/models/*.v) $(ECO_PATCH) $(ECO_TB_PATCH)
	@echo "eco: patch a copy of rtl/$(if $(ECO_TB_PATCH), and tb/)"
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_BUILD) -i $(CURDIR)/$(ECO_PATCH)
ifneq ($(ECO_TB_PATCH),)
	cp -r tb $(ECO_BUILD)/tb
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_BUILD) -i $(CURDIR)/$(ECO_TB_PATCH)
endif
	touch $@

# Build the benches on the patched copy
$(ECO_TB_BUILD)/slice/Vflow_slice_tb: $(ECO_BUILD)/patched
	mkdir -p $(ECO_TB_BUILD)
	$(VERILATOR) $(TB_FLAGS) --top-module flow_slice_tb --Mdir $(ECO_TB_BUILD)/slice -o Vflow_slice_tb \
	  $(ECO_SLICE_SOURCES) > $(ECO_TB_BUILD)/slice.build.log 2>&1 || (tail -n 40 $(ECO_TB_BUILD)/slice.build.log; exit 1)

$(ECO_TB_BUILD)/top/Vcondor_ftu_tb: $(ECO_BUILD)/patched
	mkdir -p $(ECO_TB_BUILD)
	$(VERILATOR) $(TB_FLAGS) --top-module condor_ftu_tb --Mdir $(ECO_TB_BUILD)/top -o Vcondor_ftu_tb \
	  $(ECO_TOP_SOURCES) > $(ECO_TB_BUILD)/top.build.log 2>&1 || (tail -n 40 $(ECO_TB_BUILD)/top.build.log; exit 1)

ptp-bench-slice: $(ECO_TB_BUILD)/slice/Vflow_slice_tb $(SLICE_CASES)
	$(call run_bench,$(ECO_TB_BUILD)/slice/Vflow_slice_tb,$(ECO_SLICE_RUNS))

ptp-bench-top: $(ECO_TB_BUILD)/top/Vcondor_ftu_tb $(TOP_CASES)
	$(call run_bench,$(ECO_TB_BUILD)/top/Vcondor_ftu_tb,$(ECO_TOP_RUNS))

# Synthesize the patched slice with the frozen script. The script writes under
# build/flow/ of its working folder, so it runs in $(ECO_SYNTH) to keep the frozen
# netlist in build/flow/flow_slice untouched.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SYNTH_OUT := $(ECO_SYNTH)/build/flow/flow_slice

ptp-synth-slice: $(ECO_SYNTH_OUT)/1_synth.v

# The patched RTL's checksums change only with its content, so a change to the bench patch alone
# leaves the ECO's netlist and layout as they are
$(ECO_BUILD)/rtl.sha256: $(ECO_BUILD)/patched
	cd $(ECO_BUILD) && sha256sum rtl/*.sv rtl/models/*.v > rtl.sha256.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_OUT)/1_synth.v: $(ECO_BUILD)/rtl.sha256 flow/synth.tcl
	@mkdir -p $(ECO_SYNTH_OUT)/logs
	@echo "eco: flow_slice synthesis with the PTP change"
	set -o pipefail; cd $(ECO_SYNTH) && LEVEL=flow_slice CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	    RTL_FILES="$(addprefix $(CURDIR)/$(ECO_BUILD)/,$(SLICE_SYNTH_RTL))" \
	    yosys -q -c $(CURDIR)/flow/synth.tcl -l $(CURDIR)/$(ECO_SYNTH_OUT)/logs/synth.log >/dev/null
	@grep -A3 'Number of cells\|cells$$' $(ECO_SYNTH_OUT)/reports/synth_stat.txt | head -4

# The PTP change on the routed slice, as an ECO of the frozen database
# The ECO stage and the finish and view stages after it run in $(ECO_LAYOUT), whose
# build/flow/flow_slice is the ECO's own folder. The frozen slice's scripts then write there
# under the level name flow_slice, which the constraints, layers and GDS need, and never into
# the frozen slice's folder.
ECO_LAYOUT ?= $(ECO_BUILD)/layout
ECO_LAYOUT_OUT := $(ECO_LAYOUT)/build/flow/flow_slice
ECO_FROZEN_DB ?= $(SLICE_BUILD)/6_final.odb
ECO_FROZEN_SPEF ?= $(basename $(ECO_FROZEN_DB)).spef
ECO_FROZEN_NETLIST ?= $(SLICE_BUILD)/1_synth.v
ECO_PATCHED_NETLIST ?= $(ECO_SYNTH_OUT)/1_synth.v
ECO_THREADS ?= 4

# Run one stage of the ECO'd slice in its own folder; a second argument names the view's corner, a
# third the corners of a stage that reads more than the default two
define eco_stage
	@mkdir -p $(ECO_LAYOUT_OUT)/logs
	@ln -sfn $(CURDIR)/flow $(ECO_LAYOUT)/flow
	@ln -sfn $(CURDIR)/constraints $(ECO_LAYOUT)/constraints
	@echo "eco: flow_slice $(notdir $(basename $(1)))$(if $(2), $(2))"
	set -o pipefail; start=$$(date +%s); cd $(ECO_LAYOUT) && \
	LEVEL=flow_slice THREADS=$(ECO_THREADS) CORNERS="$(if $(3),$(3),$(if $(2),$(2),$(BACKEND_CORNERS)))" ROUTED_STAGE=5_6_hold VT_LIST="$(SLICE_VT)" \
	ECO_FROZEN_DB=$(abspath $(ECO_FROZEN_DB)) ECO_FROZEN_SPEF=$(abspath $(ECO_FROZEN_SPEF)) \
	ECO_FROZEN_NETLIST=$(abspath $(ECO_FROZEN_NETLIST)) ECO_PATCHED_NETLIST=$(abspath $(ECO_PATCHED_NETLIST)) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui -threads $(ECO_THREADS) $(1) 2>&1 \
	    | tee build/flow/flow_slice/logs/$(notdir $(basename $(1)))$(if $(2),_$(2)).log \
	    | { grep -E '^(eco|flow|views|macros|supplies|constraints|stream|Error|\[ERROR)|^[0-9]_[0-9a-z_]+:' || true; } \
	    || { echo "eco: flow_slice $(notdir $(basename $(1))) failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "eco: flow_slice $(notdir $(basename $(1))) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: ptp-eco-slice ptp-final-slice ptp-views-slice

ptp-eco-slice: $(ECO_LAYOUT_OUT)/5_3_eco.odb
ptp-final-slice: $(ECO_LAYOUT_OUT)/6_final.gds
ptp-views-slice: $(foreach corner,$(VIEW_CORNERS),$(ECO_LAYOUT_OUT)/views/flow_slice_$(corner).lib)

$(ECO_LAYOUT_OUT)/5_3_eco.odb: $(ECO_FROZEN_DB) $(ECO_FROZEN_NETLIST) $(ECO_PATCHED_NETLIST) flow/eco_ptp.tcl \
  flow/eco_cones.py $(BACKEND_COMMON)
	$(call eco_stage,flow/eco_ptp.tcl)

# The ECO'd nets then take the slice's own last stages: slew mending on the extraction, and the
# threshold swap of the cells on paths that still fail
$(ECO_LAYOUT_OUT)/5_4_fix.odb: $(ECO_LAYOUT_OUT)/5_3_eco.odb flow/fix_stage.tcl flow/mend.tcl flow/clock_tree.tcl $(BACKEND_COMMON)
	$(call eco_stage,flow/fix_stage.tcl,,slow typical fast)

$(ECO_LAYOUT_OUT)/5_5_vt.odb: $(ECO_LAYOUT_OUT)/5_4_fix.odb flow/vt_stage.tcl flow/vt_swap.tcl $(BACKEND_COMMON)
	$(call eco_stage,flow/vt_stage.tcl)

$(ECO_LAYOUT_OUT)/5_5_vt.odb: export VT_MARGIN_PS := 0

$(ECO_LAYOUT_OUT)/5_6_hold.odb: $(ECO_LAYOUT_OUT)/5_5_vt.odb flow/hold_eco.tcl flow/tidy.tcl $(BACKEND_COMMON)
	$(call eco_stage,flow/hold_eco.tcl,,slow typical fast)

$(ECO_LAYOUT_OUT)/6_final.gds: $(ECO_LAYOUT_OUT)/5_6_hold.odb flow/finish.tcl flow/tidy.tcl flow/clip_pins.tcl $(BACKEND_COMMON)
	$(call eco_stage,flow/finish.tcl)

$(ECO_LAYOUT_OUT)/6_final.odb $(ECO_LAYOUT_OUT)/6_final.spef $(ECO_LAYOUT_OUT)/6_final.v: $(ECO_LAYOUT_OUT)/6_final.gds ;

$(ECO_LAYOUT_OUT)/views/flow_slice_%.lib: $(ECO_LAYOUT_OUT)/6_final.gds flow/views.tcl flow/clip_pins.tcl $(BACKEND_COMMON)
	$(call eco_stage,flow/views.tcl,$*)

$(ECO_LAYOUT_OUT)/views/flow_slice.lef $(ECO_LAYOUT_OUT)/views/flow_slice.gds: $(ECO_LAYOUT_OUT)/views/flow_slice_slow.lib ;

# The top with the ECO'd slice in all four instances
# The top's own layout stays as it is up to its threshold swap, which runs again on the ECO'd slice's
# views, and its finish stage merges the ECO'd slice's GDS. Both run in $(ECO_TOP_LAYOUT), whose
# build/flow/condor_ftu starts from copies of the stage that the top's threshold swap starts from.
ECO_TOP_LAYOUT ?= $(ECO_BUILD)/top
ECO_TOP_OUT := $(ECO_TOP_LAYOUT)/build/flow/condor_ftu
ECO_SLICE_VIEWS := $(ECO_LAYOUT_OUT)/views
ECO_SLICE_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE_VIEWS)/flow_slice_$(corner).lib) $(ECO_SLICE_VIEWS)/flow_slice.gds

# Run one stage of the top with the ECO'd slice; a second argument names the stage's corners
define eco_top_stage
	@mkdir -p $(ECO_TOP_OUT)/logs
	@ln -sfn $(CURDIR)/flow $(ECO_TOP_LAYOUT)/flow
	@ln -sfn $(CURDIR)/constraints $(ECO_TOP_LAYOUT)/constraints
	@echo "eco: condor_ftu $(notdir $(basename $(1)))"
	set -o pipefail; start=$$(date +%s); cd $(ECO_TOP_LAYOUT) && \
	LEVEL=condor_ftu THREADS=$(ECO_THREADS) CORNERS="$(if $(2),$(2),$(BACKEND_CORNERS))" ROUTED_STAGE=5_6_hold VT_LIST="$(SLICE_VT)" \
	SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui -threads $(ECO_THREADS) $(1) 2>&1 \
	    | tee build/flow/condor_ftu/logs/$(notdir $(basename $(1))).log \
	    | { grep -E '^(eco|flow|vt|macros|supplies|constraints|stream|Error|\[ERROR)|^[0-9]_[0-9a-z_]+:' || true; } \
	    || { echo "eco: condor_ftu $(notdir $(basename $(1))) failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "eco: condor_ftu $(notdir $(basename $(1))) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: ptp-final-top
ptp-final-top: $(ECO_TOP_OUT)/6_final.gds

$(ECO_TOP_OUT)/$(TOP_VT_FROM).odb: $(TOP_BUILD)/$(TOP_VT_FROM).odb
	@mkdir -p $(ECO_TOP_OUT)/reports
	cp $(TOP_BUILD)/$(TOP_VT_FROM).odb $(TOP_BUILD)/$(TOP_VT_FROM).spef $(ECO_TOP_OUT)/

$(ECO_TOP_OUT)/5_5_vt.odb: $(ECO_TOP_OUT)/$(TOP_VT_FROM).odb flow/vt_stage.tcl flow/vt_swap.tcl $(ECO_SLICE_VIEW_FILES) $(TOP_BACKEND_COMMON)
	$(call eco_top_stage,flow/vt_stage.tcl)

$(ECO_TOP_OUT)/5_5_vt.odb: export VT_FROM := $(TOP_VT_FROM)

$(ECO_TOP_OUT)/5_6_hold.odb: $(ECO_TOP_OUT)/5_5_vt.odb flow/hold_eco.tcl flow/tidy.tcl $(ECO_SLICE_VIEW_FILES) $(TOP_BACKEND_COMMON)
	$(call eco_top_stage,flow/hold_eco.tcl,slow typical fast)

$(ECO_TOP_OUT)/6_final.gds: $(ECO_TOP_OUT)/5_6_hold.odb flow/finish.tcl flow/tidy.tcl $(ECO_SLICE_VIEW_FILES) $(TOP_BACKEND_COMMON)
	$(call eco_top_stage,flow/finish.tcl)

$(ECO_TOP_OUT)/6_final.odb $(ECO_TOP_OUT)/6_final.spef $(ECO_TOP_OUT)/6_final.v: $(ECO_TOP_OUT)/6_final.gds ;

# The late change: the ECO'd slice, then the top with it, then the project's own checks on both
.PHONY: signoff-eco signoff-eco-slice signoff-eco-top
signoff-eco:
	status=0; \
	$(MAKE) signoff-eco-slice || status=1; \
	$(MAKE) signoff-eco-top || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	exit $$status

signoff-eco-slice: $(ECO_LAYOUT_OUT)/6_final.gds $(ECO_SLICE_VIEW_FILES)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/flow_slice_eco.toml

signoff-eco-top: $(ECO_TOP_OUT)/6_final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/condor_ftu_eco.toml

# The late change's steps in make signoff (mk/signoff.mk)
signoff-step-eco-slice: $(ECO_LAYOUT_OUT)/6_final.gds $(ECO_SLICE_VIEW_FILES)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/flow_slice_eco.toml; echo $$? > $(SIGNOFF_STATUS)/eco-slice

signoff-step-eco-top: $(ECO_TOP_OUT)/6_final.gds $(TOP_BUILD)/6_final.gds signoff-step-eco-slice
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/condor_ftu_eco.toml; echo $$? > $(SIGNOFF_STATUS)/eco-top

signoff-step-eco-checks: signoff-step-eco-top
	$(MAKE) -k own-checks-eco; echo $$? > $(SIGNOFF_STATUS)/eco-checks

# The project's own checks on the ECO'd slice and the top with it
.PHONY: own-checks-eco
own-checks-eco: flat-timing-eco clock-tree-eco utilization-eco slvt-share-eco scan-flush-eco-slice scan-flush-eco-top \
  xcheck-eco-slice xcheck-eco-top
