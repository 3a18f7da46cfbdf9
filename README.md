# Condor-FTU

Condor-FTU is the flow-aware packet thinning unit of an emulator speed-bridge NIC. It takes four
200GbE MAC streams, parses each frame's header, looks its flow up in a 2,048-entry table per port and
decides which frames reach a hardware emulator that can take only part of the line rate. Four
hardened `flow_slice` partitions, one per port, stand under the `condor_ftu` top, which holds the
AHB-Lite registers, a consumption meter, the egress stores and the merge onto one 256-bit stream.
The design is built in ASAP7 at 1.0 GHz.

![condor_ftu placed](runs/pictures/condor_ftu_place.png)

## Targets and measured figures

Figures from the RTL of commit 2c31d98 and the flow of commit b776b6a, unless a row says otherwise.
Placement figures are at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV
and 30 ps of setup uncertainty, on ideal clocks. Run names refer to [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 (least of the four at the top) | `flow_slice_tb` and `condor_ftu_tb` `+test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, `flow_slice_tb +test=latency` |
| Core clock, placed slack at SS | within 50 ps of 1.0 ns at both levels | slice -0.9 ps, top -5.5 ps | slice-place-3, top-place-1 |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,888 cells at NUM_CLASSES 8 (50,419 at 16) | synth-8, synth-16 |
| Top size (own logic) | 18,000 cells planned | 23,482 cells | synth-8 |
| Starting utilization | 54% slice, 52% top strip | 53.9% slice, 51.9% strip less keep-out | synth-8 |
| Slice and die outlines | rectangles | slice 101.088 x 233.28 um, die 428.112 x 275.94 um | top-place-1 |
| Channels between slices | at most 12 um | 6.48 um | top-place-1 |
| PLL keep-out | 45 x 35 um, no cells or signal routing | no cell inside, obstructions on M1 to M7 | top-place-1, floorplan check |
| Strip wiring | global route with no overflow before the top is placed | 0 overflow, 20.9% of resources | strip-1 |
| SLVT share | at most 28% at each level | 0% (LVT and RVT only) | slice-place-3, top-place-1 |
| Slice after clock tree and global route (commit 3976bfa scripts, earlier tree revision) | setup and hold met at SS and FF | setup +4.2 ps at SS, hold +6.3 ps at FF, clock skew 47 ps, 0 overflow | slice-grt-1 |
| Routed timing, IR drop, DRC, LVS, whole sign-off | as the sign-off limits | not run yet | none |


## State

Closed:

- RTL of both levels at full size (four slices, 36 SRAMs), with `NUM_CLASSES` = 8 chosen at the
  first synthesis (doc/plan.rst, First synthesis).
- Specification, interface, review table and integration notes in `doc/`, with every review
  finding in doc/design_review.rst.
- Reference model, vectors and both testbenches. Every run passes. Mutants: slice 29 of 30 and
  18 of 20, top 30 of 30 and 17 of 20. Coverage above 99% of lines and branches in both benches.
- Both levels synthesized, floorplanned, scanned and placed from committed files, within 50 ps of
  the period at SS. The strip routes globally with no overflow. Both levels pass the floorplan
  check and the sign-off early checks of their constraints.

Open:

- The slice has a clock tree and a global route (runs/flow_slice_cts_groute.rst); its clock slew
  of 79 ps at SS is not yet measured at the typical corner, where sign-off allows 60 ps. Detailed
  routing, GDS, hand-off views from a routed slice, the top's clock tree and routing, IR drop, the
  whole sign-off run at both levels, flat timing and the project's own sign-off scripts (scan shift simulation,
  four-state reset check, skew, SLVT share) are not done yet. The design is not signed off.
- The slice port budgets are the starting estimates in `constraints/flow_slice.sdc`; they are not
  yet derived from the top's placement.
- The slice is 37,888 cells against the planned 24,000, even at the smallest accepted
  `NUM_CLASSES` (runs/first_synthesis.rst).
- The sweeper's write drop in its evaluation state (`rtl/flow_table.sv`) cannot be reached, since
  the sweeper reads only at an edge where no slot starts; coverage lists that line as missed.
- The RTL is not frozen.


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

Build outputs go to `build/`, which may be a link to a scratch disk. Each flow stage writes a
checkpoint under `build/flow/LEVEL/`, and make restarts from the stage whose inputs changed.

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, KLayout, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | Testbenches |
| `model/` | Reference model and vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | Yosys and OpenROAD scripts, one per stage, and their make targets |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Run table, run records and layout pictures |
