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
