Top routing
===========

The top is routed on the placement of ``top-place-3`` and the tree of
``top-cts-4`` (RTL of commit 2c31d98), with the slices' early views from global
routing.

Run top-grt-3
-------------

``make route-top`` with 8 threads and 30 overflow iterations. After 29
iterations the router dropped the non-default rule of one clock root and
started its 30 iterations again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_merge.out_clock
   [INFO GRT-0102] Start extra iteration 1/30

The tree gives each of its roots a double-spacing rule, so the router could
repeat this for every root. The run was stopped after 16 minutes.
``flow/global_route.tcl`` now takes these rules off at the top before routing
and ends after 15 iterations, handing what overflow is left to the detailed
router.

Run top-grt-4
-------------

The first global route ended with 1,030 overflow, most of it on M6 and M4,
against 6,610 after three iterations in ``top-grt-2`` on the old power grid:

.. code-block:: text

   M2              532249        144277           27.11%             2 /  0 / 54
   M4              474113        128818           27.17%             4 /  0 / 292
   M6              585989        187401           31.98%             2 /  0 / 580
   Total          3049364        671643           22.03%            10 /  6 / 1030

Slew and capacitance repair, setup and hold repair at both corners, each
followed by an incremental route, then left on the global route:

.. code-block:: text

   5_1_routed: slow setup -42.5 tns -1514.8 hold -71.9 hold_tns -709.4; fast setup 207.4 tns 0.0 hold -48.4
   5_1_grt: clock slow insertion 615-777 mean 655 skew 161 slew 176 ps; fast insertion 375-467 mean 399 skew 91 slew 109 ps
   5_1_grt: slow setup -9.5 tns -9.5 hold 10.5 hold_tns 0.0; fast setup 205.6 tns 0.0 hold 9.5 hold_tns 0.0; cells 34940
   slow: worst clock slew 176.2 ps at clkbuf_stray_41/A, at clock pins 71.7 ps at u_egress2.g_lane[0].u_store.u_macro/rclk

The worst clock slew at a register or store clock pin is 71.7 ps at SS and
40.4 ps at FF. The 176 ps is at the input of a stray pin chain's first
repeater (see runs/condor_ftu_cts.rst).

Run top-route-1
---------------

The detailed route stopped after 9 minutes, in its first pass:

.. code-block:: text

   Completing 70% with 6713 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 379050 0 ) ( 383040 3990 ).

The floorplan places ``clk`` and ``rst_n`` by hand, and their M5 pins stood
12 and 24 nm off the M5 tracks (the pin placer puts every other pin on a
track). ``flow/detail_route.tcl`` now moves any signal pin whose centre misses
its layer's tracks onto the nearest one before routing; on ``top-grt-4`` it
moved these two.

Run top-route-2
---------------

The same route with the pins on their tracks (8 threads) passed the clock
pin. Its markers fell slowly after the third pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers
     - 8,476
     - 3,396
     - 3,018
     - 1,992
     - 1,927
   * - Minutes
     - 10.4
     - 8
     - 10
     - 7
     - 7

At five to ten minutes a pass the 40 passes would have taken over three hours,
and the run was stopped at the start of pass 5. The top's route now ends after
five passes (``flow/detail_route.tcl``), and the markers left stand as routing
misses.

Run top-route-3
---------------

``make route-top`` with 14 threads (flow of commit a2709e0), five passes:

.. code-block:: text

   5_2_route: 1916 routing markers left
   5_2_route: clock slow insertion 603-776 mean 642 skew 173 slew 209 ps; fast insertion 367-467 mean 390 skew 100 slew 111 ps
   5_2_route: slow setup -39.6 tns -903.1 hold -19.0 hold_tns -89.3; fast setup 204.9 tns 0.0 hold -9.2 hold_tns -15.2

Every marker lies between x = 240 and 280 um, over and beside port 2's stores,
where the global route left its overflow:

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - M6 short
     - 741
   * - M6 end-of-line keep-out
     - 354
   * - V5 cut spacing
     - 178
   * - M6 spacing
     - 73
   * - M5 and M4 end-of-line keep-out
     - 139
   * - M4 and M2 shorts
     - 98
   * - others
     - 333

Setup lost 30 ps against the global route's estimate and hold at SS 30 ps.
The layout is taken on to fill, GDS and sign-off as it is.

Pictures
--------

``runs/pictures/condor_ftu_grt_congestion.png`` is the strip of the routing
congestion map that ``flow/global_route.tcl`` drew for ``top-grt-8`` (it showed
``top-grt-4`` until then), cut to
the strip and reduced to 64 colours with ImageMagick
(``convert 5_1_congestion.png -gravity south -crop 1712x170+0+0 +repage -colors 64``).
The store columns of ports 1 and 2 are the darkest. ``runs/pictures/condor_ftu_final.png``
is the final layout that ``flow/finish.tcl`` drew (run top-final-2, reduced
to 64 colours).

.. image:: pictures/condor_ftu_grt_congestion.png

Run top-final-1
---------------

``make final-top`` with 14 threads: fill, GDS with the slices' routed GDS
merged, and extraction.

.. code-block:: text

   stream: build/flow/condor_ftu/6_final.gds written, 157 cells
   6_final: clock slow insertion 602-776 mean 641 skew 174 slew 209 ps; fast insertion 366-467 mean 390 skew 100 slew 111 ps
   6_final: slow setup -29.8 tns -234.2 hold -18.9 hold_tns -87.6; fast setup 204.9 tns 0.0 hold -9.2 hold_tns -407.1; cells 34936

Runs on the new grid: top-place-6 to top-grt-8
----------------------------------------------

The top was built again from its floorplan (flow of commits e6fa1ea and
1794534, 10 to 12 threads) with the grid of ``runs/condor_ftu_grid.rst``, the
slices one row lower under four port buffer rows, and the tree and routing on
the routed slice's views (``views_route``), whose clock insertion equals the
final slice's (286.2 ps at SS, against 302.0 ps in the global-route views that
``top-cts-4`` balanced to).

.. code-block:: text

   3_4_place: worst setup slack -19.5 ps, hold 19.9 ps, tns -19.9 ps
   4_1_cts: clock slow insertion 567-660 mean 598 skew 93 slew 166 ps; fast insertion 347-388 mean 362 skew 40 slew 75 ps
   4_1_cts: slow setup 4.8 tns 0.0 hold -5.5 hold_tns -20.3; fast setup 225.7 tns 0.0 hold -7.8 hold_tns -40.1; ...
   5_1_grt: slow setup -12.8 tns -12.8 hold 10.6 hold_tns 0.0; fast setup 224.8 tns 0.0 hold 9.7 hold_tns 0.0; ...

The tree's skew at SS fell from 115 to 93 ps. The global route (``top-grt-8``)
left 1,832 overflow against 1,030 in ``top-grt-4``, nearly all of it east and
west over port 2's stores (x = 240 to 280 um), where the strip has lost a row
and M6 carries twice the strap width:

.. code-block:: text

   M2              532688        126961           23.83%             3 /  0 / 94
   M4              470530        118752           25.24%             5 /  0 / 824
   M6              562130        178225           31.71%             3 /  0 / 897
   Total          2955372        596657           20.19%            11 /  4 / 1832

The port buffer rows, which held 943 overflow with three rows (``top-grt-6``),
now hold none. A first try of this run with a 30 ps hold margin at global
route (``top-grt-7``) found 6,983 endpoints to mend and was stopped; at 10 ps
the repair inserted 899 hold buffers.

Run top-route-4
---------------

``make route-top`` with 12 threads on ``top-grt-8``, five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12874.     (pass 0)
   [INFO DRT-0199]   Number of violations = 4986.
   [INFO DRT-0199]   Number of violations = 5104.
   [INFO DRT-0199]   Number of violations = 3889.
   [INFO DRT-0199]   Number of violations = 3800.
   5_2_route: 3763 routing markers left
   5_2_route: slow setup -53.0 tns -1363.3 hold -9.6 hold_tns -37.0; fast setup 219.2 tns 0.0 hold -0.5 hold_tns -0.5; ...

The markers nearly doubled against ``top-route-3`` (1,916), in line with the
global route's overflow (1,832 against 1,030), and setup at SS lost 40 ps to
the detours over port 2's stores. Hold at FF improved from -9.2 to -0.5 ps.
The grid that brings the IR drop down takes 2.3 um of M6 straps in a cut
over a store instead of 0.64 um, and the lowered slices take one row of the
strip. The current floorplan cannot spare either.


Rebuild on the new floorplan
----------------------------

Both levels were built again on the floorplan of commit ca42a9b
(``condor_ftu_floorplan.rst``), with the RTL of commits 76f25e6 (slice) and
160d911 (top) and the flow of commit b18db2c. The top's tree and routes were
built on the slice's global-route views (``views_grt``), beside the slice's
detailed route. Both levels were finished from their detailed route: the
routed-layout repairs (``make eco-slice``, ``make eco-top``) run in the make
chain, but had not ended when the sign-off runs had to start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - Clock tree (SS)
     - ``slice-cts-2``: insertion 384 to 475 ps, skew 92 ps, slew 60 ps
     - ``top-cts-8``: insertion 653 to 820 ps, skew 167 ps, delay chains of 13 to 16 stages
   * - Global route
     - ``slice-grt-4``: 12 overflow, setup -96.5 ps after repair
     - ``top-grt-9``: setup -91.0 ps after repair
   * - Detailed route
     - ``slice-route-2``: 0 markers in 49 minutes, setup -91.2 ps
     - ``top-route-5``: 5 markers in 47 minutes (3,763 in ``top-route-4``), setup -85.0 ps
   * - Final, flow's extraction
     - ``slice-final-3``: setup -91.2 ps, hold +2.9 ps at FF
     - ``top-final-3``: setup -71.4 ps, hold -1.3 ps at FF

The strip now routes: the top's detailed route converged in five passes to 5
markers, against 3,763 over port 2's stores on the frozen floorplan.

The slice's setup misses are in the flow-table loop. The worst path runs from
``u_flow_table.hit_way[0]_reg`` through the compare and victim choice to the
write data of ``g_sram[0]``, 29 cells. The tall slice stacks its four table
SRAMs over 172 um in two columns 34 um apart, and the loop's registers sit
between them:

.. code-block:: text

    -91.2     29  clkbuf_pin10209/A   u_flow_table.g_sram[0].u_sram.u_macro/wd_in[31]
    -82.1     28  clkbuf_pin10209/A   u_flow_table.g_sram[2].u_sram.u_macro/wd_in[5]
    -67.5     22  clkbuf_pin10209/A   u_slice_regs.read_stage[27]_reg/D

The slice's insertion delay grew with its height from 272 ps (mean, SS) on the
frozen outline to 448 ps, so the top's register groups need delay chains of 13
to 16 stages and the top's insertion reaches 738 ps. The uncommon part of every
path between the levels grew with it.

The slice's routed-layout repair (``make eco-slice``, run ``slice-eco-5``) did
not help this time. Its repair added 416 cells, and its detailed route stopped
at the second pass on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin class_rule1\[211\]_reg/SE does not have access point
   eco: class_rule1\[211\]_reg had no access point, its nets are taken up and routed again
   5_3_eco: 605 routing markers left
   5_3_eco: slow setup -197.7 tns -4489.9 hold 12.3 hold_tns 0.0; fast setup 112.4 tns 0.0 hold 1.4

The second route stayed at 605 markers through its passes, and the detours
cost 106 ps of setup. Both levels' chains now finish from the detailed route
(``mk/backend.mk``), so that ``make signoff`` gives the layouts on record; the
repair stages stay as ``make eco-slice`` and ``make eco-top``.

The top's repair on its routed layout (``make eco-top``, run ``top-eco-1``)
read the routed slice's views, repaired 385 slew misses and 180 hold
endpoints, and routed 1,371 nets again to 6 markers, but timing came out worse
than the detailed route's on its own extraction:

.. code-block:: text

   5_3_eco: 6 routing markers left
   5_3_eco: clock slow insertion 661-849 mean 740 skew 188 slew 108 ps
   5_3_eco: slow setup -103.2 tns -921.1 hold -13.2 hold_tns -13.2; fast setup 207.1 tns 0.0 hold -11.1

Its clock slew rose from 93 to 108 ps at SS, which points at rerouted clock
nets; the cause was not traced further. Neither repair is in the chain.

The top's trunk in ``top-cts-8`` was laid with repeaters 50 um apart, and
``repair_clock_nets -max_wire_length 40`` then put BUFx3 buffers
(``wire8005`` and others) on the west branch's segments only. Slices 0 and 1
were clocked 64 ps after slices 2 and 3 at SS, and the flat clock skew rose to
191 ps (``runs/checks/clock_tree.txt``). With the repeaters 38 um apart
(commit a93c271), ``top-cts-9`` puts the four slice pins at 263.4 to 264.2 ps
at SS (placement parasitics):

.. code-block:: text

   4_1_cts: clock slow insertion 680-800 mean 708 skew 119 slew 88 ps; fast insertion 411-474 mean 426 skew 62 slew 54 ps
   4_1_cts: slow setup -31.4 tns -180.3 hold 13.5 hold_tns 0.0; fast setup 211.0 tns 0.0 hold 6.4 hold_tns 0.0

against ``top-cts-8``:

.. code-block:: text

   4_1_cts: clock slow insertion 653-820 mean 730 skew 167 slew 88 ps; fast insertion 391-478 mean 432 skew 87 slew 54 ps
   4_1_cts: slow setup -64.7 tns -263.8 hold -43.8 hold_tns -916.1; fast setup 199.4 tns 0.0 hold -43.1 hold_tns -1133.3

Its global route (``top-grt-10``) gives setup -38.3 ps and hold +28.6 ps at SS
after repair, against -91.0 and +21.1 ps in ``top-grt-9``:

.. code-block:: text

   5_1_grt: slow setup -38.3 tns -195.9 hold 28.6 hold_tns 0.0; fast setup 207.2 tns 0.0 hold 10.0 hold_tns 0.0

The top was not routed in detail with this tree before the session's runs
ended.

The PTP ECO stage (``flow/eco_ptp.tcl``) ran once on the rebuilt slice's
``5_3_eco.odb`` outside make (run ``slice-ptp-eco-1``): 58 gates on 7 changed
registers, 55 cells added, 27 removed, 8 resized, 19 spares used, 194 nets
routed again, 0 markers, 109 of 46,588 instances changed (0.23%), 3,122 s. Setup
fell from -197.7 to -265.9 ps at SS, the new port compares into
``frame_control[0]`` being the worst path; the repair then read the frozen SPEF
and did not see the new nets. The stage now repairs on placement estimates,
fenced to the changed logic; that version has not been routed.

The top rebuilt from its grid, runs top-place-8 to top-eco-2
-------------------------------------------------------------

``flow/pdn_top.tcl`` of commit 7d4f969 puts a VDD strap of M6 along the port
buffer rows, where ``top-signoff-5`` read 9.13% on VDD; the grid's last VSS
strap already lies over the rows' north edge. The stage now stops unless both
nets have an M6 strap there joined to M7:

.. code-block:: text

   flow: port buffer rows: 1 M6 straps of VDD, 58 vias up to M7
   flow: port buffer rows: 1 M6 straps of VSS, 58 vias up to M7

Placement, tree and global route came out as in ``top-place-7``,
``top-cts-9`` and ``top-grt-10`` (the strap only swaps a net). The detailed
route, on the slice's global-route views, left 9 markers after its fifth pass,
still falling:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57.     (pass 3)
   [INFO DRT-0199]   Number of violations = 14.     (pass 4)
   [INFO DRT-0199]   Number of violations = 9.      (pass 5)
   5_2_route: clock slow insertion 684-816 mean 709 skew 132 slew 99 ps; fast insertion 415-484 mean 429 skew 70 slew 62 ps
   5_2_route: slow setup -30.2 tns -170.7 hold 23.1 hold_tns 0.0; fast setup 210.3 tns 0.0 hold 4.1 hold_tns 0.0

The routed-layout repair (``top-eco-2``, flow of commit 39dce05, 6 threads)
timed the top on the global router's guides with the views of the routed
slice before its repair (``slice-route-2``), took up every signal wire, ran the
M5 straps on to the stores' edges (review finding R36) and routed the top again
with up to 20 passes:

.. code-block:: text

   [INFO RSZ-0034] Found 208 slew violations.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.     (WNS -24.8 ps on the guides after repair, at u_slice3/mac_tvalid)
   [INFO RSZ-0046] Found 442 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 437 hold buffers.
   eco: 33558 signal wires taken up, to be routed again on their guides
   grid: 51 M5 straps run on to their SRAM's edge, 204 via stacks added to the rails there
   5_3_eco: 0 routing markers left
   5_3_eco: clock slow insertion 682-811 mean 708 skew 129 slew 99 ps; fast insertion 413-482 mean 428 skew 69 slew 61 ps
   5_3_eco: slow setup -23.7 tns -79.3 hold 23.6 hold_tns 0.0; fast setup 222.7 tns 0.0 hold 5.5 hold_tns 0.0

The setup misses left are the MAC valid inputs into the slices, where the
slice's timing view asks for the whole 450 ps input budget and the top's port
buffer and wire add to it. The top's chain now finishes from this stage
(``TOP_ROUTED_STAGE = 5_3_eco``).

Finished with the slice's final views, top-final-5 read -24.0 ps of setup at SS
(8 endpoints, ``u_slice3/vrd_frame[1]`` into the egress unit). The threshold
swap of ``flow/vt_stage.tcl`` on the top's extraction (``top-vt-1``, 6
threads, 84 s) fixed it:

.. code-block:: text

   grid: 0 shapes laid on the SRAMs' own straps taken back
   vt: 19 clock buffers to SLVT
   vt: round 1, 7 failing paths, 75 cells to SLVT; setup 3.6 ps, hold 5.5 ps at FF, 26.8 ps at SS
   vt: 94 SLVT cells of 31521 (0.3%)
   6_final: clock slow insertion 682-798 mean 708 skew 116 slew 88 ps; fast insertion 413-478 mean 428 skew 64 slew 59 ps
   6_final: slow setup 3.6 tns 0.0 hold 26.8 hold_tns 0.0; fast setup 232.7 tns 0.0 hold 5.5 hold_tns 0.0

The clock buffers took SLVT where their sinks saw more than 60 ps at the slow
corner, among them the stores' clock buffers (68 to 70 ps at the stores'
``rclk``); the worst slow clock slew fell from 99 to 88 ps.

``pictures/condor_ftu_floorplan.png`` (also at the head of the README) and
``pictures/condor_ftu_final_strip.png`` are ``top-final-6``.

.. image:: pictures/condor_ftu_final_strip.png

The PTP ECO on the final slice, run slice-ptp-eco-2
---------------------------------------------------

``make ptp-eco-slice ptp-final-slice ptp-views-slice`` with 4 threads (flow of
commit 6c01e56) on ``slice-final-5``:

.. code-block:: text

   eco: patch: 58 gates and 0 registers to build, 7 pins to reconnect
   eco: frozen slice on its SPEF: worst setup slack 0.1 ps, hold 0.6 ps
   eco: 39 cells added, 19 spares used, 27 frozen cells removed
   eco: repaired on placement estimates: worst setup slack 6.5 ps, hold -0.7 ps
   eco: 192 nets to route again
   5_3_eco: 0 routing markers left
   eco: cells added 55, removed 27, resized 7, moved 0; spares used 19; nets routed again 192; 108 of 46411 instances changed (0.233%)
   5_3_eco: slow setup -401.7 tns -3113.3 hold 16.0 hold_tns 0.0; fast setup 138.3 tns 0.0 hold 0.6 hold_tns 0.0

The layout change stays under 1%, but setup misses by 401.7 ps at the
changed ``frame_control`` registers and by up to 157 ps at
``u_flow_classifier.class_match``, which the patch did not change: the nets
that gained the new compares' loads were routed again to spares up to 40 um
away. The repair's placement estimate read +6.5 ps. The ECO'd slice is not
usable as it stands.

Its sign-off run ``slice-eco-signoff-1`` (``signoff/flow_slice_eco.toml``,
3 cores, recorded in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL flow_slice_eco (not signed off): 24 passed; failed: design, rtl, slack, clocks, electrical
   fail bench/runs: 15 runs (at most 12)
   fail setup/func/SS: -0.40171 ns (at least 0), hi_port[9]_reg/QN to frame_control[3]_reg/D; 22 of 13914 endpoints miss
   fail setup/func/TT: -0.048676 ns (at least 0), hi_port[10]_reg/QN to frame_control[3]_reg/D; 4 of 13914 endpoints miss
   fail slew/func/SS: 114 pins over; worst _62987_/C 0.6315 ns (at most 0.32)
   fail slew/func/TT: 62.531 ps (at most 60), class_rule0[28]_reg/CLK; 12 of 6568 pins over
   PASS frozen (pins, pin order, outline), goals (cells added, removed, resized, moved under 1%),
        routing, drc, lvs, ir, equiv, gatesim (30 runs), bench

The frozen outline, pins and pin order hold, and the change stays within its
1% goals. The ECO's bench has 15 runs against the limit of 12 in the design
check (the six PTP runs on top of the frozen bench's nine); the configuration
has no pending list of its own yet.

Fix stage, runs top-fix-1 to top-fix-3
--------------------------------------

``flow/fix_stage.tcl`` on ``top-eco-2`` with its extraction, 6 threads. The
extraction reads 275 pins over 290 ps at SS on 112 data nets (long strip nets
with weak drivers and the slices' ``cfg_rdata`` outputs), which the stage
repairs with every other net held (302 buffers in 111 nets).

.. list-table:: Fix stage attempts at the top
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Clock fix
     - Result
   * - top-fix-1
     - clock nets over 58 ps at SS: 18 drivers upsized (the store clock
       buffers among them) and a repeater on half of port 2's leaf net
     - 0 pins over 320 ps; setup -14.2 ps, hold -7.3 ps at SS and -12.3 ps
       at FF; after the threshold swap on the slice-final-5 views, setup
       +6.3 ps and hold -4.0 ps at FF on a scan path of egress 0 whose
       clocks now stood 69 ps apart. Rejected: the slow corner reads the
       top's drive-dominated clock nets 1.3 times their typical slew, so the
       stage changed nets that met the limit.
   * - top-fix-2
     - clock nets over 58 ps at TT: 2 drivers upsized
     - stopped during its route to add the hold repair
   * - top-fix-3
     - as top-fix-2, with the hold repair (4 buffers) and 428 nets routed
       again
     - 0 pins over 320 ps, but 172 router markers after three routing
       passes, each of which stopped on a flop pin without an access point
       (``emu_tdata[90]_reg/SE``, ``u_egress1.count_value[4][22]_reg/SI``,
       ``u_egress2.h0_data[70]_reg/SE``), clock slew 79.3 ps at TT at a leaf
       of port 2 whose net was routed again, hold -4.1 ps at FF
       (4,641 s)

.. code-block:: text

   5_4_fix: 172 routing markers left
   5_4_fix: 0 pins over 320 ps at the slow corner after extraction
   5_4_fix: worst clock slew 79.3 ps at the typical corner at clkbuf_leaf_17_u_egress2.h0_clock/A
   5_4_fix: slow setup -14.2 tns -87.2 hold 22.8; fast setup 224.2 hold -4.1 hold_tns -11.9; 4641 s

The top's fix stage is therefore left out of its chain (``TOP_VT_FROM =
5_3_eco`` in ``mk/backend.mk``), and the top's threshold swap starts from its
routed-layout repair as before. The slew misses stay open at the top. The
legalizer stood new buffers beside flops whose scan pins then had no access
point, and each such stop costs a routing pass of 15 minutes; the repair needs
its new cells kept off the flops' pin columns, which has not been tried.

PTP ECO, run slice-ptp-eco-3
----------------------------

``make ptp-views-slice`` on ``slice-final-6``, 4 threads: the ECO stage
(``flow/eco_ptp.tcl``) with spares taken within 10 um, the new cells legalized
before the repair and the repair working to 220 ps with 40 ps of setup
margin, then the slice's fix stage and threshold swap on the ECO's extraction
(``VT_MARGIN_PS = 0``, since every swapped cell counts against the 1%).

.. code-block:: text

   eco: 57 cells added, 1 spares used, 27 frozen cells removed
   eco: repaired on placement estimates: worst setup slack 6.5 ps, hold 0.2 ps
   eco: cells added 114, removed 27, resized 8, moved 0; spares used 1; nets routed again 229; 150 of 46444 instances changed (0.323%)
   5_3_eco: slow setup -333.7 tns -2560.1 hold 17.2; fast hold 0.5; 3007 s
   fix: 53 pins over 290 ps at the slow corner on 14 data nets
   5_4_fix: 39 pins over 320 ps at the slow corner after extraction
   5_4_fix: slow setup -333.8 tns -2563.3; fast hold 1.1; 3282 s
   vt: 8 drivers of 8 nets over the slew limit to SLVT; setup -333.3 ps, hold 1.1 ps at FF
   vt: round 3, 4 failing paths, 9 cells to SLVT; setup -69.5 ps, hold 1.1 ps at FF, 17.2 ps at SS
   6_final: slow setup -69.5 tns -264.4 hold 17.2 hold_tns 0.0; fast setup 139.5 tns 0.0 hold 1.1 hold_tns 0.0

Setup improved from -401.7 ps (slice-ptp-eco-2) to -333.7 ps after routing
and to -69.5 ps after the swap, which is left with the patch's own cone: the
worst path runs from ``hi_port[10]_reg`` through a frozen INVx2 that now drives
35 fF at 153 ps of slew, then through the patch's OR4x1 and two OR5x1 gates,
each 107 to 159 ps on wires of 15 to 23 fF, into ``frame_control[0]``. The
placement estimates again read these nets short: the fix stage found 14 nets
over 290 ps on the extraction but repaired only one of them on the estimates,
and 22 pins stay over 320 ps. The remedy is to size the patch's gates on the
extraction itself (a stronger OR4 and OR5, or the compares split into
two-input trees), which this stage does not yet do.

ECO sign-off, run slice-eco-signoff-2
-------------------------------------

``signoff run signoff/flow_slice_eco.toml -j 6 --record`` on the ECO'd slice
of slice-ptp-eco-3 and slice-fix-eco-1:

.. code-block:: text

   SIGNOFF OPEN flow_slice_eco (not signed off): 26 passed; open: rtl, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen, goals
     - pass: pins, pin order and outline unchanged; 132 cells added, 27
       removed, 129 resized, 2 moved (at most 490 each), 376 nets routed
       again
   * - design, bench
     - pass: 12 runs, the two PTP runs among them
   * - slack
     - setup -69.5 ps at SS on 4 endpoints (``frame_control``), -264.4 ps
       in all; hold passes
   * - electrical
     - 22 pins over 320 ps at SS, worst 388.8 ps
   * - clocks, ir, drc, lvs, routing, equiv, gatesim, power
     - pass: clock slew 48.6 ps at TT, IR 0.44% and 0.39%, 45.64 mW
   * - rtl
     - open, as for the frozen slice (``flow_slice:rtl``)

Rebuild with the new grid, runs synth-10 to top-final-8
-------------------------------------------------------

The top was built again from synthesis with the flow of commits 91a0ce6 and
352055f: the flip-flops kept apart in synthesis (review finding R43), the grid
of review finding R42 (four 0.544 um M6 pairs over the stores, M8 every 6 um,
M9 every 5 um, the M4 to M5 vias copied by the strap touch-up) and the
mending of slew and clock slew inside the routed-layout repair. The slices in
its database are the views of slice-final-6 up to the threshold swap, since
the rebuilt slice was routed at the same time. The netlist has 23,894 cells
against 23,860, so ``flow/sizes.py`` gives the strip one more row (51.57 um):
the die is 315.792 x 383.13 um = 120,989 um2, within the 121,000 um2 goal.

.. list-table:: Stages of the rebuilt top, at SS for setup and FF for hold
   :header-rows: 1
   :widths: 24 46 30

   * - Run (stage)
     - Result
     - Time
   * - strip-13 (strip check)
     - 0 overflow; M6 at 19.4% of its capacity
     - 40 s of routing
   * - top-place-9 (``3_4_place``)
     - setup -3.8 ps on estimates, hold +26.1 ps
     -
   * - top-cts-11 (``4_1_cts``)
     - setup -28.5 ps, hold -21.5 ps
     - 593 s
   * - top-grt-12 (``5_1_grt``)
     - setup -30.5 ps, hold +9.8 ps, 0 overflow
     - 902 s
   * - top-route-7 (``5_2_route``)
     - setup -27.6 ps, hold +3.2 ps, 67 markers
     - 2,779 s
   * - top-eco-3 (``5_3_eco``)
     - the egress 0 stray leaf's BUFx4 to BUFx8 (45.1 ps at TT after), 399
       pins over 290 ps on 167 data nets mended on the routing stage's
       extraction; setup -18.3 ps, hold -1.8 ps, 69 markers
     - 6,089 s
   * - top-final-8 (``5_5_vt`` and ``6_final`` from ``5_3_eco``, slice-final-6 views)
     - 17 clock buffers and 4 slew drivers to SLVT, 66 cells on 7 paths;
       setup +5.4 ps, hold +0.8 ps, 87 SLVT cells (0.3%)
     - 523 s

``signoff run signoff/condor_ftu.toml --only ir,electrical,clocks`` on
top-final-8, with the power figures of slice-signoff-8:

.. code-block:: text

   drop/VDD  pass  1.441 % (at most 2), 10.1 mV at clkbuf_gate_8 (252.072, 33.21)
   drop/VSS  pass  1.8519 % (at most 2), 13 mV at u_egress0.g_lane[2].u_store.u_macro (36.02, 19.008)
   slew/func/SS  pass  0 pins over; worst _23496_/C 0.3175 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1635 s

The grid change takes the strip from 2.36% and 2.47% (top-signoff-8) to 1.44%
and 1.85%, as the analysis of review finding R42 read, and the mending clears
every slew pin, though the worst is only 2.5 ps under the limit. Both failed
items of that run were the pending rows for IR and slew, under which nothing
failed any more.

All 69 markers of top-eco-3 lie in the port buffer rows at y = 379.6 um, over
the slices' north pins, between the nets of the MAC input buffers
(``input5374`` to ``u_slice1/mac_tdata[33]``, for example) and the VDD straps
on M5. top-route-7 had left 67 there too, so the repair's route did not make
them. A stage that took up the 36 signal nets named in the repair's marker
report and routed them again on their guides (run top-mark-1, commit 7123534)
stopped twice on flop pins without an access point
(``u_merge.skid_data[234]_reg``, ``count_chain[120]_reg``), whose nets it then
took up as well, and its third route stayed at about 200 markers through 55 of
its 64 passes (207 after 5 passes, 196 after 55). It was stopped after 92
minutes and taken out of the chain again, so the top finishes from its repair
with the 69 markers. The next attempt is the repair's own route with more
passes, or port buffer rows that leave the input buffers' pins clear of the
M5 straps.

Finish on the rebuilt slice and sign-off, runs top-final-9 and top-signoff-9
----------------------------------------------------------------------------

top-eco-3 took its threshold swap and finish again on the views of
slice-final-7 (top-final-9): 17 clock buffers, 4 slew drivers and 66 cells on
7 paths to SLVT, setup +5.4 ps at SS and hold +0.8 ps at FF, as on the views
before. ``signoff run signoff/condor_ftu.toml -j 8`` then ran from a second
checkout of commit 352055f outside the project folder, with the power figures
of slice-signoff-10 and the pending rows of the markers, so its lock check was
not applicable (``signoff lock`` in the project: LOCK PASS):

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 995 s
           fail shorts: 24 shorts: VDD to net5162 to net5562 to net5688, fwd1_tdata[112] to fwd1_tkeep[14], ...
           fail opens: 540 of 35755 nets open: fwd1_tkeep[6] (u_slice1/fwd_tkeep[6] with no placed shape does not reach _34644_/A), ...
   FAIL  macros       10 of 11 items passed, 1060 s
           fail lef/flow_slice: 679 differences from the LEF that the layout was made with: pin cfg_addr[1], ...
   OPEN  routing      4 of 16 items passed, 1805 s
   PASS  ir           2 of 2 items passed, 2085 s
   OPEN  drc          3 of 5 items passed, 3617 s
   SIGNOFF FAIL condor_ftu (not signed off): 25 passed; failed: macros, lvs; open: routing, drc; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-8 (top-final-7)
     - top-signoff-9 (top-final-9)
   * - setup at SS, hold at FF
     - +5.1 ps, +5.5 ps
     - +5.4 ps, +0.8 ps
   * - slew at SS
     - 65 pins over, worst 387.6 ps
     - 0 pins over
   * - clocks
     - pass
     - pass: clock slew 38.9 ps, port skew 26.1 ps
   * - IR drop VDD, VSS
     - 2.36%, 2.47%
     - 1.44%, 1.85%
   * - routing, DRC
     - 1 M1 marker
     - 69 router markers, 32 DRC markers (M5 spacing and bends) in the port
       buffer rows
   * - LVS, macro views
     - pass
     - fail: the rebuilt slice's 679 moved pins
   * - equiv, rtl, gatesim, structure, crossings, mutants, levels
     - pass (levels open)
     - pass

The LVS and macro failures come from the slice, not from the top. The slice's
floorplan placed its pins again for the new netlist, after a rough placement,
and moved 679 of them (4.0 um at the median, up to 22.0 um), while the top was
placed and routed on the LEF of slice-final-6. The slice's floorplan now reads
the frozen places from ``constraints/flow_slice_pins.tcl``, written by
``flow/freeze_pins.tcl`` from slice-final-6; the slice has not been built with
it yet.

Top on the rebuilt slice with the port rows cleared, runs strip-14 to top-eco-4
--------------------------------------------------------------------------------

The slice was built once more from its synthesis (slice-final-8), now with the
frozen pins, and the top from its floorplan on that slice's placed abstract,
with the port buffer rows' VDD straps of M5 cleared off each slice's north pin
span (``flow/pdn_top.tcl``, review finding R44). Both chains ran side by side
at 8 threads each. The grid stage read:

.. code-block:: text

   flow: port buffer rows over u_slice0: VDD straps cleared from x = 5.836 to 31.262 um
   flow: port buffer rows over u_slice1: VDD straps cleared from x = 85.324 to 110.750 um
   flow: port buffer rows over u_slice2: VDD straps cleared from x = 164.812 to 190.238 um
   flow: port buffer rows over u_slice3: VDD straps cleared from x = 244.300 to 269.726 um
   flow: port buffer rows: 270 VDD shapes over the slices' north pins removed
   flow: port buffer rows: 1 M6 straps of VDD, 39 vias up to M7
   flow: port buffer rows: 1 M6 straps of VSS, 58 vias up to M7

The strip check on the new grid (strip-14, ``make strip-top``) ended without
overflow. ``make check-floorplan-top`` on the placed top fails two items, as it
would have on top-place-9, since the floorplan is the same: port 3's west pair
of stores stands under slice 2, west of the PLL keep-out, as review finding R30
decided, and the check wants every store within 6 um of its own slice's span.

.. code-block:: text

   floorplan: FAIL u_egress3.g_lane\[0\].u_store.u_macro is not under slice 3
   floorplan: FAIL u_egress3.g_lane\[1\].u_store.u_macro is not under slice 3
   floorplan: 2 checks failed

The first global route of this top (top-grt-13) stopped on pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/mac_tdata[10] (flow_slice).

The slice's floorplan places the frozen pins with ``place_pin``, which rounds
half of their 37 nm length up: 159 north pins came out 1 nm over the slice's
outline, and the abstract's obstruction, drawn over the layout's bounding box,
covered them from above (review finding R45). The abstract, the views and the
slice's finish now clip every pin shape to the outline (``flow/clip_pins.tcl``):
159 shapes, the obstruction back to 326.16 um, and the pins' places and the
south pins' length (38 nm) otherwise as the slice's floorplan placed them. The
top was then placed again on the new abstract (top-place-10: the same -0.5 ps)
and routed.

That failed global route also showed a fault of the back-end recipes: each
ended on its timing line, so make took a failed stage as made. The first chain
thus went on and, once the slice had routed, ran the top's global and detailed
route a second time beside the second chain's (stopped after 36 minutes, with
both writing the detailed route's log). The recipes now fail with OpenROAD.

.. list-table::
   :header-rows: 1

   * - Run (stage)
     - Result
     - Time
   * - top-place-10 (``3_4_place``)
     - setup -0.5 ps on estimates, hold +21.3 ps
     -
   * - top-cts-12 (``4_1_cts``)
     - insertion 667 to 790 ps at SS, skew 123 ps; setup +4.5 ps, hold -44.3 ps
     - 724 s
   * - top-grt-14 (``5_1_grt``)
     - setup +2.3 ps, hold +20.8 ps, 0 overflow
     - 1,118 s
   * - top-route-8 (``5_2_route``)
     - setup -1.7 ps, hold -1.5 ps; 10 markers, none in the port buffer rows
       (67 in top-route-7)
     - 4,107 s
   * - top-eco-4 (``5_3_eco``)
     - the egress 0 stray leaf's BUFx4 to BUFx8 (55.8 ps at TT before), 404
       pins over 290 ps on 176 data nets mended on the routing stage's
       extraction, all 34,144 signal nets routed again; 0 markers; setup
       -8.6 ps at SS, hold -15.8 ps at SS and -14.5 ps at FF on the routed
       slice's views
     - 4,355 s

.. code-block:: text

   5_3_eco: 0 routing markers left
   5_3_eco: clock slow insertion 671-773 mean 710 skew 102 slew 69 ps; typical insertion 503-577 mean 532 skew 74 slew 49 ps; fast insertion 406-465 mean 429 skew 59 slew 45 ps
   5_3_eco: slow setup -8.6 tns -8.6 hold -15.8 hold_tns -15.8; typical setup 154.1 tns 0.0 hold -15.3 hold_tns -15.3; fast setup 233.6 tns 0.0 hold -14.5 hold_tns -22.6; cells 35427, ...

With the port rows' VDD straps cleared, neither the routing stage nor the
repair's route left a marker in the port buffer rows, and the repair's route
ended with none at all (69 in top-eco-3). The worst setup path runs from the
clock pin to egress 1's store read enable (-8.6 ps), which the threshold swap
takes up. The worst hold paths are scan-shift paths out of the egress units'
gated head registers into ``read_beat`` (``u_egress0.h0_data[188]_reg`` to
``u_egress0.read_beat[2]_reg/SI``: launch at 384 ps behind the head gate,
capture at 451 ps behind the group's delay chain), as on the top before; on
top-final-9 the threshold swap left +0.8 ps at FF. The threshold swap and
finish wait for the slice's final views, which were not built before the
runs were stopped.


``runs/pictures/condor_ftu_port_rows_eco_4.png`` (written by
``flow/port_rows_picture.tcl`` from top-eco-4's ``5_3_eco.odb``; M3 to M6
shown) draws the port buffer rows over slice 0 from x = 6 to 16 um: the
slice's edge at y = 379.62 um with its pins, the input buffers in the four
rows above it, the M5 wires dropping straight into the pins, and only the VSS
straps of M5 left over the pin span.

Threshold swap, hold stage and sign-off on the slice built on the frozen pins, runs top-vt-3 to top-signoff-11
--------------------------------------------------------------------------------------------------------------

The threshold swap of top-eco-4 ran on slice-final-8's views (top-vt-3, commit
b7f110a) and again, with the same result, on slice-final-9's:

.. code-block:: text

   vt: 4 cells to a slower flavour for hold
   vt: 0 clock buffers of 0 SRAMs to SLVT; setup 12.3 ps, hold -6.6 ps at FF
   vt: 59 SLVT cells of 32355 (0.2%)
   5_5_vt: slow setup 12.3 tns 0.0 hold 7.2 hold_tns 0.0; fast setup 233.5 tns 0.0 hold -6.6 hold_tns -6.6; cells 35427, ...

The swap took the scan-shift paths of top-eco-4 from -15.8 ps to +7.2 ps at
SS, but left -6.6 ps at FF and -1.5 ps at TT on paths with no cell between
two registers (review finding R47). The hold stage (top-hold-1) put a BUFx2
beside each of the 11 endpoints under 5 ps and routed their 22 nets:

.. code-block:: text

   5_6_hold: 0 routing markers left
   5_6_hold: 0 endpoints with negative hold slack after extraction
   5_6_hold: slow setup 12.3 tns 0.0 hold 21.8 hold_tns 0.0; typical setup 154.0 tns 0.0 hold 12.5 hold_tns 0.0; fast setup 233.5 tns 0.0 hold 5.2 hold_tns 0.0; cells 35438, ...; 2078 s

Finished as top-final-10 with slice-final-8's views and GDS, its whole
sign-off run (top-signoff-10, ``--out build/signoff/condor_ftu_final10``, not
recorded) passed setup (+11.8 ps at SS), hold (+5.2 ps at FF), clocks,
electrical, IR, LVS against the slice on the frozen pins, the slice's LEF,
mutants and gatesim. Its lvs and macros checks failed only on their pending
rows, under which nothing failed any more, and levels on the slice's own run
(slice-signoff-11). Routing and DRC kept one marker, an M1 piece under the
minimum area on ``clknet_1_1_0_u_egress0.h0_clock`` at (127.197, 30.015) um,
the net on which top-signoff-7 had found one at (127.197, 22.185) um and which
the fix stage used to route again before it left the top's chain. The hold
stage now takes that net up and routes it again at the top.

With 20 ps of margin on paths from input ports (after slice-signoff-12), the
stage's second run (top-hold-2) found 84 endpoints and put 81 buffers at the
origin of the cell that each endpoint pin belongs to, which for a slice pin is
the slice's lower-left corner: after routing, setup read -1439.6 ps on
``mac0_tdata[210]`` into ``u_slice0/mac_tdata[210]``. The stage now places
each buffer at its endpoint pin and stops when a buffer stands more than 10 um
from it after legalization. top-hold-3 runs the corrected stage on
slice-final-10's views.

top-hold-3 ran the corrected stage on slice-final-10's views:

.. code-block:: text

   hold: 292 port registers on clk, mean clock arrival 710.7 ps at SS, worst 12.6 ps off it, 0 over 35 ps
   hold: 81 delay buffers added, 0 endpoints left with negative hold slack before routing
   hold: 163 nets to route again
   5_6_hold: 0 routing markers left
   5_6_hold: 0 endpoints with negative hold slack after extraction
   5_6_hold: slow setup 12.3 tns 0.0 hold 21.8 hold_tns 0.0; typical setup 154.0 tns 0.0 hold 12.5 hold_tns 0.0; fast setup 233.5 tns 0.0 hold 5.2 hold_tns 0.0; cells 35508, ...
   6_final: slow setup 12.3 tns 0.0 hold 21.8 hold_tns 0.0; fast setup 233.5 tns 0.0 hold 5.2 hold_tns 0.0; cells 35507, cell area 4230 um2, macros 99743 um2, utilization 88.1%; 250 s

Finished as top-final-11 with slice-final-10's views and GDS (the threshold
swap of top-vt-3 was kept: slice-final-10 differs from slice-final-9 only by
two delay buffers inside the slice on ``cfg_wdata`` paths), its whole sign-off
run, top-signoff-11 (``signoff run signoff/condor_ftu.toml --record -j 8``):

.. code-block:: text

   figures: ... synth_cells=23874 die_area_um2=1.2099e+05 core_area_um2=1.1799e+05 cell_area_um2=4140.2 wire_length_um=3.1942e+05 power_mw=305.16 period_ns=1 setup_slack_ns=0.010992 hold_slack_ns=0.005223 ...
   SIGNOFF FAIL condor_ftu (not signed off): 25 passed; failed: macros, lvs; open: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-11 (top-final-11)
   * - setup at SS, hold at FF
     - +11.0 ps (``emu_tready`` to the skid gate's enable), +5.2 ps
   * - clock port skew at SS, clock slew at TT
     - 12.8 ps on clk (302 port registers), 2.4 ps on hclk; 23.3 ps
   * - slew and capacitance
     - 0 pins over; worst 315 ps at SS
   * - IR drop, power
     - 1.40% on VDD, 1.85% on VSS; 305.2 mW
   * - LVS, macros
     - pass on their items (0 shorts, 0 opens, 0 LEF differences against the
       slice on the frozen pins); fail only on the pending rows
       ``condor_ftu:lvs:*`` and ``condor_ftu:macros:lef/flow_slice``, under
       which nothing failed any more (removed since)
   * - routing, DRC
     - open: the M1 piece under the minimum area on
       ``clknet_1_1_0_u_egress0.h0_clock`` at (127.197, 30.015) um; routing
       the net again in top-hold-3 laid the same piece
   * - equiv, rtl, gatesim, structure, crossings, coverage, mutants, levels
     - pass (mutants 100%, control 90%); levels reads slice-signoff-13 (PASS)

Flat timing on the same pair (``runs/checks/flat_timing.txt``) misses: setup
-8.7 ps at SS on four MAC ``tvalid`` and ``tlast`` input paths, whose 400 ps of
external delay, the top's input buffer and the slice's together exceed what the
slice's budget gives the pin, and hold -2.6 ps at FF on
``u_slice2/fwd_tdata[66]_reg`` into egress 2's store, 50 ps of SRAM hold, which
the top timed at +5.2 ps on the slice's view.

The M1 piece and flat timing, runs top-hold-4, top-hold-5 and top-final-13
-------------------------------------------------------------------------

The M1 piece came from the finish stage, not the router: the top's tree had
fed every pin of the leaf buffer ``clkbuf_2_3__f_u_egress0.h0_clock`` apart
(``mend_stray_sinks``), the buffer stayed on its feed net without a load, and
the finish's tidy removed it after routing. The feed's wire kept its branch to
the removed input, a via stack down to M1 at (127.197, 30.015) um (review
finding R49). The buffer was still in 5_2_route, 5_3_eco, 5_5_vt and 5_6_hold,
and gone only in 6_final. The tree stage now removes such buffers after the
mend (``flow/cts_top.tcl``), and the hold stage removes any left before it
routes, so that the feed is routed again.

Flat timing set the other two changes of the hold stage. The slice's view
has scalar setup arcs, blind to the input slew: for ``mac_tvalid`` it gives
-45.3 ps, where the slice's own timing of the same path, with the same
53 ps slew at the pin, gives +13.3 ps before uncertainty (R50). The top's port
buffer was a BUFx2 on 6.2 fF of wire, against the BUFx4 that the slice's
budgets assume. The stage now gives drivers of slice inputs that keep under
60 ps of setup at the top an LVT BUFx4f, and keeps 15 ps of hold on paths
launched in a slice (R51).

.. code-block:: text

   tidy: 1 buffers and tie cells without loads removed
   hold: input5219 (BUFx2_ASAP7_75t_R) drives u_slice0/mac_tvalid with 40.8 ps of setup, becomes BUFx4f_ASAP7_75t_L
   hold: input5510 (BUFx2_ASAP7_75t_R) drives u_slice1/mac_tvalid with 47.9 ps of setup, becomes BUFx4f_ASAP7_75t_L
   hold: input5801 (BUFx2_ASAP7_75t_R) drives u_slice2/mac_tvalid with 43.4 ps of setup, becomes BUFx4f_ASAP7_75t_L
   hold: input6092 (BUFx2_ASAP7_75t_R) drives u_slice3/mac_tvalid with 44.9 ps of setup, becomes BUFx4f_ASAP7_75t_L
   hold: 4 drivers of slice inputs resized to BUFx4f
   hold: 82 delay buffers added, 0 endpoints left with negative hold slack before routing
   hold: 173 nets to route again
   5_6_hold: 0 routing markers left
   5_6_hold: slow setup 12.3 tns 0.0 hold 21.8 hold_tns 0.0; typical setup 154.0 ...; fast setup 233.4 tns 0.0 hold 5.2 hold_tns 0.0; cells 35508, ...
   tidy: 0 buffers and tie cells without loads removed
   6_final: slow setup 12.3 tns 0.0 hold 21.8 hold_tns 0.0; fast setup 233.4 tns 0.0 hold 5.2 hold_tns 0.0; cells 35508, ...

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Change
     - Result
   * - top-hold-4 (top-final-12)
     - drivers under 100 ps resized: the MAC ``tvalid`` and ``tlast``
       drivers of all four slices (8); its first try stopped on the buffer
       of ``u_egress2.g_lane[1].u_store.u_macro/wdata_in[2]``, 12.9 um from
       the store's pin, where the limit was 10 um (now 15 um on macro pins)
     - 0 markers; flat setup +8.0 ps at SS, flat hold -3.6 ps at FF on
       8 ``tlast`` paths, which the top read at +7.2 ps and left alone for
       their setup under 100 ps
   * - top-hold-5 (top-final-13)
     - drivers under 60 ps resized: the four ``tvalid`` drivers
     - 0 markers, setup +12.3 ps, hold +5.2 ps at FF; flat timing passes
       every mode and corner: setup +8.0 ps at SS
       (``u_slice3/fwd_tvalid_reg`` into ``u_egress3.head_pending_reg``),
       hold +1.3 ps at FF (``mac1_tdata[232]`` into
       ``u_slice1/beat_data[232]_reg``)

Flat timing ran on the flow's netlists and SPEF of top-final-13 and
slice-final-10 (``runs/checks/flat_timing.txt``). The hold margin of the MAC
data inputs in flat timing is thin (+1.3 to +2.6 ps at FF), where the top's
hold stage read them at 20 ps or more on the view (it buffers paths from ports
under 20 ps and named none of them).

PTP ECO on the frozen slice, runs slice-ptp-eco-4 to slice-eco-signoff-4
------------------------------------------------------------------------

The ECO (``flow/eco_ptp.tcl``, then the slice's fix stage, threshold swap and
hold stage on the ECO's extraction, 8 threads) ran on slice-final-10, the
signed-off slice on the frozen pins, with the patch of review finding R46:

.. code-block:: text

   eco: 4082 endpoints proven equal, 7 changed
   eco: changed: pin parsed_ptp_udp_reg D new (patched cone 54 cells)
   eco: patch: 59 gates and 1 registers to build, 7 pins to reconnect, written to build/flow/flow_slice/eco/patch.tcl
   eco: 59 cells added, 2 spares used, 29 frozen cells removed
   eco: cells added 70, removed 29, resized 0, moved 0; spares used 2; nets routed again 179; 101 of 46492 instances changed (0.217%)
   5_3_eco: slow setup 9.7 tns 0.0 hold 12.6 hold_tns 0.0; fast setup 163.6 tns 0.0 hold 5.0 hold_tns 0.0; ...
   hold: round 1, 1 endpoints under 5.0 ps (20.0 ps from a port), 1 delay buffers added
   5_6_hold: 0 routing markers left
   6_final: slow setup 9.7 tns 0.0 hold 12.5 hold_tns 0.0; fast setup 163.6 tns 0.0 hold 5.0 hold_tns 0.0; cells 49693, ...

The first form of the patch (slice-ptp-eco-3) missed setup by 69.5 ps after
the swap on its own cone; the registered UDP port match removes that cone
from the one-cycle path. The fix stage sized 3 drivers (slice-fix-eco-2), the
swap changed no cell, and the hold stage added one delay buffer
(slice-ptp-hold-1), finished as slice-ptp-final-1.

Its sign-off run slice-eco-signoff-3 failed only the record check, on the
setup slack recorded from the first form (-69.5 ps). slice-eco-signoff-4
(``signoff run signoff/flow_slice_eco.toml -j 4 --record``) is SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS flow_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen, goals
     - pass: pins, pin order and outline unchanged; 71 cells added, 29
       removed, 3 resized, 1 moved, against at most 464 of 46,492
       instances each (1%); 318 nets routed again
   * - equiv, rtl
     - pass against the resynthesized patched RTL (37,359 cells)
   * - bench, coverage, mutants
     - pass: 15 bench items with the PTP runs, mutants 96.7%
   * - slack
     - setup +9.7 ps at SS, hold +4.6 ps at FF
   * - clocks, electrical
     - pass: clock slew 48.9 ps at TT, port skew 25.6 ps
   * - ir, power
     - 0.48% of drop; 45.68 mW
   * - drc, lvs, routing, gatesim
     - pass, 0 router markers
