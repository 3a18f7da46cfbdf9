Top floorplan and placement
===========================

Run ``top-place-1``, ``make place-top`` with 4 threads, RTL of commit 2c31d98,
flow of commit b776b6a. The four slices are the placed abstract of
``slice-place-3`` (LEF, and a Liberty view written in a session of its own).

Outline
-------

Derived by ``flow/sizes.py`` from both synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (um2)
     - Utilization
   * - Slice core
     - 96.768 x 228.96
     - 22,156
     - 53.9%
   * - Slice die
     - 101.088 x 233.28
     - 23,582
     -
   * - Top strip less the keep-out
     - 423.792 x 37.26
     - 14,384
     - 51.9% (plan's definition)
   * - Top die
     - 428.112 x 275.94
     - 118,133
     - about 88% as sign-off counts it, slices as macros

At 52% the strip alone would be lower than the 35 um keep-out. Its height is
therefore the keep-out plus a 4.32 um passage for the wires that run east of
slice 3, and the slices are made a little taller and narrower than their
least height so that the strip still lands at 52%. A band of 1.08 um of rows
above the slices holds the MAC port buffers over the slice pins. The
channels between slices are 6.48 um. The egress stores of ports 0 to 2 lie
turned, in two rows of two, under the west half of their slice, which keeps
about 10 um of full routing above and below them. Port 3 has too little room
west of the keep-out for that, so its stores stand upright in two pairs.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - ``3_1_gplace`` (before repair)
     - -5,225.3
     - -2,783,482
     - 20.6
   * - ``3_3_resize``
     - 0.7
     - 0
     - 20.1
   * - ``3_4_place``
     - -5.5
     - -5.5
     - 19.8

The worst path is the verdict frame check of an egress buffer (E9), which is
within 50 ps of the period:

.. code-block:: text

     slack_ps  cells  startpoint                              endpoint
         -5.5     19  u_egress1.verdict_expected[5]_reg/CLK   u_egress1.head_valid_reg/D
          2.3     26  u_egress1.head_valid_reg/CLK            u_egress1.in_last_reg/D
          4.1     21  u_egress1.head_valid_reg/CLK            u_egress1.g_lane[3].u_store.u_macro/ren_in
          6.8     11  cfg_addr[4]_reg/CLK                     u_regs.core_rdata[10]_reg/D

An earlier top run of the same flow (``top-place-0``) reported -209.5 ps on
paths from ``test_mode`` and ``scan_en`` into the slices, because the flow's
constraints leave both free and gave them a fifth of the 1.0 ns period. The
sign-off modes hold them by case analysis (0 in ``func``) or time them at
10 ns (``shift``). With the flow of commit b776b6a, which also builds a buffer
tree for ``scan_en``, they no longer appear among the worst paths; the cause
of the change was not isolated.

Scan chains 0 to 3 carry 1,109 or 1,110 top flops each on ``clk`` and end at
``u_slice0/scan_in``, where the slice chains continue. Chain 4 carries the 91
``hclk`` flops. Eight synchronizer flops stay plain.

``flow/check_floorplan.tcl`` passes on ``3_4_place.odb``: pin sides, port
order, the keep-out with no instance and routing obstructions on M1 to M7,
channels of 6.48 um, egress stores under their slices, 4,529 scan flops with
their scan inputs, and signals routed to M7.

Not run yet: clock tree, routing, hold repair at the fast corner, IR drop.

Turned stores and pin access
----------------------------

Run ``top-floorplan-2``: the first global route of the placed top stopped in
pin access, before any routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_egress0.g_lane\[0\].u_store.u_macro/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_egress0.g_lane\[2\].u_store.u_macro/rdata_out[0] (fakeregfile_128x64).

The store's pins are 24 nm squares on M4 along one edge, the first 48 nm from
the corner. Turned, they lie along the M4 tracks, and the router found no
access point for the corner pin with a 2.16 um gap between the columns, with
the pins moved onto the M4 and M5 tracks, with vias allowed inside M4 pins, or
with the store alone in an empty part of the strip at R90, R270, MXR90 or
MYR90. Upright stores whose pins lie on the M4 tracks have access to every pin.
Every port's stores therefore stand upright in two back-to-back pairs, as port
3's did, each moved by up to 24 nm so that its pins lie on the M4 tracks.
Over an upright store M6 is the only east-west layer, so the strip check and
the top's global route keep only 5% of M6 for the detailed router instead of a
quarter. With a quarter kept, the strip check's global route had not ended
after 30 minutes.

Run top-place-2
---------------

``make place-top`` with 6 threads, flow of commit cd91a60, RTL of commit
2c31d98: the stores upright, the scan-output tie-offs removed at stitching.

.. code-block:: text

   flow: strip 423.792 x 37.26 um, utilization 52.4% of the strip less the keep-out
   scan: 4529 flops swapped to SDFH, 8 synchronizer flops kept plain
   scan: chain 4 traced through 91 flops to {scan_out[4]}
   3_3_resize: worst setup slack 0.7 ps, hold 13.9 ps, tns 0.0 ps
   3_4_place: worst setup slack -2.1 ps, hold 15.7 ps, tns -3.7 ps

The strip check (``make strip-top``) was not completed for this floorplan: with
a quarter of M6 kept, and again with 5%, its global route after a quick
placement had not ended after 30 minutes and was stopped. The placed top was
built past it (``make -o build/flow/condor_ftu/reports/strip_route.rpt``), and
its own global route stands as the strip's proof (run top-grt-1).

Run top-grt-1
-------------

``make groute-top`` on ``top-cts-2`` (M2 to M7 at 0.25, M6 at 0.05). The first
pass left overflow, and the router was still in its extra iterations to remove
it when the session ended:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 21/50

The iterations slowed from 30 s to several minutes each. The earlier run on the
turned stores (``strip-1``) routed the strip with no overflow, so the upright
stores, which leave M6 as the only east-west layer over 4 x 46 um of the strip,
are the suspected cause. The congestion map is not yet drawn.

Strip cuts and the M6 straps
----------------------------

Run ``top-grt-2`` repeated the global route of ``top-cts-2`` with three
overflow iterations and ``-allow_congestion``, to draw the congestion that
``top-grt-1`` never reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              495445        129352           26.11%             5 /  0 / 1032
   M4              470615        127907           27.18%             5 /  0 / 2339
   M6              476985        170591           35.76%             6 /  0 / 2854
   Total          2901181        597113           20.58%            18 /  9 / 6610

Almost all of it was horizontal, in the strip between x = 100 and 160 um and
between 220 and 280 um, which are the columns of port 1's and port 2's stores.
A count of the nets whose pins lie on both sides of a cut gave 700 to 820
nets through every cut between x = 60 and 320 um. Over an upright store only
M6 runs east and west, and the M6 straps of the power grid (0.288 um every
5.4 um) took about 80 of its 525 tracks there. The rest of the report came
from the MAC pins: each was centred on the die edge, so half of it lay
outside the die, and the pins copied the slices' x positions, where the
slices' M3 and M5 pins stand 24 nm apart, so that neighbouring M5 pins
overlapped (the 120 pin shorts of ``top-signoff-1``).

The floorplan was then judged by the strip check alone: a quick placement and
a global route with five overflow iterations and ``-allow_congestion``, about
four minutes a run with 4 threads. Each run changed one thing against the
one it names.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (M4 / M6 / total)
     - Where
   * - strip-2
     - floorplan of top-place-2, MAC pins fixed
     - 653 / 838 / 1,621
     - ports 1 and 2's stores
   * - strip-3
     - strip-2, M6 straps of 0.16 um every 10.8 um
     - 251 / 416 / 773
     - port 2's stores
   * - strip-4
     - strip-3, ports 1 and 2's stores under the east half of their slices
     - 3,869 / 1,422 / 5,832
     - port 2's stores
   * - strip-5
     - strip-3, emulator pins only between port 1's and port 2's stores
     - 1,417 / 1,421 / 3,405
     - port 2's first pair
   * - strip-6
     - strip-5, port 2's stores under the east half
     - 3,756 / 2,390 / 6,968
     - west of port 2's stores
   * - strip-7
     - strip-5, ports 0 to 2's pairs either side of their slice's south pins
     - 1,098 / 935 / 2,478
     - port 2's first pair
   * - strip-8
     - strip-3, M6 straps every 21.6 um
     - 196 / 370 / 686
     - port 2's stores
   * - strip-9
     - strip-8, adjustments of 0.2 on M2 and M4 and none on M6
     - 25 / 319 / 428
     - port 2's stores

Moving the stores away from the slices' south pins made things worse
(strip-4, strip-6): the logic then gathered between the pins and the stores,
and the merge followed it east, so that the emulator stream and port 2's
forwarded stream both crossed the same pair. With the pairs either side of
the pins (strip-7) the merge's registers settled in port 2's gap and the
emulator stream crossed port 2's first pair. An inclusive region for the
merge's cells stopped the quick placement (GPL-0305, the placer diverged),
and M6 straps only in the rows above and below the stores left every store
unconnected (PSM-0069), since the stores' own grid stops at their halo.

The floorplan therefore keeps the stores where they were. The power grid now
has M6 straps of 0.16 um every 21.6 um (flow/pdn_top.tcl), and the top's
global routing keeps 0.2 of M2 and M4 and none of M6 for the detailed router
(flow/top_layers.tcl, read by the strip check and the top's global route).
The MAC pins are placed by the pin placer inside a span over their slice's
pins, and the clock and reset pins stand inside the edge. The strip's rows
stop one row short of the slices, which takes away the rail shorts against
the slices' obstructions.

Run strip-10, ``make strip-top`` with 8 threads on that floorplan (flow of
commit fba71e9), ended its 20 overflow iterations with 293 left, 277 of them
on M6, and so failed:

.. code-block:: text

   M6              585989        180080           30.73%             6 /  0 / 277
   Total          3048537        503794           16.53%             8 /  2 / 293
   [ERROR GRT-0116] Global routing finished with congestion.

The placed top was built past the check, and the top's own global route hands
what overflow its iterations leave to the detailed router.

What is left
------------

The placement of ``top-place-3`` shows why the cuts stay full: the placer
spreads each port's egress logic far beyond its own slice, since nothing
costs it a crossing of a store column. These are the 10th, 50th and 90th
percentiles of the x positions (um) of each block's named cells, its
registers and stores, after global placement and stitching:

.. list-table::
   :header-rows: 1

   * - Block
     - 10%
     - Median
     - 90%
   * - ``u_egress0``
     - 30
     - 74
     - 177
   * - ``u_egress1``
     - 73
     - 113
     - 181
   * - ``u_egress2``
     - 194
     - 273
     - 301
   * - ``u_egress3``
     - 206
     - 314
     - 352
   * - ``u_merge``
     - 199
     - 245
     - 290

Port 2's stores stand at x = 222 to 266 um, so the merge and both eastern
ports' logic cross them. The slices' forwarded-stream pins also stand right
over their own stores, so that three of the four lanes' write data must cross
a store to reach its pins. An exclusive region that held the merge between
the middle store groups (run strip-11, with the legalizer's displacement
raised) overflowed 28,751, since the rest of the placement then crowded round
it. Untried so far: slice pins ordered so that each lane's forwarded data
stands over its own store's pin edge, which changes the slice's floorplan,
and the turned stores' pin access (``runs/top_strip_groute.rst``).
