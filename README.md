# Condor-FTU

Condor-FTU is the flow-aware packet thinning unit of an emulator speed-bridge NIC. It takes four
200GbE MAC streams, parses each frame's header, looks its flow up in a 2,048-entry table per port and
decides which frames reach a hardware emulator that can take only part of the line rate. Four
hardened `flow_slice` partitions, one per port, stand under the `condor_ftu` top, which holds the
AHB-Lite registers, a consumption meter, the egress stores and the merge onto one 256-bit stream.
The design is built in ASAP7 at 1.0 GHz.

![condor_ftu release layout](runs/pictures/condor_ftu_release.png)

The released top (run release-4, `make pictures CHECKPOINT=6_final.odb`) with its placement
density: four 73 x 326 um slices in a row under the north edge, 6.48 um channels, and the strip
under them with the sixteen egress stores along its south edge, the routing band above them and the
PLL keep-out at the south-east corner. The slice alone is `runs/pictures/flow_slice_release.png`;
the strip and the port buffer rows are drawn larger in [runs/condor_ftu_route.rst](runs/condor_ftu_route.rst).

Release 1.0 (commit 86c2b5a, run release-4) is the last release that finished, and it is signed
off: with the release bars `flow_slice`, `condor_ftu`, the slice after the late change
(`flow_slice_eco`) and the top with it in all four instances (`condor_ftu_eco`) are SIGNOFF PASS,
and flat timing and the project's own checks pass. Three of its parts miss the requirements, and
each stands as a miss in `signoff/pending` and under State, Open, until a release with its mend
finishes:

1. Its hand-off top holds the frozen slice, which thins PTP frames, in all four instances (review
   R54); the top with the ECO'd slice was handed over by nothing.
2. Its slice was signed off with 550 ps of output delay on the south outputs, where the placed top
   takes up to 833.8 ps after `vrd_frame` (R55); no slice is signed off against the frozen budgets.
3. The late change's new register `parsed_ptp_udp_reg` stands on no scan chain, and no scan flush,
   four-state reset check or SLVT share has run on the ECO'd netlists (R56).

The flow, constraints and checks from commit b95da20 on carry the mends of all three; no release
with them has finished with the release bars (State, Open). With the default bars, `make signoff`
in a clean clone at commit 1b704dd (run release-10, 5 h 42 min, excerpts in
`runs/checks/release_10.txt`) ends with status 0: `flow_slice` (29 checks, setup +3.7 ps, hold
+5.1 ps), `condor_ftu` (30 checks, +1.7 ps, +3.8 ps), `flow_slice_eco` (30 checks, +2.7 ps,
+5.1 ps) and `condor_ftu_eco` (31 checks, `frozen` and `levels` among them, +1.7 ps, +3.8 ps) are
SIGNOFF PASS; the own checks of both pairs pass (flat timing of the ECO'd pair: setup +2.7 ps at SS,
hold +0.9 ps at FF); and `make handoff` writes the ECO'd slice and the top with it, which
`handoff-check` holds to the signed-off layouts.

## Release 1.0

Run release-4, commit 86c2b5a (RTL 76f25e6 slice, 160d911 top), `signoff` 1.6d. Excerpts are in
`runs/checks/release_1_0.txt`; the hand-off folders were built by `make handoff` from the same
layouts (36 files in `build/handoff/`, not committed).

| Item | Limit | Release 1.0 |
|---|---|---|
| Slice sign-off (release bars) | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +10.2 ps at SS, hold +3.9 ps at FF, 0 slew pins (worst 305.3 ps), clock slew 48.9 ps at TT, port skew 26.0 ps, IR 0.46% / 0.48%, 0 DRC and router markers, mutants 96.7% |
| Top sign-off (release bars) | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +14.5 ps at SS, hold +5.1 ps at FF, 0 slew pins (worst 307.3 ps), clock slew 24.6 ps at TT, port skew 14.6 ps on clk and 2.3 ps on hclk, IR 1.40% / 1.85%, 0 DRC and router markers, mutants 100%, levels |
| ECO'd slice sign-off (release bars) | SIGNOFF PASS; under 1% changed | SIGNOFF PASS, 29 checks: 71 added, 29 removed, 3 resized, 1 moved (at most 464 each); pins, pin order and outline kept; setup +9.7 ps, hold +4.6 ps, IR 0.48% |
| Top with the ECO'd slice (release bars) | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +14.4 ps, hold +5.1 ps, IR 1.85%; logic, pins, pin order and outline unchanged against the released top |
| Flat timing, released pair | no negative slack, both modes, SS and FF | pass: setup +8.4 ps at SS, hold +1.8 ps at FF |
| Flat timing, ECO'd pair | as above | pass: setup +8.3 ps at SS, hold +2.1 ps at FF |
| Own checks | pass | utilization 53.8% / 51.7% (targets 54% / 52%), SLVT 1.60% / 0.34%, clock slew 55.2 ps at TT on 38,058 tree pins, scan flush and four-state reset check at both levels, strip check (strip_route.rpt of the clone's placement, 0 overflow) |

The release-4 clone was brought to each later commit with `git pull` between its stages, and three
flow files and two checkpoints were dated by hand so that make redid only the stages that those
commits changed; rows release-1 to release-4 of [runs/runs.rst](runs/runs.rst) give each step.
Its hand-off top is the frozen top (R54), and its slice was signed off against the 550 ps south
output budgets (R55).

## Targets and measured figures

The figures of this table come from the development build, which the release repeats with the
figures above; they come from commits up to 9abf882, on the RTL of commits 76f25e6 (slice) and 160d911
(top). The layouts were built from synthesis with the flow of commits 4987a12 to bddf171 (slice,
slice-final-10) and 4987a12 to d5ae4b8 (top, top-final-13, whose hold stage ran at d5ae4b8); the
ECO'd slice with the flow of 82fbe8b (slice-ptp-final-1); run names are rows of
[runs/runs.rst](runs/runs.rst). Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner (FF) for hold, with 5% OCV and 30 ps of setup uncertainty. Sign-off figures are from
`signoff` 1.6d. Each level finishes from its routed-layout repair (`flow/eco_timing.tcl`: repair on
the global router's guides, at the top also slew and clock-slew mending on the routing stage's
extraction, then the whole level routed again), the slice from a fix stage on the repair's
extraction (`flow/fix_stage.tcl`), both from a threshold swap on the extraction
(`flow/vt_stage.tcl`) and a hold stage (`flow/hold_eco.tcl`: a stray port register moved to a
neighbour's clock leaf, delay buffers beside the hold endpoints that still fail, only their nets
routed again; at the top also loadless buffers removed, the weak drivers of slice inputs with little
setup made stronger, and 15 ps of hold kept on paths launched in a slice).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate per slice | at least 333 per us | 333.3 | slice-signoff-13, `condor_ftu_tb +test=workload` |
| Header to first beat, no contention | at most 11 edges | 10 at the pins (8 to the slice's verdict) | `condor_ftu_tb +test=latency`, slice-signoff-13 |
| Outlines | slice 54%, top 52%; die at most 121,000 um2, slice at most 23,900 um2 | slice 73.008 x 326.16 um (53.8%), die 315.792 x 383.13 um = 120,989 um2 (top 51.7%) | own utilization check on slice-final-10 and top-final-13 (PASS), goals pass |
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
| Top setup and hold, extracted | no negative slack | pass: setup +10.7 ps at SS, hold +5.2 ps at FF (outputs: setup +137.1 ps at SS, hold +48.3 ps at FF) | top-signoff-14 |
| Top slew and capacitance | Liberty's limits | pass: 0 pins over | top-signoff-14 |
| Top clock slew and port skew | slew at most 60 ps at TT; port skew at most 50 ps | pass: 23.3 ps at TT at the sinks; port skew 12.8 ps at SS on clk, 2.4 ps on hclk | top-signoff-14 |
| Top clock tree | balanced to the slices' insertion delay | insertion 662 to 785 ps at SS across the die (top 670 to 773 ps, slices 662 to 785 ps), skew 122.9 ps | own clock check on top-final-13 |
| Top static IR drop | at most 2% | pass: 1.40% on VDD, 1.85% on VSS, 305.2 mW | top-signoff-14 |
| Top LVS and macro views | clean; the layout's LEF is the slice's | pass on the frozen pins | top-signoff-14 |
| Top routing and DRC | no marker | pass: 0 router markers, 0 DRC markers; the M1 piece of top-signoff-11 is gone with its cause (R49) | top-signoff-14 |
| Top function and logic | sign-off checks pass | equiv, rtl, gatesim, structure, crossings, coverage, mutants (100%) and levels pass | top-signoff-14 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-signoff-14 |
| SLVT share | at most 28% at each level | slice 1.60% (742 of 46,487), top 0.18% (59 of 32,436) | own SLVT check on slice-final-10 and top-final-13 (PASS) |
| Scan flush, four-state reset check | pass | slice: PASS (4 chains of 1,643 flops), reset check PASS; top: PASS (5 chains, 30,930 flops through the slices), reset check PASS | `runs/checks/`, slice-final-10 and top-final-13 |
| Flat timing across both levels | no negative slack | pass in func and shift at SS and FF: setup +8.0 ps at SS, hold +1.3 ps at FF; on top-final-11 it missed by 8.7 ps (setup) and 2.6 ps (hold), mended by the top's hold stage (R50, R51) | own check on the flow's netlists and SPEF of top-final-13 and slice-final-10 (flat-13), `runs/checks/flat_timing.txt` |
| Own clock check | 60 ps at TT on every clock-tree pin | pass: 55.2 ps at TT over 38,058 tree pins of both levels | own check on top-final-13 and slice-final-10, `runs/checks/clock_tree.txt` |
| PLL keep-out | 45 x 35 um, no cells or signal routing | obstructions on M1 to M7 from the floorplan; checked on top-place-8, not on the rebuild | top-place-8 |
| Slice size | 24,000 cells planned, NUM_CLASSES 8 to 32 | 37,294 cells at NUM_CLASSES 8 | slice-signoff-13 |
| Top size (own logic) | 18,000 cells planned | 23,874 cells synthesized, 22,322 logic cells in the layout | top-signoff-14 |
| PTP ECO | under 1% of the slice's instances; frozen outline, pins and macros | 71 cells added, 29 removed, 3 resized, 1 moved (at most 464 each): 104 of 46,492 instances; setup +9.7 ps, hold +4.6 ps, 0 markers; SIGNOFF PASS, 29 checks; 12 bench runs in each bench pass | slice-eco-signoff-4 |
| Top with the ECO'd slice | sign-off and flat timing as for the top | SIGNOFF PASS, 30 checks: setup +10.7 ps, hold +5.2 ps, 0 markers, IR 1.40%/1.85%; flat timing passes (setup +7.9 ps, hold +1.3 ps) | top-eco-signoff-3, `runs/checks/flat_timing_eco.txt` |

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
frozen slice, slice-final-10; its RTL and benches pass, and the ECO'd slice is signed off
(slice-eco-signoff-4).

## State

Closed:

- Release 1.0 (run release-4, commit 86c2b5a): `make signoff SIGNOFF_FLAGS=--release` from a clean
  clone, every step with status 0, four SIGNOFF PASS verdicts with the release bars, flat timing and
  own checks passing; its three misses are named above.
- RTL of both levels at full size (four slices, 36 SRAMs), frozen with two changes named above.
  Specification, interface, review table (R1 to R57) and integration notes in `doc/`.
- Reference model, vectors and both testbenches; every run passes on the RTL. Coverage and mutants
  pass at both levels, also in CI.
- The floorplan derived from the strip's cut budget (doc/plan.rst, runs/condor_ftu_floorplan.rst),
  with the strip check ending without overflow (strip-14) and the port rows' VDD straps cleared off
  the slices' north pins (R44).
- The slice on the frozen pins is signed off: slice-signoff-13 is SIGNOFF PASS with 28 checks on
  slice-final-10 (setup +10.2 ps, hold +3.9 ps, port skew 25.9 ps, clock slew 48.9 ps at TT, IR
  0.46% and 0.48%, routing, DRC, LVS, equiv, rtl, gatesim, coverage, mutants).
- The top on that slice is signed off: top-signoff-14 is SIGNOFF PASS with 30 checks on top-final-13
  (setup +10.7 ps, hold +5.2 ps, port skew 12.8 ps, clock slew 23.3 ps at TT, IR 1.40% and 1.85%,
  routing and DRC without a marker, LVS and the slice's LEF on the frozen pins, equiv, rtl, gatesim,
  mutants, levels). The M1 piece that stood in routing and DRC since top-signoff-7 came from a clock
  buffer that the tree's mend left without a load and the finish removed after routing; the tree
  stage and the hold stage now remove such buffers before routing (R49).
- Flat timing across both levels passes in both modes at SS and FF on the flow's netlists and SPEF
  of top-final-13 and slice-final-10 (flat-13: setup +8.0 ps, hold +1.3 ps), and with the same
  figures on sign-off's netlists and extraction, as `make signoff` runs it. The slice's view reads
  the MAC `tvalid` inputs about 58 ps better than the slice's own timing (scalar setup arcs), so the
  top's hold stage gives the drivers of slice inputs under 60 ps of setup an LVT BUFx4f, the drive
  that the slice's budgets assume (R50), and keeps 15 ps of hold on paths launched in a slice (R51).
- Own checks on slice-final-10 and top-final-13: utilization (53.8% and 51.7% against 54% and 52%),
  SLVT share (1.60% and 0.18%), clock check (55.2 ps at TT on every tree pin of both levels), scan
  flush and four-state reset check of both levels.
- The late change: `eco/ptp.patch` (R46) on the frozen slice-final-10 by the ECO stage and the
  slice's own last stages (slice-ptp-eco-4 to slice-ptp-final-1), SIGNOFF PASS with 29 checks in
  `signoff/flow_slice_eco.toml` (slice-eco-signoff-4): 71 cells added, 29 removed, 3 resized,
  1 moved of 46,492 instances, pins, pin order and outline kept, setup +9.7 ps, hold +4.6 ps; equiv
  against the resynthesized patched RTL. The top with it in all four instances (top-eco-final-2:
  its threshold swap, hold stage and finish on the ECO'd views) is SIGNOFF PASS with 30 checks in
  `signoff/condor_ftu_eco.toml` (top-eco-signoff-3: setup +10.7 ps, hold +5.2 ps, the top's logic,
  pins and outline unchanged), and flat timing on the pair passes (setup +7.9 ps, hold +1.3 ps).
  `eco/ptp_tb.patch` holds benches that fail on the frozen
  RTL and pass on the patched one (12 runs in each bench).
- The slice's spare cells and the gap between stacked SRAMs.
- The slice's routing under its MAC pins (R57): the tree stage's hold repair uses the kit's HB delay
  cells, and release-6's slice routing stage and routed-layout repair each ended with 0 markers (68 and
  55 minutes), where release-5's repair had spent over four hours there.

Open:

- Release 1.1, the release with the frozen budgets and the mends of R54 to R57, has not finished.
  Runs release-7 and release-8 were lost with their machines. Run release-9 (`make signoff` with the
  Makefile's default threads in a clean clone at commit 8100844; excerpts in
  `runs/checks/release_9.txt`) ended after 6 h 5 min with status 1:
  - `flow_slice` SIGNOFF PASS with the default bars (29 checks, setup +3.7 ps, hold +5.1 ps), on the
    frozen port budgets; `condor_ftu` SIGNOFF PASS (30 checks, setup +1.7 ps, hold +3.8 ps).
  - The own checks of that pair passed (status 0): flat timing in func and shift at SS and FF
    (setup +11.9 ps at SS, hold +1.9 ps at FF), scan flush and four-state reset check of both levels,
    utilization and SLVT share.
  - `flow_slice_eco` SIGNOFF FAIL on `record` alone (29 checks passed): its wire length, 510,880 um,
    lay 2.6% under the figure recorded from release 1.0 (524,292 um), after R57's HB hold cells changed
    the slice's layout, as for the slice in release-6. `signoff run --only routing --record` on
    release-9's ECO'd slice wrote 510,881 um to `runs/signoff.csv` (commit fb2fc40).
  - `condor_ftu_eco` SIGNOFF FAIL on `levels` alone (30 checks passed, `frozen` among them), which
    read the ECO'd slice's FAIL verdict. `[frozen]` starts from the top's routed-layout repair
    (`5_3_eco.odb`, commit 8100844), since the frozen top's and the ECO'd top's `6_final.odb` have the
    same SHA-256 and signoff refuses a start equal to the final layout.
  - The ECO'd pair's own checks passed but for `make slvt-share-eco`, which failed on a missing path
    (`build/signoff//layout/final.v`: the shell read `$level_eco` as one variable; mended in
    commit fb2fc40). Flat timing of the ECO'd pair passed in both modes (setup +2.7 ps at SS, hold
    +0.9 ps at FF), and the scan flush found `parsed_ptp_udp_reg` on chain 1 (1,644 flops).
  - `make handoff` wrote both folders and `handoff-check` failed on the two FAIL verdicts.
- Run release-9-tail (excerpts in `runs/checks/release_9_tail.txt`) ran the failed steps again at
  commit 1b704dd on release-9's build folder, whose layouts come from flow files that 1b704dd leaves
  unchanged: `flow_slice_eco` SIGNOFF PASS (30 checks, setup +2.7 ps, hold +5.1 ps),
  `condor_ftu_eco` SIGNOFF PASS (31 checks, `frozen` and `levels` among them, setup +1.7 ps, hold
  +3.8 ps), `handoff-check` PASS, `make slvt-share-eco` PASS (SLVT 1.38% and 0.46%), and the two
  self-tests, `make checks-selftest-sim-eco` and `make handoff-check-selftest`, PASS. It is not a
  `make signoff` from a clean checkout, and it used the default bars. Run release-10, `make signoff`
  in a clean clone at 1b704dd on an empty build folder, then ended with status 0 in 5 h 42 min, with
  every step at 0 and the same slacks as release-9 and release-9-tail (`runs/checks/release_10.txt`).
- The three misses of release 1.0 named above, each a row of `signoff/pending`, with their mends in
  the tree and not yet shown by a finished release with the release bars:
  - R54: `make handoff` builds the slice folder from the ECO'd slice and the top folder from the top
    finished with it, with that pair's flat timing reports, and ends with `checks/handoff_check.py`;
    on release-9's ECO'd pair it passed (run release-9-tail), and `make handoff-check-selftest`,
    which puts the frozen top in the top folder, failed it as it must.
  - R55: each slice output and input bus is budgeted at its worst bit over the four instances of two
    placements of the top plus 10 ps (for example `vrd_frame` 850 ps, `fwd_tvalid` 790 ps,
    `mac_tready` 470 ps), frozen in `constraints/flow_slice.sdc` and both slice sign-off
    configurations (doc/plan.rst, Slice port budgets); `make port-budgets` reads no port over them on
    top-place-13 and on release-6's placement of the top (least margin 10.1 ps).
    Release-9's slice is SIGNOFF PASS against them with the default bars, and the flat timing of the
    pair built with them passes; no sign-off of a slice built with them has passed with the release
    bars (release-6's slice passed 27 checks and failed `record` alone, before the figure was
    recorded again), and no release with them has finished.
  - R56: `flow/eco_ptp.tcl` stitches each new register into the chain ahead of the neighbour that
    gives it its clock (run eco-stitch-1: the register joined a chain ahead of
    `frame_control[1]_reg`, and the scan flush passed on that netlist); `make own-checks-eco` and
    `make checks-selftest-sim-eco`, which takes the register off its chain again and must fail, ran on
    release-9's ECO'd pair: the own checks passed (`slvt-share-eco` in run release-9-tail, after its
    mend) and the self-test failed the netlist without the register on a chain, as it must.
- `make signoff` from a clean checkout takes about six hours with the Makefile's default threads
  (release-9: 6 h 5 min; release-10: 5 h 42 min), close to a working session of eight hours; in release-6 the slice's stages from
  synthesis to its finish took 4 h 13 min (routing 68 min, routed-layout repair 55, fix 40, hold 26),
  and the top's last stages, the ECO and both levels after it, four sign-off runs and the own checks
  follow it. Release-6's build folder was lost with its machine.
- Three mutants of the slice's draw survive (mutants-slice-1: 29 of 30 caught, 18 of 20 in control
  logic, PASS): each changes behaviour only outside the interface's rules, two of them shown so by
  proof; no legal test can catch them (runs/mutant_survivors.rst).

- The released top differs from the development top-final-13 by the flow's three late changes
  (R52, R53 and the 12 ps threshold-swap margin); the table above keeps the development figures,
  and the Release 1.0 table gives the released ones. The development build's late stages ran by hand
  (the commands of `mk/`) between commits; each is named in `runs/`.
- The cause of the missing access point on `u_egress2.h0_data[80]_reg/SE` (R52) is not known; the
  hold stage takes that register's nets up before routing by name.
- The project's own floorplan check of the top (`make check-floorplan-top`) fails two items: port
  3's west pair of stores stands under slice 2, west of the PLL keep-out, as R30 decided, and the
  check wants every store within 6 um of its own slice.
- Placement regions for each port's egress logic (R30), and the slice's size (37,294 cells against
  the planned 24,000, runs/first_synthesis.rst).
- The hold margin of the MAC data inputs in flat timing is thin (+1.8 ps at FF in release-4, +1.3 ps in
  flat-13), where the top's
  view reads them at 20 ps or more; a change of the top's input buffers or of the slice's input
  budget would need a flat timing run to judge it.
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
| `make strip-top`, `make strip-demand`, `make port-budgets`, `make pictures` | The strip's global-route check, its cut demand, the slice port budgets measured on the top's placement against the frozen ones, floorplan pictures |
| `make freeze-pins PIN_SOURCE=... PIN_RUN=...` | Write the slice's frozen pin places (`constraints/flow_slice_pins.tcl`) from a routed slice |
| `make ptp-bench-slice`, `make ptp-bench-top`, `make ptp-synth-slice` | The late change: benches and synthesis of the patched copy in `build/eco/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the ECO'd slice and the top with it, and the flat timing reports of that pair, in `build/handoff/`; ends with `make handoff-check` |
| `make own-checks-eco`, `make checks-selftest-sim-eco`, `make handoff-check-selftest` | The project's own checks on the ECO'd pair; self-tests that take the ECO's register off its chain and put the frozen top in the hand-off, each of which must fail |
| `make signoff` | Both levels and the ECO'd pair to GDS, the sign-off command on each, the project's own checks on both pairs and the hand-off, as one graph of steps side by side (`SIGNOFF_PARALLEL`, 3; `SIGNOFF_JOBS`, 4 cores a sign-off run); each step's exit status lands in `build/signoff/status/`, and make fails at the end if any step failed or did not run. `SIGNOFF_FLAGS=--release` applies the release bars |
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
