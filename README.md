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

The design is not signed off. Both levels have a routed GDS and a whole sign-off run on record
(slice-signoff-6, top-signoff-7): setup and hold now pass at both levels, and what still fails stands
in `signoff/pending` and under Open below.

## Targets and measured figures

Figures from the RTL of commits 76f25e6 (slice) and 160d911 (top) and the flow of commits 6c01e56
(slice) and b302fa8 (top); the run names are rows of [runs/runs.rst](runs/runs.rst). Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% OCV and
30 ps of setup uncertainty. Sign-off figures are from `signoff` 1.6d. Each level finishes from its
routed-layout repair (`flow/eco_timing.tcl`: repair on the global router's guides, the whole level
routed again) and a threshold swap on its extraction (`flow/vt_stage.tcl`: cells on failing paths
take the SLVT flavour of their own cell, so no wire moves).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-6, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-6 |
| Outlines | slice 54%, top 52%; die at most 121,000 um2, slice at most 23,900 um2 | slice 73.008 x 326.16 um (53.7%), die 315.792 x 382.86 um = 120,904 um2 (top 52.0%) | synth-9, slice-signoff-6 (goals pass) |
| Channels between slices | at most 12 um | 6.48 um | top-place-8 |
| Strip routing | strip check without overflow | 0 overflow; top detailed route 0 markers after the repair | strip-12, top-eco-2 |
| Slice setup and hold, extracted | no negative slack | pass: setup +0.065 ps at SS, hold +0.6 ps at FF (was -91.2 ps of setup) | slice-signoff-6 |
| Slice slew and capacitance | Liberty's limits | 31 pins over 320 ps at every corner (the loads of three nets that the repair split off SRAM outputs; 210 before) | slice-signoff-6 |
| Slice clock | slew at most 60 ps at TT; port skew at most 50 ps | port skew passes (63.3 ps before); clock slew 62.81 ps at TT at one gated leaf (12 pins) | slice-signoff-6 |
| Slice static IR drop | at most 1% (the slice's share of 3%) | 0.42% on VDD, 0.37% on VSS (1.16% before), 45.5 mW | slice-signoff-6 |
| Slice DRC, LVS, routing | clean | pass | slice-signoff-6 |
| Slice function and logic | sign-off checks pass | equiv, gatesim, structure, crossings pass; rtl open (16 RTL registers without a partner) | slice-signoff-6 |
| Slice SLVT share | at most 28% | 2.2% (1,001 of 46,406 cells) | slice-vt-1 |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on two pending rows that nothing failed under any more (removed since); open: rtl, clocks, electrical | slice-signoff-6 |
| Top placed slack at SS | within 50 ps of 1.0 ns | +3.6 ps on ideal clocks | top-place-8 |
| Top clock tree | balanced to the slices' insertion delay | slice pins within 1 ps at SS; top insertion 682 to 798 ps at SS | top-cts-10, top-final-6 |
| Top clock slew and port skew | slew at most 60 ps at TT; port skew at most 50 ps | pass (port skew was 50.5 ps) | top-signoff-7 |
| Top function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings pass | top-signoff-7 |
| Top routing | no overflow, no marker | 0 router markers; sign-off's rule check finds 1 M1 minimum-area marker on a clock net | top-eco-2, top-signoff-7 |
| Top setup and hold, extracted | no negative slack | pass (setup was -59.9 ps, hold -1.3 ps) | top-signoff-7 |
| Top slew | Liberty's 320 ps | 65 pins over at SS (worst 387.6 ps), long east-west strip nets of weak drivers (266 before) | top-signoff-7 |
| Top static IR drop | at most 2% | 2.36% on VDD, 2.47% on VSS (9.13% and 3.03% before) | top-signoff-7 |
| Top DRC, LVS | clean | LVS passes (3 shorts before); DRC 1 M1 minimum-area marker on a clock net, as in top-signoff-5 | top-signoff-7 |
| Top macro views | the layout's LEF is the slice's | fails: the slice's final LEF has obstructions on the SLVT implant layers that the LEF the top was laid out with lacks | top-signoff-7 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: macros (the slice LEF's SLVT implant obstructions), and lvs, slack and clocks only on pending rows that nothing failed under any more (removed since); open: routing, ir, drc, electrical, levels | top-signoff-7 |
| Flat timing across both levels | no negative slack | setup -6.1 ps at SS in func mode, 3 endpoints across a slice boundary (`mac3_tlast` and `mac2_tlast` into the slices' `frame_beats[2]`, `u_slice0/vrd_frame[1]` into egress 0); hold passes, shift mode passes (was -91.2 ps setup and -12.0 ps hold) | `make flat-timing` on top-final-6 with slice-final-5 |
| Scan flush, four-state reset check | pass | pass at both levels: the slice's 4 chains of 1,640 flops, the top's 5 chains of 7,698, 7,698, 7,697, 7,698 and 91 flops flushed through the slices; every control output known after reset | `runs/checks/` on top-final-6 with slice-final-5 |
| Own clock check | 60 ps at TT on every clock-tree pin | fails: 93.2 ps at TT at each slice's `clkbuf_sram_0/A`, an SRAM clock buffer fed over 103 um (53 pins above 60 ps, the top's worst 68.2 ps); flat skew 147 ps at SS across both levels, slices 72 ps each | `runs/checks/clock_tree.txt` |
| PLL keep-out | 45 x 35 um, no cells or signal routing | no cell inside, obstructions on M1 to M7 | top-place-8, floorplan check |
| SLVT share | at most 28% at each level | 2.16% in the slice, 0.30% at the top | `runs/checks/slvt_share.txt` |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,230 cells at NUM_CLASSES 8 | synth-9 |
| Top size (own logic) | 18,000 cells planned | 23,860 cells | synth-9 |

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
frozen slice; its RTL and benches pass. Its layout stage ran on the final slice (slice-ptp-eco-2)
and misses setup (see Open).

## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), frozen with two changes named above.
  Specification, interface, review table (R1 to R38) and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL. Coverage and mutants
  pass at both levels, also in CI.
- The floorplan derived from the strip's cut budget (doc/plan.rst, runs/condor_ftu_floorplan.rst),
  with the strip check ending without overflow (strip-12).
- Setup and hold at both levels in sign-off (slice-signoff-6, top-signoff-7), from the routed-layout
  repair that times on the global router's guides and routes the whole level again (0 router
  markers at both levels) and the threshold swap on the extraction (2.2% SLVT in the slice, 0.3% at
  the top). doc/plan.rst, Closing the routed levels, gives the steps.
- Port skew at both levels: the slice's late clock branch of 96 registers moved up (R37).
- The slice's IR drop (0.42%), routing, DRC and LVS; the top's LVS; the top's VDD strap along the
  port buffer rows (9.13% there before).
- The slice's spare cells, the gap between stacked SRAMs, the late change as `eco/ptp.patch` and
  `eco/ptp_tb.patch` with benches that fail on the frozen RTL and pass on the patched one, the slice
  port budgets measured on the top's placement, and `make handoff`.

Open:

- Slice slew: 31 pins at 0.62 ns, the loads of three nets that the repair split off SRAM outputs
  (BUFx6f over 149 to 168 um), which the global router's estimate passed. The repair can run
  without its load-splitting move; that run has not been made.
- Top slew: 65 pins at SS up to 387.6 ps on long east-west nets of the strip with weak drivers,
  also passed by the global router's estimate.
- Slice clock slew 62.81 ps at TT at one gated leaf of the register block (12 pins), after its
  buffer took SLVT; the slow clock slew of 96 ps at an SRAM's clock buffer fed over 103 um without a
  repeater (the own clock check reads it).
- Flat timing: setup -6.1 ps at SS in func mode on three paths across a slice boundary (the MAC
  `tlast` inputs of ports 2 and 3 into the slices' header capture, and slice 0's `vrd_frame[1]`
  into its egress unit); each level meets its own budgets with 0.1 to 3.6 ps to spare, and flat
  timing reads a few ps worse.
- Top IR drop: 2.36% on VDD and 2.47% on VSS against 2%, at the hold buffers and stores of port 3's
  and port 2's egress logic in the strip.
- Top: 1 M1 minimum-area marker on a clock net (the router reports none); the slice LEF's SLVT
  implant obstructions differ from the LEF the top was laid out with (macros check), since the
  threshold swap came after the top's placement.
- The slice's own sign-off verdict is FAIL until its run is repeated without the two stale rows,
  so the top's levels check fails too.
- rtl check: 16 RTL registers without a partner, 11 of them registers that equal another one in the
  RTL and are merged by synthesis.
- The PTP ECO on the final slice (slice-ptp-eco-2): 0 markers and 0.233% of instances changed, but
  setup -401.7 ps at SS at the changed `frame_control` registers and -157 ps at `class_match`,
  whose nets gained the new loads; its repair on placement estimates read +6.5 ps. Its sign-off
  (slice-eco-signoff-1) keeps the frozen outline, pins and pin order and the 1% goals, and passes
  routing, DRC, LVS, IR and gatesim, but fails slack, slew, clocks, rtl and the design check's
  limit of 12 bench runs (the ECO's bench has 15). The top with the ECO'd slice and release 1.0 are
  not done.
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
| `make strip-top`, `make strip-demand`, `make port-budgets`, `make pictures` | The strip's global-route check, its cut demand, the slice port budgets on the top's placement, floorplan pictures |
| `make ptp-bench-slice`, `make ptp-bench-top`, `make ptp-synth-slice` | The late change: benches and synthesis of the patched copy in `build/eco/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels and the ECO'd slice in `build/handoff/` |
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks |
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
