========================
Condor-FTU Design Review
========================

Each row is a case worked through an earlier version of the plan. Most show a
failure, which the Condor-FTU Specification now fixes, and two (R10 and R19)
were answered without a change. The last column names the testbench run or the
layout run that shows the outcome. Rows R28 to R35 come from a review of the
rebuilt floorplan (taller and narrower slices, the egress SRAMs along the
strip's south edge under a continuous routing band). Rows R36 to R53 come
from reading sign-off's reports and the layouts of the rebuilt levels, and rows
R54 to R56 from holding the release to the requirements on hand-off, budgets
and scan, and R57 from the release's slice layout.
Testbench runs are named as they are started, and layout runs by their record
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The sweeper took lookup slots. One forced sweep in 64 slots gave 328.1
       lookups per microsecond, and on an idle port a lone header that met a
       sweep waited two cycles (12 edges to the output).
     - serious
     - The sweeper reads and writes only on SRAM edges that slots leave free,
       and drops its write when a lookup wrote the bucket in between.
     - ``flow_slice_tb +test=workload`` and ``condor_ftu_tb +test=workload``
       (``lookup_mpps`` at least 333), ``flow_slice_tb +test=latency`` and
       ``condor_ftu_tb +test=latency`` (sweeper busy, every arrival phase),
       ``flow_slice_tb +test=sweep`` (a slot writing the bucket while the
       sweeper waits to write it)
   * - R2
     - The session token was taken after the entry was written unselected. At
       pressure 3 the second frame of a new selected flow, three cycles
       behind, was dropped, and so was the rest of the session.
     - serious
     - The session level is read at E5, the token taken at E7, and the entry
       written with its selected bit. A flow that cannot be inserted is never
       selected and is counted.
     - ``flow_slice_tb +test=tokens`` and ``condor_ftu_tb +test=frames`` (two
       back-to-back frames of a new flow at pressure 3 both pass),
       ``flow_slice_tb +test=table`` (a ninth flow in a full bucket)
   * - R3
     - The 512-bit snapshot missed L4 fields past byte 63: TCP flags of
       untagged IPv6, ports with two tags, flags of IPv4 with IHL 10 or more.
       IPv6 SYN, FIN and RST were thinned as data.
     - serious
     - Fields past byte 63 come from the third beat, which then completes the
       header.
     - ``flow_slice_tb +test=parse`` (SYN, FIN and RST over IPv6 with zero,
       one and two tags, IPv4 with IHL 15, UDP port 319 over double-tagged
       IPv6)
   * - R4
     - The latency was counted at an internal register. At the pins the first
       beat came 13 edges after the header.
     - serious
     - The figure is counted from the header-completing beat on ``mac*_`` to
       the first beat on ``emu_``, and the pipeline was rebudgeted to ten
       edges.
     - ``condor_ftu_tb +test=latency`` (``verdict_latency_cycles`` at most
       11), ``flow_slice_tb +test=latency`` (eight edges to ``vrd_``)
   * - R5
     - A cut through the strip beside an upright egress SRAM keeps about 700
       tracks, and a two-level merge with four register buses put at least
       684 wires through the cut under slice 1.
     - serious
     - One AND-OR bus feeds a single 4:1 merge, one common bus serves the
       slices and the egress counters, and the SRAMs are arranged so that a
       cut carries one stream and one register bus.
     - ``runs/top_strip_groute.rst`` (strip-1: turned stores, no overflow,
       but without pin access at their corner pins);
       ``runs/condor_ftu_place.rst`` (upright stores: strip-2 to strip-9,
       and strip-10, which ends with 293 overflow, 277 of it on M6 over port
       2's stores); ``runs/condor_ftu_grid.rst`` (strip-11 on the grid that
       the IR drop needs: 297) and ``runs/condor_ftu_route.rst``
       (``top-grt-8``: 1,832 over port 2's stores). Open: the strip check
       fails, so the cover is not met.
   * - R6
     - The AHB crossing failed when either side reset: a short core reset made
       a write that had ended in ERROR take effect, an AHB reset cleared held
       fields while the core sampled them, and a late acknowledge completed
       the next request.
     - serious
     - Synchronizer stages and held fields have no reset, the core copies the
       fields once, the ``hclk`` side trusts its acknowledge synchronizer two
       edges after its reset, and each minimum reset length covers the other
       side's reaction.
     - ``condor_ftu_tb +test=reset_sweep`` (each reset alone and both
       together at minimum length, in each cycle of a read and of a write,
       registers checked after), ``condor_ftu_tb +test=reset_traffic``
   * - R7
     - A bad 48-beat frame passed at beat 12 was on ``emu_`` before its
       ``tuser``. A 9,000-byte frame lost its ``tlast`` in a full store and
       stopped the merge for all ports.
     - serious
     - A frame leaves only when its pass verdict and its last beat are
       stored, and is discarded on ``tuser`` or above 2,048 bytes, counted
       per port. Lack of space no longer discards a frame (R25).
     - ``condor_ftu_tb +test=egress`` (bad frame, oversized frame followed by
       normal traffic, full store under bridge backpressure),
       ``flow_slice_tb +test=frames``
   * - R8
     - A one-beat runt got no verdict, so later verdicts slipped by one. A
       burst of two-beat frames overran the four-entry queue.
     - serious
     - A runt gets a drop verdict without a table access, ``mac*_tready``
       works on credits that count the headers in flight, and the top checks
       each verdict's frame number.
     - ``flow_slice_tb +test=frames`` (runts, two-beat frames back to back),
       ``condor_ftu_tb +test=frames``, and ``tb/egress_frame_tb.sv``
       (``make bench-egress``), in which a shifted verdict makes the
       frame-number check fire
   * - R9
     - A core reset left a MAC and the bridge in mid-frame, so payload was
       parsed as a header and the bridge joined two frames.
     - serious
     - ``rst_n`` also resets the stream logic of the MACs and the bridge. The
       first beat accepted after the reset starts a new frame (R26).
     - ``flow_slice_tb +test=reset``, ``condor_ftu_tb +test=reset_traffic``
       (reset in mid-frame, the MAC continuing with a new frame)
   * - R10
     - The locked cell figures (48,000 and 36,000, with 1.5 times allowed)
       permit three times the planned size.
     - serious
     - No change. The locked figure is a ceiling for the spread of synthesis
       settings. The planned size is held by ``NUM_CLASSES`` and reported
       against 24,000 and 18,000.
     - ``runs/first_synthesis.rst`` and the specification's section First
       synthesis
   * - R11
     - The two directions of a session took two entries and two decisions.
     - minor
     - Canonical tuple order. A session whose directions enter two ports is
       judged by two slices, as specified.
     - ``flow_slice_tb +test=parse`` (both directions share one entry)
   * - R12
     - A 64-bit counter read as two words tore at a carry.
     - minor
     - Reading word 0 latches the row.
     - ``condor_ftu_tb +test=regs`` (words 1 to 7 keep the snapshot while
       updates land, and follow the last word 0 read in each slice)
   * - R13
     - Frames discarded at the egress stayed counted as passed in the slice.
     - minor
     - Per-port counters at the top.
     - ``condor_ftu_tb +test=egress`` (port counters)
   * - R14
     - Non-first IPv4 fragments carry no ports and hashed apart from their
       first fragment.
     - minor
     - Every fragment has its ports read as zero, and fragments after the
       first have no TCP flags.
     - ``flow_slice_tb +test=parse`` (fragments share one entry)
   * - R15
     - With one forced sweep in 64 slots a sweep took 49,152 cycles, and a
       time stamp could wrap between visits.
     - minor
     - A sweep takes at most 1,536 cycles and the timeouts are 15 bits, so no
       stamp wraps for any prescaler value.
     - ``flow_slice_tb +test=table`` (a time stamp older than the wrap, with
       the sweeper on and off)
   * - R16
     - Every macro input needs about five hold buffers, about 4,000 cells in a
       slice and 6,400 at the top, which the estimates left out.
     - minor
     - Counted in the size estimates and watched at the first placement.
     - ``runs/flow_slice_place.rst``, ``runs/condor_ftu_place.rst``. Hold is
       repaired with the clock tree, so the buffer count is not measured yet
   * - R17
     - The stats SRAM in the south-west corner left 12 um of edge for the
       ``fwd_`` pins.
     - minor
     - The stats SRAM moved to the south-east corner.
     - ``runs/flow_slice_place.rst`` and the floorplan check in CI (pin
       sides, macro places)
   * - R18
     - Four 90 um slices and three 12 um channels make 396 um, not 385, and
       the sign-off tool's top utilization counts the slices as macros (about
       86%).
     - minor
     - The outline is derived again from synthesis, and both utilization
       figures are reported.
     - ``runs/condor_ftu_place.rst`` (both utilization figures)
   * - R19
     - The IR split of 1% and 2% was questioned in favour of 0.5% and 2.5%.
     - minor
     - No change. A slice fed over its M6 pins is estimated at about 0.3% and
       the top at about 1%.
     - sign-off ``ir`` in ``runs/flow_slice_signoff.rst``: 0.34% in the slice
       fed over its M6 pins (``slice-signoff-3``); the top, fed at its bumps,
       18.1% on VDD and 20.7% on VSS on its first grid (``top-signoff-2``),
       and 2.28% on VDD and 8.13% on VSS on the second
       (``top-signoff-4`` in ``runs/condor_ftu_signoff.rst``, grid study in
       ``runs/condor_ftu_grid.rst``), where the port buffer rows' VSS is the
       worst and the strip's cells stay within 2.5%. The split is not yet
       shown to hold at the top.
   * - R20
     - A clock gate closed during reset kept its registers from resetting.
     - minor
     - The synchronized reset opens every clock gate.
     - ``flow_slice_tb +test=reset`` and ``condor_ftu_tb +test=reset_traffic``
       (gated registers read their reset values); the four-state reset
       simulation is not written yet
   * - R21
     - A chain ending on a synchronizer's first stage fails the crossing
       check, and flow constraints that hold ``scan_en`` leave shift hold
       unrepaired.
     - minor
     - Synchronizers are kept off the chains, and the flow's constraints
       leave ``scan_en`` and ``test_mode`` free.
     - the floorplan check in CI (synchronizer flops stay plain, every scan
       flop has its scan input) and the stitch report in
       ``runs/flow_slice_place.rst``; sign-off ``crossings`` and the scan shift
       simulation are not run yet
   * - R22
     - Settings wider than one word took effect half-written.
     - minor
     - Shadow registers and a COMMIT write.
     - ``flow_slice_tb +test=tokens`` (shadow rules wait for the commit),
       ``condor_ftu_tb +test=regs`` (widths and shadows, the level read
       right after a COMMIT, and no COMMIT repeated after the next shadow
       write)
   * - R23
     - An AHB access during the clear after a core reset had no stated
       outcome.
     - minor
     - It ends with ERROR.
     - ``condor_ftu_tb +test=reset_traffic`` (an access at once after the
       reset, and the first performed after the clear)
   * - R24
     - Counting a frame in two stats rows needs six cycles per frame against
       3.36 at line rate.
     - minor
     - Each frame is counted in exactly one row.
     - ``flow_slice_tb +test=workload`` and ``condor_ftu_tb +test=workload``
       (stats rows checked after saturated traffic)
   * - R25
     - With the bridge ready, ports 1 to 3 each send a passed 64-beat frame,
       so port 0 holds one passed 64-beat frame while a second fills its
       store. A SYN that follows is accepted, passed and then discarded for
       lack of space.
     - serious
     - Each egress buffer drives a room signal to its slice, which lowers
       ``mac*_tready`` early enough for every beat in flight. Nothing is
       discarded for lack of space.
     - ``condor_ftu_tb +test=egress`` (bridge stalled while all four ports
       send, stores full, every passed frame delivered),
       ``flow_slice_tb +test=frames`` (``fwd_room`` low stops the MAC),
       ``condor_ftu_tb +test=egress_room`` (the exact case with each port in
       turn as port 0: it stalls after 113 to 120 beats and takes no more
       until its first frame leaves, every frame taken is sent, and no port
       counter shows a discard)
   * - R26
     - After a core reset the MAC starts with a new frame, yet each slice
       ignored beats up to the first ``tlast``. The first frame on every port,
       a SYN for example, got no verdict and no count.
     - serious
     - The rule was removed. The first beat accepted after a core reset starts
       a new frame, handled like any other.
     - ``flow_slice_tb +test=reset`` (a frame offered at once),
       ``condor_ftu_tb +test=reset_traffic`` (a SYN as the first frame after
       reset is passed and counted)
   * - R27
     - Runts skipped the lookup slots, so 30 single-beat frames in 30 cycles
       met a stats unit that completes one update every three cycles, and
       counts were lost.
     - serious
     - Every frame, runts included, takes a lookup slot, with the table
       access off for runts, so the credits also limit the update rate.
     - ``flow_slice_tb +test=frames`` (30 single-beat frames in 30 cycles,
       every one counted)
   * - R28
     - The pin band is 1.08 um tall and no M6 strap of the 10.8 um pattern
       falls in it, while M5 and M7 both run north to south. Its rails reached
       the grid only through the M5 straps in the channels, and sign-off read
       8.13% on VSS there (``top-signoff-4``).
     - serious
     - One VSS strap of M6, 0.288 um wide, runs along the middle of the band
       and meets every M5 strap and M7 strap it crosses. An M6 pair there took
       the rows' routing in ``top-grt-5``, so VDD keeps the channels' M5 straps.
       In ``top-signoff-5`` VSS fell to 3.03%, but VDD in the band read 9.13%
       along the longer channels, so the band needs a VDD strap too (open).
     - the top's IR drop in its sign-off run (``condor_ftu_signoff.rst``)
   * - R29
     - The die height counted the strip as all rows, while the strip's rows
       end one row below the slices. With the strip's rows counted, the die
       came to 314.064 x 385.29 = 121,006 um2, over the 121,000 um2 goal, or
       the top to 52.4% at the stated height.
     - moderate
     - The slice core is 68.688 um wide (321.84 um tall, 53.7%), and
       ``flow/sizes.py`` leaves the row under the slices out of the strip:
       strip 51.30 um, top 52.0%, die 315.792 x 382.86 = 120,904 um2.
     - ``build/flow/sizes.txt`` of the rebuild, the die area goals in both
       sign-off runs
   * - R30
     - Port 3's SRAM group stands west of the keep-out, half under slice 2,
       so a placement region equal to slice 3's span would put its west pair
       in port 2's region (292 store nets across one cut).
     - moderate
     - Not fixed by regions. Regions drawn around the SRAM groups stopped the
       placer (GPL-0301, 509% utilization): it keeps every other cell out of a
       region, and flat synthesis names only the flops after their unit, so
       each region held 853 flops and the strip's other cells had only the
       rest of the rows. The egress logic is placed without regions, and the
       groups of ports 2 and 3 stand as close to their slices as the keep-out
       allows.
     - the strip check and the top's placement (``condor_ftu_place.rst``)
   * - R31
     - The cut budget assumes usable shares that the global router only
       applies through its layer adjustments. With 0.5 on every layer the cut
       through an SRAM group holds 805 tracks, and 921 nets overflow it.
     - moderate
     - The plan states the router's adjustments (0.2 on M2 and M4, none on
       M6, 0.25 elsewhere), which give at least the budget's shares, and the
       strip check measures the new floorplan itself.
     - the strip check (``condor_ftu_place.rst``)
   * - R32
     - The cut over the keep-out has no SRAM share and holds about 800
       tracks. Port 3's egress logic over the keep-out adds its store nets to
       it.
     - minor
     - The cut is listed in the plan. The rows over the keep-out stay open to
       port 3's logic, since its SRAM group leaves too few rows west of it.
     - the strip check's congestion map
   * - R33
     - A 4.32 um corridor between port 3's group and the keep-out is narrower
       than the 5.4 um M5 strap pattern, so its rails may meet only one net's
       strap.
     - minor
     - The corridor is 2.16 um and holds no rows, only the ``clk`` and
       ``rst_n`` wires.
     - ``check_supplies`` in the top's power grid stage
   * - R34
     - Rails that meet a store's edge touch its M1 to M3 obstruction.
     - minor
     - The stores' grid keeps a 2 um halo, so pdngen ends the rails 2 um from
       a store, and each 10.8 um gap keeps 6.8 um of rail with at least one
       M5 strap pair.
     - ``check_supplies`` in the top's power grid stage
   * - R35
     - The pin band lowers the top's utilization by 1.2 points, not 1.6.
     - minor
     - Corrected in the plan.
     - none needed
   * - R36
     - Both grids keep their M5 straps 2 um clear of an SRAM, and the SRAMs'
       own straps end inside their outline, so the rows in that margin reach
       the grid only along their rails. One row above a slice SRAM read
       8.1 mV (1.16%) at the core's edge, 22 um from its nearest strap, and
       the rows above the top's stores read up to 21 mV on VSS (3.03%) at
       the clock root buffer there.
     - serious
     - The routed-layout repair runs each strap that ends in such a margin on
       to the SRAM's edge and joins it to the rails there
       (``flow/grid_eco.tcl``). The grid scripts themselves keep the margin
       until the levels are rebuilt from their grids.
     - IR drop in the sign-off runs after the repair (``runs/runs.rst``)
   * - R37
     - The slice's tree builder stood a branch buffer at the core's west edge
       beside an SRAM, 70 um from the 96 flow-table and header registers that
       it fed through two repeaters. They were clocked 62 ps after the mean,
       13 of them port registers, which broke the 50 ps port skew.
     - moderate
     - The routed-layout repair moves a branch whose registers all lie over
       40 ps after the mean up its own path, by as few taps as bring it within
       40 ps (``flow/clock_eco.tcl``); it moves no further, since the repair
       had timed the paths through those registers on their late clock.
     - the slice's clock report and sign-off's port skew after the repair
   * - R38
     - The routed-layout repair timed the layout on its extraction, which
       leaves the nets that the repair adds without wire. It split an SRAM
       output's loads onto two small buffers that drove 50 fF each, and
       setup read -192.1 ps after routing (slice-eco-6).
     - serious
     - The repair times the layout on the global router's guides, as the
       routing stage did, and the whole level is routed again on them.
     - the slice's routed-layout repair (``runs/flow_slice_route.rst``)
   * - R39
     - The routed-layout repair's estimates read long nets short. On the
       slice's extraction, three nets that it split off SRAM outputs (fanout
       10 and 11 over 158 to 182 um) read 621 ps of slew where placement
       estimates read 381 ps, and the top's long strip nets with weak drivers
       read up to 388 ps. Sign-off failed slew at both levels
       (slice-signoff-6, top-signoff-7).
     - serious
     - A fix stage reads the repair's extraction, repairs the nets over
       290 ps with all others held, to 220 ps on the estimates and with wires
       broken at 60 um, and routes only those nets (``flow/fix_stage.tcl``).
     - slew in the sign-off runs after the fix stage (``runs/runs.rst``)
   * - R40
     - The clock tree left a few nets over the 60 ps clock slew at the
       typical corner: the slice's SRAM clock buffer hung 103 um from its tap
       with no repeater (93.2 ps) and one gated leaf of the slice's class
       registers (62.8 ps). Sign-off reads only the sinks' clock pins, so the
       first passed its check, and the project's clock check failed.
     - moderate
     - The fix stage upsizes a clock driver whose loads read over 58 ps at the
       slow corner, and where the wire dominates, hangs the far half of its
       loads on a repeater at their centre, or at the wire's middle for a
       single load.
     - the project's clock check on the final layouts (``runs/checks``)
   * - R41
     - The PTP ECO placed its gates on spares up to 40 um apart and repaired
       them on placement estimates, which read +6.5 ps. After routing, setup
       read -401.7 ps, with a frozen inverter of ``hi_port`` driving 42.7 fF
       at 548 ps of slew (slice-ptp-eco-2).
     - serious
     - Spares are taken within 10 um only, the new cells are legalized before
       the repair, the repair works to 220 ps of slew with 40 ps of setup
       margin, and the ECO'd slice then takes the slice's own fix stage and
       threshold swap on its extraction.
     - the ECO's sign-off configuration (``signoff/flow_slice_eco.toml``)
   * - R42
     - The top's strip misses its 2% IR share (2.36% on VDD, 2.47% on VSS in
       top-signoff-7). A per-segment analysis of the grid with the sign-off
       currents splits the drop in two. The rows in the 2 um margin above the
       stores lose 9.7 mV in their rails, because the strap touch-up
       (``flow/grid_eco.tcl``) copies via stacks by a name pattern that
       misses the grid's M4 to M5 vias, so 104 VDD and 100 VSS stacks there
       stop at M4. The stores draw 160 of the strip's 175 mA (7.02 mW each:
       Liberty's 5.52 mW and the 1.5 mW that the limits add), and their
       current spreads through M8 and M9 (about half of the 17.3 mV), M7 to
       M6 (a third) and the stores' own grid.
     - serious
     - The via pattern is fixed, M8 and M9 stand at 6 um and 5 um pitch
       (they carry no signals), and the four M6 pairs over the stores are
       widened to 0.544 um. On the earlier final layout the same analysis
       reads 1.42% on VDD and 1.82% on VSS; without the via fix VDD stays at
       2.00%. The widened M6 takes about 32 of the band's 525 M6 tracks, and
       the strip check still ends without overflow (strip-13).
     - IR drop in the top's sign-off run after the rebuild (top-signoff-9)
   * - R43
     - Synthesis merged equal registers. Yosys' ``opt_merge`` joined 12
       flip-flop bits whose next states are equal under one name, for example
       ``session_take_pending_class`` into ``result_class``, so 16 RTL
       registers had no partner in the netlist and sign-off's comparison with
       the RTL failed on 512 registers that read them (slice-signoff-4 to -8).
     - moderate
     - Every flip-flop keeps a ``keep`` attribute from ``memory_map`` until it
       is mapped (``flow/synth.tcl``). A trial synthesis then passed the
       comparison on all 6,651 registers for 69 more cells, and the slice was
       built again from synthesis.
     - the rtl check of the slice's sign-off run (slice-signoff-10)
   * - R44
     - The top's routing left 67 markers after its detailed route and 69
       after its repair (top-route-7, top-eco-3), all at y = 379.6 um in the
       port buffer rows, between the MAC input buffers' nets and the VDD
       straps of M5 above the slices' north pins. Those straps, every 5.4 um,
       ran down to the rows' first VDD rail, 0.156 um above the slice's edge,
       so the M5 pins under them had no straight access and the via stacks at
       that rail crowded M3 and M4 beside the pins. A route of only the
       marker nets stalled at about 200 (top-mark-1).
     - serious
     - The power grid stage removes the band's VDD strap shapes of M5 that lie
       over a slice's north pin span with 0.5 um of clearance (20 straps, 270
       shapes); the band's VDD rails there join the grid through the straps
       beside the span and the M6 strap along the band.
     - routing, DRC and IR drop of the top's sign-off run on the rebuilt top
   * - R45
     - The slice built on the frozen pins (``constraints/flow_slice_pins.tcl``)
       had 159 north pins 1 nm over its outline: ``place_pin`` rounds half
       of the pins' 37 nm length up, so they came out 38 nm long with their
       centres kept. The abstract then blocked the outline plus that
       nanometre on M1 to M6, which covered the pins from above, and the
       top's global route stopped on ``DRT-0073`` (no access point for
       ``u_slice0/mac_tdata[10]``).
     - serious
     - The stages that write the slice's layout or its abstract out (the
       abstract, the views and the finish) clip every pin shape to the
       outline first (``flow/clip_pins.tcl``): 159 shapes, the obstruction
       back to 326.16 um. The slice's own stages before its finish carry the
       nanometre; its routing connects inside the clipped shapes.
     - the top's global route on the rebuilt slice's abstract, LVS and the
       macro views in the top's sign-off run
   * - R46
     - The first form of the PTP patch compared ``lo_port`` and ``hi_port``
       with 319 and 320 between the E2 and E3 registers inside
       ``ctrl_match``. On the layout those port registers already drive the
       16 class rules' range compares across the slice: after the ECO's
       fix stage and threshold swap, ``hi_port[10]`` reached
       ``frame_control[0]`` through an inverter on 35 fF and patch gates on
       15 to 23 fF of wire, and setup missed by 69.5 ps (slice-fix-eco-1).
     - serious
     - The patch compares the E1 port fields and protocol in ``hdr_parser``
       beside the pair ordering and registers the result at E2 as one flag,
       ``parsed_ptp_udp``; ``ctrl_match`` takes that flag and the EtherType
       compare. Latency, codes and rows are unchanged, and the ECO adds one
       register, which takes a spare scan flop.
     - the ECO benches (``make ptp-bench-slice ptp-bench-top``) and the ECO's
       sign-off run (``signoff/flow_slice_eco.toml``)
   * - R47
     - Hold misses that no threshold swap can mend: at the top, scan-shift
       paths run from a port buffer's head register straight to the next
       register's scan input with no cell between them, and the gated head
       branch reaches the launching register about 67 ps before the delay
       chain reaches the capturing one (-14.5 ps at FF, -15.8 ps at SS in
       top-eco-4). The routed-layout repair mends hold on the router's guides
       before it upsizes clock drivers, so such misses appear after it. The
       swap's hold rounds also stopped on a path that starts at the
       ``scan_in[0]`` port (``STA-2200``).
     - serious
     - A hold stage after the swap on each level and on the ECO
       (``flow/hold_eco.tcl``, ``5_6_hold``) puts delay buffers beside each
       endpoint under 5 ps at any corner, timed on the level's extraction,
       while its setup keeps 100 ps, legalizes only them and routes only
       their nets. A path from an input port keeps 20 ps, since sign-off
       read ``cfg_wdata[2]`` 0.05 ps short of hold at FF where the stage
       read +8.5 ps (slice-signoff-12). The swap's hold rounds skip a path's
       port.
     - the hold stage's records in ``runs/`` and the sign-off runs of both
       levels
   * - R48
     - The slice's tree hung one port register, ``fwd_tdata[66]_reg``, on a
       leaf of the stats unit's length queue behind two wire buffers and a
       ``max_length`` buffer, 87 ps after the ports' mean clock arrival at SS
       against the 50 ps that sign-off allows (slice-signoff-11). The tree
       builder clusters sinks by place and does not keep port registers
       together.
     - moderate
     - The hold stage first moves a port register whose clock strays more
       than 35 ps from the ports' mean at SS to the leaf net of the nearest
       port register within 15 ps of the mean under the same clock source
       (2.2 um away here; worst port register then 24.9 ps off the mean).
       The register's data paths keep 722 ps of setup on D and 150 ps at
       its output, and the hold repair after the move times them.
     - the clocks check in the slice's sign-off run
   * - R49
     - One M1 piece under the minimum area stayed in the top's routing and
       DRC through three sign-off runs (top-signoff-7, -10 and -11), on
       ``clknet_1_1_0_u_egress0.h0_clock`` at (127.197, 30.015) um. The
       tree's stray-sink mend had fed every pin of the leaf buffer
       ``clkbuf_2_3__f_u_egress0.h0_clock`` apart and left the buffer without
       a load; the finish stage's tidy removed it after routing, and its feed
       net's wire kept the branch to the removed input, ending in a via stack
       on M1. Routing the feed again in the hold stage laid the same branch,
       since the buffer was still there then.
     - moderate
     - The top's tree stage removes buffers left without a load right after
       the mend (``flow/cts_top.tcl``), and the hold stage removes any such
       buffer before it routes, so that the feed net is routed again without
       the branch. The slice's tree left none (its finish removed 0 cells).
     - routing and DRC of the top's sign-off run on the hold stage's new run
   * - R50
     - Flat timing read the MAC ``tvalid`` and ``tlast`` paths into
       ``u_hdr_capture.frame_beats`` 8.7 ps short at SS (top-final-11 with
       slice-final-10), where the top read +34.9 ps on the slice's view. The
       view's setup arcs are scalars, blind to the input slew, and its arc
       for ``mac_tvalid`` is 58.6 ps below what the slice's own timing of the
       same path gives. The top's port buffers are BUFx2 (53 ps slew at the
       slice's pin, 51 ps through the slice's input buffer), while the
       slice's budgets assume a BUFx4 at every input.
     - serious
     - The top's hold stage gives each driver of a slice input that keeps
       under 60 ps of setup at the top (about the view's error) and is weaker
       than BUFx4 an LVT BUFx4f (4 drivers, the MAC ``tvalid`` inputs of the
       four slices), legalizes only them and routes their nets again. At
       100 ps (top-hold-4) the ``tlast`` drivers were taken too, and flat
       hold then missed by up to 3.6 ps on their paths at FF.
     - flat timing (``make flat-timing``) on top-final-13: setup and hold
       pass in both modes
   * - R51
     - Flat timing read ``u_slice2/fwd_tdata[66]_reg`` into egress 2's lane 1
       store 2.6 ps short of hold at FF, where the top read +5.2 ps on the
       slice's view: the view folds the slice's tree and register into one
       clock-to-output arc.
     - moderate
     - The top's hold stage keeps 15 ps of hold on paths launched in a slice,
       against 5 ps elsewhere and 20 ps from an input port.
     - flat timing (``make flat-timing``) on the top's new run
   * - R52
     - The clean-checkout top's hold stage (release-1) stopped in its first
       detailed routing pass on ``u_egress2.h0_data[80]_reg/SE`` without an
       access point (DRT-1231), a register that the stage does not touch.
       The stage took up that register's nets and routed again in the same
       session; that pass began with 212 markers and ended with 30 shorts
       that 64 iterations did not clear, beside new delay buffers at the AHB
       inputs and on two M6 wires along the south edge. The development
       top's hold stage had no such stop and no marker.
     - serious
     - The hold stage takes up the nets of that register before its first
       routing pass, as the fix stage does for ``emu_tdata[90]_reg``, and
       takes up and routes again the nets of any markers left, twice at
       most. The cause of the missing access point itself is not known.
     - release-2: the clean-checkout top's hold stage on the same database
   * - R53
     - The clean-checkout top's sign-off (release-2) read one pin over the
       slew limit: ``_34046_/A`` at 323.6 ps at SS against 320 ps, on
       ``cfg_rdata[126]`` from ``u_slice3``'s pin over 94 um. The flow's
       own extraction gave the same 323.6 ps after the threshold swap, which
       mends a net over the limit only by giving its driver the SLVT flavour,
       and a slice's output cannot take one. The routed-layout repair had
       mended such nets on the routing stage's extraction, before the whole
       top was routed again.
     - serious
     - The top's hold stage mends the nets still over 300 ps at SS on its
       own extraction with the fenced repair of ``flow/mend.tcl`` (repeaters
       to 220 ps on estimated wires, at most 60 um apart) and routes them
       with its delay buffers; it reports the pins over 320 ps after its
       extraction.
     - release-3: 18 nets over 300 ps took 43 repeaters; 0 pins over
       320 ps after extraction, 0 markers; electrical in the top's sign-off
   * - R54
     - The hand-off folder of the top held the frozen top, with the frozen
       slice merged into its GDS and its views timed on the frozen slice's
       views, so four slices that thin PTP frames. The top with the ECO'd
       slice, which its own configuration signs off, was handed over by
       nothing.
     - serious
     - ``make handoff`` builds the slice folder from the ECO'd slice and the
       top folder from the top finished with it, copies the flat timing
       reports of that pair, and ends with ``checks/handoff_check.py``, which
       holds each GDS, SPEF and netlist to what sign-off passed.
     - release-9-tail and release-10: ``handoff-check`` passes on the ECO'd
       pair; release-9-tail: ``make handoff-check-selftest`` (the frozen
       top's netlist and GDS in the top folder) fails it, as it must; a
       finished release (release 1.1) with the release bars, not yet run
   * - R55
     - The slice's south outputs had a budget of 550 ps, but the placed top
       takes up to 833.8 ps after ``vrd_frame`` and 758.7 ps after
       ``fwd_tvalid``, because the egress compares and counts them in the
       cycle that they arrive. The slice's sign-off allowed it 420 ps on
       paths that leave it about 130 ps, so only flat timing judged them.
     - serious
     - Each bus's budget is frozen from two placements of the top
       (top-place-11 and top-place-12), at its worst bit over the four
       instances plus 10 ps, rounded up to 10 ps, in
       ``constraints/flow_slice.sdc`` and both slice sign-off
       configurations.
     - top-place-13 (0 ports over the frozen budgets); release-9: the slice
       SIGNOFF PASS against them with the default bars and flat timing of
       its pair passing (hold +1.9 ps at FF); a finished release (release
       1.1) with the release bars, not yet run
   * - R56
     - The ECO tied the scan input and enable of its new register
       ``parsed_ptp_udp_reg`` low, so it stood on no chain, and the scan
       flush, reset and SLVT checks ran only on the frozen netlists.
     - moderate
     - The ECO stitches each new register into the chain ahead of the
       neighbour that gives it its clock. ``make signoff`` runs the
       project's own checks on the ECO'd slice and the top with it
       (``own-checks-eco``).
     - eco-stitch-1 (the ECO on release-5's routed slice, stopped after the
       stitch: the register joins a chain ahead of ``frame_control[1]_reg``,
       and the scan flush passes on its netlist); release-9, release-9-tail
       and release-10: on the ECO'd netlists the register stands on
       chain 1 and the scan flush, reset check and SLVT share pass;
       release-9-tail: ``make checks-selftest-sim-eco``, which takes the
       register off its chain again, fails as it must; a finished release (release 1.1) with the
       release bars, not yet run
   * - R57
     - The hold repair after the slice's clock tree put 1,287 BUFx2 into the
       20 x 24 um under the MAC pins at its north-west corner, whose top rows
       then stood 73% full: each of the 332 MAC inputs needs about 52 ps of
       hold at FF, since its budget counts from the registers' mean early
       arrival and the capture clock's late arrival carries the derate of a
       270 ps tree. The routed-layout repair's detailed route of release-5
       spent over four hours there and still held 7 markers after 50 passes.
     - moderate
     - The tree stage's hold repair may use the kit's HB delay cells
       (HB4xp67, 34 ps at FF against 13 ps for BUFx2, with pins drawn as
       BUFx2's), which the cell rules bar elsewhere
       (``flow/cts.tcl``).
     - hb-hold-1 (the tree stage's repair on release-6's first tree with
       the HB cells: 1,602 cells in that corner instead of 2,461); release-6
       (the tree stage with them: 501 HB4xp67 and 1,664 cells in the corner,
       its bins from y = 310 um at 50%, 59% and 57% where BUFx2 left 73%,
       74% and 63%; the routing stage and the routed-layout repair then
       each ended with 0 markers, in 68 and 55 minutes,
       ``flow/corner_density.tcl``)
