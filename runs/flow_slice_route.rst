Slice routing
=============

Runs ``slice-grt-2`` and ``slice-route-1``: ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/detail_route.tcl`` of commit 0d7777f on
``slice-place-3`` (scan stitched by the ``flow/scan_stitch.tcl`` of commit
b776b6a), 8 threads for detailed routing, timed at SS and FF together.
``flow/cts.tcl`` was later split into ``flow/cts.tcl`` and
``flow/clock_tree.tcl`` with the same steps.

Global route
------------

The global router keeps half of M2 and 0.4 of M3 for pin access (0.2 on M4
and M5, 0.1 on M6). With a flat 0.25, an earlier detailed route still had 2,700
markers after three passes of over 20 minutes each, most of them end-of-line
keep-outs on M2.

.. code-block:: text

   4_1_cts: slow setup 6.3 tns 0.0 hold 18.9 hold_tns 0.0; fast setup 257.7 tns 0.0 hold 8.2 hold_tns 0.0; cells 46392
   5_1_routed: slow setup -147.0 tns -44991.7 hold 14.9 hold_tns 0.0; fast setup 241.7 tns 0.0 hold -10.6 hold_tns -309.1
   5_1_grt: slow setup 5.1 tns 0.0 hold 20.8 hold_tns 0.0; fast setup 248.1 tns 0.0 hold 10.0 hold_tns 0.0; cells 46875, utilization 59.6%; 2040 s
   slow: registers 6574, insertion 281.5 to 340.3 ps, mean 312.7 ps, skew 58.8 ps
   slow: worst clock slew 53.9 ps at u_flow_classifier.class_match[4]_reg/CLK

The global route ends with no overflow. Feeding the clock gates' buffers
through repeaters 35 um apart brought the worst clock slew at SS from 79 ps
(``slice-grt-1``) to 54 ps.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11997.     (pass 0, 17 min 49 s)
   [INFO DRT-0199]   Number of violations = 1722.      (pass 1)
   [INFO DRT-0199]   Number of violations = 1413.      (pass 2)
   [INFO DRT-0199]   Number of violations = 60.        (pass 3)
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 3.         (to pass 64)
   [INFO DRT-0267] cpu time = 08:32:21, elapsed time = 01:12:21, memory = 15724.48 (MB), peak = 18343.63 (MB)
   5_2_route: 3 routing markers left
   5_2_route: clock slow insertion 265-326 mean 297 skew 61 slew 52 ps; fast insertion 167-200 mean 181 skew 33 slew 46 ps
   5_2_route: slow setup -26.5 tns -107.6 hold 17.0 hold_tns 0.0; fast setup 241.4 tns 0.0 hold -5.1 hold_tns -23.6

Of the first pass's markers, 4,110 were end-of-line keep-outs and 848 shorts on
M2. The route used 392,002 um of wire and 473,412 vias. Setup lost 31.6 ps and
hold at FF 15.1 ps between the global route's estimate and extraction.

The three markers left are M4 spacing at the corner pin ``read_data[0]`` of a
stacked SRAM, whose wire passes within the spacing rule of the SRAM that
stands directly below it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_flow_table.g_sram\[2\].u_sram.read_data\[0\] inst:u_stats_unit.u_sram.u_macro
     bbox = (82.1650, 48.9600) - (82.2320, 49.0080) on Layer M4

The SRAM pins lie on M4 with the first 48 nm from the macro's corner, and the
slice's floorplan stacks the SRAMs of each column without a gap. A gap of one
M4 pitch or more between stacked SRAMs is the fix at the next floorplan; the
routed slice keeps the three markers.

Timing repair on the routed slice, run slice-eco-2
--------------------------------------------------

``make eco-slice`` with 6 threads (flow of commit c6baeba) read the routed
slice with its extracted parasitics, repaired slew and capacitance, then setup
and hold, and took up the wires of every net that changed:

.. code-block:: text

   [INFO RSZ-0034] Found 184 slew violations.
   [INFO RSZ-0038] Inserted 217 buffers in 182 nets.
   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   [INFO RSZ-0051] Resized 13 instances: 0 up, 0 up match, 0 down, 13 VT
   [INFO RSZ-0046] Found 242 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.
   eco: 2154 nets to route again

The detailed router then assigned tracks to every net of the slice, not only
to the 2,154, and after 44 minutes stopped in its second pass:

.. code-block:: text

   Completing 100% with 7299 violations.     (pass 0, 17 min 20 s)
   Completing 100% with 745 violations.      (pass 1)
   [ERROR DRT-1231] Pin u_flow_table.flow_window\[11\]_reg/SI does not have access point

``flow/eco_timing.tcl`` now catches that error, takes up the wires of that
instance's nets and routes again, at most three times (run slice-eco-3).

Run slice-eco-3, with 4 threads (flow of commit a5a6c51), repeated the repair
and stopped at the same pin after 80 minutes. The retry could not find the
instance, since it stripped the escapes from the name that the router
printed, and the database keeps them:

.. code-block:: text

   [ERROR DRT-1231] Pin u_flow_table.flow_window\[11\]_reg/SI does not have access point
   [ERROR GUI-0070] invalid command name "NULL"

The name is now used as printed. The repair stays out of the make chain, and
the slice's sign-off figures remain those of the routed layout without it.

Run slice-eco-4
---------------

``make eco-slice`` with 5 threads (flow of commit 130978c) repeated the
repair, now with every cell that the repair left unchanged held in place
(LOCKED) while the new and resized cells were legalized, and then set back to
PLACED. Half as many nets lost their wires:

.. code-block:: text

   [INFO RSZ-0038] Inserted 217 buffers in 182 nets.
   [INFO RSZ-0046] Found 242 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.
   eco: 1090 nets to route again
   5_3_eco: 3 routing markers left
   5_3_eco: slow setup 6.3 tns 0.0 hold 19.5 hold_tns 0.0; fast setup 243.3 tns 0.0 hold 5.1 hold_tns 0.0; cells 47367, ...; 6588 s

The router's first pass still covered the whole slice (25 minutes, 5,301
markers), and its later passes brought the markers down to the three M4
spacing markers between stacked SRAMs that the routed slice already had. No
pin lost its access point this time. The run took 110 minutes.

.. list-table:: The flow's own figures, extracted wires
   :header-rows: 1

   * - Figure
     - slice-route-1 (5_2_route)
     - slice-eco-4 (5_3_eco)
   * - Setup WNS at SS
     - -26.5 ps (TNS -107.6 ps)
     - +6.3 ps
   * - Hold WNS at FF
     - -5.1 ps
     - +5.1 ps
   * - Clock skew at SS
     - 61 ps
     - 58 ps
   * - Cells
     - 46,875
     - 47,367
   * - Router markers
     - 3
     - 3

The repair is now part of the make chain: each level's finish stage starts from
``5_3_eco``.

Routed-layout repair of the rebuilt slice, runs slice-eco-6 to slice-eco-9
---------------------------------------------------------------------------

All four start from ``slice-route-2`` (0 markers, setup -91.2 ps at SS) with
8 threads. In each, every signal wire is taken up after the repair and the
whole slice is routed again on the global router's guides, since routing only
the changed nets had stalled at 605 markers (``slice-eco-5``).

``slice-eco-6`` timed the repair on the routing stage's extraction, as the
earlier runs did. The router ended with 0 markers, but setup read -192.1 ps
after extraction: the repair had split the loads of an SRAM output
(``rd_out[46]``) onto two BUFx2 whose new nets it timed without wire
(EST-0027), and they drove 47.9 and 50.7 fF at a slew of about 400 ps.

.. code-block:: text

   [INFO RSZ-0034] Found 211 slew violations.
   [INFO RSZ-0038] Inserted 195 buffers in 172 nets.
   [INFO RSZ-0032] Inserted 215 hold buffers.
   eco: 46079 signal wires taken up, to be routed again on their guides
   5_3_eco: 0 routing markers left
   5_3_eco: slow setup -192.1 tns -2023.6 hold 12.1 hold_tns 0.0; fast setup 157.3 tns 0.0 hold 1.4 hold_tns 0.0

``slice-eco-7`` and ``slice-eco-8`` timed the repair on the global router's
guides. The first also read the extraction on top (EST-0104, inconsistent
parasitics), and the second edited the clock tree in the same session as the
repair (EST-0104 again); both stopped at ``repair_design``. Run in a session
of its own on the routed slice, the same estimate gave setup -96.5 ps against
-91.2 ps extracted, and ``repair_design`` ran.

``slice-eco-9`` (flow of this commit) first edits the clock tree in a session
of its own (``flow/eco_clock.tcl``): the branch of 96 registers that the tree
builder fed 63 ps after the mean moves up two taps, to about 24 ps after it
(review finding R37). The repair then times on the guides, the wires are taken
up, the M5 straps are run on through the margins beside the SRAMs (R36), and
the slice is routed again:

.. code-block:: text

   flow: clock branch wire10221 (96 registers +63.0 ps off the mean) moved to clknet_4_3_0_clk, about +24.1 ps off
   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 197 buffers in 105 nets.
   [INFO RSZ-0094] Found 51 endpoints with setup violations.   (WNS +5.1 ps on the guides after repair)
   [INFO RSZ-0032] Inserted 37 hold buffers.
   eco: 46715 signal wires taken up, to be routed again on their guides
   grid: 112 M5 straps run on to their SRAM's edge, 441 via stacks added to the rails there
   [INFO DRT-0199]   Number of violations = 16941.   (pass 0, 14 min)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)
   5_3_eco: 0 routing markers left
   5_3_eco: clock slow insertion 419-491 mean 447 skew 72 slew 98 ps; fast insertion 251-305 mean 272 skew 54 slew 93 ps
   5_3_eco: slow setup -91.9 tns -3841.6 hold 18.1 hold_tns 0.0; fast setup 119.1 tns 0.0 hold -0.5 hold_tns -0.5

An OpenROAD drop analysis of the routed slice in a scratch session, before
and after the strap touch-up alone, read 1.70% and 0.80% on VDD (this
estimate reads higher than sign-off's, which gave 1.16% before).

.. list-table:: The flow's own figures, extracted wires
   :header-rows: 1

   * - Figure
     - slice-route-2 (5_2_route)
     - slice-eco-9 (5_3_eco)
   * - Setup WNS and TNS at SS
     - -91.2 ps, -8,395.5 ps
     - -91.9 ps, -3,841.6 ps
   * - Hold WNS at FF
     - +2.9 ps
     - -0.5 ps (one endpoint)
   * - Clock skew at SS
     - 107 ps (419 to 526 ps)
     - 72 ps (419 to 491 ps)
   * - Worst clock slew at SS (any tree pin)
     - 72 ps
     - 98 ps at ``clkbuf_sram_0/A``
   * - Cells
     - 49,331
     - 49,570
   * - Router markers
     - 0
     - 0

The repair met setup on the guides (+5.1 ps) and lost it in the new route.
The worst path after it is the register read mux, ``class_word[0]`` to
``read_stage[23]`` at -91.9 ps, through four BUFx2 of fanout 10 (slews up to
205 ps) and an OR3x1 that drives 22.2 fF to the flop; in ``slice-signoff-4``
the same endpoint read -58.6 ps. The SRAM's clock buffer ``clkbuf_sram_0``
(at 21.4, 155.3 um, beside the SRAM's clock pin) is fed from
``clkbuf_5_7__f_clk`` at the core's west edge (3.1, 70.3 um), 103 um away
without a repeater, and now meets a 98 ps slew at its input against 72 ps
before; the own clock check failed at the same pin before (68.4 ps at TT).
The tree's SRAM branches are hung by arrival alone (``hang_branches`` in
``flow/clock_tree.tcl``), with no repeater on a long feed. The slice's chain now
finishes from this stage (``SLICE_ROUTED_STAGE = 5_3_eco``).

Threshold swap, run slice-vt-1
------------------------------

``flow/vt_stage.tcl`` on ``slice-eco-9`` with its extraction, 8 threads. It
first takes back the shapes that the strap touch-up of commit 39dce05 had laid
on the SRAMs' own straps (the 3 shorts and 8 M5 markers of
``slice-signoff-5``), then swaps:

.. code-block:: text

   grid: 366 shapes laid on the SRAMs' own straps taken back
   vt: clock buffer clkbuf_5_7__f_clk to BUFx16f_ASAP7_75t_SL, slew 97.8 ps at clkbuf_sram_0/A
   vt: clock buffer clkbuf_3_2_0_u_slice_regs.g_class\[0\].active_clk to BUFx12f_ASAP7_75t_SL, slew 67.9 ps at class_rule0[28]_reg/CLK
   vt: round 1, 207 failing paths, 1008 cells to SLVT; setup -4.0 ps, hold -6.1 ps at FF, 18.1 ps at SS
   vt: round 2, 2 failing paths, 13 cells to SLVT; setup 0.1 ps, hold -6.1 ps at FF, 18.1 ps at SS
   vt: hold round 1, 7 failing paths, 28 cells slower; setup 0.1 ps, hold 0.6 ps at FF
   vt: 1001 SLVT cells of 46406 (2.2%)
   5_4_vt: slow setup 0.1 tns 0.0 hold 18.1 hold_tns 0.0; fast setup 140.1 tns 0.0 hold 0.6 hold_tns 0.0
   6_final: slow setup 0.1 tns 0.0 hold 18.1 hold_tns 0.0; fast setup 140.1 tns 0.0 hold 0.6 hold_tns 0.0

The stage took 144 s. The slow clock slew at ``clkbuf_sram_0/A`` stays at
96 ps, since it comes from the 103 um feed wire; the flow's setup and hold
margins after the swap are 0.1 and 0.6 ps, so sign-off's own extraction
decides them.

``pictures/flow_slice_final.png`` is ``slice-final-5`` with its placement
density: the four table SRAMs in two columns, the stats SRAM at the south-east
and the logic between them.

.. image:: pictures/flow_slice_final.png

Fix stage, runs slice-fix-1 to slice-fix-3
------------------------------------------

``flow/fix_stage.tcl`` (``5_4_fix``) on ``slice-eco-9`` with its extraction,
8 threads, then the threshold swap (``5_5_vt``). The stage reads the slow
corner's slew on the extraction, which the repair's guides had passed: 68 pins
over 290 ps on 17 data nets, the worst 621 ps on the loads of the three nets
that the repair split off SRAM outputs (fanout 10 and 11, 158 to 182 um of
half-perimeter). Placement estimates read the same pins at 381 ps, about 60%
of the extraction, so the stage repairs them to 220 ps on the estimates with
wires broken at 60 um, with every other net and cell held (28 buffers in 14
nets, 2 cells resized).

.. list-table:: Fix stage attempts
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Clock fix
     - Result after the fix and the swap
   * - slice-fix-1
     - clock nets over 58 ps at SS; the SRAM feed (93 ps at TT) split at
       its middle by a BUFx12f, the class registers' gated leaf (62.8 ps)
       split in half
     - 0 pins over 320 ps, clock slew 58 ps at SS; swap: setup +1.8 ps,
       hold -3.4 ps at FF on eight data inputs of table SRAM 0, whose clock
       the repeater made about 30 ps later
   * - slice-fix-2
     - clock nets over 58 ps at TT; the SRAM's clock buffer moved halfway up
       its feed instead of a repeater
     - rejected: the SRAM's clock pin read 145 ps and hold -21.8 ps at FF
       before the swap, -11.1 ps after
   * - slice-fix-3
     - as slice-fix-1, judged at TT, with a hold repair on estimates after
       the edits (3 buffers); the swap then gives the SRAM's own clock branch
       (3 buffers) SLVT where its inputs miss hold
     - 0 pins over 320 ps, clock slew 50.6 ps at TT at ``clkbuf_sram_0/A``;
       setup +10.5 ps at SS, hold +0.5 ps at FF (slice-final-6)

.. code-block:: text

   fix: clock net clknet_5_7__leaf_clk (BUFx16f_ASAP7_75t_L, 93.0 ps at clkbuf_sram_0/A): 1 of 1 loads moved to fix_clock_repeater_16172
   fix: clock net clknet_3_2_0_u_slice_regs.g_class\[0\].active_clk (BUFx12f_ASAP7_75t_L, 61.2 ps at class_rule0[28]_reg/CLK): 8 of 15 loads moved to fix_clock_repeater_16173
   fix: 68 pins over 290 ps at the slow corner on 17 data nets
   5_4_fix: 0 routing markers left
   5_4_fix: 0 pins over 320 ps at the slow corner after extraction
   5_4_fix: worst clock slew 50.6 ps at the typical corner at clkbuf_sram_0/A
   5_4_fix: slow setup -83.1 tns -3812.0 hold 18.4; fast setup 124.6 hold -10.8 hold_tns -206.3; 1534 s
   vt: round 3, 3 failing paths, 8 cells to SLVT; setup 1.7 ps, hold -17.8 ps at FF, 18.4 ps at SS
   vt: hold round 3, 8 failing paths, 1 cells slower; setup 1.8 ps, hold -3.4 ps at FF
   vt: 3 clock buffers of 1 SRAMs to SLVT; setup 10.5 ps, hold 0.5 ps at FF
   vt: 1374 SLVT cells of 46439 (3.0%)
   6_final: slow setup 10.5 tns 0.0 hold 18.4 hold_tns 0.0; fast setup 151.6 tns 0.0 hold 0.5 hold_tns 0.0

The fix stage took 1,534 s (its detailed route visits the whole slice for 54
nets), the swap 117 s and the finish 294 s. The swap now keeps 10 ps of setup
margin, which it reached once the SRAM's branch took SLVT, since that branch
also clocks the SRAM whose read path was the worst.

Rebuild from synthesis, runs synth-10 to slice-final-7
------------------------------------------------------

The slice was built again from synthesis so that every RTL register has a
flip-flop of its own name (review finding R43). ``flow/synth.tcl`` of commit
91a0ce6 keeps the flip-flops from ``memory_map`` until ``dfflibmap``, and the
slice synthesized to 37,299 cells against 37,230; the outline derived by
``flow/sizes.py`` stayed at 68.688 x 321.84 um of core. Every stage ran at 8
threads with the flow of commits 91a0ce6 (to the routed-layout repair) and
07fcd2d (fix stage and after). The fix stage now sizes gates up on the
repair's extraction before it mends slew, since the repair times them on the
global router's guides.

.. list-table:: The rebuilt slice against slice-final-6, setup at SS and hold at FF
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - slice-final-6 (flow before)
     - slice-final-7
     - Note
   * - global route (``5_1_grt``)
     - -96.5 ps
     - -161.2 ps
     - clock skew 127 against 107 ps; SRAM 0 clocked 513 ps at SS
   * - detailed route (``5_2_route``)
     - -91.2 ps, 0 markers
     - -128.4 ps, 0 markers
     - 3,825 s
   * - routed-layout repair (``5_3_eco``)
     - -91.9 ps
     - -100.4 ps, hold -2.6 ps
     - 4,362 s
   * - fix stage (``5_4_fix``, run slice-fix-4)
     - -83.1 ps
     - -21.5 ps, hold -10.1 ps
     - sizing on the extraction: 220 cells (77 up, 143 to LVT), +5.1 ps
       before routing; 3,348 s
   * - threshold swap (``5_5_vt``)
     - +10.5 ps, hold +0.5 ps, 1,374 SLVT
     - +5.9 ps, hold +0.3 ps, 540 SLVT (1.2%)
     - 167 s
   * - final (``6_final``)
     - +10.5 ps, hold +0.5 ps
     - +5.9 ps, hold +0.3 ps (+4.8 ps at SS)
     - 423 s

The worst paths after routing run from the read port of table SRAM 0 to the
``s6_`` registers of the flow table. The SRAM's own clock arrives about 50 ps
after the register mean, and its output nets fan out to 13 to 15 loads over
150 um or more, where the extraction reads about 370 ps of wire delay that the
guides read short. Sizing on the extraction took back 79 ps before any wire
moved, and the threshold swap the rest. The swap ended 4.1 ps short of its
10 ps margin, since giving SRAM 0's clock branch SLVT for its input hold took
5.4 ps of setup.

.. code-block:: text

   [INFO RSZ-0051] Resized 220 instances: 77 up, 0 up match, 0 down, 143 VT
   fix: clock net clknet_5_7__leaf_clk (BUFx16f_ASAP7_75t_L, 83.2 ps at clkbuf_sram_0/A): 2 of 2 loads moved to fix_clock_repeater_16574
   fix: 79 pins over 290 ps at the slow corner on 21 data nets
   5_4_fix: 0 routing markers left
   5_4_fix: 0 pins over 320 ps at the slow corner after extraction
   5_4_fix: worst clock slew 93.9 ps at the typical corner at clkbuf_sram_0/A
   vt: round 1, 60 failing paths, 541 cells to SLVT; setup 11.3 ps, hold -9.0 ps at FF, 4.8 ps at SS
   vt: 1 clock buffers of 1 SRAMs to SLVT; setup 5.9 ps, hold 0.3 ps at FF
   6_final: slow setup 5.9 tns 0.0 hold 4.8 hold_tns 0.0; fast setup 186.7 tns 0.0 hold 0.3 hold_tns 0.0

The clock mending has a fault that this run shows. The SRAM feed now had two
loads, and the repeater went halfway to the nearer one with both, so the far
one, ``clkbuf_sram_0``, still reads 93.9 ps at TT at its input (98.9 ps at SS
after the swap gave the repeater SLVT). Sign-off judges the clock slew at the
sinks' pins, which this buffer is not, but the project's clock check reads
every tree pin. The mending now moves only the farther load in that case
(``flow/mend.tcl``), but the slice has not been built with it.

A second variant of the fix stage (slice-fix-5) also broke up every net over 60 um on the
paths within 10 ps of failing (53 nets). It was stopped during its route to
free the machine for the sign-off runs, so it has no result, and the flow does
not carry it.

The slice on the frozen pins, runs slice-route-3 and slice-eco-10
-----------------------------------------------------------------

The slice was built again from the synthesis of slice-final-7 (synth-10), with
its floorplan placing the pins from ``constraints/flow_slice_pins.tcl``
(commit 4987a12), at 8 threads beside the top's chain. Its pins then had
slice-final-6's places: against slice-final-6's LEF, 448 of the 687 pin
shapes are 38 nm long instead of 37 nm, since ``place_pin`` rounds half of an
odd length up, and none moved. The 159 of them on the north edge stood 1 nm
over the outline until the stages that write the slice out clipped them
(review finding R45, ``flow/clip_pins.tcl``).

.. code-block:: text

   3_4_place: worst setup slack -8.5 ps, hold 14.1 ps, tns -24.5 ps
   4_1_cts: clock slow insertion 389-509 mean 412 skew 120 slew 51 ps; fast insertion 238-307 mean 251 skew 68 slew 39 ps
   4_1_cts: slow setup -5.7 tns -5.7 hold 22.0 hold_tns 0.0; fast setup 228.3 tns 0.0 hold 7.0 hold_tns 0.0; cells 48655, ...
   5_1_grt: slow setup -101.9 tns -1164.7 hold 24.3 hold_tns 0.0; fast setup 134.3 tns 0.0 hold 9.0 hold_tns 0.0; cells 49357, ...; 3392 s
   5_2_route: 0 routing markers left
   5_2_route: slow setup -125.0 tns -9060.1 hold 24.9 hold_tns 0.0; fast setup 148.9 tns 0.0 hold -1.6 hold_tns -1.6; cells 49357, ...; 4796 s

The global route ended with 55 overflow on M3 and M5 (28 and 25) in 52
places, all between x = 0 and 20 um and y = 300 and 340 um, under the MAC
pins at the north-west corner: the frozen pins were placed for slice-final-6's
netlist, and the rebuilt one puts a little more logic under them. The detailed
route cleared them (0 markers). Setup after routing (-125.0 ps) is as on
slice-final-7 (-128.4 ps). Each stage ran about twice as long as on
slice-final-7, since the top's chain shared the machine. The routed-layout
repair (slice-eco-10) then took 7,636 s:

.. code-block:: text

   5_3_eco: 0 routing markers left
   5_3_eco: clock slow insertion 424-544 mean 457 skew 120 slew 62 ps; fast insertion 264-330 mean 281 skew 67 slew 54 ps
   5_3_eco: slow setup -87.1 tns -6263.9 hold 25.7 hold_tns 0.0; fast setup 149.1 tns 0.0 hold -2.8 hold_tns -2.8; cells 49633, ...; 7625 s

Setup after the repair is 13.3 ps better than on slice-final-7 (-100.4 ps).
The fix stage, threshold swap, finish and views had not finished when the
runs were stopped; the slice restarts from this checkpoint.

The slice's last stages on the frozen pins, runs slice-fix-5 to slice-final-9
-----------------------------------------------------------------------------

The slice went on from slice-eco-10 (commit e6fa1a5 onwards, 8 threads). The
fix stage (slice-fix-5) sized 202 cells on the extraction, found no clock net
over its limit and 16 slew pins on 5 nets, and routed 542 nets again. The
threshold swap (slice-vt-4) first stopped on a hold path that starts at the
``scan_in[0]`` port (``STA-2200``, review finding R47); with the port skipped
it took 743 cells to SLVT:

.. code-block:: text

   5_4_fix: 0 routing markers left
   5_4_fix: 0 pins over 320 ps at the slow corner after extraction
   5_4_fix: slow setup -50.3 tns -3482.5 hold 24.6 hold_tns 0.0; typical setup 101.7 ...; fast setup 149.0 tns 0.0 hold -3.1 hold_tns -3.1; cells 49638, ...; 2440 s
   vt: round 1, 208 failing paths, 743 cells to SLVT; setup 10.2 ps, hold -5.7 ps at FF, 12.7 ps at SS
   vt: hold round 1, 2 failing paths, 3 cells slower; setup 10.2 ps, hold -3.1 ps at FF
   vt: 742 SLVT cells of 46474 (1.6%)
   5_5_vt: slow setup 10.2 tns 0.0 hold 12.7 hold_tns 0.0; fast setup 163.5 tns 0.0 hold -3.1 hold_tns -3.1; cells 49638, ...

The -3.1 ps at FF is the path from ``scan_in[0]`` into the first register of
chain 0 through three buffers, which no flavour swap mends. The new hold stage
(``flow/hold_eco.tcl``, slice-hold-1) put a BUFx2 beside each of the 11
endpoints under 5 ps at any corner and routed their 22 nets: 0 markers,
setup +10.2 ps at SS, hold +5.0 ps at FF. Finished as slice-final-8, its
whole sign-off run (slice-signoff-11) passed 27 checks and failed one:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1370 s
           fail port_skew/func/SS/clk: 0.08731 ns (at most 0.05), fwd_tdata[66]_reg/CLK at 0.5444, mean 0.4571; 1 of 700 port registers over
           fail port_skew/func/TT/clk: 0.06314 ns (at most 0.05), fwd_tdata[66]_reg/CLK at 0.4069, mean 0.3438; 1 of 700 port registers over

The tree had hung ``fwd_tdata[66]_reg`` on ``clknet_leaf_1_clk``, a leaf of
the stats unit's length queue behind two wire buffers and a ``max_length``
buffer, 87 ps after the ports' mean; its data paths kept 722 ps of setup on
D and 150 ps at the ``fwd_tdata[66]`` output. The hold stage now moves a
port register whose clock strays more than 35 ps from the ports' mean at SS
to the leaf net of the nearest port register within 15 ps of the mean and
under the same clock source. In slice-hold-2 (from slice-vt-4 again):

.. code-block:: text

   hold: 623 port registers, mean clock arrival 466.1 ps at SS, worst 78.2 ps off it, 1 over 35 ps
   hold: fwd_tdata\[66\]_reg moves from clknet_leaf_1_clk (544.4 ps) to clknet_leaf_0_clk beside fwd_tdata\[71\]_reg (467.3 ps), 2.2 um away
   hold: after 1 moves, worst port register 24.9 ps off the mean 466.0 ps at SS
   hold: 11 delay buffers added, 0 endpoints left with negative hold slack before routing
   5_6_hold: 0 routing markers left
   5_6_hold: slow setup 10.2 tns 0.0 hold 12.7 hold_tns 0.0; typical setup 120.4 ...; fast setup 163.5 tns 0.0 hold 5.0 hold_tns 0.0; cells 49649, ...; 2107 s
   6_final: slow setup 10.2 tns 0.0 hold 12.7 hold_tns 0.0; fast setup 163.5 tns 0.0 hold 5.0 hold_tns 0.0; cells 49649, cell area 6377 um2, macros 7174 um2, utilization 61.3%

Finished as slice-final-9, that layout failed one hold path from an input
port by 0.05 ps in sign-off (slice-signoff-12, R47). The stage then kept 20 ps
of margin on paths from input ports (slice-hold-3, commit bddf171): 13 delay
buffers, the same port clock move, 0 markers, setup +10.2 ps and hold
+5.0 ps at FF. Finished as slice-final-10, it is the frozen slice of the late
change, with 46,492 instances without fill and taps, and sign-off passes it
(slice-signoff-13, ``runs/flow_slice_signoff.rst``).
