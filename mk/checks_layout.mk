# Layout checks of both levels: flat timing, utilization, SLVT share and clock tree

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff

# Flat timing and clock tree inputs; % in a SPEF path stands for the sign-off corner (SS, TT, FF)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/condor_ftu/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/flow_slice/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/condor_ftu/parasitics/%.spef
FLAT_SLICE_SPEF ?= $(SIGNOFF_OUT)/flow_slice/parasitics/%.spef
FLAT_NO_SPEF ?= 0
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow typical fast
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SLEW_BINDING ?= typical

# Utilization and SLVT inputs; % stands for the level
UTILIZATION_ODB ?= build/flow/%/6_final.odb
UTILIZATION_SYNTH ?= build/flow/%/1_synth.v
SLVT_NETLIST ?= $(SIGNOFF_OUT)/%/layout/final.v
SLVT_LIMIT ?= 28
LAYOUT_LEVELS := flow_slice condor_ftu

.PHONY: flat-timing utilization slvt-share clock-tree checks-selftest-layout

# Run a script in sta once for each mode and corner, keep each log, and fail if any session failed
# $(1) check name, $(2) script, $(3) modes, $(4) corners
define flat_sessions
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@failed=0; for mode in $(3); do for corner in $(4); do \
	    tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    log=$(CHECKS_BUILD)/$(1)/$${mode}_$$corner.log; \
	    rm -f $(CHECKS_BUILD)/$(1)/$${mode}_$$corner.txt; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner CHECKS_BUILD=$(CHECKS_BUILD) FLAT_NO_SPEF=$(FLAT_NO_SPEF) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(subst %,$$tag,$(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst %,$$tag,$(FLAT_SLICE_SPEF)) \
	    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SLEW_BINDING="$(CLOCK_SLEW_BINDING)" \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(2) 2>&1 | tee $$log | grep --line-buffered -E '^$(1): '; \
	    status=$${PIPESTATUS[0]}; \
	    grep -Eq '^$(1): (PASS|FAIL)' $$log || echo "$(1): FAIL $$mode $$corner printed no result (status $$status), see $$log"; \
	    [ $$status = 0 ] && grep -q '^$(1): PASS' $$log || failed=1; \
	done; done; \
	echo "$(1): summary"; cat $(CHECKS_BUILD)/$(1)/*.txt 2>/dev/null | sed 's/^/    /'; \
	if [ $$failed = 0 ]; then echo "$(1): PASS every mode and corner"; else echo "$(1): FAIL"; exit 1; fi
endef

# Flat setup and hold of both levels with extracted parasitics
flat-timing:
	$(call flat_sessions,flat,checks/flat_timing.tcl,$(FLAT_MODES),$(FLAT_CORNERS))

# Flat timing and the clock check of the top with the ECO'd slice, from their own sign-off runs
.PHONY: flat-timing-eco clock-tree-eco
ECO_CHECKS := CHECKS_BUILD=build/checks_eco FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/condor_ftu_eco/layout/final.v \
  FLAT_SLICE_NETLIST=$(SIGNOFF_OUT)/flow_slice_eco/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_OUT)/condor_ftu_eco/parasitics/%.spef \
  FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/flow_slice_eco/parasitics/%.spef
flat-timing-eco:
	$(MAKE) flat-timing $(ECO_CHECKS)

clock-tree-eco:
	$(MAKE) clock-tree $(ECO_CHECKS)

# Utilization and SLVT share of the ECO'd slice and the top with it
.PHONY: utilization-eco slvt-share-eco
utilization-eco:
	$(MAKE) utilization CHECKS_BUILD=build/checks_eco UTILIZATION_ODB_flow_slice=$(ECO_LAYOUT_OUT)/6_final.odb \
	    UTILIZATION_ODB_condor_ftu=$(ECO_TOP_OUT)/6_final.odb UTILIZATION_SYNTH_flow_slice=$(ECO_SYNTH_OUT)/1_synth.v

slvt-share-eco:
	$(MAKE) slvt-share SLVT_NETLIST=$(SIGNOFF_OUT)/%_eco/layout/final.v

# Clock insertion, skew and slew of both levels
clock-tree:
	$(call flat_sessions,clock,checks/clock_tree.tcl,$(CLOCK_MODES),$(CLOCK_CORNERS))

# Utilization of each level against its starting target
# UTILIZATION_ODB_LEVEL and UTILIZATION_SYNTH_LEVEL name one level's files apart from the patterns.
utilization_odb = $(or $(UTILIZATION_ODB_$(1)),$(subst %,$(1),$(UTILIZATION_ODB)))
utilization_synth = $(or $(UTILIZATION_SYNTH_$(1)),$(subst %,$(1),$(UTILIZATION_SYNTH)))

utilization:
	@mkdir -p $(CHECKS_BUILD)/utilization
	@failed=0; for level in $(LAYOUT_LEVELS); do \
	    log=$(CHECKS_BUILD)/utilization/$$level.log; \
	    case $$level in \
	    flow_slice) odb=$(call utilization_odb,flow_slice); synth=$(call utilization_synth,flow_slice);; \
	    *) odb=$(call utilization_odb,condor_ftu); synth=$(call utilization_synth,condor_ftu);; \
	    esac; \
	    LEVEL=$$level UTILIZATION_ODB=$$odb UTILIZATION_SYNTH=$$synth \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) checks/utilization.tcl 2>&1 | tee $$log | grep -E '^utilization: '; \
	    status=$${PIPESTATUS[0]}; \
	    grep -Eq '^utilization: (PASS|FAIL)' $$log || echo "utilization: FAIL $$level printed no result (status $$status), see $$log"; \
	    [ $$status = 0 ] && grep -q '^utilization: PASS' $$log || failed=1; \
	done; exit $$failed

# SLVT share of each level's own cells
slvt-share:
	@failed=0; for level in $(LAYOUT_LEVELS); do \
	    python3 checks/slvt_share.py --limit $(SLVT_LIMIT) $$level $(subst %,$${level},$(SLVT_NETLIST)) || failed=1; \
	done; exit $$failed

# Self-test inputs: each case makes a bad copy of a good input at run time
SELFTEST_BUILD := $(CHECKS_BUILD)/selftest
SELFTEST_SLICE_NETLIST ?= build/flow/flow_slice/1_synth.v
SELFTEST_SLICE_ODB ?= build/flow/flow_slice/3_4_place.odb
SELFTEST_FLAT_TOP ?= build/flow/condor_ftu/3_4_place.v
SELFTEST_FLAT_SLICE ?= build/flow/flow_slice/3_4_place.v
SELFTEST_ROUTED_NETLIST ?= build/flow/flow_slice/6_final.v
SELFTEST_ROUTED_SPEF ?= build/flow/flow_slice/6_final.spef

# Run a check that must fail, and pass only when its failure names the expected cause
# $(1) case name, $(2) pattern of the expected failure line, $(3) command
define expect_failure
	@mkdir -p $(SELFTEST_BUILD)
	@echo "selftest: $(1)"
	@if $(3) > $(SELFTEST_BUILD)/$(1).log 2>&1; then \
	    echo "selftest: FAIL $(1): the check passed on a bad input"; exit 1; \
	elif line=$$(grep -E -m 1 '$(2)' $(SELFTEST_BUILD)/$(1).log); then \
	    echo "selftest: pass $(1): $$line"; \
	else \
	    echo "selftest: FAIL $(1): the check failed for another cause"; grep -E 'FAIL' $(SELFTEST_BUILD)/$(1).log | tail -n 3; exit 1; \
	fi
endef

SELFTEST_CASES := selftest-slvt-renamed selftest-slvt-unreadable selftest-utilization-target selftest-utilization-missing \
  selftest-flat-missing-spef selftest-flat-unknown-cell selftest-flat-unannotated selftest-clock-limit
.PHONY: $(SELFTEST_CASES)

checks-selftest-layout: $(SELFTEST_CASES)
	@echo "selftest: PASS every layout check failed on its bad input"

# Rename every cell of the slice to its SLVT twin
selftest-slvt-renamed:
	@mkdir -p $(SELFTEST_BUILD)
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(SELFTEST_SLICE_NETLIST) > $(SELFTEST_BUILD)/slice_slvt.v
	$(call expect_failure,$@,^slvt: FAIL flow_slice SLVT,python3 checks/slvt_share.py flow_slice $(SELFTEST_BUILD)/slice_slvt.v)

# Put a line into the slice that is no Verilog statement
selftest-slvt-unreadable:
	@mkdir -p $(SELFTEST_BUILD)
	sed -E 's/^endmodule/  7 unreadable ;\nendmodule/' $(SELFTEST_SLICE_NETLIST) > $(SELFTEST_BUILD)/slice_unreadable.v
	$(call expect_failure,$@,^slvt: FAIL flow_slice: statement not understood,python3 checks/slvt_share.py flow_slice $(SELFTEST_BUILD)/slice_unreadable.v)

# Hold the slice to a starting target that it cannot meet
selftest-utilization-target:
	$(call expect_failure,$@,^utilization: FAIL flow_slice starting utilization,\
	  LEVEL=flow_slice UTILIZATION_TARGET=40 UTILIZATION_ODB=$(SELFTEST_SLICE_ODB) UTILIZATION_SYNTH=$(SELFTEST_SLICE_NETLIST) \
	  openroad -exit -no_init -threads 1 checks/utilization.tcl)

# Name a database that does not exist
selftest-utilization-missing:
	$(call expect_failure,$@,^utilization: FAIL .*missing,\
	  LEVEL=flow_slice UTILIZATION_ODB=$(SELFTEST_BUILD)/absent.odb UTILIZATION_SYNTH=$(SELFTEST_SLICE_NETLIST) \
	  openroad -exit -no_init -threads 1 checks/utilization.tcl)

# Name a top SPEF that does not exist
selftest-flat-missing-spef:
	$(call expect_failure,$@,^flat: FAIL top SPEF .* is missing,\
	  FLAT_MODE=func FLAT_CORNER=slow CHECKS_BUILD=$(SELFTEST_BUILD) FLAT_TOP_NETLIST=$(SELFTEST_FLAT_TOP) \
	  FLAT_SLICE_NETLIST=$(SELFTEST_FLAT_SLICE) FLAT_TOP_SPEF=$(SELFTEST_BUILD)/absent.spef FLAT_SLICE_SPEF=$(SELFTEST_ROUTED_SPEF) \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/flat_timing.tcl)

# Give one cell of the slice a master that no library holds
selftest-flat-unknown-cell:
	@mkdir -p $(SELFTEST_BUILD)
	sed -E '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_UNKNOWN /' $(SELFTEST_FLAT_SLICE) > $(SELFTEST_BUILD)/slice_unknown.v
	$(call expect_failure,$@,^flat: FAIL BUFx2_ASAP7_75t_UNKNOWN has no Liberty,\
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_NO_SPEF=all CHECKS_BUILD=$(SELFTEST_BUILD) FLAT_TOP_NETLIST=$(SELFTEST_FLAT_TOP) \
	  FLAT_SLICE_NETLIST=$(SELFTEST_BUILD)/slice_unknown.v \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/flat_timing.tcl)

# Drop all but the first thousand nets from the routed slice's SPEF
selftest-flat-unannotated:
	@mkdir -p $(SELFTEST_BUILD)
	@for input in $(SELFTEST_ROUTED_NETLIST) $(SELFTEST_ROUTED_SPEF); do \
	    test -f $$input || { echo "selftest: FAIL $@: $$input is missing, so the case cannot run"; exit 1; }; \
	done
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(SELFTEST_ROUTED_SPEF) > $(SELFTEST_BUILD)/slice_truncated.spef
	$(call expect_failure,$@,^flat: FAIL [1-9][0-9]* drivers with loads unannotated,\
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_NO_SPEF=top CHECKS_BUILD=$(SELFTEST_BUILD) FLAT_TOP_NETLIST=$(SELFTEST_FLAT_TOP) \
	  FLAT_SLICE_NETLIST=$(SELFTEST_ROUTED_NETLIST) FLAT_SLICE_SPEF=$(SELFTEST_BUILD)/slice_truncated.spef \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/flat_timing.tcl)

# Tighten the clock slew limit to 1 ps at the typical corner
selftest-clock-limit:
	$(call expect_failure,$@,^clock: FAIL func typical: clock slew .* above 1 ps,\
	  FLAT_MODE=func FLAT_CORNER=typical FLAT_NO_SPEF=all CLOCK_SLEW_LIMIT=1 CHECKS_BUILD=$(SELFTEST_BUILD) \
	  FLAT_TOP_NETLIST=$(SELFTEST_FLAT_TOP) FLAT_SLICE_NETLIST=$(SELFTEST_FLAT_SLICE) \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/clock_tree.tcl)
