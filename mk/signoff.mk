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
# then the project's own checks on what the command wrote, then the late change
# The two levels' layouts build side by side (-j 2), since the top's tree, routing and repair start on
# the slice's global-route and routed views before the slice is finished. Each sign-off step then runs
# even when one before it failed, so that one run gives every verdict; make fails at the end if any did.
signoff:
	status=0; \
	$(MAKE) -j 2 $(SLICE_BUILD)/6_final.gds $(SLICE_FINAL_VIEWS) $(TOP_BUILD)/6_final.gds || status=1; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) signoff-eco || status=1; \
	echo "signoff: make signoff ends with status $$status"; exit $$status

# The slice's whole run, which the top's levels check reads
signoff-slice: build/flow/flow_slice/6_final.gds $(SLICE_FINAL_VIEWS)
	signoff run $(SIGNOFF_SLICE)

signoff-top: build/flow/condor_ftu/6_final.gds
	signoff run $(SIGNOFF_TOP)

# The project's own checks across both levels
own-checks: strip-top flat-timing clock-tree utilization slvt-share scan-flush-slice scan-flush-top xcheck-slice xcheck-top
