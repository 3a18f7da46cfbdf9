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

## Targets and measured figures

Figures from the RTL of commit 2c31d98 (frozen) and the flow of the commit that each run in
[runs/runs.rst](runs/runs.rst) names. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner (FF) for hold, with 5% OCV and 30 ps of setup uncertainty. Sign-off figures are
from `signoff` 1.6d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-1, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-1 |
| Slice setup and hold, extracted | no negative slack | setup -26.5 ps at SS (15 endpoints), hold -5.1 ps at FF (15 endpoints) | slice-signoff-1 |
| Slice slew | Liberty's 320 ps | 301 pins over at SS, 4 at TT, worst 512 ps | slice-signoff-1 |
| Slice clock | slew at most 60 ps at TT | 39.9 ps at TT, 52 ps at SS; skew 61 ps; port skew 24 ps | slice-signoff-1 |
| Slice static IR drop | at most 1% (the slice's share of 3%) | 0.34% (2.37 mV), 43.9 mW | slice-signoff-1 |
| Slice DRC, LVS | clean | DRC and LVS pass; router check: 3 M4 spacing markers | slice-signoff-1 |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: rtl, routing, slack, electrical in `signoff/pending`; gatesim passes since the bench fix | slice-signoff-2, slice-gatesim-2 |
| Slice scan flush, four-state reset check | pass | 4 chains of 1,643 flops flushed; 7 control outputs known after reset | slice-final-1, `checks/` |
| Top placed slack at SS | within 50 ps of 1.0 ns | -2.1 ps on ideal clocks | top-place-2 |
| Top clock tree | balanced to the slices' insertion delay | slices' registers 8 ps after the top's mean at SS; top skew 73 ps; clock slew 99 ps at SS on port 3's gated registers | top-cts-2 |
| Top function and logic | sign-off checks pass | bench, gatesim, coverage, mutants, structure, crossings pass; equiv and rtl miss at the 4 stitched scan inputs of `u_slice0` | top-signoff-1 |
| Top routing, GDS, timing, IR drop, DRC, LVS, flat timing | as the sign-off limits | not reached: the top is not routed; its whole sign-off run judged the clock-tree database | top-signoff-1 |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,883 cells at NUM_CLASSES 8 (50,419 at 16) | slice-signoff-1, synth-16 |
| Top size (own logic) | 18,000 cells planned | 23,482 cells | synth-8 |
| Starting utilization | 54% slice, 52% top | 53.9% slice, 51.9% top (strip less keep-out) | synth-8 |
| Outlines (frozen) | rectangles | slice 101.088 x 233.28 um, die 428.112 x 275.94 um | top-place-2 |
| Channels between slices | at most 12 um | 6.48 um | top-place-2 |
| PLL keep-out | 45 x 35 um, no cells or signal routing | no cell inside, obstructions on M1 to M7 | top-place-2, floorplan check |
| SLVT share | at most 28% at each level | 0% (LVT and RVT only) | slice-final-1, top-place-2, `runs/checks/` |

## RTL freeze

The RTL is frozen at the content of commit 2c31d98, with `NUM_CLASSES` = 8. From here on an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
The outlines frozen with it (doc/plan.rst, RTL freeze):

| Outline | Width x height | Area |
|---|---|---|
| Slice core, 53.9% utilization | 96.768 x 228.96 um | 22,156 um2 |
| Slice outline | 101.088 x 233.28 um | 23,582 um2 |
| Top placement area (strip less keep-out), 51.9% utilization | 423.792 x 37.26 um strip | 14,384 um2 |
| Die | 428.112 x 275.94 um | 118,133 um2 |

## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), frozen. Specification, interface,
  review table and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL, the exact case of
  review finding R25 and the sweeper's write drop included. Coverage above 99% of lines and
  branches at both levels, also run in CI.
- The slice from RTL to GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS), with
  a whole sign-off run on record (runs/flow_slice_signoff.rst).
- The top placed with upright egress stores and its clock tree built: a balanced trunk to the four
  slice pins, and one register group per slice fed from the trunk beside its pin
  (runs/condor_ftu_cts.rst). A whole sign-off run judged the clock-tree database, and its function,
  logic, crossing, placement and grid checks pass but for the stitched scan inputs
  (runs/condor_ftu_signoff.rst).
- The project's own checks in `checks/`, each seen to fail on a broken input: scan flush and
  four-state reset check (pass on the routed slice), utilization, SLVT share, flat timing and the
  clock-tree figures across both levels. `make signoff` rebuilds both levels and runs the sign-off
  command and these checks.

Open:

- The top's global and detailed routing, its GDS, a whole sign-off run on a routed top, flat timing
  across both levels (the script is ready and needs the top's routed netlist and parasitics) and the
  top's scan flush and reset check are not done. The strip check of the upright-store floorplan did
  not finish, and the top's own global route was still removing overflow after 45 minutes.
- The top's power grid lets the strip's top M2 rail touch the slices' obstructions (124 shorts), and
  the four scan inputs of `u_slice0` that stitching feeds are not declared to sign-off.
- Slice sign-off misses, each in `signoff/pending`: setup -26.5 ps at SS and hold -5.1 ps at FF,
  slew over Liberty's limit on 301 pins at SS, 3 M4 spacing markers where the floorplan stacks
  SRAMs without a gap, and 80 registers that synthesis renamed so that the rtl check cannot match
  them. `flow/eco_timing.tcl` (timing repair on
  the routed layout) is written but not in the make chain, since its detailed route re-routed the
  whole block.
- The top's gated egress registers of port 3 reach 98 ps of clock slew at SS after the tree.
- The slice port budgets are the starting estimates in `constraints/flow_slice.sdc`; they are not
  yet checked by flat timing.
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
| `make final-slice`, `make views-slice`, `make route-top` | Clock tree, routing, GDS and hand-off views |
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
