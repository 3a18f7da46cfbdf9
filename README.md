# Condor-FTU

Condor-FTU is the flow-aware packet thinning unit of an emulator speed-bridge NIC. It takes four
200GbE MAC streams, parses each frame's header, looks its flow up in a 2,048-entry table per port and
decides which frames reach a hardware emulator that can take only part of the line rate. Four
hardened `flow_slice` partitions, one per port, stand under the `condor_ftu` top, which holds the
AHB-Lite registers, a consumption meter, the egress stores and the merge onto one 256-bit stream.
The design is built in ASAP7 at 1.0 GHz.

![flow_slice routed](runs/pictures/flow_slice_final.png)

The picture shows the routed `flow_slice` (run slice-final-1): the four flow-table SRAMs in two
columns, the stats SRAM at the south-east corner and the logic between them.

![condor_ftu routed](runs/pictures/condor_ftu_final.png)

The routed top (run top-final-2): the four slices in a row over the strip, which holds the
sixteen egress stores under their slices, the top's logic and the PLL keep-out at the south-east
corner.

## Targets and measured figures

Figures from the RTL of commit 2c31d98 (frozen) and the flow of the commit that each run in
[runs/runs.rst](runs/runs.rst) names, up to commit 1794534 for the routed top (top-final-2) and fbcec50
for the repaired slice (slice-final-2). Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner (FF) for hold, with 5% OCV and 30 ps of setup uncertainty. Sign-off figures are
from `signoff` 1.6d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-1, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-1 |
| Slice setup and hold, extracted | no negative slack | setup +6.3 ps at SS, hold +5.1 ps at FF | slice-signoff-3 |
| Slice slew | Liberty's 320 ps | 1 pin over at SS (322.6 ps), none at TT | slice-signoff-3 |
| Slice clock | slew at most 60 ps at TT | 41.0 ps at TT; skew 58 ps at SS; port skew 25.9 ps | slice-eco-4, slice-signoff-3 |
| Slice static IR drop | at most 1% (the slice's share of 3%) | 0.34% (2.37 mV), 44.0 mW | slice-signoff-3 |
| Slice DRC, LVS | clean | DRC and LVS pass; router check: 3 M4 spacing markers | slice-signoff-3 |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: rtl, routing, electrical in `signoff/pending` | slice-signoff-3 |
| Slice scan flush, four-state reset check | pass | 4 chains of 1,643 flops flushed; 7 control outputs known after reset | slice-final-2, `checks/` |
| Top placed slack at SS | within 50 ps of 1.0 ns | -19.5 ps on ideal clocks | top-place-6 |
| Top clock tree | balanced to the slices' insertion delay | slices' registers within 1 ps of the top's mean at SS after the tree, 11 ps early routed; skew 93 ps at SS after the tree, 106 ps routed | top-cts-7, top-final-2 |
| Top clock slew and port skew | slew at most 60 ps at TT; port skew at most 50 ps | register clock pins 36.5 ps at TT; port skew 53.5 ps at SS (73 of 302 emulator output registers over), met at TT and FF | top-signoff-4 |
| Top function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings pass on the routed netlist | top-signoff-4 |
| Top routing | no overflow, no marker | global route 1,832 overflow; 3,763 router markers and 3,843 sign-off rule markers, all but 41 over port 2's stores (1,441 M6 shorts) | top-grt-8, top-route-4, top-signoff-4 |
| Top setup and hold, extracted | no negative slack | setup -56.1 ps at SS (55 endpoints); hold -9.6 ps at SS (9), -0.5 ps at FF (1) | top-signoff-4 |
| Flat timing across both levels | no negative slack | setup -64.4 ps at SS (60 endpoints, 43 across a slice boundary); hold -9.8 ps at SS, -0.6 ps at FF, none across a boundary | top-signoff-4, slice-signoff-3, `make flat-timing` |
| Top static IR drop | at most 2% | 2.28% on VDD (port 3's stores); 8.13% on VSS in the port buffer rows, 2.5% at most in the strip | top-signoff-4 |
| Top DRC, LVS | clean | DRC: 15 rules broken, 12,287 M4 width markers near the slices' north edges and the router's markers over port 2's stores; LVS not traced (the merged `flow_slice` cell differs from its library) | top-signoff-4 |
| Top scan flush, four-state reset check | pass | 5 chains of 7,682, 7,681, 7,682, 7,681 and 91 flops flushed through the slices; 8 control outputs known after reset | top-final-2, `checks/` |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,883 cells at NUM_CLASSES 8 (50,419 at 16) | slice-signoff-1, synth-16 |
| Top size (own logic) | 18,000 cells planned | 23,482 cells | synth-8 |
| Starting utilization | 54% slice, 52% top | 53.9% slice, 52.3% top (the 36.99 um strip under the slices, less the keep-out) | synth-8 |
| Outlines (frozen) | rectangles | slice 101.088 x 233.28 um, die 428.112 x 275.94 um | top-place-2 |
| Channels between slices | at most 12 um | 6.48 um | top-place-2 |
| PLL keep-out | 45 x 35 um, no cells or signal routing | no cell inside, obstructions on M1 to M7 | top-place-2, floorplan check |
| SLVT share | at most 28% at each level | 0% (LVT and RVT only) | slice-final-2, top-final-2, `runs/checks/` |

## RTL freeze

The RTL is frozen at the content of commit 2c31d98, with `NUM_CLASSES` = 8. From here on an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
The outlines frozen with it (doc/plan.rst, RTL freeze):

| Outline | Width x height | Area |
|---|---|---|
| Slice core, 53.9% utilization | 96.768 x 228.96 um | 22,156 um2 |
| Slice outline | 101.088 x 233.28 um | 23,582 um2 |
| Top placement area (strip less keep-out), 52.3% utilization | 423.792 x 36.99 um strip | 14,269 um2 |
| Die | 428.112 x 275.94 um | 118,133 um2 |

## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), frozen. Specification, interface,
  review table and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL, the exact case of
  review finding R25 and the sweeper's write drop included. Coverage above 99% of lines and
  branches at both levels, also run in CI.
- The slice from RTL to GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS), its
  timing repaired on the routed layout, with a whole sign-off run on record that meets setup and
  hold at every corner (runs/flow_slice_signoff.rst).
- The top from RTL to GDS (run top-final-2): upright egress stores, a power grid fed at its bumps
  whose M8 and M9 carry the slices' current, a designed clock tree balanced to the routed slices'
  views with stray clock pins fed apart, global and detailed routing, fill and a GDS with the
  slices' routed GDS merged (runs/condor_ftu_route.rst, runs/condor_ftu_grid.rst).
  Its whole sign-off run is on record (top-signoff-3, runs/condor_ftu_signoff.rst), with its
  figures in `runs/signoff.csv`. Equivalence and the RTL match now pass: the top's core chains
  are stitched after the slices, so the slices' scan inputs stay as the RTL has them.
- Flat timing and the clock-tree figures across both levels on the extracted netlists, the scan
  flush through every chain of the top (through the four slices) and the top's four-state reset
  check (`runs/checks/`).
- The project's own checks in `checks/`, each seen to fail on a broken input. `make signoff`
  rebuilds both levels and runs the sign-off command and these checks.

Open:

- The strip does not route cleanly. The strip check ends with 297 overflow (strip-11), the placed
  top's global route with 1,832 (top-grt-8), and the detailed route leaves 3,763 markers, all but
  a few over and beside port 2's stores, where only M6 runs east and west over an upright store
  (runs/condor_ftu_route.rst). The grid that the IR drop needs and the lowered slices cost the strip
  M6 and one row, so the markers nearly doubled against the thinner grid's 1,916. Review finding
  R5's cover is therefore not met. The plan's remedy, taller and narrower slices for a 40.5 um
  strip, and slice pins ordered by lane over their stores are untried.
- The top's IR drop: 2.28% on VDD at port 3's stores and 8.13% on VSS in the port buffer rows,
  against 2% (top-signoff-4, was 18.1% and 20.7%). No M6 strap reaches the port buffer rows, and a
  pair over them took the rows' routing (runs/condor_ftu_grid.rst).
- Top timing: setup -56.1 ps at SS, hold -9.6 ps at SS and -0.5 ps at FF, 305 slew misses at SS,
  port skew 53.5 ps at SS at the emulator output registers. The routed-layout repair that closed
  the slice (`make eco-top`) has not run on the top and is not in its chain.
- The top's LVS did not trace the merged GDS: it found the `flow_slice` cell drawn other than in
  the slice's library (top-signoff-4); the cause is not found. DRC and LVS of top-final-1 are in
  runs/condor_ftu_signoff.rst.
- Flat timing fails: setup -64.4 ps at SS, 43 of the 60 misses across a slice boundary (worst
  `u_slice3/cfg_ready` into the register block at the strip's west end), and hold -9.8 ps at SS and
  -0.6 ps at FF inside the top (`runs/checks/`). The 679 hold misses across the boundaries of
  top-final-1 are gone; since then the top's tree is built on the routed slice's views and the
  slice's own hold was repaired, and which of the two removed them was not separated.
  The project's clock check holds every clock-tree pin to 60 ps at TT and failed on top-final-1 at
  the input of a stray-pin repeater chain.
- Slice sign-off misses, each in `signoff/pending`: one pin 2.6 ps over Liberty's slew limit at
  SS, 3 M4 spacing markers where the floorplan stacks SRAMs without a gap, and 80 registers that
  synthesis renamed so that the rtl check cannot match them (slice-signoff-3).
- The slice port budgets in `constraints/flow_slice.sdc` are the starting estimates; flat timing
  now shows a worst path across a slice boundary of -14.2 ps setup at SS.
- The slice bench's `cfg_` accesses and `rst_n` are driven from an initial block at the clock edge,
  a race in Verilator that no run has shown yet; the same race made a gate-level run fail.
- The slice is 37,883 cells against the planned 24,000, even at the smallest accepted
  `NUM_CLASSES` (runs/first_synthesis.rst).
- The sweeper's write drop in its evaluation state (`rtl/flow_table.sv`) cannot be reached, since
  the sweeper reads only at an edge where no slot starts; coverage lists that line as missed.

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
| `make final-slice`, `make views-slice`, `make route-top`, `make final-top` | Clock tree, routing, timing repair on the routed slice, GDS and hand-off views |
| `make eco-top`, `make strip-top` | The top's timing repair on its routed layout (not yet in its chain); the strip's global-route check |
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
