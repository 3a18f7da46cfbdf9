# Condor-FTU

Condor-FTU is the flow-aware packet thinning unit of an emulator speed-bridge NIC. It takes four
200GbE MAC streams, parses each frame's header, looks its flow up in a 2,048-entry table per port and
decides which frames reach a hardware emulator that can take only part of the line rate. Four
hardened `flow_slice` partitions, one per port, stand under the `condor_ftu` top, which holds the
AHB-Lite registers, a consumption meter, the egress stores and the merge onto one 256-bit stream.
The design is built in ASAP7 at 1.0 GHz.

![condor_ftu final layout](runs/pictures/condor_ftu_final_11.png)

The finished top (run top-final-11, `make pictures CHECKPOINT=6_final.odb`) with its placement
density: four 73 x 326 um slices in a row under the north edge, 6.48 um channels, and the strip
under them with the sixteen egress stores along its south edge, the routing band above them and the
PLL keep-out at the south-east corner. The slice alone is `runs/pictures/flow_slice_final_10.png`;
the strip and the port buffer rows are drawn larger in [runs/condor_ftu_route.rst](runs/condor_ftu_route.rst).

The slice is signed off: its whole sign-off run on the frozen pins, slice-signoff-13, is SIGNOFF
PASS with 28 checks. The top is not signed off: its run on that slice, top-signoff-11, passes 25
checks, among them timing, clocks, IR, LVS and the slice's views, but keeps one M1 minimum-area
piece open in routing and DRC, and failed lvs and macros only on two pending rows left over from the
earlier pins (removed since), so its verdict is SIGNOFF FAIL. Flat timing across both levels still
misses by 8.7 ps (setup) and 2.6 ps (hold). The late change (PTP) was laid onto the frozen slice by
its ECO stage (slice-ptp-eco-4: 0.217% of the instances, setup +9.7 ps, 0 markers), but its own
sign-off run and the top with it have not run. Release 1.0 has not been made. What still fails
stands in `signoff/pending` and under Open below.

## Targets and measured figures

Figures come from commits up to 997bbf6, on the RTL of commits 76f25e6 (slice) and 160d911
(top). The layouts were built from synthesis with the flow of commits 4987a12 to bddf171 (slice,
slice-final-10) and 4987a12 to 5672e5e (top, top-final-11); run names are rows of
[runs/runs.rst](runs/runs.rst). Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner (FF) for hold, with 5% OCV and 30 ps of setup uncertainty. Sign-off figures are from
`signoff` 1.6d. Each level finishes from its routed-layout repair (`flow/eco_timing.tcl`: repair on
the global router's guides, at the top also slew and clock-slew mending on the routing stage's
extraction, then the whole level routed again), the slice from a fix stage on the repair's
extraction (`flow/fix_stage.tcl`), both from a threshold swap on the extraction
(`flow/vt_stage.tcl`) and a hold stage (`flow/hold_eco.tcl`: a stray port register moved to a
neighbour's clock leaf, delay buffers beside the hold endpoints that still fail, only their nets
routed again).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-13, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-13 |
| Outlines | slice 54%, top 52%; die at most 121,000 um2, slice at most 23,900 um2 | slice 73.008 x 326.16 um (53.8%), die 315.792 x 383.13 um = 120,989 um2 (top 51.7%) | own utilization check on slice-final-10 and top-final-11 (PASS), goals pass |
| Channels between slices | at most 12 um | 6.48 um | top-place-10 |
| Strip routing | strip check without overflow | 0 overflow | strip-14 |
| Slice pins | frozen with the floorplan | the frozen places of `constraints/flow_slice_pins.tcl`; the top's LVS and the slice LEF check pass against them | slice-final-10, top-signoff-10 |
| Slice setup and hold, extracted | no negative slack | pass: setup +10.2 ps at SS, hold +3.9 ps at FF | slice-signoff-13 |
| Slice slew and capacitance | Liberty's limits | pass: 0 pins over (worst 305.3 ps at SS) | slice-signoff-13 |
| Slice clock | slew at most 60 ps at TT; port skew at most 50 ps | pass: 48.9 ps at TT at the sinks, port skew 25.9 ps at SS | slice-signoff-13 |
| Slice static IR drop | at most 1% (the slice's share of 3%) | 0.46% on VDD, 0.48% on VSS, 45.66 mW | slice-signoff-13 |
| Slice DRC, LVS, routing | clean | pass | slice-signoff-13 |
| Slice function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings, coverage, mutants (96.7%) pass | slice-signoff-13 |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-signoff-13 |
| Top setup and hold, extracted | no negative slack | pass: setup +11.0 ps at SS, hold +5.2 ps at FF (outputs +136.8 ps and +110.0 ps) | top-signoff-11 |
| Top slew and capacitance | Liberty's limits | pass: 0 pins over (worst 315 ps at SS) | top-signoff-11 |
| Top clock slew and port skew | slew at most 60 ps at TT; port skew at most 50 ps | pass: 23.3 ps at TT at the sinks; port skew 12.8 ps at SS on clk, 2.4 ps on hclk | top-signoff-11 |
| Top clock tree | balanced to the slices' insertion delay | insertion 662 to 785 ps at SS across the die (top 670 to 773 ps, slices 662 to 785 ps), skew 122.9 ps | own clock check on top-final-11 |
| Top static IR drop | at most 2% | pass: 1.40% on VDD, 1.85% on VSS | top-signoff-11 |
| Top LVS and macro views | clean; the layout's LEF is the slice's | pass on the frozen pins (0 shorts, 0 opens, 0 LEF differences); both checks failed in the run only on their pending rows, which no longer had anything to cover and are now removed | top-signoff-11 |
| Top routing and DRC | no marker | 1 M1 minimum-area piece on `clknet_1_1_0_u_egress0.h0_clock` at (127.197, 30.015) um, in routing and DRC alike (open, pending); 0 router markers in the flow | top-signoff-11, top-hold-3 |
| Top function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings, coverage, mutants (100%) and levels pass | top-signoff-11 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; lvs and macros on their stale pending rows (removed since); open: routing and drc (the M1 piece) | top-signoff-11 |
| SLVT share | at most 28% at each level | slice 1.60% (742 of 46,487), top 0.18% (59 of 32,435) | own SLVT check on slice-final-10 and top-final-11 (PASS) |
| Scan flush, four-state reset check | pass | slice: PASS (4 chains of 1,643 flops), reset check PASS; top: PASS (5 chains, 30,930 flops through the slices), reset check PASS | `runs/checks/` |
| Flat timing across both levels | no negative slack | fails: setup -8.7 ps at SS on 4 endpoints, the MAC `tvalid` and `tlast` inputs into the slices; hold -2.6 ps at FF on 1 endpoint, `u_slice2/fwd_tdata[66]_reg` into egress 2's store; the shift mode passes setup | own check on the flow's netlists and SPEF of top-final-11 and slice-final-10, `runs/checks/flat_timing.txt` |
| Own clock check | 60 ps at TT on every clock-tree pin | pass: 55.2 ps at TT over 38,058 tree pins of both levels; insertion 662 to 785 ps at SS across the die, skew 122.9 ps | own check on top-final-11 and slice-final-10, `runs/checks/clock_tree.txt` |
| PLL keep-out | 45 x 35 um, no cells or signal routing | obstructions on M1 to M7 from the floorplan; checked on top-place-8, not on the rebuild | top-place-8 |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,294 cells at NUM_CLASSES 8 | slice-signoff-13 |
| Top size (own logic) | 18,000 cells planned | 23,874 cells | top-signoff-10 |
| PTP ECO | under 1% of the slice's instances; frozen outline, pins and macros | 70 cells added, 29 removed, 0 resized or moved, 2 spares used: 101 of 46,492 instances (0.217%); setup +9.7 ps, hold +5.0 ps, 0 markers after the ECO stage; 12 bench runs in each bench pass; its sign-off run has not run | slice-ptp-eco-4 |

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
frozen slice, slice-final-10; its RTL and benches pass, and its ECO stage has run on that slice (see
Open).

## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), frozen with two changes named above.
  Specification, interface, review table (R1 to R48) and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL. Coverage and mutants
  pass at both levels, also in CI.
- The floorplan derived from the strip's cut budget (doc/plan.rst, runs/condor_ftu_floorplan.rst),
  with the strip check ending without overflow (strip-14) and the port rows' VDD straps cleared off
  the slices' north pins (R44).
- The slice on the frozen pins is signed off: slice-signoff-13 is SIGNOFF PASS with 28 checks on
  slice-final-10 (setup +10.2 ps, hold +3.9 ps, port skew 25.9 ps, clock slew 48.9 ps at TT, IR
  0.46% and 0.48%, routing, DRC, LVS, equiv, rtl, gatesim, coverage, mutants). Its hold stage moved
  one stray port register's clock (R48) and mended the hold paths that the threshold swap could not
  (R47). The project's own scan flush and four-state reset check pass on it.
- The top on that slice (top-final-11): setup +12.3 ps at SS and hold +5.2 ps at FF in the flow,
  0 router markers after its hold stage; in its sign-off run (top-signoff-11) timing, clocks, slew, IR
  (1.40% and 1.85%), LVS on the frozen pins, the slice's LEF, equiv, rtl, gatesim, mutants and levels pass.
- Own checks on slice-final-10 and top-final-11: utilization (53.8% and 51.7% against 54% and 52%),
  SLVT share (1.60% and 0.18%), clock check (55.2 ps at TT on every tree pin of both levels), scan flush and four-state reset check of both levels.
- The late change: `eco/ptp.patch` now registers the UDP port match at E2 (R46), and its ECO on the
  frozen slice changes 101 of 46,492 instances (0.217%) with setup +9.7 ps and 0 markers
  (slice-ptp-eco-4); `eco/ptp_tb.patch` with benches that fail on the frozen RTL and pass on the
  patched one (12 runs in each bench).
- The slice's spare cells, the gap between stacked SRAMs, the slice port budgets measured on the
  top's placement, and `make handoff`.

Open:

- The top is not signed off: top-signoff-11 is SIGNOFF FAIL. One M1 piece under the minimum area on
  `clknet_1_1_0_u_egress0.h0_clock` at (127.197, 30.015) um stands in routing and DRC (pending);
  routing the net again in the hold stage laid the same piece, and its cause is not found yet. Its
  lvs and macros checks failed only on pending rows left from the earlier pins, now removed; no run
  has yet read the cleaned pending list.
- Flat timing across both levels (own check on the flow's netlists and SPEF of top-final-11 and
  slice-final-10) misses: setup -8.7 ps at SS on 4 endpoints, the MAC `tvalid` and `tlast` inputs
  (400 ps of external delay) through the top's input buffer and the slice's into
  `u_hdr_capture`; hold -2.6 ps at FF on one endpoint, `u_slice2/fwd_tdata[66]_reg` into egress 2's
  store (50 ps of SRAM hold), the register whose clock the slice's hold stage moved 77 ps earlier.
  Each level passes alone; the top timed that path on the slice's view. Not yet fixed: the MAC
  inputs need their top-level buffers placed at the slice pins or a budget that counts them, and the
  top's hold stage a margin on paths launched inside a slice, as it keeps on paths from ports.
- The late change on the frozen slice-final-10 reached its fix stage and threshold swap
  (slice-fix-eco-2: +9.7 ps, 0 markers, 3 drivers sized, no cell swapped); its hold stage, finish
  and views were still running at this state's stop. Its own sign-off run
  (`signoff/flow_slice_eco.toml`, goals 464 of 46,492 instances), the top with the ECO'd slice and
  its sign-off run (`signoff/condor_ftu_eco.toml`), and flat timing on them have not run.
- The hand-off folders (`make handoff`) were not built from the final layouts.
- Release 1.0 has not been made. A run of `make signoff` from a clean checkout began in this state
  (at commit b82eb1f, brought to b7f110a with git) and reached the slice's global route and the
  top's detailed route; its slice routing was stopped twice by the machine running out of memory
  beside the other runs, and the run was stopped. `signoff run --release` has not been run.
- The project's own floorplan check of the top (`make check-floorplan-top`) fails two items: port
  3's west pair of stores stands under slice 2, west of the PLL keep-out, as R30 decided, and the
  check wants every store within 6 um of its own slice.
- Placement regions for each port's egress logic (R30), and the slice's size (37,294 cells against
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
