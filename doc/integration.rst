============================
Condor-FTU Integration Notes
============================

Condor-FTU takes the four 200GbE MAC streams of the speed-bridge NIC, decides
frame by frame what the emulator receives, and sends the passed frames to the
emulator bridge on one merged stream. It is a hard block, ``condor_ftu``, that
holds four placed instances of the partition ``flow_slice``, one per port. The
full port and register specification is the Condor-FTU Interface, and the
design, floorplan and reset rules are in the Condor-FTU Specification.


Ports and clocks
================

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 12 22

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
   * - MAC inputs
     - ``mac0_`` to ``mac3_``: ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``,
       ``tuser``, ``tvalid``, ``tready``
     - north, port 0 at the west
     - ``clk``
     - 0.4 ns in and out
   * - Emulator bridge
     - ``emu_tdata[255:0]``, ``emu_tkeep[31:0]``, ``emu_tlast``,
       ``emu_tdest[1:0]``, ``emu_tvalid``, ``emu_tready``
     - south, centred
     - ``clk``
     - 0.5 ns
   * - Registers
     - AHB-Lite slave, ``ahb_`` prefix
     - west, low
     - ``hclk``
     - 1.1 ns
   * - Clocks and resets
     - ``clk``, ``rst_n`` (south, beside the keep-out), ``hclk``,
       ``hresetn`` (west)
     -
     -
     -
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - west, low
     - all
     - 2.0 ns in ``shift``

``clk`` runs at 1.0 GHz and enters on the south edge just west of the PLL
keep-out (45 x 35 um at the south-east corner, no cells and no signal wires).
``hclk`` runs at 400 MHz and is asynchronous to ``clk``. In the ``func`` mode
``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and every clock
runs at 10 ns. Chains 0 to 3 are on ``clk`` and run through the top and the
four slices, and chain 4 is on ``hclk``.

The block routes up to M7. M8 and M9 carry only its power straps, and it is fed
at supply bumps on a 40 um grid for each rail. The static drop inside the block
is held to 3% per rail, 1% in the slices and 2% at the top.


Hand-off views
==============

``make handoff`` collects the design that ships in ``build/handoff/``: the
slice after the PTP change and the top with that slice in all four instances,
both as signed off (``signoff/flow_slice_eco.toml`` and
``signoff/condor_ftu_eco.toml``), and the flat timing reports of the pair.
Run ``make signoff`` first, since the target copies the ECO'd layouts and the
flat timing reports and stops with the names of any that are missing. ``make
handoff-slice``, ``make handoff-top`` and ``make handoff-flat`` build one
folder each. The two level folders hold the same set of files, named after the
cell (``LEVEL`` below is ``flow_slice`` or ``condor_ftu``).

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File
     - Contents
   * - ``LEVEL.gds``
     - final layout with the cells' own layouts merged in. The SRAMs are
       empty cells.
   * - ``LEVEL.lef``
     - outline and pins, with every layer that the level uses blocked over
       the whole outline (M1 to M6 for the slice, M1 to M9 for the top)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``LEVEL.v``
     - final netlist, without fill and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the final layout
   * - ``LEVEL.sdc``, ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints, as in ``constraints/``. The slice's file holds the port
       budgets.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Folder
     - Source
   * - ``build/handoff/flow_slice/``
     - the ECO'd slice's final layout (``build/eco/layout/build/flow/flow_slice``)
   * - ``build/handoff/condor_ftu/``
     - the top's final layout with the ECO'd slice
       (``build/eco/top/build/flow/condor_ftu``), timed on the ECO'd slice's
       views, with the ECO'd slice's GDS merged into its own
   * - ``build/handoff/flat_timing/``
     - path reports (``MODE_CORNER.rpt``) and summaries (``MODE_CORNER.txt``)
       of flat timing of that pair, in ``func`` and ``shift`` at SS and FF

``make handoff`` ends with ``make handoff-check`` (``checks/handoff_check.py``),
which fails unless both sign-off runs passed, each GDS and SPEF equals the file
that its sign-off run read, and each netlist holds exactly the cells of the
netlist that sign-off wrote from that layout. The frozen slice and the top
built on it are signed off too, but they are not handed over.

Each Liberty file is written by ``flow/handoff.tcl`` in an OpenROAD session with that corner alone, on the
level's final database and SPEF with propagated clocks. The constraints are
the level's SDC without port drivers, which the model would otherwise count
into every arc, and without case analysis, so ``scan_en`` and ``test_mode``
are free. The clock pins carry the level's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``. The area in the Liberty
is the sum of the cells' own areas and not the outline, which you take from
the LEF. ``HANDOFF_THREADS`` sets the threads of these sessions.

The kit has one set of extraction rules, so the three SPEF files are copies
of the same extraction, named for the corner that reads them. Each mode's SDC
reads the level's SDC from its own folder, so keep the three files together.
The level's SDC sources ``/opt/signoff/sdc.tcl`` of the sign-off tool for the
mean clock arrival at the registers, from which the port budgets count, so
you need that file, or your own ``at_mean_arrival``, to read it. Set
``clock_tree_built`` to 1 before you read it on a layout with its clock tree,
so that the clocks are propagated and the budgets count from the measured
arrival.

The slice also writes views of its global route
(``build/flow/flow_slice/views_grt/``), on which the top builds its clock tree
and routes while the slice is routed in detail, and views of its routed layout
before the timing repair (``build/flow/flow_slice/views_route/``), which the
top's own repair on its routed layout reads. The global route's views gave a
clock insertion 16 ps above the final slice's at SS on the earlier outline, so
the top's registers stand that much late against the slices until the top's
repair. The top's fill, GDS and sign-off use the final views, and one set
serves all four instances. The clock tree paths in the slice's Liberty give its insertion
delay, to which the top's register groups are balanced. To time the two levels flat,
link the top's final netlist with the slice's, read the top's SPEF, and read
the slice's SPEF once for each instance with ``-path u_slice0`` to
``-path u_slice3``.


Resets
======

Both resets are active low and asynchronous at the pins. Each is synchronized
inside the block, so you may release them at any time, in either order.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Reset
     - Minimum low time
     - Clocks that must run
     - Effect
   * - ``rst_n``
     - 40 ns
     - ``clk`` and ``hclk``
     - resets the whole data path and every register, then clears the tables
       for 256 cycles
   * - ``hresetn``
     - 40 ns
     - ``hclk`` and ``clk``
     - resets the AHB slave only, and the data path runs on with its settings

At power-up hold both low for at least 40 ns with both clocks running.

What the MACs and the bridge must do at a core reset
----------------------------------------------------

``rst_n`` must also reset the stream logic of the four MACs and of the
emulator bridge, within its 40 ns. The frames in flight are lost at both ends.

- Each MAC starts a new frame with the first beat that it offers after the
  reset, and must not resume the frame that the reset cut. ``mac*_tready``
  stays low until the block has cleared, at most 264 ``clk`` cycles after
  ``rst_n`` rises.
- The bridge must discard a frame that the reset cut, because ``emu_`` may
  stop in mid-frame without ``tlast``. After the reset it takes frames as they
  come.

What the register master must do
--------------------------------

- Keep the slave's ``ahb_hreadyout`` on the bus ``HREADY``. The slave holds it
  low while its AHB reset is active. It rises at the third ``hclk`` edge after
  ``hresetn`` rises, or the fourth if its synchronizer resolves late, so that a
  first transfer waits instead of being lost.
  This differs from the usual rule that a slave drives ``HREADYOUT`` high in
  reset, and it is harmless while every master on the bus is in reset too.
- Expect ERROR for every transfer while the core is in reset or clearing,
  which lasts until at most 272 ``clk`` cycles after ``rst_n`` rises. Retry
  until a transfer ends with OKAY.
- After a core reset, write the class and meter settings again and write each
  level's COMMIT register. Until then only control traffic passes.
- Use 32-bit transfers only. Any other size ends with ERROR.


Constraints
===========

The constraints are in ``constraints/``. Each level has one SDC that holds its
clocks, derates and port budgets, arranged by clock and then by interface, and
one small file for each mode that reads it. Read alone, the level's file is the
flow's own variant, which leaves ``scan_en`` and ``test_mode`` free so that the
shift paths get hold repair.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``constraints/condor_ftu.sdc``
     - top: ``clk``, ``hclk`` and the crossing, the MAC, bridge, AHB and scan
       budgets
   * - ``constraints/condor_ftu_func.sdc``, ``constraints/condor_ftu_shift.sdc``
     - top in ``func`` and ``shift``
   * - ``constraints/flow_slice.sdc``
     - slice: ``clk`` and the slice port budgets, which hold in all four
       instances
   * - ``constraints/flow_slice_func.sdc``, ``constraints/flow_slice_shift.sdc``
     - slice in ``func`` and ``shift``

The sign-off configurations are ``signoff/condor_ftu.toml`` and
``signoff/flow_slice.toml``.

Slice port budgets
------------------

The slice's budgets count from the mean clock arrival at each level's
registers and hold in all four instances. An output's budget is the time that
the top may take after the pin, up to its register's setup. An input's is the
time after the clock at which the top delivers the signal to the pin. ``make
port-budgets`` measures both on the top's placement at SS with placement
parasitics and ideal clocks, for every port of the four instances, and derives
each bus's budget from its worst bit plus 10 ps, rounded up to 10 ps. The
budgets in ``constraints/flow_slice.sdc`` and in both slice sign-off
configurations were frozen from the worst of runs ``top-place-11`` and
``top-place-12``, which read up to 26 ps apart. The table gives the worst bit
of each group over the two.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Ports
     - Measured (ps)
     - Budget (ps)
     - Worst bit and its other end
   * - ``mac_*`` in
     - 448.5
     - 450 to 460
     - ``u_slice0/mac_tkeep[9]`` from ``mac0_tkeep[9]``
   * - ``mac_tready`` out
     - 452.4
     - 470
     - ``u_slice0/mac_tready`` to ``mac0_tready``
   * - south outputs
     - 833.8
     - 90 to 850
     - ``u_slice2/vrd_frame[0]`` to ``u_egress2.head_valid_reg``
   * - south inputs
     - 357.4
     - 170 to 370
     - ``u_slice3/cfg_addr[3]`` from ``cfg_addr[3]_reg``

The egress compares ``vrd_frame`` with its expected frame and updates its head
state in the same cycle, and ``fwd_tvalid`` feeds the descriptor count the
same way, so those outputs have budgets of 850 and 790 ps and the slice drives
them 120 to 150 ps after its clock. ``make port-budgets`` on a later placement
of the top reports each bus against its frozen budget. Bit 0 of ``fwd_tkeep``
reaches no timed path at the top.

The slice is timed with a BUFx4 driving each input. A weaker driver slows the
slice's own input buffer through its slew, and the slice's timing view does
not show it: its setup arcs are scalars, blind to the input slew, and its arc
for ``mac_tvalid`` is 58.6 ps under the slice's own timing of the same path.
The top's hold stage therefore gives each driver of a slice input that keeps
under 60 ps of setup at the top an LVT BUFx4f (the four MAC ``tvalid``
drivers of top-final-13), and keeps 15 ps of hold on paths launched inside a
slice. Judge any change at the slice's boundary with flat timing, not with the
view alone.

Flat timing reports
-------------------

``make flat-timing`` times both levels flat, the top's netlist with the
slice's netlist in each instance and each level's extraction, in both modes
at SS and FF (``checks/flat_timing.tcl``). Its logs and path reports lie in
``build/checks/flat/``, one log, path report and summary for each mode and
corner (``func_slow.log``, ``func_slow.rpt``, ``func_slow.txt`` and so on), and ``make flat-timing-eco`` writes the same for the top
with the ECO'd slice into ``build/checks_eco/flat/``. Short excerpts are
committed in ``runs/checks/flat_timing.txt`` and
``runs/checks/flat_timing_eco.txt``. On top-final-13 with slice-final-10 flat
timing passes: setup +8.0 ps at SS (``u_slice3/fwd_tvalid_reg`` into
``u_egress3.head_pending_reg``), hold +1.3 ps at FF (``mac1_tdata[232]`` into
``u_slice1/beat_data[232]_reg``).
