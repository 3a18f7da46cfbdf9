Runs
====

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, ideal clocks before the tree. Area is OpenROAD's design
area after the stage: cells and macros, at the top the slices too. After
synthesis it is the cell area alone. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit (RTL, flow)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-16
     - slice
     - f90f712
     - synthesis, 50,419 cells
     - -
     - -
     - -
     - -
     - -
     - 6,247
     - first_synthesis.rst
   * - synth-8
     - both
     - 2c31d98
     - synthesis, 37,888 and 23,482 cells
     - -
     - -
     - -
     - -
     - -
     - 4,614 / 2,874
     - first_synthesis.rst
   * - slice-place-1
     - slice
     - f90f712, flow in work
     - scan stitch (stopped, 16 classes)
     - -4,320.6 (before repair)
     - -
     - -8.7
     - -
     - -
     - 14,439
     - flow_slice_place.rst
   * - slice-place-2
     - slice
     - 2c31d98, a0309a2
     - detailed placement
     - -3.8
     - -6.8
     - 16.9
     - -
     - -
     - 12,763
     - flow_slice_place.rst
   * - slice-place-3
     - slice
     - 2c31d98, b776b6a
     - detailed placement
     - -0.9
     - -1.2
     - 17.0
     - -
     - -
     - 12,741
     - flow_slice_place.rst
   * - strip-1
     - top
     - 2c31d98, b776b6a
     - global route of the floorplan
     - -
     - -
     - -
     - 0
     - -
     - -
     - top_strip_groute.rst
   * - top-place-0
     - top
     - 2c31d98, flow in work
     - detailed placement
     - -209.5 (test controls)
     - -925.9
     - 15.9
     - -
     - -
     - -
     - condor_ftu_place.rst
   * - top-place-1
     - top
     - 2c31d98, b776b6a
     - detailed placement
     - -5.5
     - -5.5
     - 19.8
     - -
     - -
     - 102,501
     - condor_ftu_place.rst
   * - slice-grt-1
     - slice
     - 2c31d98, flow in work (scripts of the next commit, earlier clock tree revision)
     - global route after clock tree
     - 4.2 (SS)
     - 0
     - 21.9 (SS), 6.3 (FF)
     - 0
     - -
     - 13,160
     - flow_slice_cts_groute.rst
   * - slice-grt-2
     - slice
     - 2c31d98, 0d7777f
     - global route after clock tree
     - 5.1 (SS)
     - 0
     - 20.8 (SS), 10.0 (FF)
     - 0
     - -
     - 13,197
     - flow_slice_route.rst
   * - slice-route-1
     - slice
     - 2c31d98, 0d7777f
     - detailed route
     - -26.5 (SS)
     - -107.6
     - 17.0 (SS), -5.1 (FF)
     - -
     - 3
     - 13,197
     - flow_slice_route.rst
   * - slice-eco-0
     - slice
     - 2c31d98, cd91a60
     - timing repair on the routed layout, stopped in its detailed route
     - -
     - -
     - -
     - -
     - 1,011 at half of the first pass
     - -
     - flow_slice_route.rst
   * - top-cts-a to top-cts-d
     - top
     - 2c31d98, 0d73bd6 to 1af0e51
     - clock tree and repair on top-place-1
     - -93.7 (SS, test controls; -35.0 functional)
     - -10,449.3
     - 29.9 (SS), 9.7 (FF)
     - -
     - -
     - -
     - condor_ftu_cts.rst
   * - top-floorplan-2
     - top
     - 2c31d98, flow in work
     - pin access of the turned stores, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - condor_ftu_place.rst
   * - slice-signoff-1
     - slice
     - 2c31d98, cd91a60
     - GDS and whole sign-off run (FAIL: gatesim, rtl, routing, slack, electrical)
     - -26.5 (SS)
     - -107.6
     - -5.1 (FF)
     - -
     - 3
     - 13,122
     - flow_slice_signoff.rst
   * - slice-signoff-2
     - slice
     - 2c31d98, 3e2a499
     - whole sign-off run (OPEN: gatesim, rtl, routing, slack, electrical)
     - -26.5 (SS)
     - -107.6
     - -5.1 (FF)
     - -
     - 3
     - 13,122
     - flow_slice_signoff.rst
   * - slice-gatesim-2
     - slice
     - 2c31d98, bench change of the next commit
     - sign-off gatesim alone on slice-final-1, every run passes
     - -
     - -
     - -
     - -
     - -
     - -
     - flow_slice_signoff.rst
   * - top-place-2
     - top
     - 2c31d98, cd91a60
     - detailed placement, stores upright
     - -2.1
     - -3.7
     - 15.7
     - -
     - -
     - 102,504
     - condor_ftu_place.rst
   * - top-cts-1
     - top
     - 2c31d98, cd91a60
     - clock tree and repair (gated registers left unclocked)
     - -17.4 (SS)
     - -17.4
     - 28.8 (SS), 8.5 (FF)
     - -
     - -
     - 102,768
     - condor_ftu_cts.rst
   * - top-signoff-0
     - top
     - 2c31d98, cd91a60
     - whole sign-off run on top-cts-1, before routing (FAIL)
     - -
     - -
     - -
     - -
     - -
     - -
     - condor_ftu_signoff.rst
   * - top-cts-2
     - top
     - 2c31d98, 9c2de85
     - clock tree and repair
     - -17.6 (SS)
     - -17.6
     - 25.0 (SS), 6.8 (FF)
     - -
     - -
     - 102,857
     - condor_ftu_cts.rst
   * - top-signoff-1
     - top
     - 2c31d98, 9c2de85
     - whole sign-off run on top-cts-2, before routing (FAIL)
     - -
     - -
     - -
     - -
     - -
     - -
     - condor_ftu_signoff.rst
   * - top-grt-1
     - top
     - 2c31d98, 9c2de85
     - global route, stopped in its overflow iterations
     - -
     - -
     - -
     - not ended
     - -
     - -
     - condor_ftu_place.rst
   * - top-grt-2
     - top
     - 2c31d98, 6491b08
     - global route of top-cts-2, three overflow iterations
     - -
     - -
     - -
     - 6,610
     - -
     - -
     - condor_ftu_place.rst
   * - strip-2 to strip-9
     - top
     - 2c31d98, fba71e9 (trial copies)
     - strip check trials, five overflow iterations each
     - -
     - -
     - -
     - 1,621 to 428
     - -
     - -
     - condor_ftu_place.rst
   * - strip-10
     - top
     - 2c31d98, fba71e9
     - strip check, 20 overflow iterations (FAIL)
     - -
     - -
     - -
     - 293
     - -
     - -
     - condor_ftu_place.rst
   * - top-place-3
     - top
     - 2c31d98, fba71e9
     - placement
     - -1.2
     - -1.2
     - 14.5
     - -
     - -
     - 102,523
     - condor_ftu_place.rst
   * - top-cts-3
     - top
     - 2c31d98, c6baeba
     - clock tree and repair, stray pins fed from their leaf
     - +1.8 (SS)
     - 0.0
     - -65.3 (SS), -48.2 (FF)
     - -
     - -
     - 102,927
     - condor_ftu_cts.rst
   * - top-cts-4
     - top
     - 2c31d98, 7f14a23
     - clock tree and repair, stray pins fed from higher up
     - -22.9 (SS)
     - -41.7
     - -21.9 (SS), -23.8 (FF)
     - -
     - -
     - 102,936
     - condor_ftu_cts.rst
   * - top-cts-5
     - top
     - 2c31d98, trial
     - clock tree and repair, stray chains from their feed's driver
     - -7.3 (SS)
     - -7.3
     - -15.2 (SS), -31.4 (FF)
     - -
     - -
     - 102,927
     - condor_ftu_cts.rst
   * - top-grt-3
     - top
     - 2c31d98, 7f14a23
     - global route, stopped while the router dropped clock rules one by one
     - -
     - -
     - -
     - not ended
     - -
     - -
     - condor_ftu_route.rst
   * - top-grt-4
     - top
     - 2c31d98, a5a6c51
     - global route and repair
     - -9.5 (SS)
     - -9.5
     - 10.5 (SS), 9.5 (FF)
     - 1,030
     - -
     - 103,012
     - condor_ftu_route.rst
   * - slice-eco-2
     - slice
     - 2c31d98, c6baeba
     - timing repair on the routed slice, detailed route stopped (DRT-1231)
     - -
     - -
     - -
     - -
     - -
     - -
     - flow_slice_route.rst
   * - slice-eco-3
     - slice
     - 2c31d98, a5a6c51
     - timing repair on the routed slice, stopped again (DRT-1231)
     - -
     - -
     - -
     - -
     - -
     - -
     - flow_slice_route.rst
   * - top-route-1
     - top
     - 2c31d98, 536e94e
     - detailed route, stopped in pass 0 (DRT-0255 at clk)
     - -
     - -
     - -
     - -
     - 6,713 at 70% of pass 0
     - -
     - condor_ftu_route.rst
   * - top-route-2
     - top
     - 2c31d98, 7c8576a
     - detailed route, stopped at pass 5 of 40
     - -
     - -
     - -
     - 1,030 (global)
     - 1,927 after pass 4
     - -
     - condor_ftu_route.rst
   * - top-route-3
     - top
     - 2c31d98, a2709e0
     - detailed route, five passes
     - -39.6 (SS)
     - -903.1
     - -19.0 (SS), -9.2 (FF)
     - 1,030 (global)
     - 1,916
     - 103,012
     - condor_ftu_route.rst
   * - top-final-1
     - top
     - 2c31d98, a2709e0
     - fill, GDS, extraction
     - -29.8 (SS)
     - -234.2
     - -18.9 (SS), -9.2 (FF)
     - -
     - 1,916 (router)
     - 103,011
     - condor_ftu_route.rst
   * - top-signoff-2
     - top
     - 2c31d98, a2709e0
     - layout, logic and timing checks on top-final-1 (partial, FAIL)
     - -29.8 (SS)
     - -244.2
     - -18.9 (SS), -9.2 (FF)
     - -
     - 1,950 rule markers
     - 103,011
     - condor_ftu_signoff.rst
   * - top-signoff-2-decks
     - top
     - 2c31d98, a2709e0
     - DRC and LVS on top-final-1
     - -
     - -
     - -
     - -
     - LVS 42 shorts
     - -
     - condor_ftu_signoff.rst
   * - top-signoff-3
     - top
     - 2c31d98, 29e85de
     - whole sign-off of top-final-1, recorded (FAIL on the stale record row only)
     - -29.8 (SS)
     - -244.2
     - -18.9 (SS), -9.2 (FF)
     - -
     - 1,950 rule markers, LVS 42 shorts
     - 103,011
     - condor_ftu_signoff.rst
   * - slice-eco-4
     - slice
     - 2c31d98, 130978c
     - timing repair on the routed slice, cells held in place
     - +6.3 (SS)
     - 0.0
     - 19.5 (SS), 5.1 (FF)
     - -
     - 3
     - 13,234
     - flow_slice_route.rst
   * - strip-11
     - top
     - 2c31d98, 35537e7
     - strip check on the new grid, FAIL
     - -
     - -
     - -
     - 297
     - -
     - -
     - condor_ftu_grid.rst
   * - top-place-4
     - top
     - 2c31d98, c2421e8
     - placement on the new grid with an M6 pair over the port buffer rows
     - -6.7 (SS)
     - -7.2
     - 19.7 (SS)
     - -
     - -
     - -
     - condor_ftu_grid.rst
   * - top-cts-5
     - top
     - 2c31d98, c2421e8
     - clock tree and repair on top-place-4
     - -17.5 (SS)
     - -34.7
     - -31.3 (SS), -22.4 (FF)
     - -
     - -
     - -
     - condor_ftu_grid.rst
   * - top-grt-5
     - top
     - 2c31d98, c2421e8
     - global route, stopped after its first pass
     - -
     - -
     - -
     - 2,254 (943 in the port buffer rows)
     - -
     - -
     - condor_ftu_grid.rst
   * - top-cts-6
     - top
     - 2c31d98, ecb0177
     - placement and clock tree again on the grid without the pair (placement log not kept)
     - -17.5 (SS)
     - -34.7
     - -31.3 (SS), -22.4 (FF)
     - -
     - -
     - -
     - condor_ftu_grid.rst
   * - top-grt-6
     - top
     - 2c31d98, ecb0177
     - global route, stopped after its first pass
     - -
     - -
     - -
     - 2,193 (943 in the port buffer rows)
     - -
     - -
     - condor_ftu_grid.rst
   * - slice-final-2
     - slice
     - 2c31d98, fbcec50
     - fill, GDS and views from slice-eco-4
     - +6.3 (SS)
     - 0.0
     - 5.1 (FF)
     - -
     - 3
     - 13,234
     - flow_slice_signoff.rst
   * - slice-signoff-3
     - slice
     - 2c31d98, b0f74fe
     - whole sign-off run, recorded (OPEN: rtl, routing, electrical)
     - +6.3 (SS)
     - 0.0
     - 5.1 (FF)
     - -
     - 3
     - 13,234
     - flow_slice_signoff.rst
   * - top-place-6
     - top
     - 2c31d98, e6fa1ea
     - placement with the slices one row lower, four port buffer rows
     - -19.5 (SS)
     - -19.9
     - 19.9 (SS)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-cts-7
     - top
     - 2c31d98, e6fa1ea
     - clock tree and repair on top-place-6
     - +4.8 (SS)
     - 0.0
     - -5.5 (SS), -7.8 (FF)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-grt-7
     - top
     - 2c31d98, e6fa1ea
     - global route with a 30 ps hold margin, stopped in hold repair
     - -61.8 (SS, before repair)
     - -1,640.4
     - -24.8 (SS), -25.3 (FF)
     - 1,832
     - -
     - -
     - condor_ftu_route.rst
   * - top-grt-8
     - top
     - 2c31d98, 1794534
     - global route and repair on top-cts-7
     - -12.8 (SS)
     - -12.8
     - 10.6 (SS), 9.7 (FF)
     - 1,832
     - -
     - -
     - condor_ftu_route.rst
   * - top-route-4
     - top
     - 2c31d98, 1794534
     - detailed route, five passes, on top-grt-8
     - -53.0 (SS)
     - -1,363.3
     - -9.6 (SS), -0.5 (FF)
     - 1,832 (global)
     - 3,763
     - 103,041
     - condor_ftu_route.rst
   * - top-final-2
     - top
     - 2c31d98, 1794534
     - fill, GDS and extraction of top-route-4
     - -56.1 (SS)
     - -1,458.0
     - -9.6 (SS), -0.5 (FF)
     - -
     - 3,763 (router)
     - 103,040
     - condor_ftu_route.rst
   * - top-signoff-4
     - top
     - 2c31d98, 1794534
     - whole sign-off of top-final-2, recorded (FAIL on the stale capacitance row only)
     - -56.1 (SS)
     - -
     - -9.6 (SS), -0.5 (FF)
     - -
     - 3,843 rule markers, DRC 15 rules, LVS not traced
     - 103,040
     - condor_ftu_signoff.rst
   * - synth-9
     - both
     - b17d6cb
     - synthesis with arrays mapped to word registers, 37,230 and 23,860 cells
     - -
     - -
     - -
     - -
     - -
     - 4,707 and 3,039
     - condor_ftu_floorplan.rst
   * - slice-place-4
     - slice
     - b17d6cb, ca42a9b
     - placement on the 73.008 x 326.16 um outline with spare cells
     - -0.7
     - -0.7
     - 17.2
     - -
     - -
     - 12,452 (3_1)
     - condor_ftu_floorplan.rst
   * - strip-12
     - top
     - 160d911, ca42a9b
     - strip check of the new floorplan
     - -
     - -
     - -
     - 0
     - -
     - -
     - condor_ftu_floorplan.rst
   * - top-place-7
     - top
     - 160d911, ca42a9b
     - placement on the new floorplan (ideal clocks)
     - +3.6
     - 0.0
     - 20.3
     - -
     - -
     - -
     - condor_ftu_floorplan.rst
   * - slice-cts-1
     - slice
     - b17d6cb, ca42a9b
     - clock tree, insertion 430 to 615 ps, skew 184 ps, slew 105 ps at SS (stopped)
     - +5.9 (SS)
     - 0.0
     - -47.3 (SS), -44.0 (FF)
     - -
     - -
     - -
     - condor_ftu_floorplan.rst
   * - slice-cts-2
     - slice
     - b17d6cb, 2624397
     - clock tree with a strong trunk and buffers every 35 um, insertion 384 to 475 ps, skew 92 ps, slew 60 ps at SS
     - +4.9 (SS)
     - 0.0
     - +20.2 (SS), +8.0 (FF)
     - -
     - -
     - -
     - condor_ftu_floorplan.rst
   * - slice-grt-3
     - slice
     - b17d6cb, 2624397
     - global route, stopped: overflow left after 30 extra iterations, then the router dropped the clock nets' rules one net at a time
     - -
     - -
     - -
     - not reported
     - -
     - -
     - condor_ftu_floorplan.rst
   * - slice-grt-4
     - slice
     - 76f25e6, b18db2c
     - global route on slice-cts-2: 12 overflow after 15 extra iterations, repaired
     - -96.5 (SS)
     - -1,438.8
     - +20.7 (SS), +8.8 (FF)
     - 12
     - -
     - -
     - condor_ftu_floorplan.rst
   * - slice-route-2
     - slice
     - 76f25e6, b18db2c
     - detailed route, 0 markers
     - -91.2 (SS)
     - -8,395.5
     - +18.6 (SS), +2.9 (FF)
     - -
     - 0
     - -
     - condor_ftu_route.rst
   * - slice-final-3
     - slice
     - 76f25e6, b18db2c
     - fill, GDS and extraction of slice-route-2, without the routed-layout repair
     - -91.2 (SS)
     - -8,395.5
     - +18.6 (SS), +2.9 (FF)
     - -
     - 0
     - 13,464
     - condor_ftu_route.rst
   * - slice-signoff-4
     - slice
     - 76f25e6, b18db2c
     - whole sign-off of slice-final-3, recorded (FAIL: routing row stale, ir, slack, clocks, electrical; rtl open)
     - -91.2 (SS)
     - -8,399
     - +2.9 (FF)
     - -
     - DRC, LVS pass
     - 23,812 (die)
     - condor_ftu_signoff.rst
   * - top-cts-8
     - top
     - 160d911, b18db2c
     - clock tree on the slice's global-route views, insertion 653 to 820 ps at SS
     - -64.7 (SS)
     - -263.8
     - -43.8 (SS), -43.1 (FF)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-grt-9
     - top
     - 160d911, b18db2c
     - global route and repair
     - -91.0 (SS)
     - -295.9
     - +21.1 (SS), +10.0 (FF)
     - not reported
     - -
     - -
     - condor_ftu_route.rst
   * - top-route-5
     - top
     - 160d911, b18db2c
     - detailed route, 5 markers
     - -85.0 (SS)
     - -296.0
     - +17.6 (SS), +1.5 (FF)
     - -
     - 5
     - -
     - condor_ftu_route.rst
   * - top-final-3
     - top
     - 160d911, b18db2c
     - fill, GDS and extraction of top-route-5 with slice-final-3's views
     - -71.4 (SS)
     - -292.2
     - +11.6 (SS), -1.3 (FF)
     - -
     - 5
     - -
     - condor_ftu_route.rst
   * - slice-eco-5
     - slice
     - 76f25e6, b18db2c
     - routed-layout repair on slice-route-2 (make eco-slice): its detailed route stopped on a pin without access point (DRT-1231), routed those nets again and stalled at 605 markers; not used
     - -197.7 (SS)
     - -4,489.9
     - +12.3 (SS), +1.4 (FF)
     - -
     - 605
     - -
     - condor_ftu_route.rst
   * - top-signoff-5
     - top
     - 160d911, b18db2c
     - whole sign-off of top-final-3, recorded (OPEN: routing, ir, drc, lvs, slack, clocks, electrical, levels, each in signoff/pending)
     - -59.9 (SS)
     - -
     - -1.3 (FF)
     - -
     - 6 rule markers, DRC 1 marker, LVS 3 shorts
     - 120,904 (die)
     - condor_ftu_signoff.rst
   * - top-eco-1
     - top
     - 160d911, b18db2c
     - routed-layout repair on top-route-5 (make eco-top) with the routed slice's views: 385 slew and 180 hold endpoints repaired, 1,371 nets routed again; worse timing, not used
     - -103.2 (SS)
     - -921.1
     - -13.2 (SS), -11.1 (FF)
     - -
     - 6
     - -
     - condor_ftu_route.rst
   * - top-cts-9
     - top
     - 160d911, a93c271
     - clock tree with the trunk 38 um apart: slice pins at 263.4 to 264.2 ps at SS, top insertion 680 to 800 ps (skew 119 ps); not routed
     - -31.4 (SS)
     - -180.3
     - +13.5 (SS), +6.4 (FF)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-grt-10
     - top
     - 160d911, a93c271
     - global route and repair on top-cts-9; not routed in detail
     - -38.3 (SS)
     - -195.9
     - +28.6 (SS), +10.0 (FF)
     - not reported
     - -
     - -
     - condor_ftu_route.rst
   * - top-place-8
     - top
     - 160d911, 7d4f969
     - the top rebuilt from its power grid, whose M6 strap along the port buffer rows is now VDD; placement as in top-place-7
     - +3.6 (SS)
     - 0.0
     - +20.3 (SS)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-cts-10
     - top
     - 160d911, 7d4f969
     - clock tree on slice-grt views (as top-cts-9): slice pins within 1 ps, top insertion 680 to 800 ps
     - -31.4 (SS)
     - -180.3
     - +13.5 (SS), +6.4 (FF)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-grt-11
     - top
     - 160d911, 7d4f969
     - global route and repair on top-cts-10
     - -38.7 (SS)
     - -197.4
     - +28.8 (SS), +10.0 (FF)
     - not reported
     - -
     - -
     - condor_ftu_route.rst
   * - top-route-6
     - top
     - 160d911, 7d4f969
     - detailed route of top-grt-11 (5 passes)
     - -30.2 (SS)
     - -170.7
     - +23.1 (SS), +4.1 (FF)
     - -
     - 9
     - -
     - condor_ftu_route.rst
   * - slice-eco-6
     - slice
     - 76f25e6, 7d4f969
     - routed-layout repair on slice-route-2 timed on the extraction, every wire taken up and routed again: split SRAM loads on BUFx2 timed without wire; not used
     - -192.1 (SS)
     - -2,023.6
     - +12.1 (SS), +1.4 (FF)
     - -
     - 0
     - -
     - flow_slice_route.rst
   * - slice-eco-7
     - slice
     - 76f25e6, 7d4f969
     - repair on the guides with the extraction read on top: stopped at repair_design (EST-0104)
     - -
     - -
     - -
     - -
     - -
     - -
     - flow_slice_route.rst
   * - slice-eco-8
     - slice
     - 76f25e6, 7d4f969
     - repair on the guides after clock edits in the same session: stopped at repair_design (EST-0104)
     - -
     - -
     - -
     - -
     - -
     - -
     - flow_slice_route.rst
   * - slice-eco-9
     - slice
     - 76f25e6, 39dce05
     - clock branch moved up (flow/eco_clock.tcl), repair on the guides, every wire routed again, M5 straps run on to the SRAMs' edges; skew 72 ps
     - -91.9 (SS)
     - -3,841.6
     - +18.1 (SS), -0.5 (FF)
     - -
     - 0
     - -
     - flow_slice_route.rst
   * - top-eco-2
     - top
     - 160d911, 39dce05
     - repair of top-route-6 on the guides with slice-route-2's views, every wire routed again (20 passes), M5 straps run on to the stores' edges
     - -23.7 (SS)
     - -79.3
     - +23.6 (SS), +5.5 (FF)
     - -
     - 0
     - -
     - condor_ftu_route.rst
   * - slice-final-4
     - slice
     - 76f25e6, 39dce05
     - fill, GDS and extraction of slice-eco-9
     - -91.9 (SS)
     - -3,841.6
     - +18.1 (SS), -0.5 (FF)
     - -
     - 0
     - -
     - flow_slice_route.rst
   * - slice-signoff-5
     - slice
     - 76f25e6, 39dce05
     - whole sign-off of slice-final-4, recorded (FAIL: routing 3 shorts and drc 8 M5.S.1 from the strap touch-up on the SRAMs' own straps, slack, a stale ir row; open: rtl, clocks 64.1 ps TT slew, electrical 31 slew pins); IR and port skew pass
     - -91.9 (SS)
     - -3,841
     - -0.5 (FF)
     - -
     - 3 shorts, DRC 8 markers
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - slice-vt-1
     - slice
     - 76f25e6, 6c01e56
     - threshold swap on slice-eco-9's extraction: 366 touch-up shapes on the SRAMs' own straps taken back, 2 clock buffers and 1,021 cells to SLVT, 28 cells slower for hold; SLVT 2.2%
     - +0.1 (SS)
     - 0.0
     - +18.1 (SS), +0.6 (FF)
     - -
     - -
     - -
     - flow_slice_route.rst
   * - slice-final-5
     - slice
     - 76f25e6, 6c01e56
     - fill, GDS and extraction of slice-vt-1
     - +0.1 (SS)
     - 0.0
     - +18.1 (SS), +0.6 (FF)
     - -
     - -
     - -
     - flow_slice_route.rst
   * - top-final-5
     - top
     - 160d911, 39dce05
     - fill, GDS and extraction of top-eco-2 with slice-final-5's views
     - -24.0 (SS)
     - -43.3
     - +23.6 (SS), +5.5 (FF)
     - -
     - 0
     - -
     - condor_ftu_route.rst
   * - top-vt-1
     - top
     - 160d911, b302fa8
     - threshold swap on top-eco-2's extraction with slice-final-5's views: 19 clock buffers and 75 cells to SLVT (0.3%)
     - +3.6 (SS)
     - 0.0
     - +26.8 (SS), +5.5 (FF)
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-final-6
     - top
     - 160d911, b302fa8
     - fill, GDS and extraction of top-vt-1
     - +3.6 (SS)
     - 0.0
     - +26.8 (SS), +5.5 (FF)
     - -
     - 0
     - -
     - condor_ftu_route.rst
   * - slice-signoff-6
     - slice
     - 76f25e6, 6c01e56
     - whole sign-off of slice-final-5, recorded (FAIL only on two stale pending rows, removed; open: rtl, clocks 62.8 ps TT slew at one gated leaf, electrical 31 slew pins); setup, hold, IR 0.42%, routing, DRC, LVS pass
     - +0.1 (SS)
     - 0.0
     - +0.6 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - slice-ptp-eco-2
     - slice
     - 76f25e6 with eco/ptp.patch, 6c01e56
     - PTP ECO on slice-final-5 (make ptp-eco-slice): 58 gates on 7 registers, 108 of 46,411 instances changed (0.233%), 192 nets routed again
     - -401.7 (SS)
     - -3,113.3
     - +16.0 (SS), +0.6 (FF)
     - -
     - 0
     - -
     - condor_ftu_route.rst
   * - top-signoff-7
     - top
     - 160d911, b302fa8
     - whole sign-off of top-final-6, recorded (FAIL: macros, the slice LEF's SLVT implant obstructions, and four stale pending rows, removed; open: routing and drc 1 M1 area marker, ir 2.36% VDD and 2.47% VSS, electrical 65 slew pins, levels); setup, hold, port skew, LVS pass
     - pass (SS)
     - -
     - pass (FF)
     - -
     - 1 rule marker, DRC 1 marker
     - 120,904 (die)
     - condor_ftu_signoff.rst
   * - slice-eco-signoff-1
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 6c01e56
     - whole sign-off of slice-ptp-eco-2 with signoff/flow_slice_eco.toml, recorded (FAIL: design 15 bench runs against 12, rtl, slack, clocks, electrical); frozen, goals, routing, DRC, LVS, IR, gatesim pass
     - -401.7 (SS)
     - -3,113
     - +0.6 (FF)
     - -
     - 0
     - 23,812 (die)
     - condor_ftu_route.rst
   * - slice-fix-1
     - slice
     - 76f25e6, 3e917ca (first form)
     - fix stage on slice-eco-9: 68 slew pins on 17 nets repaired, SRAM clock feed split by a repeater (0 pins over 320 ps after); swap after it: hold -3.4 ps at FF at table SRAM 0's inputs; superseded
     - +1.8 (after swap)
     - 0.0
     - -3.4 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-fix-2
     - slice
     - 76f25e6, 3e917ca (first form)
     - fix stage with the SRAM's clock buffer moved halfway up its feed: its SRAM clock pin read 145 ps; rejected
     - +10.5 (after swap)
     - 0.0
     - -11.1 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-fix-3
     - slice
     - 76f25e6, 3e917ca
     - fix stage: 28 buffers in 14 slew nets, two clock repeaters, 3 hold buffers, 54 nets routed again; 0 pins over 320 ps, clock slew 50.6 ps at TT
     - -83.1
     - -3,812
     - -10.8 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-vt-3
     - slice
     - 76f25e6, 3e917ca
     - threshold swap on slice-fix-3 with 10 ps margin: 1,414 cells and the SRAM's own clock branch (3 buffers) to SLVT, 110 cells slower for hold, 3.0% SLVT
     - +10.5
     - 0.0
     - +0.5 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-final-6
     - slice
     - 76f25e6, 3e917ca
     - fill, GDS, extraction and views of slice-vt-3
     - +10.5
     - 0.0
     - +0.5 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-signoff-7
     - slice
     - 76f25e6, 3e917ca
     - whole sign-off of slice-final-6 (FAIL only on the slew and clock rows of signoff/pending that nothing failed under, removed; open: rtl); slew, clocks, setup, hold, IR, DRC, LVS pass
     - pass (SS)
     - -
     - pass (FF)
     - -
     - 0 rule markers
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - slice-signoff-8
     - slice
     - 76f25e6, 193d8b8
     - whole sign-off of slice-final-6, recorded: SIGNOFF OPEN, 27 checks pass, open: rtl; setup +10.5 ps, hold +0.5 ps, worst slew 313 ps, clock slew 48.8 ps at TT, IR 0.44% and 0.39%, 45.54 mW
     - +10.5 (SS)
     - -
     - +0.5 (FF)
     - -
     - 0 rule markers
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - top-fix-1
     - top
     - 160d911, 3e917ca (first form)
     - fix stage on top-eco-2 judged at SS: 18 clock drivers upsized; swap after it on slice-final-5 views: hold -4.0 ps at FF; rejected
     - +6.3 (after swap)
     - 0.0
     - -4.0 (FF)
     - -
     - 0
     - 120,904 (die)
     - condor_ftu_route.rst
   * - top-fix-3
     - top
     - 160d911, 3e917ca
     - fix stage judged at TT: 302 buffers in 111 slew nets, 428 nets routed again; three routing passes stopped on pins without access; left out of the chain
     - -14.2
     - -87.2
     - -4.1 (FF)
     - -
     - 172 router markers
     - 120,904 (die)
     - condor_ftu_route.rst
   * - top-vt-2
     - top
     - 160d911, 193d8b8
     - threshold swap on top-eco-2 with the slice-final-6 views and 5 ps margin: 19 clock buffers and 91 cells to SLVT
     - +5.1
     - 0.0
     - +5.5 (FF)
     - -
     - 0
     - 120,904 (die)
     - condor_ftu_route.rst
   * - top-final-7
     - top
     - 160d911, 193d8b8
     - fill, GDS and extraction of top-vt-2; the slice abstract takes the final LEF's SLVT implant obstructions
     - +5.1
     - 0.0
     - +5.5 (FF)
     - -
     - 0
     - 120,904 (die)
     - condor_ftu_route.rst
   * - slice-ptp-eco-3
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 3e917ca
     - PTP ECO on slice-final-6: spares within 10 um (1 used), 114 cells added with the repair, legalized before a repair to 220 ps with 40 ps margin; 150 of 46,444 instances changed (0.323%), 229 nets routed again
     - -333.7
     - -2,560
     - +0.5 (FF)
     - -
     - 0
     - 23,812 (die)
     - condor_ftu_route.rst
   * - top-signoff-8
     - top
     - 160d911, 193d8b8
     - whole sign-off of top-final-7, recorded (FAIL: macros only on its stale pending row, removed; open: routing and drc 1 M1 area marker, ir 2.36% VDD and 2.47% VSS, electrical 65 slew pins, levels); setup, hold, clocks, LVS and the slice LEF pass
     - +5.1 (SS)
     - -
     - +5.5 (FF)
     - -
     - 1 rule marker, DRC 1 marker
     - 120,904 (die)
     - condor_ftu_signoff.rst
   * - slice-fix-eco-1
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 64ae37d
     - fix stage and threshold swap on slice-ptp-eco-3 (134 cells and 8 slew drivers to SLVT), finish and views; 22 slew pins left
     - -69.5
     - -264.4
     - +1.1 (FF)
     - -
     - 0
     - 23,812 (die)
     - condor_ftu_route.rst
   * - slice-eco-signoff-2
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 64ae37d
     - whole sign-off of the ECO'd slice with signoff/flow_slice_eco.toml, recorded: SIGNOFF OPEN, 26 pass (frozen, goals, 12-run bench, clocks, IR, DRC, LVS); open: slack, electrical 22 pins, rtl
     - -69.5 (SS)
     - -264.4
     - pass (FF)
     - -
     - 0 rule markers
     - 23,812 (die)
     - condor_ftu_route.rst
   * - top-eco-final-1
     - top (PTP ECO)
     - 160d911, 64ae37d
     - the top with the ECO'd slice's views and GDS in all four instances (make ptp-final-top): threshold swap from top-eco-2 (27 slew drivers and 91 cells to SLVT), finish
     - +5.0
     - 0.0
     - +5.5 (FF)
     - -
     - 0
     - 120,904 (die)
     - condor_ftu_signoff.rst
   * - top-eco-signoff-1
     - top (PTP ECO)
     - 160d911, 64ae37d
     - sign-off of top-eco-final-1 with signoff/condor_ftu_eco.toml, stopped before drc and power finished (no verdict); setup, hold, clocks, frozen, 12-run bench, equiv, rtl, gatesim, mutants, LVS pass; 7 slew pins, 1 M1 marker; IR 2.36%/2.47% in a separate --only ir run
     - pass (SS)
     - -
     - pass (FF)
     - -
     - 1 rule marker
     - 120,904 (die)
     - condor_ftu_signoff.rst
   * - synth-10
     - both
     - 76f25e6/160d911, 91a0ce6
     - synthesis with the flip-flops kept apart until mapped: 37,299 and 23,894 cells; slice outline unchanged, the top's strip one row taller (51.57 um)
     - -
     - -
     - -
     - -
     - -
     - 4,713 and 7,440
     - flow_slice_route.rst
   * - slice-final-7
     - slice
     - 76f25e6, 91a0ce6/07fcd2d
     - rebuild from synthesis at 8 threads: route -128.4 ps, repair -100.4 ps, fix stage with sizing on the extraction -21.5 ps (0 slew pins, SRAM feed 93.9 ps at TT), threshold swap 540 cells to SLVT (1.2%), finish
     - +5.9
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-signoff-9
     - slice
     - 76f25e6, 07fcd2d
     - whole sign-off of slice-final-7 from a second checkout of the same commit outside the project folder: SIGNOFF PASS, 28 checks pass, rtl among them; lock not applicable there (no lock beside that folder), compared in the project with signoff lock: LOCK PASS
     - +5.9 (SS)
     - 0.0
     - +0.3 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - strip-13
     - top
     - 160d911, 91a0ce6
     - strip check of the rebuilt top's floorplan with the new grid
     - -
     - -
     - -
     - 0
     - -
     - -
     - condor_ftu_route.rst
   * - top-eco-3
     - top
     - 160d911, 352055f
     - rebuild from synthesis to the routed-layout repair on the views of slice-final-6, with slew and clock mending on the routing stage's extraction (167 nets, 1 clock driver); 69 markers in the port buffer rows
     - -18.3
     - -71.4
     - -1.8 (FF)
     - 0
     - 69 router markers
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-final-8
     - top
     - 160d911, 352055f
     - threshold swap and finish of top-eco-3 on the views of slice-final-6; --only ir,electrical,clocks: IR 1.44%/1.85%, 0 slew pins (worst 317.5 ps), clocks pass
     - +5.4
     - 0.0
     - +0.8 (FF)
     - -
     - 69 router markers
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-mark-1
     - top
     - 160d911, 7123534
     - the 36 signal nets of top-eco-3's markers taken up and routed again on their guides: two stops on flop pins without an access point, then about 200 markers through 55 of 64 passes; stopped after 92 minutes, stage taken out of the chain
     - -
     - -
     - -
     - -
     - about 200 router markers
     - 120,989 (die)
     - condor_ftu_route.rst
   * - slice-signoff-10
     - slice
     - 76f25e6, 07fcd2d
     - whole sign-off of slice-final-7 in the project (--record): SIGNOFF PASS, 28 checks pass, lock and rtl among them
     - +5.9 (SS)
     - 0.0
     - +0.3 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - top-final-9
     - top
     - 160d911, 352055f
     - threshold swap and finish of top-eco-3 on the views of slice-final-7: 87 SLVT cells (0.3%)
     - +5.4
     - 0.0
     - +0.8 (FF)
     - -
     - 69 router markers
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-signoff-9
     - top
     - 160d911, 352055f
     - whole sign-off of top-final-9 from a second checkout (lock not applicable there): SIGNOFF FAIL, 25 pass; lvs and macros fail on the rebuilt slice's moved pins; routing and drc open on the port-row markers; IR 1.44%/1.85%, 0 slew pins, clocks, levels pass
     - +5.4 (SS)
     - 0.0
     - +0.8 (FF)
     - -
     - 69 router, 32 rule markers
     - 120,989 (die)
     - condor_ftu_route.rst
   * - strip-14
     - top
     - 160d911, 4ff1643
     - strip check of the top's floorplan with the port rows' VDD straps of M5 cleared off the slices' north pins
     - -
     - -
     - -
     - 0
     - -
     - -
     - condor_ftu_route.rst
   * - slice-route-3
     - slice
     - 76f25e6, 4987a12
     - slice built again from its synthesis on the frozen pins (constraints/flow_slice_pins.tcl), to its detailed route at 8 threads; the repair and the stages after it were still running at 9520af3
     - -125.0
     - -9,060.1
     - +24.9 (SS), -1.6 (FF)
     - 55 at global route
     - 0
     - 13,507
     - flow_slice_route.rst
   * - slice-eco-10
     - slice
     - 76f25e6, 4987a12
     - routed-layout repair of slice-route-3 (5_3_eco), the whole slice routed again; the fix stage after it did not finish
     - -87.1
     - -6,263.9
     - +25.7 (SS), -2.8 (FF)
     - -
     - 0
     - 13,547
     - flow_slice_route.rst
   * - top-grt-13
     - top
     - 160d911, 4ff1643
     - global route of the top placed on the abstract of slice-route-3's placement: stopped on DRT-0073 (no access point for u_slice0/mac_tdata[10]), since 159 north pins stood 1 nm over the slice outline (review finding R45)
     - -
     - -
     - -
     - -
     - -
     - -
     - condor_ftu_route.rst
   * - top-route-8
     - top
     - 160d911, 9520af3
     - top placed (top-place-10, -0.5 ps), clocked, routed globally (top-grt-14, +2.3 ps) and in detail on the clipped abstract and the grid of 4ff1643; 10 markers, none in the port buffer rows
     - -1.7
     - -1.7
     - -1.5 (SS)
     - 0
     - 10 router markers
     - 103,871
     - condor_ftu_route.rst
   * - top-eco-4
     - top
     - 160d911, 9520af3
     - routed-layout repair of top-route-8 with mending on its extraction, all signal nets routed again: 0 markers (69 in top-eco-3)
     - -8.6
     - -8.6
     - -15.8 (SS), -14.5 (FF)
     - -
     - 0
     - 103,967
     - condor_ftu_route.rst
   * - slice-fix-5
     - slice
     - 76f25e6, e6fa1a5
     - fix stage on slice-eco-10: 202 cells sized on the extraction, 16 slew pins on 5 nets mended, 542 nets routed again, 0 markers
     - -50.3
     - -3,482.5
     - -3.1 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-vt-4
     - slice
     - 76f25e6, b7f110a
     - threshold swap of slice-fix-5: 743 cells to SLVT (1.6%), 3 slower for hold; its hold rounds first stopped on the scan_in[0] port (STA-2200)
     - +10.2
     - 0.0
     - -3.1 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-hold-1
     - slice
     - 76f25e6, b7f110a
     - hold stage on slice-vt-4: 11 delay buffers, 22 nets routed again, 0 markers; finished as slice-final-8
     - +10.2
     - 0.0
     - +5.0 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-signoff-11
     - slice
     - 76f25e6, b7f110a
     - whole sign-off of slice-final-8, recorded: SIGNOFF FAIL, 27 pass; clocks fails on port skew, fwd_tdata[66]_reg 87.3 ps after the ports' mean at SS (63.1 ps at TT)
     - +10.2 (SS)
     - -
     - +0.2 (FF)
     - -
     - 0 rule markers
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-hold-2
     - slice
     - 76f25e6, 8fbce49
     - hold stage on slice-vt-4 with the port clock mend: fwd_tdata[66]_reg to a neighbour's leaf (worst port register 24.9 ps off the mean), 11 delay buffers, 24 nets routed again, 0 markers; finished as slice-final-9
     - +10.2
     - 0.0
     - +5.0 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - top-vt-3
     - top
     - 160d911, b7f110a
     - threshold swap of top-eco-4 on slice-final-8's views: 59 cells to SLVT (0.2%), 4 slower for hold
     - +12.3
     - 0.0
     - -6.6 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-hold-1
     - top
     - 160d911, b7f110a
     - hold stage on top-vt-3: 11 delay buffers, 22 nets routed again, 0 markers; finished as top-final-10 (35,437 cells)
     - +12.3
     - 0.0
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - slice-signoff-12
     - slice
     - 76f25e6, 8fbce49
     - whole sign-off of slice-final-9, recorded: SIGNOFF FAIL, 27 pass; clocks pass (port skew mended); slack fails on one hold path, cfg_wdata[2] to u_slice_regs.access_data[2]_reg at FF, 0.05 ps short (+8.5 ps in the hold stage's timing)
     - +10.2 (SS)
     - -
     - -0.05 (FF)
     - -
     - 0 rule markers
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-hold-3
     - slice
     - 76f25e6, bddf171
     - hold stage on slice-vt-4 with 20 ps of margin on paths from input ports: the port clock mend as in slice-hold-2, 13 delay buffers, 0 markers; finished as slice-final-10, the frozen slice (46,492 instances without fill and taps, 49,651 cells in all)
     - +10.2
     - 0.0
     - +5.0 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - top-signoff-10
     - top
     - 160d911, b7f110a
     - whole sign-off of top-final-10 (slice-final-8's views and GDS), not recorded: SIGNOFF FAIL, 25 pass; lvs and macros fail only on their stale pending rows; levels on the slice's run; open: routing and drc, one M1 minimum-area piece on clknet_1_1_0_u_egress0.h0_clock at (127.197, 30.015) um; slack, clocks, electrical, IR, mutants, gatesim pass
     - +11.8 (SS)
     - -
     - +5.2 (FF)
     - -
     - 1 rule marker, DRC 1 marker
     - 120,989 (die)
     - condor_ftu_route.rst
   * - slice-signoff-13
     - slice
     - 76f25e6, bddf171
     - whole sign-off of slice-final-10, recorded: SIGNOFF PASS, 28 checks (port skew 25.9 ps, clock slew 48.9 ps at TT, IR 0.46%/0.48%, DRC, LVS, mutants 96.7%)
     - +10.2 (SS)
     - -
     - +3.9 (FF)
     - -
     - 0 rule markers
     - 23,812 (die)
     - flow_slice_signoff.rst
   * - slice-ptp-eco-4
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 8c3975d
     - PTP ECO on slice-final-10 with the UDP match registered at E2 (R46): 59 gates and 1 register, 70 cells added, 29 removed, 2 spares used, 101 of 46,492 instances changed (0.217%), 179 nets routed again, 0 markers
     - +9.7
     - 0.0
     - +5.0 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - top-hold-2
     - top
     - 160d911, 00423a9
     - hold stage with 20 ps of margin from input ports on top-vt-3, slice-final-9's views: 81 delay buffers put at the slice origins (the endpoint cell's place), 163 nets routed; stopped after the route: setup -1439.6 ps on mac0_tdata[210] into u_slice0; discarded
     - -1,439.6
     - -22,233.1
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-hold-3
     - top
     - 160d911, 5672e5e
     - hold stage on top-vt-3 with slice-final-10's views, buffers at their endpoint pins: 81 delay buffers within 10 um of their pins, 163 nets and the marked clock net routed again, 0 markers; finished as top-final-11 (35,507 cells)
     - +12.3
     - 0.0
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-signoff-11
     - top
     - 160d911, 5672e5e
     - whole sign-off of top-final-11 (slice-final-10's views and GDS), recorded: SIGNOFF FAIL, 25 pass; lvs and macros fail only on their stale pending rows (removed since); open: routing and drc, the M1 minimum-area piece at (127.197, 30.015) um; slack, clocks, electrical, IR 1.40%/1.85%, levels pass
     - +11.0 (SS)
     - -
     - +5.2 (FF)
     - -
     - 1 rule marker, DRC 1 marker
     - 120,989 (die)
     - condor_ftu_route.rst
   * - slice-fix-eco-2
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 5672e5e
     - fix stage and threshold swap on slice-ptp-eco-4: 5 slew pins on 3 nets mended by 3 larger drivers, 14 nets routed again, 0 markers; the swap changed no cell; the hold stage, finish and views were still running at the stop
     - +9.7
     - 0.0
     - +5.0 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-ptp-hold-1
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 82fbe8b
     - hold stage on slice-fix-eco-2: 1 delay buffer, 2 nets routed again, 0 markers, 0 endpoints under zero hold after extraction; finished as slice-ptp-final-1 (49,693 cells in the flow's count) and its views written one corner a session
     - +9.7
     - 0.0
     - +5.0 (FF)
     - -
     - 0
     - 23,812 (die)
     - flow_slice_route.rst
   * - slice-eco-signoff-3
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 82fbe8b
     - whole sign-off of slice-ptp-final-1 against signoff/flow_slice_eco.toml: SIGNOFF FAIL, 29 checks pass (frozen, goals, equiv against the patched RTL, slack, clocks, DRC, LVS, routing, IR, mutants); record fails alone, on setup slack +9.7 ps against the -69.5 ps recorded from the ECO's first form
     - +9.7 (SS)
     - -
     - +4.6 (FF)
     - -
     - 0
     - 23,812 (die)
     - condor_ftu_route.rst
   * - top-hold-4
     - top
     - 160d911, 82fbe8b
     - hold stage on top-vt-3 with the new stage: the loadless clkbuf_2_3__f_u_egress0.h0_clock removed and its feed routed again; 8 drivers of slice inputs under 100 ps of top setup (MAC tvalid and tlast) resized to LVT BUFx4f; 82 delay buffers (15 ps margin on paths from a slice); 181 nets routed, 0 markers; finished as top-final-12 (35,508 cells); first try stopped on a store pin's buffer 12.9 um away (limit then 10 um)
     - +12.3
     - 0.0
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - flat-12
     - both
     - 160d911 / 76f25e6, 4b17cda
     - own flat timing on the flow's netlists and SPEF of top-final-12 and slice-final-10, func mode: setup +8.0 ps at SS (was -8.7 ps on top-final-11); hold -3.6 ps at FF on 8 MAC tlast paths whose drivers the stage had resized; the shift mode was stopped before it ran
     - +8.0
     - 0.0
     - -3.6 (FF)
     - -
     - -
     - -
     - checks/flat_timing.txt
   * - top-hold-5
     - top
     - 160d911, d5ae4b8
     - hold stage on top-vt-3 as top-hold-4 with drivers under 60 ps resized: the four MAC tvalid drivers to LVT BUFx4f; 82 delay buffers, 173 nets routed, 0 markers; finished as top-final-13 (35,508 cells), tidy removed 0
     - +12.3
     - 0.0
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - flat-13
     - both
     - 160d911 / 76f25e6, d5ae4b8
     - own flat timing on the flow's netlists and SPEF of top-final-13 and slice-final-10: PASS in both modes at SS and FF; setup +8.0 ps at SS, hold +1.3 ps at FF (MAC tdata inputs)
     - +8.0
     - 0.0
     - +1.3 (FF)
     - -
     - -
     - -
     - checks/flat_timing.txt
   * - slice-eco-signoff-4
     - slice (PTP ECO)
     - 76f25e6 with eco/ptp.patch, 82fbe8b
     - whole sign-off of slice-ptp-final-1 with --record: SIGNOFF PASS, 29 checks; 71 added, 29 removed, 3 resized, 1 moved of 46,492 instances (at most 464 each)
     - +9.7 (SS)
     - -
     - +4.6 (FF)
     - -
     - 0
     - 23,812 (die)
     - condor_ftu_route.rst
   * - top-signoff-14
     - top
     - 160d911, d5ae4b8
     - whole sign-off of top-final-13 (slice-final-10's views and GDS), pending list empty: SIGNOFF PASS, 30 checks; routing and DRC without a marker; IR 1.40%/1.85%; flat timing from its netlist and extraction passes every mode and corner (setup +8.0 ps, hold +1.3 ps); top-signoff-13 before it failed routing only on the stale pending row and was stopped
     - +10.7 (SS)
     - -
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-eco-final-2
     - top (PTP ECO)
     - 160d911, d5ae4b8
     - the top from its routed-layout repair (5_3_eco) with slice-ptp-final-1's views in all four instances: threshold swap (4 cells slowed for hold, 59 SLVT), hold stage (4 tvalid drivers resized, 83 delay buffers, 0 markers), finish; a first hold stage at the 100 ps drive criterion was superseded before sign-off; flat timing with slice-ptp-final-1 passes every mode and corner (setup +7.9 ps, hold +1.3 ps)
     - +12.3
     - 0.0
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - checks/flat_timing_eco.txt
   * - top-eco-signoff-2
     - top (PTP ECO)
     - 160d911, d5ae4b8
     - whole sign-off of top-eco-final-2 against signoff/condor_ftu_eco.toml: SIGNOFF FAIL, 27 checks pass; power, ir and levels could not read the ECO'd slice's report, which slice-eco-signoff-4 was writing again at that time, and record had no row for condor_ftu_eco yet
     - -
     - -
     - -
     - -
     - -
     - 120,989 (die)
     - condor_ftu_route.rst
   * - top-eco-signoff-3
     - top (PTP ECO)
     - 160d911, d5ae4b8
     - whole sign-off of top-eco-final-2 against signoff/condor_ftu_eco.toml with --record: SIGNOFF PASS, 30 checks; frozen: logic, pins, pin order and outline unchanged against top-final-13 (1 cell added, 9 moved); 0 routing and DRC markers; IR 1.40%/1.85%; levels reads slice-eco-signoff-4
     - +10.7 (SS)
     - -
     - +5.2 (FF)
     - -
     - 0
     - 120,989 (die)
     - condor_ftu_route.rst
   * - release-1
     - both
     - 76f25e6 / 160d911, b82eb1f to 8b71670
     - make signoff THREADS=8 BACKEND_THREADS=8 in a clean clone under the build folder, brought forward with git between stages: the slice from synthesis to its views, its 6_final.v the same as slice-final-10's byte for byte, slack figures the same, view arcs within 0.01 ps, 5 filler cells more; the top through its routed-layout repair (5_3_eco: setup -20.9 ps, hold -11 ps), its threshold swap (+5.1 ps, hold -2.0 ps at FF) and a hold stage that stopped on u_egress2.h0_data[80]_reg/SE without access point (DRT-1231) and left 30 router markers after its same-session second pass (R52); slice routing killed three times by the memory limit beside the development runs; stopped with the session, no sign-off step
     - +10.2 (slice)
     - 0.0
     - +5.0 (FF, slice)
     - -
     - 30 (top)
     - -
     - README.md
   * - release-2
     - both
     - 76f25e6 / 160d911, 4d1c09a
     - the same clone at 4d1c09a, make signoff THREADS=8 BACKEND_THREADS=8 ECO_THREADS=8 SIGNOFF_FLAGS=--release: the top's hold stage again, its register nets taken up before the first pass (90 delay buffers, 0 markers, setup +5.1 ps, hold +5.1 ps at FF), finish; the ECO on the clean-checkout slice (101 of 46,492 instances changed: 70 added, 29 removed; setup +9.7 ps); slice sign-off with the release bars SIGNOFF PASS (28 checks); the top's sign-off failed electrical on one pin, _34046_/A at 323.6 ps against 320 ps at SS, cfg_rdata[126] from u_slice3 (R53); stopped by hand after that to mend it, with the ECO'd top at its hold stage
     - +5.1 (top)
     - 0.0
     - +5.1 (FF, top)
     - -
     - 0
     - 120,989 (die)
     - README.md
   * - release-3
     - both
     - 76f25e6 / 160d911, f101136
     - the same clone at f101136 (the top's hold stage mends slew): the top's hold stage took 43 repeaters on 18 nets over 300 ps, 0 pins over 320 ps, 0 markers; slice SIGNOFF PASS (28), ECO'd slice SIGNOFF PASS (29), top SIGNOFF PASS (29 checks, setup +5.1 ps, hold +5.1 ps, IR 1.85%, port skew 14.6 ps, clock slew 24.6 ps at TT), all with the release bars; own checks pass except flat timing: func SS setup -1.0 ps on u_slice0/fwd_tvalid_reg into u_egress0.head_pending_reg, 6.1 ps worse than the top alone (hold +1.8 ps at FF); the top's threshold swap now keeps 12 ps (196a304); stopped by hand during the ECO'd top's sign-off
     - +5.1 (top), -1.0 (flat)
     - -1.0 (flat)
     - +5.1 (FF, top), +1.8 (FF, flat)
     - -
     - 0
     - 120,989 (die)
     - README.md, runs/checks/release3_flat_timing.txt
