Top clock tree
==============

Runs ``top-cts-a`` to ``top-cts-d``: ``flow/cts_top.tcl`` with 4 threads on
``top-place-1``, timed at SS and FF together, with the slice's early views
(written from ``slice-grt-2`` at global route, slice insertion delay 302.0 ps at
SS from the view's clock tree paths). ``top-cts-d`` is the script of commit
1af0e51. ``top-cts-1`` is the same script on ``top-place-2``, the placement with
upright stores (condor_ftu_place.rst), and the checkpoint that the top's routing
continues from.

The slices are clocked first: a trunk of BUFx12f repeaters 35 um apart runs from
the ``clk`` pin west along the strip, splits at the middle of the four slice
pins and again between each pair, so that each slice pin is reached through the
same 12 repeaters. The top's registers are then clocked one slice insertion
delay later, through delay chains of BUFx4 cells, so that a path between a
slice and the top sees the same clock at both ends.

Figures
-------

Each line is the flow's own summary at the tree (``4_1_tree``, before repair)
and after repair (``4_1_cts``).

.. code-block:: text

   top-cts-a  one register tree from the pin, delay chain ahead of it
   4_1_tree: clock slow insertion 702-902 mean 775 skew 200 slew 148 ps; fast insertion 418-532 mean 459 skew 114 slew 134 ps
   4_1_tree: slow setup -419.3 tns -61136.2 hold -194.5 hold_tns -113110.0; fast setup 106.2 tns 0.0 hold -120.6 ...

   top-cts-b  the same, stores and gates fed through repeater chains, root found below the pin's repeaters
   4_1_cts: clock slow insertion 577-771 mean 620 skew 194 slew 93 ps; fast insertion 350-459 mean 372 skew 109 slew 57 ps
   4_1_cts: slow setup -110.0 tns -12576.1 hold 20.5 hold_tns 0.0; fast setup 230.2 tns 0.0 hold 8.6 ...; cells 33891

   top-cts-c  the same, tree builder buffers every 35 um
   4_1_cts: clock slow insertion 562-774 mean 613 skew 212 slew 69 ps; fast insertion 344-466 mean 371 skew 122 slew 57 ps
   4_1_cts: slow setup -102.5 tns -11884.8 hold 24.8 hold_tns 0.0; fast setup 229.0 tns 0.0 hold 8.0 ...; cells 33892

   top-cts-d  one register group under each slice, fed from its slice's tap
   4_1_tree: clock slow insertion 583-677 mean 610 skew 94 slew 69 ps; fast insertion 356-408 mean 372 skew 52 slew 45 ps
   4_1_cts: clock slow insertion 577-670 mean 605 skew 94 slew 69 ps; fast insertion 351-403 mean 369 skew 52 slew 44 ps
   4_1_cts: slow setup -93.7 tns -10449.3 hold 29.9 hold_tns 0.0; fast setup 251.2 tns 0.0 hold 9.7 ...; cells 31100

Diagnosis
---------

In ``top-cts-a`` the delay chain fed the first of the repeaters that the tree
builder had put on the wire from the pin, not the tree's root, so the clock ran
east to the pin and back west (90 ps). The SRAM clock buffers of the stores
hung on taps up to 209 um away (slew 284 ps at ``clkbuf_store_15``). Both were
fixed in ``top-cts-b``, which finds the root below those repeaters and feeds
stores and clock gates through repeater chains, as the slice does for its gates.

The skew of about 200 ps stayed. The latest registers were port 3's egress
buffer (up to 776 ps): the tree builder's level-5 node for them stood at
x = 161 um and reached their leaf at x = 333 um through six repeaters.

.. code-block:: text

     1    4.4   11.3   32.5  569.2 ^ clkbuf_5_17__f_clk/Y (BUFx16f_ASAP7_75t_L)
     1    4.5   23.6   27.1  596.2 ^ wire11032/Y (BUFx3_ASAP7_75t_L)
     1    8.5   23.8   28.2  624.4 ^ wire11031/Y (BUFx6f_ASAP7_75t_L)
     1    5.1   13.2   34.7  659.1 ^ wire10999/Y (BUFx24_ASAP7_75t_L)
     1    6.3   30.9   31.0  690.2 ^ wire11065/Y (BUFx3_ASAP7_75t_L)
     7   14.2   23.2   28.7  718.9 ^ wire11064/Y (BUFx12f_ASAP7_75t_L)
     2    7.5   28.9   39.5  758.4 ^ wire11063/Y (BUFx4f_ASAP7_75t_L)
     9   11.6   26.8   39.7  798.1 ^ clkbuf_leaf_158_clk/Y (BUFx8_ASAP7_75t_L)

A single tree over a strip 424 um long and 37 um high does not balance, and
buffering its long wires every 35 um (``top-cts-c``) lowered the slew but not
the skew. ``top-cts-d`` splits the top's registers at the midpoints between the
slice pins into four groups of 754, 1,089, 692 and 173 clock pins, builds a tree
for each, and feeds each group's root from the trunk tap of the slice above it
through its own delay chain (6, 5, 6 and 7 BUFx4). The skew fell to 94 ps at
SS, the groups land within 17 ps of their slices' registers, and hold repair
needed 2,800 fewer cells.

.. code-block:: text

   slow: slice clock u_slice0/clk 314.1 ps, its registers at 616.1 ps, +6.1 ps off the top's mean
   slow: slice clock u_slice3/clk 312.1 ps, its registers at 614.0 ps, +4.0 ps off the top's mean
   fast: slice clock u_slice0/clk 199.7 ps, its registers at 387.1 ps, +14.7 ps off the top's mean

The worst clock slew, 69 ps at SS, is at an egress store's ``rclk``.

Remaining setup misses
----------------------

After repair the worst paths start at ``test_mode`` and ``scan_en`` and end in
the ``hclk`` domain (-93.7 ps). The flow's SDC leaves both free, and their
input delay counts from the core clock's mean register arrival (605 ps), so
the crossing bound of one core period held them. The flow SDC now gives them
10 ns to ``hclk``, as it gives them ten core cycles within ``clk``; the sign-off
modes hold both constant. The worst functional path is -35.0 ps, from
``u_slice1/vrd_frame[5]`` into ``u_egress1.head_valid_reg``, which the global
route's repair takes up.

Run top-cts-1
-------------

.. code-block:: text

   flow: register group 0 has 787 clock pins
   flow: register group 1 has 948 clock pins
   flow: register group 2 has 781 clock pins
   flow: register group 3 has 192 clock pins
   flow: delay chains of 6 5 6 8
   flow: groups off their slices by -8.2 -15.5 -0.6 +9.8 ps
   4_1_cts: clock slow insertion 573-643 mean 605 skew 70 slew 69 ps; fast insertion 350-390 mean 370 skew 41 slew 40 ps
   4_1_cts: slow setup -17.4 tns -17.4 hold 28.8 hold_tns 0.0; fast setup 241.2 tns 0.0 hold 8.5 hold_tns 0.0; cells 32070
   slow: worst clock slew 68.5 ps at u_egress1.g_lane[0].u_store.u_macro/rclk, at clock pins 98.4 ps at u_egress3.h0_keep[16]_reg/CLK

The slices' registers land 8 ps after the top's mean at SS and 15 ps after it
at FF. The clock pins of port 3's gated egress registers reach 98 ps of slew at
SS, over the 60 ps that sign-off allows at TT.

Run top-cts-2
-------------

The first sign-off look at ``top-cts-1`` (run ``top-signoff-0``) found 1,734
registers whose clock pin takes no clock, and four gate feeds without a driver:

.. code-block:: text

   undriven 4 undriven nets and pins not listed under [[allow]] what = "undriven": clkbuf_gate_feed_12_0.A, clkbuf_gate_feed_13_0.A, ...
   clocked/func 1734 registers whose clock pin can switch and takes no clock of the SDC: emu_tdata[0]_reg, ...

The gate and store feeds had been hung on the inner nets of a group's delay
chain, and the second balancing rebuilt the chain and destroyed those nets.
The registers behind the six clock gates (the merge's output and skid stages
and the egress buffers' head stages) were therefore unclocked in
``top-cts-a`` to ``top-cts-d`` and ``top-cts-1``, and the figures above count
only the 2,708 ungated registers. ``flow/cts_top.tcl`` now hands such branches
to the rebuilt chain and stops on any clock buffer or gate without a driver.
``top-cts-2`` (commit 9c2de85) clocks all 4,442 registers:

.. code-block:: text

   4_1_cts: clock slow insertion 576-649 mean 606 skew 73 slew 99 ps; fast insertion 352-408 mean 370 skew 55 slew 85 ps
   4_1_cts: slow setup -17.6 tns -17.6 hold 25.0 hold_tns 0.0; fast setup 229.2 tns 0.0 hold 6.8 hold_tns 0.0; cells 33286
   slow: worst clock slew 98.6 ps at u_egress3.h0_keep[16]_reg/CLK
   slow: slice clock u_slice0/clk 311.6 ps, its registers at 613.5 ps, +7.7 ps off the top's mean

The worst clock slew, 99 ps at SS, is at port 3's gated egress registers,
whose gate stands far from its 288 registers; sign-off allows 60 ps at TT.

Stray clock pins, runs top-cts-3 to top-cts-5
---------------------------------------------

The 99 ps of ``top-cts-2`` came from one register, ``u_egress3.h0_keep[16]_reg``,
which the tree builder had put in a cluster whose leaf buffer stood 108 um
away. The timing-driven placement spreads each gated group towards its data:
port 3's head registers lie between x = 192 and 352 um. ``mend_stray_sinks``
in ``flow/clock_tree.tcl`` now gives every clock pin over 40 um from its leaf
buffer a chain of repeaters 35 um apart. The three runs below are on the
floorplan of strip-10 (placement ``top-place-3``: -1.2 ps on ideal clocks) and
differ only in where the chain is fed.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain fed from
     - Pins moved
     - Skew at SS (ps)
     - Worst slew at a register clock pin, SS (ps)
     - Setup SS, hold SS / FF after repair (ps)
   * - top-cts-3
     - the leaf buffer's input
     - 70
     - 182
     - 68.9
     - +1.8, -65.3 / -48.2
   * - top-cts-4
     - as many levels above the leaf as the chain has repeaters less one
     - 71
     - 115
     - 68.9
     - -22.9, -21.9 / -23.8
   * - top-cts-5
     - as top-cts-4, the chain starting beside its feed's driver
     - 67
     - 175
     - 68.9
     - -7.3, -15.2 / -31.4

``top-cts-4`` is kept; its odb, log and clock report were restored after
``top-cts-5`` had overwritten them, and its other reports were not kept. Its
worst clock slew anywhere is 148 ps at the input of a chain's first repeater,
which stands at the leaf buffer while its feed comes from higher up. The hold
misses left after the tree's repair are repaired again at global routing. The
slices' registers land within 1 ps of the top's mean at SS.
