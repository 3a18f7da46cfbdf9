# Condor-FTU

Condor-FTU is the flow-aware packet thinning unit of an emulator speed-bridge NIC. It takes four
200GbE MAC streams, parses each frame's header, looks its flow up in a 2,048-entry table per port and
decides which frames reach a hardware emulator that can take only part of the line rate. Four
hardened `flow_slice` partitions, one per port, stand under the `condor_ftu` top, which holds the
AHB-Lite registers, a consumption meter, the egress stores and the merge onto one 256-bit stream.
The design is built in ASAP7 at 1.0 GHz.

![condor_ftu floorplan](runs/pictures/condor_ftu_floorplan.png)

The routed top (run top-final-6) with its placement density: four 73 x 326 um slices in a row under
the north edge, 6.48 um channels, and the strip under them with the sixteen egress stores along its
south edge, the routing band above them and the PLL keep-out at the south-east corner. The strip and
the slice are drawn larger in [runs/condor_ftu_route.rst](runs/condor_ftu_route.rst) and
[runs/flow_slice_route.rst](runs/flow_slice_route.rst); the rebuilt slice of this state is
`runs/pictures/flow_slice_final_7.png`.

The design is not signed off. The slice passes its own whole sign-off run (slice-signoff-10,
SIGNOFF PASS with 28 checks), but that build had moved its pins, so it does not fit the top. The
rebuilt top's last sign-off run, top-signoff-9, is SIGNOFF FAIL for the same pins (LVS and macro
views) and for 69 router markers in its port buffer rows. Both levels are being built once more:
the slice on the frozen pins (slice-eco-10: repaired and routed again with 0 markers) and the top with its port rows'
VDD straps cleared off the slices' north pins (top-eco-4: repaired and routed again with 0
markers); neither has reached its finish or a sign-off run yet. Those runs (slice-route-3, slice-eco-10, strip-14,
top-route-8, top-eco-4) come from the flow of commits 4987a12 to 9520af3 on the same RTL. What still fails stands in `signoff/pending`
and under Open below.

## Targets and measured figures

Figures from the RTL of commits 76f25e6 (slice) and 160d911 (top). The slice and the top were built
again from synthesis with the flow of commits 91a0ce6 to 07fcd2d (slice) and 91a0ce6 to 352055f
(top); the late change's figures are still those of the slice before (flow 3e917ca and 64ae37d). The
run names are rows of [runs/runs.rst](runs/runs.rst). Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner (FF) for hold, with 5% OCV and 30 ps of setup uncertainty.
Sign-off figures are from `signoff` 1.6d. Each level finishes from its routed-layout repair
(`flow/eco_timing.tcl`: repair on the global router's guides, at the top also slew and clock-slew
mending on the routing stage's extraction, then the whole level routed again), the slice from a fix
stage on the repair's extraction (`flow/fix_stage.tcl`: gates sized up where setup fails, slew and
clock-slew misses mended, only those nets routed again), and both from a threshold swap on the
extraction (`flow/vt_stage.tcl`: cells on paths under the margin take the SLVT flavour of their own
cell, so no wire moves).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-10, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-10 |
| Outlines | slice 54%, top 52%; die at most 121,000 um2, slice at most 23,900 um2 | slice 73.008 x 326.16 um (53.8%), die 315.792 x 383.13 um = 120,989 um2 (top 51.7%) | synth-10, slice-signoff-10 (goals pass) |
| Channels between slices | at most 12 um | 6.48 um | top-place-9 |
| Strip routing | strip check without overflow | 0 overflow; the rebuilt top's detailed route leaves 69 markers in the port buffer rows | strip-13, top-eco-3 |
| Slice setup and hold, extracted | no negative slack | pass: setup +5.9 ps at SS, hold +0.3 ps at FF | slice-signoff-10 |
| Slice slew and capacitance | Liberty's limits | pass: 0 pins over | slice-signoff-10 |
| Slice clock | slew at most 60 ps at TT; port skew at most 50 ps | pass at the sinks: 47.8 ps at TT, port skew 26.9 ps; SRAM 0's clock buffer input reads 93.9 ps at TT in the flow | slice-signoff-10, slice-fix-4 |
| Slice static IR drop | at most 1% (the slice's share of 3%) | 0.45%, 45.54 mW | slice-signoff-10 |
| Slice DRC, LVS, routing | clean | pass | slice-signoff-10 |
| Slice function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings pass | slice-signoff-10 |
| Slice SLVT share | at most 28% | 1.2% (540 of 46,585 cells, flow's count) | slice-final-7 |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-signoff-10 |
| Slice pins | frozen with the floorplan | 679 of 687 pins moved (4.0 um at the median, up to 22.0 um): the pin placer placed them again for the new netlist | slice-final-7 against slice-final-6 |
| Top placed slack at SS | within 50 ps of 1.0 ns | -3.8 ps on estimates | top-place-9 |
| Top clock tree | balanced to the slices' insertion delay | top insertion 663 to 740 ps at SS, skew 77 ps | top-eco-3 |
| Top clock slew and port skew | slew at most 60 ps at TT; port skew at most 50 ps | pass | top-signoff-9 |
| Top function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings, mutants pass | top-signoff-9 |
| Top routing | no overflow, no marker | 0 overflow; 69 router markers in the port buffer rows over the slices' north pins | top-eco-3, top-signoff-9 |
| Top setup and hold, extracted | no negative slack | pass: +5.4 ps at SS, +0.8 ps at FF in the flow | top-signoff-9, top-final-9 |
| Top slew | Liberty's 320 ps | pass: 0 pins over (65 in top-signoff-8) | top-signoff-9 |
| Top static IR drop | at most 2% | pass: 1.44% on VDD, 1.85% on VSS (2.36% and 2.47% in top-signoff-8) | top-signoff-9 |
| Top DRC, LVS | clean | LVS fails: 24 shorts and 540 opens at the rebuilt slice's moved pins; DRC 32 markers (M5 spacing and bends) at the same places as the router markers | top-signoff-9 |
| Top macro views | the layout's LEF is the slice's | fails: 679 pin differences, the rebuilt slice's moved pins | top-signoff-9 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; fail: lvs and macros (the rebuilt slice's moved pins); open: routing and drc (the 69 markers) | top-signoff-9 |
| Flat timing across both levels | no negative slack | not run on the rebuilt levels; setup -6.2 ps at SS on 2 MAC `tlast` input paths on top-final-7 with slice-final-6, hold passed | `runs/checks/flat_timing.txt` |
| Scan flush, four-state reset check | pass | not run on the rebuilt levels; passed on top-final-7 with slice-final-6 | `runs/checks/` |
| Own clock check | 60 ps at TT on every clock-tree pin | not run on the rebuilt levels; it will fail at the input of the slice's SRAM 0 clock buffer (93.9 ps in the flow) | slice-fix-4 |
| PLL keep-out | 45 x 35 um, no cells or signal routing | obstructions on M1 to M7 from the floorplan; checked on top-place-8, not on the rebuild | top-place-8 |
| SLVT share | at most 28% at each level | 1.2% in the slice, 0.3% at the top (flow's counts; the project's check was not run on the rebuild) | slice-final-7, top-final-9 |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,299 cells at NUM_CLASSES 8 | synth-10 |
| Top size (own logic) | 18,000 cells planned | 23,894 cells | synth-10 |
| PTP ECO | under 1% of the slice's instances; frozen outline, pins and macros | on slice-final-6, not yet on the rebuilt slice: 132 cells added, 27 removed, 129 resized, 2 moved of 46,444; 12 bench runs pass; setup -69.5 ps at SS, 22 slew pins; SIGNOFF OPEN. A trial of the new fix stage on it read +5.1 ps before routing | slice-ptp-eco-3, slice-eco-signoff-2 |

## RTL freeze

The RTL was frozen at the content of commit 2c31d98, with `NUM_CLASSES` = 8. Two changes followed,
each with the report that asked for it in its commit: 76f25e6 removes the sweeper's write drop in
its evaluation state, which coverage showed never reached and a proof showed unreachable, and
160d911 registers each slice's configuration response at the top, which flat timing showed 64.4 ps
short across the die. The outlines were frozen again with the floorplan of commit ca42a9b
(doc/plan.rst, Derived sizes). Synthesis with the flip-flops kept apart (commit 91a0ce6) left the
slice's outline as it was and made the top's strip one row taller:

| Outline | Width x height | Area |
|---|---|---|
| Slice core, 53.8% utilization | 68.688 x 321.84 um | 22,107 um2 |
| Slice outline | 73.008 x 326.16 um | 23,812 um2 |
| Top placement area (strip less keep-out), 51.7% utilization | 311.472 x 51.30 um strip | 14,572 um2 |
| Die | 315.792 x 383.13 um | 120,989 um2 |

The late change (PTP messages as control traffic) is carried as a patch in `eco/` for an ECO on the
frozen slice; its RTL and benches pass. Its layout stages ran on slice-final-6 and still miss setup
(see Open).

## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), frozen with two changes named above.
  Specification, interface, review table (R1 to R45) and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL. Coverage and mutants
  pass at both levels, also in CI.
- The floorplan derived from the strip's cut budget (doc/plan.rst, runs/condor_ftu_floorplan.rst),
  with the strip check ending without overflow on the new grid (strip-13) and with the port rows cleared (strip-14).
- The slice on its own: slice-signoff-10 is SIGNOFF PASS (setup +5.9 ps, hold +0.3 ps, no slew pin
  over, clock slew 47.8 ps at TT at the sinks, IR 0.45%, routing, DRC, LVS, equiv, rtl, gatesim,
  coverage, mutants). The rtl check passes because synthesis keeps every flip-flop apart until it is
  mapped (R43), and setup closes because the fix stage sizes gates up on the extraction.
- The top's IR drop and slew: the grid of R42 reads 1.44% on VDD and 1.85% on VSS, and the mending
  inside the routed-layout repair leaves no slew pin over the limit (top-signoff-9).
- The slice's spare cells, the gap between stacked SRAMs, the late change as `eco/ptp.patch` and
  `eco/ptp_tb.patch` with benches that fail on the frozen RTL and pass on the patched one (12 runs in
  the slice's ECO bench, as the design check allows), the slice port budgets measured on the top's
  placement, and `make handoff`.

Open:

- Slice pins: the slice built in slice-final-7 put 679 of its 687 pins elsewhere (4.0 um at the
  median, up to 22.0 um), because its floorplan placed them again for the new netlist, so with its
  views the top's LVS found 24 shorts and 540 opens at the slice pins and its macros check 679 LEF
  differences (top-signoff-9). The floorplan now takes the frozen pin places from
  `constraints/flow_slice_pins.tcl` (generated from slice-final-6 by `make freeze-pins`), and the
  stages that write the slice's layout or abstract clip the pins to the outline (R45: `place_pin`
  had put 159 north pins 1 nm over it, and the top's global route stopped on pin access). The slice
  built so routed with 0 markers (slice-route-3, setup -125.0 ps) and came out of its routed-layout
  repair with 0 markers and -87.1 ps (slice-eco-10); its fix stage, threshold swap, finish and views
  have not finished, and no sign-off run has read it.
- top-signoff-9 ran from a second checkout of commit 352055f outside the project folder, so its lock
  check was not applicable there; `signoff lock` in the project reads LOCK PASS.
- Top routing: the 69 router markers of top-eco-3 lay in the port buffer rows, where the band's VDD
  straps of M5 came down to 0.156 um above the slices' north pins (R44). The grid stage now clears
  those straps off each slice's pin span; the top built so on the new slice's abstract left 10
  markers after its routing stage, none in the port rows (top-route-8), and none at all after its
  routed-layout repair (top-eco-4: setup -8.6 ps at SS, hold -14.5 ps at FF on scan-shift paths out
  of the egress head registers, before the threshold swap). Its threshold swap and finish wait for
  the slice's final views, and no sign-off run has read it.
- The project's own floorplan check of the top (`make check-floorplan-top`) fails two items: port
  3's west pair of stores stands under slice 2, west of the PLL keep-out, as R30 decided, and the
  check wants every store within 6 um of its own slice.
- The project's own checks (flat timing, clock check, scan flush, reset check, SLVT share,
  utilization) were not run on the rebuilt levels. The clock check will fail at the input of the
  slice's SRAM 0 clock buffer (93.9 ps at TT), where the clock mending put a repeater halfway to the
  nearer of two loads; `flow/mend.tcl` now moves only the farther one, but the slice has not been
  built with it. Flat timing read -6.2 ps at SS on two MAC `tlast` input paths on the levels before.
- The PTP ECO was run on slice-final-6 only (setup -69.5 ps, 22 slew pins, slice-eco-signoff-2); the
  fix stage's new sizing on the extraction read +5.1 ps on it before routing, in a trial that was
  stopped before it routed. It has to run again on the rebuilt slice, and the top with it.
- The hand-off folders (`make handoff`) were not built from the rebuilt layouts, and release 1.0
  (`make signoff` from a clean checkout, `signoff run --release` on each level) has not been run.
- Placement regions for each port's egress logic (R30), and the slice's size (37,299 cells against
  the planned 24,000, runs/first_synthesis.rst).
- Note that the locked limits charge each egress store Liberty's 5.52 mW plus 1.5 mW, where the
  requirements take 1.5 mW per 128x64 macro for the IR budget; the top meets 2% with it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci-checks` | The test command: what CI runs (`.ci/run` calls it) |
| `make bench-slice`, `make bench-top`, `make bench-egress` | Build and run the testbenches with Verilator |
| `make cases` | Regenerate the vectors in `tests/cases/` from the reference model in `model/` |
| `make place-slice`, `make place-top` | Synthesis, floorplan, power grid, scan, placement of each level |
| `make check-floorplan-slice`, `make check-floorplan-top` | Hold a placed level to its floorplan and scan targets |
| `make function-slice`, `make function-top` | Sign-off lock, design, bench and mutant checks |
| `make early-slice`, `make early-top` | Sign-off early checks of constraints and taps |
| `make final-slice`, `make views-slice`, `make route-top`, `make final-top` | Clock tree, routing, GDS and views of each level |
| `make eco-slice`, `make eco-top` | Timing repair on a level's routed layout, then the whole level routed again (in the chain) |
| `make ptp-views-slice`, `make ptp-final-top` | The ECO'd slice to its views, and the top finished with it in all four instances |
| `make strip-top`, `make strip-demand`, `make port-budgets`, `make pictures` | The strip's global-route check, its cut demand, the slice port budgets on the top's placement, floorplan pictures |
| `make freeze-pins PIN_SOURCE=... PIN_RUN=...` | Write the slice's frozen pin places (`constraints/flow_slice_pins.tcl`) from a routed slice |
| `make ptp-bench-slice`, `make ptp-bench-top`, `make ptp-synth-slice` | The late change: benches and synthesis of the patched copy in `build/eco/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels and the ECO'd slice in `build/handoff/` |
| `make signoff` | Both levels to GDS, the sign-off command on each, the project's own checks, then the ECO'd slice and the top with it (`make signoff-eco`) |
| `make scan-flush-slice`, `make xcheck-top`, `make flat-timing`, ... | One of the project's own checks (`mk/checks_*.mk`) |

Build outputs go to `build/`, which may be a link to a scratch disk. Each flow stage writes a
checkpoint under `build/flow/LEVEL/`, and make restarts from the stage whose inputs changed.

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | Testbenches |
| `model/` | Reference model and vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | Yosys and OpenROAD scripts, one per stage, and their make targets |
| `checks/` | The project's own sign-off checks and their self-tests |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Run table, run records and layout pictures |
