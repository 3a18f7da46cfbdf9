# Sign-off runs

SIGNOFF_SLICE := signoff/flow_slice.toml
SIGNOFF_TOP := signoff/condor_ftu.toml

.PHONY: function-slice function-top early-slice early-top ci-checks signoff signoff-slice signoff-top own-checks

# Check the lock, the design description and the benches
function-slice:
	signoff run $(SIGNOFF_SLICE) --only lock,design,bench,mutants,coverage

function-top:
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,mutants,coverage

# Hold each level's constraints and taps before routing
early-slice: build/flow/flow_slice/3_4_place.odb
	signoff run $(SIGNOFF_SLICE) --early $<

early-top: build/flow/condor_ftu/1_synth.v
	signoff run $(SIGNOFF_TOP) --early $< -D slice_views=build/flow/flow_slice

# The sign-off runs of one level go one after the other, since each empties its folder
ci-checks:
	$(MAKE) bench-egress
	$(MAKE) -j 2 ci-function ci-layout

.PHONY: ci-function ci-layout
ci-function:
	$(MAKE) function-slice
	$(MAKE) function-top

ci-layout:
	$(MAKE) place-slice
	$(MAKE) check-floorplan-slice early-slice abstract-slice
	$(MAKE) early-top

# Hold a placed level to its floorplan and scan targets
.PHONY: check-floorplan-slice check-floorplan-top
check-floorplan-slice: build/flow/flow_slice/3_4_place.odb
	LEVEL=flow_slice THREADS=$(THREADS) openroad -exit -no_init flow/check_floorplan.tcl

check-floorplan-top: build/flow/condor_ftu/3_4_place.odb
	LEVEL=condor_ftu THREADS=$(THREADS) openroad -exit -no_init flow/check_floorplan.tcl

# Sign-off of both levels from committed files: each layout to GDS, the command on each level,
# the project's own checks on what the command wrote, the late change with its own checks, and the
# hand-off
# The steps form one graph that make runs side by side (SIGNOFF_PARALLEL jobs): the slice's sign-off
# starts as soon as the slice is finished, beside the top's last stages and the ECO's layout; the top's
# sign-off follows the slice's, whose report its levels check reads, and the ECO'd top's sign-off
# follows the ECO'd slice's. Each step keeps the command's exit status in $(SIGNOFF_STATUS) and lets the
# others go on, so that one run gives every verdict; make fails at the end if any step failed or did
# not run. SIGNOFF_FLAGS = --release applies the release bars to every sign-off run.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 3
SIGNOFF_STATUS := build/signoff/status
# The steps that wait on layouts come first, so that make starts both top layouts before the slices'
# sign-off runs take its job slots
SIGNOFF_STEPS := top eco-top own eco-checks handoff slice eco-slice

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	-$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@status=0; for step in $(SIGNOFF_STEPS); do \
	    if [ -f $(SIGNOFF_STATUS)/$$step ]; then result=$$(cat $(SIGNOFF_STATUS)/$$step); \
	    else result="not run: a layout that it needs or a step before it did not build"; fi; \
	    echo "signoff: step $$step exit status $$result"; [ "$$result" = 0 ] || status=1; \
	done; echo "signoff: make signoff ends with status $$status"; exit $$status

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-step-slice: $(SLICE_BUILD)/6_final.gds $(SLICE_FINAL_VIEWS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_SLICE); echo $$? > $(SIGNOFF_STATUS)/slice

signoff-step-top: $(TOP_BUILD)/6_final.gds signoff-step-slice
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_TOP); echo $$? > $(SIGNOFF_STATUS)/top

signoff-step-own: signoff-step-top
	$(MAKE) -k own-checks; echo $$? > $(SIGNOFF_STATUS)/own

# The late change's steps are in mk/eco.mk, which names its layouts

# The hand-off of the design that ships, once its sign-off and own checks have run
signoff-step-handoff: signoff-step-eco-checks
	$(MAKE) handoff; echo $$? > $(SIGNOFF_STATUS)/handoff

# Each level's whole run alone; the slice's comes first, since the top's levels check reads it
signoff-slice: build/flow/flow_slice/6_final.gds $(SLICE_FINAL_VIEWS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_SLICE)

signoff-top: build/flow/condor_ftu/6_final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_TOP)

# The project's own checks across both levels
own-checks: strip-top flat-timing clock-tree utilization slvt-share scan-flush-slice scan-flush-top xcheck-slice xcheck-top
