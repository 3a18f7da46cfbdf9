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
