Top sign-off, first look
========================

Runs ``top-signoff-0`` and ``top-signoff-1``: ``signoff run signoff/condor_ftu.toml
-D top_stage=4_1_cts`` (signoff 1.6d), whole, on the top's clock-tree database,
since the top's routing was not done. Without routed wires or a GDS the layout
and timing checks cannot run and fail; the run still judges the function, the
logic, the crossings, the placement and the power grid of the built top, and
the slices' hand-off views from ``slice-final-1``.

``top-signoff-0`` (on ``top-cts-1``) found the unclocked gated registers
described in condor_ftu_cts.rst, unread AHB inputs without an entry, and the
AHB crossing without its schemes. After those fixes, ``top-signoff-1`` (on
``top-cts-2``, commit 9c2de85):

.. code-block:: text

   SIGNOFF FAIL condor_ftu (not signed off): 13 passed; failed: equiv, rtl, routing, power, ir, drc, lvs,
   corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; open: levels;
   not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, goals
     - pass; gatesim passes every top run on both netlists
   * - equiv, rtl
     - the four scan inputs of ``u_slice0`` that stitching feeds differ; 11 registers undecided
   * - routing
     - no routed net; 124 shorts where the strip's top M2 rail meets the slices' obstructions
   * - power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - not reached: no routed net to extract
   * - drc, lvs
     - not reached: no GDS
   * - levels
     - open: the slice's own run is OPEN
   * - record
     - no top figures recorded yet

Each miss stands in ``signoff/pending``. The crossings check passes with the
AHB handshake's request and acknowledge as synchronizers and the held fields
as qualified data. The shorts show a floorplan fault: the strip's rows end at
the slices' south edge, so the last row's M2 rail overlaps each slice's
obstruction.

Run top-signoff-2
-----------------

The routed top (``top-final-1``, flow of commit a2709e0) was judged in two
runs side by side, since the deck checks take longest at the top: every layout,
logic and timing check in one (``--only`` equiv to goals, 9 cores), DRC and LVS
in the other (``top-signoff-2-decks``, 5 cores, its own ``--out``). The bench,
coverage and mutant checks were not repeated; the RTL is that of
``top-signoff-1``, where they passed, and CI runs them on every commit.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - size, placement, structure, crossings, grid, macros, gatesim
     - pass
   * - equiv, rtl, power, corners, parasitics, sdc, constrained, exceptions
     - pass; each failed only on its pending row from ``top-signoff-1``, now removed
   * - routing
     - no open; 1,950 rule markers and 822 shorts, all signal ones over port
       2's stores, and the pin band's lowest M2 rail against each slice's
       obstruction at y = 272.695 um
   * - slack
     - setup -29.8 ps at SS (26 endpoints); hold -18.9 ps at SS, -9.6 ps at
       TT and -9.2 ps at FF (165 endpoints at FF, most of them shift paths)
   * - clocks
     - clock slew 35.8 ps at TT (limit 60); port skew 93.5 ps at SS and
       55.5 ps at TT against 50, at the emulator output registers
   * - electrical
     - 364 slew misses at SS (worst 479 ps), 3 at TT, one capacitance miss
   * - ir
     - 18.1% on VDD and 20.7% on VSS against 2%, worst at port 0's stores
   * - power
     - 298 mW, 288 mW of it in macros: the four slices at 43.9 mW each from
       their own run, and the 16 stores
   * - levels
     - open: the slice's own run is OPEN
   * - goals
     - not measured: the bench did not run in this partial run
   * - lvs
     - 42 shorts, one of them joining VDD and VSS on M6 in the channel
       between slices 2 and 3 (321.06, 218.59 um), where the GDS has M6 that
       the database lacks, beside the narrowed M6 straps' vias
   * - drc
     - 10 rules broken on 241 of the die's 1,204 windows (61 minutes): 970
       'M6 may not bend' along the thinned M6 power straps, and the router's
       spacing markers over port 2's stores (M6.S.2 92, V5 spacing 166, M5.S.2
       44, M4.S.2 26, V6 spacing 25, V4 spacing 7 and five more)

Flat timing and clock figures across both levels
------------------------------------------------

``make flat-timing`` and ``make clock-tree`` linked the sign-off netlists of
``top-final-1`` and ``slice-final-1`` and read each level's extracted SPEF, a
slice's once for each instance (``runs/checks/flat_timing.txt``, with the
worst paths, and ``runs/checks/clock_tree.txt``). Both fail:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold misses, of them across a slice boundary
   * - func, SS
     - -30.2 (94 endpoints, 16 across, worst across -14.2)
     - -19.2
     - 12, 0
   * - func, FF
     - +196.7
     - -15.3
     - 742, 679
   * - shift, SS and FF
     - met
     - -19.2 and -15.3
     - as in func

At FF flat timing finds 742 hold misses, 679 of them on paths that cross a
slice's boundary, where the top's own run with the slices' Liberty views saw
165. The cause is not yet found. The slices' views are written one corner a
session and without port drivers, so neither of the known view faults applies.
The top's tree and its hold repair worked on the slices' early views from
global routing, and the routed slices' arrivals differ from them; the views'
boundary arcs have not yet been compared with the flat paths.

Clock insertion at SS spans 588 to 776 ps across both levels (skew 188 ps,
the slices' registers at 620 to 626 ps on average against the top's 641 ps).
The project's own clock check fails at TT with 133 ps at the input of a stray
chain's first repeater (44 tree pins over 60 ps), although every register and
SRAM clock pin is within the limit (35.8 ps in ``top-signoff-2``), since it
holds every pin of the trees to the limit.

Run top-signoff-3, whole
------------------------

``signoff run signoff/condor_ftu.toml -j 6 --record`` (signoff 1.6d, commit
29e85de) judged ``top-final-1`` in one whole run, its own ``--out``, in 71
minutes, 70 of them in DRC. It wrote the top's figures to
``runs/signoff.csv`` for the first time:

.. code-block:: text

   SIGNOFF FAIL condor_ftu (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs,
   slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of ``top-signoff-2`` and ``top-signoff-2-decks``, and
every miss stands under its pending row. The one failure is the pending row
for the record itself, which this run made stale (``nothing fails under the
pending row condor_ftu:record:*``); the row was then removed. With it gone the
run would have read OPEN.

Run top-signoff-4, whole
------------------------

``signoff run signoff/condor_ftu.toml -j 14 --record`` (signoff 1.6d, flow of
commit 1794534) judged ``top-final-2``, the top on the new grid with the
lowered slices and the repaired slices' views (``slice-final-2``).

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-3 (top-final-1)
     - top-signoff-4 (top-final-2)
   * - IR drop, VDD
     - 18.1%, at port 0's stores
     - 2.28%, at port 3's stores; strip cells at most 1.7%
   * - IR drop, VSS
     - 20.7%, at port 0's stores
     - 8.13% in the port buffer rows; strip cells at most 2.5%, stores 2.7%
   * - setup at SS
     - -29.8 ps (26 endpoints)
     - -56.1 ps (55 endpoints)
   * - hold at SS, TT, FF
     - -18.9, -9.6, -9.2 ps (165 at FF)
     - -9.6, -0.3, -0.5 ps (1 at FF)
   * - slew at SS, capacitance
     - 364 pins, 1 pin
     - 305 pins, none
   * - port skew at SS, TT
     - 93.5, 55.5 ps
     - 53.5 ps, met
   * - power
     - 298 mW
     - 298.5 mW
   * - routing
     - 1,950 rule markers, 822 shorts
     - 3,843 rule markers, all but 41 over port 2's stores, 1,441 of them M6 shorts
   * - DRC
     - 10 rules, 970 'M6 may not bend'
     - 15 rules, 12,287 'M4 vertical width' near the slices' north edges, 16 'M6 may not bend'
   * - LVS
     - 42 shorts
     - not traced: the GDS's ``flow_slice`` differs from its library

The new grid brings VDD near the limit and every part of VSS but the port
buffer rows, where no M6 strap reaches the rails. The routing markers nearly
doubled with the strip's lost row and wider straps (``top-route-4``), and
setup lost 27 ps to their detours. Hold at FF is met but for one endpoint, a
gain from building the tree on the routed slice's views.

The LVS check did not trace the connections: it found the ``flow_slice`` cell
of the merged GDS drawn other than in the slice's library. The slice's GDS,
LEF and netlist all come from ``slice-final-2``, whose own LVS passes; the
cause was not found in this session.

The run ended in 33 minutes (DRC on 14 cores):

.. code-block:: text

   SIGNOFF FAIL condor_ftu (not signed off): 21 passed; failed: electrical; open: routing, ir, drc, lvs,
   slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The one failure is the capacitance row of the pending list, which this run
made stale (no pin is over its limit now); the row was then removed. The run
wrote the top's figures to ``runs/signoff.csv``. The DRC check found three new
M4 rules broken near the slices' north edges, where the slices now stand one
row lower (12,287 'M4 vertical width may not be an even integer multiple of
its minimum width' from (31.56, 269.73) um), alongside the ``flow_slice`` cell
mismatch that also stops LVS. Neither cause was found in this session.


The project's own checks on ``top-final-2`` and ``slice-final-2``
(``runs/checks/``): flat timing fails with setup -64.4 ps at SS (60 endpoints,
43 across a slice boundary, worst from ``u_slice3/cfg_ready``) and hold -9.8 ps
at SS and -0.6 ps at FF, none across a boundary (679 across in
``top-final-1``). Clock insertion at SS spans 604 to 716 ps across both levels
(skew 111 ps, against 188 ps), and the slices' registers average 635 ps
against the top's 640 ps. The clock check still fails at TT, with 131 ps at
the input of a stray-pin repeater chain (36 tree pins over 60 ps), while
sign-off's register clock pins stay at 36.5 ps. Utilization (52.3% and 53.9%
at the start), the SLVT share (0% at both levels), the scan flush through
every chain and the four-state reset check pass.

Run top-signoff-5
-----------------

``signoff run signoff/condor_ftu.toml -j 6 --record`` on ``top-final-3``, the
top on the new floorplan with the views of ``slice-final-3`` (flow of commit
b18db2c):

.. code-block:: text

   fail setup/func/SS: -0.059927 ns (at least 0), mac2_tvalid to u_slice2/mac_tvalid; 27 of 11950 endpoints miss
   fail hold/func/FF: -0.00129 ns (at least 0), u_slice3/fwd_tdata[170] to u_egress3.g_lane[2].u_store.u_macro/wdata_in[42]
   fail slew/func/SS: 266 pins over; worst _23743_/C 0.4406 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050538 ns (at most 0.05), u_egress3.verdict_expected[6]_reg/CLK; 1 of 302 port registers over
   fail drop/VDD: 9.1253 % (at most 2), 63.9 mV at input5136 (3.213, 380.43)
   fail drop/VSS: 3.0323 % (at most 2), 21.2 mV at clkbuf_0_clknet_group_2 (218.754, 36.72)
   fail shorts: 4 shorts: _18666_ to clknet_leaf_44_clknet_group_2 on M2 at 247.365 45.045 um, ...

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-4 (frozen floorplan)
     - top-signoff-5 (new floorplan)
   * - Sign-off rule markers
     - 3,843
     - 6 (3 M3 shorts to the rails, 1 M2 short, 1 M3 spacing, 1 M1 area)
   * - Setup at SS
     - -56.1 ps (55 endpoints)
     - -59.9 ps (27 endpoints)
   * - Hold at FF
     - -0.5 ps
     - -1.3 ps (1 endpoint)
   * - Slew pins at SS
     - 305
     - 266
   * - Port skew at SS
     - 53.5 ps (73 registers over)
     - 50.5 ps (1 register over)
   * - IR drop
     - 2.28% VDD, 8.13% VSS
     - 9.13% VDD, 3.03% VSS
   * - LVS
     - not traced
     - traced: 3 shorts (the router's markers), otherwise clean
   * - equiv, rtl, gatesim, crossings
     - pass
     - pass

The GDS merge of commit 7ff5ddd let LVS trace the merged slices. The worst
setup paths are MAC inputs into the slices' ``mac_tvalid`` pins, where the
slice's input budget of 450 ps meets its internal path (the slice's own
``mac_tvalid`` paths miss by 53.6 ps at its global route). The VSS strap along
the port buffer rows took VSS there from 8.13% to under 3%, but VDD in the
same rows rose to 9.13%: the slices are now 326 um tall, and the rows' VDD
rails reach the grid only through the M5 straps in the channels. A VDD strap
beside the VSS one in the port buffer rows is the fix left to try; it needs
the top rebuilt from its power grid.

Run top-signoff-7
-----------------

``signoff`` 1.6d with 6 cores on ``top-final-6`` (the top's routed-layout
repair ``top-eco-2`` and threshold swap ``top-vt-1``, flow of commit b302fa8)
with ``slice-final-5``'s views, recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL condor_ftu (not signed off): 20 passed; failed: macros, lvs, slack, clocks;
   open: routing, ir, drc, electrical, levels
   fail lef/flow_slice: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP
   fail pending/shorts, pending/setup/*, pending/hold/*, pending/port_skew/*: nothing fails under the pending row: remove the row
   fail rules/Min_Area/M1: 1 ... clknet_1_1_0_u_egress0.h0_clock at 127.197 22.185 um
   fail drop/VDD: 2.3637 % (at most 2), 16.5 mV at hold10655 (241.245, 36.45)
   fail drop/VSS: 2.4657 % (at most 2), 17.3 mV at u_egress2.g_lane[3].u_store.u_macro (207.252, 19.008)
   fail rule/M1.A.1: 1 of 'Min. area of M1 : 504nm2' at (127.20, 22.19) in condor_ftu
   fail slew/func/SS: 65 pins over; worst _33997_/A 0.3876 ns (at most 0.32)
   fail flow_slice: build/signoff/flow_slice/report.json says FAIL

Against ``top-signoff-5``: setup, hold, port skew and LVS pass (-59.9 ps,
-1.3 ps, 50.5 ps and 3 shorts before), the router's markers are gone, slew
pins fell from 266 to 65, and the drop from 9.13% (VDD in the port buffer rows)
and 3.03% (VSS) to 2.36% and 2.47%, now in the egress logic of ports 2 and 3
around the stores. The four pending rows that nothing failed under were
removed. The new macros miss comes from the threshold swap: the slice's final
LEF has obstructions on the SLVT implant layers, and the top was placed and
routed on the slice's earlier LEF. The 65 slew pins lie on east-west nets of
the strip 67 to 229 um long with weak drivers, which the repair passed on the
global router's estimate.

Run top-signoff-8
-----------------

``signoff run signoff/condor_ftu.toml -j 8 --record`` on ``top-final-7``: the
top's routed-layout repair (``top-eco-2``), its threshold swap on the
``slice-final-6`` views (``top-vt-2``) and its finish, which gave the slice
abstract in the database the final slice LEF's SLVT implant obstructions.

.. code-block:: text

   SIGNOFF FAIL condor_ftu (not signed off): 23 passed; failed: macros; open: routing, ir, drc, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +5.1 ps at SS (``u_egress2.grant_reg`` to a store's
       ``ren_in``), hold +5.5 ps at FF
   * - clocks
     - pass: clock slew 33.2 ps at TT at the sinks, port skew 17.7 ps at SS
   * - macros
     - ``lef/flow_slice`` now passes; the check fails only on the pending
       row for it, under which nothing fails any more (removed)
   * - electrical
     - 65 pins over 320 ps at SS (worst 387.6 ps), none at TT or FF
   * - ir
     - 2.36% on VDD, 2.47% on VSS against 2% (review finding R42)
   * - routing, drc
     - the same single M1 minimum-area marker on a clock net
   * - levels
     - the slice's run slice-signoff-8 says OPEN
   * - lvs, equiv, rtl, gatesim, crossings, power (304.8 mW), goals
     - pass

Run top-eco-signoff-1
---------------------

``signoff run signoff/condor_ftu_eco.toml -j 6 --record`` on the top with the
ECO'd slice (``make ptp-final-top``: the top's repair ``top-eco-2``, its
threshold swap on the ECO'd slice's views, which also gave 27 drivers of nets
over the slew limit SLVT, and its finish with the ECO'd slice's GDS). The run
was started while the ECO'd slice's own sign-off was still writing its report,
so its IR check stopped on the missing report; ``--only ir`` afterwards read
2.36% on VDD and 2.47% on VSS, as for the frozen top. The session ended before
the drc and power checks finished, so the run has no verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (pins, pin order, outline, logic against top-final-6)
     - pass
   * - slack, clocks
     - pass: setup +5.0 ps at SS in the flow, hold +5.5 ps at FF
   * - electrical
     - 7 pins over 320 ps at SS, the loads of the slices' ``cfg_rdata``
       outputs (65 in top-signoff-8 before the slew drivers took SLVT)
   * - routing
     - the frozen top's M1 minimum-area marker
   * - bench (12 runs), equiv, rtl, gatesim, crossings, lvs, macros, grid
     - pass
   * - mutants
     - pass
   * - drc, power
     - not finished
