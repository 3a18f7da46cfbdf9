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
[runs/flow_slice_route.rst](runs/flow_slice_route.rst).

The design is not signed off. The slice's whole sign-off run (slice-signoff-8) is SIGNOFF OPEN with
27 checks passing and only the rtl check open; the top's (top-signoff-8) passes setup, hold, clocks,
LVS and its macro views, and misses slew, IR drop, one M1 marker and the levels check. What still
fails stands in `signoff/pending` and under Open below.

## Targets and measured figures

Figures from the RTL of commits 76f25e6 (slice) and 160d911 (top) and the flow of commits 3e917ca
(slice) and 193d8b8 (top), the late change from 3e917ca (its ECO stage) and 64ae37d (its threshold
swap, and the top with it); the run names are rows of [runs/runs.rst](runs/runs.rst). Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% OCV and
30 ps of setup uncertainty. Sign-off figures are from `signoff` 1.6d. Each level finishes from its
routed-layout repair (`flow/eco_timing.tcl`: repair on the global router's guides, the whole level
routed again), the slice from a fix stage on the repair's extraction (`flow/fix_stage.tcl`: slew and
clock-slew misses mended, only those nets routed again), and both from a threshold swap on the
extraction (`flow/vt_stage.tcl`: cells on paths under the margin take the SLVT flavour of their own
cell, so no wire moves).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-8, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-8 |
| Outlines | slice 54%, top 52%; die at most 121,000 um2, slice at most 23,900 um2 | slice 73.008 x 326.16 um (53.7%), die 315.792 x 382.86 um = 120,904 um2 (top 52.0%) | synth-9, slice-signoff-8 (goals pass) |
| Channels between slices | at most 12 um | 6.48 um | top-place-8 |
| Strip routing | strip check without overflow | 0 overflow; top detailed route 0 markers after the repair | strip-12, top-eco-2 |
| Slice setup and hold, extracted | no negative slack | pass: setup +10.5 ps at SS, hold +0.5 ps at FF | slice-signoff-8 |
| Slice slew and capacitance | Liberty's limits | pass: 0 pins over, worst 313 ps at SS (31 pins up to 621 ps in slice-signoff-6) | slice-signoff-8 |
| Slice clock | slew at most 60 ps at TT; port skew at most 50 ps | pass: clock slew 48.8 ps at TT, port skew 40.5 ps at SS | slice-signoff-8 |
| Slice static IR drop | at most 1% (the slice's share of 3%) | 0.44% on VDD, 0.39% on VSS, 45.54 mW | slice-signoff-8 |
| Slice DRC, LVS, routing | clean | pass | slice-signoff-8 |
| Slice function and logic | sign-off checks pass | equiv, gatesim, structure, crossings pass; rtl open (12 flip-flop bits merged by synthesis, 16 RTL registers without a partner) | slice-signoff-8 |
| Slice SLVT share | at most 28% | 3.0% (1,374 of 46,439 cells) | slice-vt-3 |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, rtl open | slice-signoff-8 |
| Top placed slack at SS | within 50 ps of 1.0 ns | +3.6 ps on ideal clocks | top-place-8 |
| Top clock tree | balanced to the slices' insertion delay | slice pins within 1 ps at SS; top insertion 682 to 798 ps at SS | top-cts-10, top-final-7 |
| Top clock slew and port skew | slew at most 60 ps at TT; port skew at most 50 ps | pass | top-signoff-8 |
| Top function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings pass | top-signoff-8 |
| Top routing | no overflow, no marker | 0 router markers; sign-off's rule check finds 1 M1 minimum-area marker on a clock net | top-eco-2, top-signoff-8 |
| Top setup and hold, extracted | no negative slack | pass: +5.1 ps at SS, +5.5 ps at FF in the flow | top-signoff-8, top-final-7 |
| Top slew | Liberty's 320 ps | 65 pins over at SS (worst 387.6 ps), long strip nets of weak drivers; the threshold swap of 64ae37d takes 58 of them (27 drivers to SLVT), leaving 7 loads of the slices' `cfg_rdata` outputs, not yet signed off | top-signoff-8, trial on top-eco-2 |
| Top static IR drop | at most 2% | 2.36% on VDD, 2.47% on VSS; cause and fix in review finding R42 | top-signoff-8 |
| Top DRC, LVS | clean | LVS passes; DRC 1 M1 minimum-area marker on a clock net | top-signoff-8 |
| Top macro views | the layout's LEF is the slice's | pass: the top's finish gives the slice abstract the final LEF's SLVT implant obstructions | top-signoff-8 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on the macros row of `signoff/pending` that nothing failed under any more (removed since); open: routing, ir, drc, electrical, levels | top-signoff-8 |
| Flat timing across both levels | no negative slack | setup -6.2 ps at SS in func mode on 2 endpoints, the MAC `tlast` inputs of ports 3 and 2 into the slices' header capture through each slice's input buffer (BUFx2 driving 19 fF); hold passes (+0.5 ps at FF), shift mode passes | `make flat-timing` on top-final-7 with slice-final-6 |
| Scan flush, four-state reset check | pass | pass at both levels: the slice's 4 chains of 1,640 flops, the top's 5 chains of 7,698, 7,698, 7,697, 7,698 and 91 flops flushed through the slices; every control output known after reset | `runs/checks/` on top-final-7 with slice-final-6 |
| Own clock check | 60 ps at TT on every clock-tree pin | fails at the top only: 68.2 ps at TT at one leaf buffer's input in egress 0 (`clkbuf_leaf_16_u_egress0.h0_clock/A`, fed by a BUFx4; the fix stage upsized it, but the top's fix stage is out of the chain); the slices read 49.7 ps (93.2 ps before); flat skew 147 ps at SS | `runs/checks/clock_tree.txt` |
| PLL keep-out | 45 x 35 um, no cells or signal routing | no cell inside, obstructions on M1 to M7 | top-place-8, floorplan check |
| SLVT share | at most 28% at each level | 2.96% in the slice, 0.35% at the top | `runs/checks/slvt_share.txt` |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,230 cells at NUM_CLASSES 8 | synth-9 |
| Top size (own logic) | 18,000 cells planned | 23,860 cells | synth-9 |
| PTP ECO | under 1% of the slice's instances; frozen outline, pins and macros | 132 cells added, 27 removed, 129 resized, 2 moved of 46,444 (each at most 490), outline, pins and pin order unchanged; 12 bench runs pass; setup -69.5 ps at SS on 4 `frame_control` endpoints, 22 slew pins; SIGNOFF OPEN (slack, electrical, rtl) | slice-ptp-eco-3, slice-eco-signoff-2 |

## RTL freeze

The RTL was frozen at the content of commit 2c31d98, with `NUM_CLASSES` = 8. Two changes followed,
each with the report that asked for it in its commit: 76f25e6 removes the sweeper's write drop in
its evaluation state, which coverage showed never reached and a proof showed unreachable, and
160d911 registers each slice's configuration response at the top, which flat timing showed 64.4 ps
short across the die. The outlines were frozen again with the floorplan of commit ca42a9b
(doc/plan.rst, Derived sizes):

| Outline | Width x height | Area |
|---|---|---|
| Slice core, 53.7% utilization | 68.688 x 321.84 um | 22,107 um2 |
| Slice outline | 73.008 x 326.16 um | 23,812 um2 |
| Top placement area (strip less keep-out), 52.0% utilization | 311.472 x 51.03 um strip | 14,488 um2 |
| Die | 315.792 x 382.86 um | 120,904 um2 |

The late change (PTP messages as control traffic) is carried as a patch in `eco/` for an ECO on the
frozen slice; its RTL and benches pass. Its layout stages ran on the final slice (slice-ptp-eco-3)
and still miss setup (see Open).

## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), frozen with two changes named above.
  Specification, interface, review table (R1 to R42) and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL. Coverage and mutants
  pass at both levels, also in CI.
- The floorplan derived from the strip's cut budget (doc/plan.rst, runs/condor_ftu_floorplan.rst),
  with the strip check ending without overflow (strip-12).
- The slice in sign-off (slice-signoff-8): setup +10.5 ps, hold +0.5 ps, no slew pin over the limit,
  clock slew 48.8 ps at TT, port skew, IR drop (0.44%), routing, DRC, LVS, equiv, gatesim, coverage
  and mutants. The fix stage (`flow/fix_stage.tcl`, R39, R40) mended the 31 slew pins that the
  routed-layout repair's estimates had passed and the two clock nets over 60 ps at TT.
- The top's setup, hold, clocks, port skew, LVS and macro views in sign-off (top-signoff-8). The top's
  finish now gives the slice abstract in its database the final slice LEF's SLVT implant
  obstructions.
- The slice's spare cells, the gap between stacked SRAMs, the late change as `eco/ptp.patch` and
  `eco/ptp_tb.patch` with benches that fail on the frozen RTL and pass on the patched one (12 runs in
  the slice's ECO bench, as the design check allows), the slice port budgets measured on the top's
  placement, and `make handoff`.

Open:

- rtl check of the slice: Yosys merges 12 flip-flop bits whose next states are equal, so 16 RTL
  registers have no partner. A `keep` attribute on the flip-flops until they are mapped made the
  check pass on a trial synthesis (6,651 of 6,651 registers proved, 69 more cells); it needs the
  slice built again from synthesis, which the frozen slice and its late change do not take.
- Top slew: 65 pins at SS up to 387.6 ps on long strip nets with weak drivers and the slices'
  `cfg_rdata` loads. The threshold swap of commit 64ae37d gives those drivers SLVT and leaves the 7
  `cfg_rdata` loads in a trial; the frozen top has not been finished and signed off with it. The top's
  fix stage cleared all 65 but left 172 router markers (top-fix-3), so it is left out of the chain.
- Top IR drop: 2.36% on VDD and 2.47% on VSS against 2%. Review finding R42 gives the cause (the
  rows above the stores reach the grid only along their rails, and the stores' current spreads
  through M8 and M9) and a grid change that reads 1.42% and 1.82% in an analysis of the final
  layout; it needs the top routed again. Note that the limits charge each store Liberty's 5.52 mW
  plus 1.5 mW, where the requirements take 1.5 mW per 128x64 macro.
- Top: 1 M1 minimum-area marker on a clock net (the router reports none); levels stays open while
  the slice's run is OPEN. The project's clock check reads 68.2 ps at TT at one leaf buffer's input in
  egress 0 (its BUFx4 driver needs the upsizing that the top's fix stage would give it).
- The hand-off folders (`make handoff`) were not built again from the final layouts of this session.
- Flat timing: setup -6.2 ps at SS in func mode on 2 paths from the MAC `tlast` inputs of ports 3
  and 2 into the slices' header capture (`runs/checks/flat_timing.txt`). Each slice meets its own
  budget with 10.5 ps to spare, so the slice's input budget for `mac_*` is looser than the flat
  arrival; the slice's input buffer, a BUFx2 driving 19 fF, is the place to gain it.
- The PTP ECO on the final slice (slice-ptp-eco-3, then the slice's fix stage and threshold swap):
  outline, pins and pin order unchanged and well under 1% of the instances changed, 12 bench runs,
  clocks, IR, DRC and LVS pass (slice-eco-signoff-2), but setup misses by 69.5 ps at SS on the four
  `frame_control` endpoints and 22 pins exceed the slew limit, both in the patch's own cone (OR4x1
  and OR5x1 gates on 15 to 23 fF that the placement estimates read short). The patch's gates need
  sizing on the extraction. Flat timing of the top with the ECO'd slice reads the same -69.5 ps
  (`make flat-timing-eco`).
- The top with the ECO'd slice in all four instances (`make ptp-final-top`, `signoff/condor_ftu_eco.toml`,
  run top-eco-signoff-1): setup (+5.0 ps) and hold, clocks, frozen pins, pin order, outline and logic,
  the 12-run bench with the PTP runs, equiv, rtl, gatesim, LVS and crossings pass. Its threshold swap
  gave 27 slew drivers SLVT, which leaves 7 slew pins (the `cfg_rdata` loads; 65 in the frozen top),
  and it keeps the frozen top's M1 marker and IR drop (2.36% and 2.47%, measured in a separate `--only
  ir` run, since the whole run's IR check started before the ECO'd slice's report existed). Mutants pass;
  its DRC and power checks had not finished when this state was written, so the run is incomplete
  and has no verdict.
- Release 1.0 (`make signoff` from a clean checkout and `signoff run --release` on each level) has not
  been run.
- Placement regions for each port's egress logic (R30), and the slice's size (37,230 cells against
  the planned 24,000, runs/first_synthesis.rst).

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
