Top power grid and IR drop
==========================

Sign-off read a static drop of 18.1% on VDD and 20.7% on VSS at the top in
``top-signoff-2``, against 2%. The worst nodes were the sixteen egress stores,
at 12 to 18%, and the strip's cells dropped 2.6 to 5.6%:

.. code-block:: text

   fail drop/VDD: 18.137 % (at most 2), 127 mV at u_egress0.g_lane[1].u_store.u_macro (19.02, 20.928)
   fail drop/VSS: 20.687 % (at most 2), 145 mV at u_egress0.g_lane[0].u_store.u_macro (10.66, 20.544)

Cause
-----

A store's 44 M4 supply rails per net reached the grid through two M5 straps
(0.12 um, every 2.7 um) and the one M6 strap that crossed the store, 0.16 um
wide and 21.6 um from the next. The strip's cells shared the M7 to M9 straps
with the four slices, whose 176 mW enter the top's grid at their M6 pins, and
M8 and M9 were 1.6 um wide every 20 um, although they carry no signals.

Estimates
---------

Each grid below was laid again by pdngen on the globally routed top of
``top-grt-4`` (flow of commit a2709e0) and solved with OpenROAD's
``analyze_power_grid``, fed at the bumps of ``signoff/condor_ftu.bumps.toml``,
with 1.5 mW for each store, 44 mW for each slice, the cells' power from the
flow's own timing session and the per-square and per-cut resistances that
sign-off prints. The session was a scratch script, not kept in the repository.
On the first grid it gave 18.3% at the worst store, against sign-off's 18.1%,
but it overstates the cells beside the clock trunk: a mean of 4.7% and a worst
of 15.6% for the strip's cells, where sign-off read 3.0% and 8.6%. The strip's
top row, where the estimate went up to 38%, is left out. Figures are drops on
VDD.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 in a cut over a store
     - Worst store
     - Strip cells, mean
     - Strip cells, 99th percentile
   * - first grid (``top-final-1``)
     - 0.64 um
     - 18.3%
     - 4.7%
     - 11.2%
   * - M6 0.16 um every 10.8 um, stores' M5 every 1.35 um
     - 1.28 um
     - 7.4%
     - 3.3%
     - 6.1%
   * - M6 0.288 um every 5.4 um (the grid before ``fba71e9``)
     - 4.03 um
     - 4.6%
     - 2.7%
     - 4.9%
   * - the same with M8 and M9 2 um wide every 10 um
     - 4.03 um
     - 2.6%
     - 1.0%
     - 2.8%
   * - M6 0.288 um every 10.8 um, M8 and M9 dense
     - 2.30 um
     - 3.6%
     - 1.3%
     - 3.0%
   * - the same with M7 every 5.4 um and M5 0.216 um (chosen)
     - 2.30 um
     - 2.4%
     - 0.9%
     - 2.3%

The first three rows show that denser M6 alone does not bring the strip near
2%: the drop above M6 dominates. With M8 and M9 at the widest width the layer
allows (2 um) every 10 um, the strip's cells fall to about 1%, and the worst
spots left are the stores, the clock trunk's rows and the cells around the
emulator pins. The
chosen grid keeps M6 at half the density of the original grid, since M6 is the
only east-west layer over an upright store. Its estimate also showed the port
buffer rows above the slices at 4.4% on VSS, since no M6 strap reaches them
(sign-off read 6.0% there on the first grid).

An M6 pair over those rows was tried in run ``top-grt-5`` (flow of commit
c2421e8, on ``top-cts-5``), and the first pass of the top's global route ended
with 2,254 overflow against 1,030 in ``top-grt-4``: 943 of it in the port
buffer rows, where the pair took most of M6 (the rows' share of the rest was
not broken down by layer). The run was stopped there and the pair was taken out.

Run ``top-grt-6`` (commit ecb0177, the grid without the pair, on ``top-cts-6``,
whose clock figures equal ``top-cts-5``'s) still ended its first pass with
2,193 overflow, 943 of it again in the port buffer rows and 394 just below
them:

.. code-block:: text

   M2              532236        136608           25.67%             4 /  0 / 692
   M3              597758        119911           20.06%             0 /  3 / 213
   M4              473972        126278           26.64%             3 /  0 / 536
   M6              565680        175830           31.08%             3 /  0 / 706
   Total          2966103        608379           20.51%            10 /  6 / 2193

``top-grt-4`` had left 54 on M2 and 7 on M3. The other change in those rows
was the floorplan's: to keep their lowest M2 rail off the slices' obstructions,
the rows had lost their lowest row, so that 1,164 port buffers and 486 hold
buffers stood in three rows instead of four. The run was stopped, and the
floorplan now stands the slices one row lower instead, under four port buffer
rows, so that the strip gives up its top row (36.99 um of rows, 52.3% at
synthesis). The rows' VSS drop stays open.

M6 straps 0.16 um wide were the cause of the 970 'M6 may not bend' markers of
``top-signoff-2-decks``: the M5 to M6 via arrays' enclosures are wider than the
strap. The chosen grid uses 0.288 um.

Strip check on the new grid
---------------------------

Run ``strip-11`` (``make strip-top``, flow of commit 35537e7, 2 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              473972         93951           19.82%             3 /  0 / 15
   M5              471908         41680            8.83%             0 /  4 / 134
   M6              565680        177419           31.36%             4 /  0 / 140
   M7              324549          9396            2.90%             0 /  1 /  8
   Total          2965298        508586           17.15%             7 /  5 / 297

The total overflow equals that of ``strip-10`` (293), which had the thin M6
straps, but half of it moved from M6 to M5, where the stores' M5 straps now
stand every 1.35 um. The strip check still fails, and it no longer holds back
the top's placement: ``make signoff`` runs it among the project's own checks.
