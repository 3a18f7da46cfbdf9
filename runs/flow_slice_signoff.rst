Slice sign-off
==============

Run ``slice-signoff-1``: ``signoff run signoff/flow_slice.toml --record`` (signoff
1.6d), whole, on ``slice-final-1``: ``slice-route-1`` finished by
``flow/finish.tcl`` of commit cd91a60, which first removed 8 dangling tie-off
cells and renamed the 300 scan-enable nets (``flow/tidy.tcl``), then filled the
rows and wrote the GDS, the netlist and the parasitics. The hand-off views were
written from it one corner a session.

.. code-block:: text

   SIGNOFF FAIL flow_slice (not signed off): 23 passed; failed: gatesim, rtl, routing, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, crossings
     - pass
   * - placement, macros, grid, power, ir, drc, lvs
     - pass; IR drop 0.34% (2.37 mV) fed at the M6 pins, 43.9 mW
   * - parasitics, corners, clocks, sdc, constrained, exceptions, goals
     - pass; clock slew 39.9 ps at TT, skew 61 ps, port skew 24 ps, 333.3 lookups per us
   * - slack
     - setup -26.5 ps at SS (15 endpoints, -107.6 ps in all), hold -5.1 ps at FF in both modes (15 endpoints)
   * - electrical
     - 301 pins over the 320 ps slew limit at SS, 4 at TT, worst 512 ps
   * - routing
     - 3 M4 spacing markers at stacked SRAMs' corner pins
   * - rtl
     - 682 registers and 152 SRAM inputs unmatched, from 80 RTL registers without a partner of the same name
   * - gatesim
     - the ``frames`` run fails on the final netlist from every start, passes on the synthesized one

The drc check ran the kit's deck on 53 of the die's 264 windows and set aside
17,613 markers in 13 rules that stock blocks also break. The LVS check traces
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
Each miss stands in ``signoff/pending`` with its cause.

The rtl check matches registers by name. Synthesis merged or renamed 80
registers of the flow table's stage-6 entries (``_66771_`` and others in the
netlist), and every register whose next state reads one of them counts as
different. The final netlist is proved equal to the synthesized one, register
by register, and the synthesized one passes every bench run.

The ``frames`` failure on the final netlist was a race in the bench, not in
the netlist. The bench changed ``fwd_room`` and ``prs_level`` from an initial
block, which Verilator runs as blocking assignments at the clock edge, so
whether the slice's ``room`` register took the new value at that edge depended
on the evaluation order, which differed between the netlists. Icarus Verilog,
with standard event order, passed the run on the RTL and on both netlists, and
Verilator passed it on the final netlist once the bench changed the two inputs
0.1 ns after the edge. The bench now does so, and ``signoff run
signoff/flow_slice.toml --only gatesim`` then passed every run on both
netlists (run ``slice-gatesim-2``). The bench's other initial-block
assignments (``cfg_`` accesses and ``rst_n``) carry the same latent race.

Run ``slice-signoff-2`` repeated the whole run with the pending list in place
(and before the bench change): ``SIGNOFF OPEN flow_slice (not signed off): 24
passed; open: gatesim, rtl, routing, slack, electrical``, and the record check
passed against ``runs/signoff.csv``.

Run slice-signoff-3
-------------------

The slice with its routed-layout repair in the chain (``slice-eco-4``, then
``make views-slice``, commit b0f74fe) was judged whole with ``signoff run
signoff/flow_slice.toml -j 4 --record`` in 27 minutes:

.. code-block:: text

   SIGNOFF OPEN flow_slice (not signed off): 25 passed; open: rtl, routing, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-2
     - slice-signoff-3
   * - setup at SS
     - -26.5 ps (15 endpoints)
     - +6.3 ps
   * - hold at FF
     - -5.1 ps (15 endpoints)
     - +5.1 ps
   * - slew over 320 ps at SS
     - 301 pins, worst 512 ps
     - 1 pin, ``_39271_/A`` at 322.6 ps
   * - clock slew at TT, port skew at SS
     - 39.9 ps, 24 ps
     - 41.0 ps, 25.9 ps
   * - IR drop on VDD, power at TT
     - 0.34%, 43.9 mW
     - 0.34%, 44.0 mW
   * - gatesim, DRC, LVS
     - gatesim open, DRC and LVS pass
     - pass
   * - routing, rtl
     - 3 M4 markers; 682 registers unmatched
     - unchanged

The slack rows left the pending list before the run, and the slew row now
names the one pin. A pin 2.6 ps over its limit and the three M4 markers between
stacked SRAMs are the slice's layout misses. The rtl check still cannot match
the 80 registers that synthesis renamed.

Run slice-signoff-4
-------------------

``signoff run signoff/flow_slice.toml -j 4 --record`` on ``slice-final-3``, the
slice rebuilt on the 73.008 x 326.16 um outline and finished from its detailed
route (flow of commit b18db2c):

.. code-block:: text

   SIGNOFF FAIL flow_slice (not signed off): 22 passed; failed: routing, ir, slack, clocks,
   electrical; open: rtl
   fail setup/func/SS: -0.091202 ns (at least 0), u_flow_table.hit_way[0]_reg/QN to
     u_flow_table.g_sram[0].u_sram.u_macro/wd_in[31]; 353 of 13914 endpoints miss
   fail slew/func/SS: 210 pins over; worst _36271_/A1 0.4054 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.063331 ns (at most 0.05), u_hdr_capture.frame_beats[9]_reg/CLK
   fail slew/func/TT: 62.96 ps (at most 60), class_rule0[28]_reg/CLK; 12 of 6568 pins over
   fail drop/VDD: 1.1596 % (at most 1), 8.12 mV at wire9135 (3.996, 244.89)
   fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-3 (frozen outline, repaired)
     - slice-signoff-4 (new outline, not repaired)
   * - Setup at SS
     - +6.3 ps
     - -91.2 ps (353 endpoints)
   * - Hold at FF
     - +5.1 ps
     - +2.9 ps
   * - Slew pins at SS
     - 1
     - 210
   * - Router's markers
     - 3 (M4 at stacked SRAMs)
     - 0
   * - IR drop on VDD
     - 0.34%
     - 1.16%
   * - RTL registers without a partner
     - 80
     - 16
   * - DRC, LVS, equiv, gatesim
     - pass
     - pass

The gap between stacked SRAMs removed the three M4 markers, and the
synthesis that maps small arrays to word registers left 16 RTL registers
without a partner. The slack and slew misses are those of a routed layout
that has not had its routed-layout repair. The drop on VDD rose with the
slice's height: the grid of 5.4 um M5 and M6 straps was kept, and the worst
node lies at the west edge beside the upper table SRAM. The M4 row in
``signoff/pending`` was removed.

Run slice-signoff-5
-------------------

``signoff`` 1.6d with 4 cores on ``slice-final-4``: the slice finished from
its routed-layout repair ``slice-eco-9`` (flow of commit 39dce05), recorded in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL flow_slice (not signed off): 21 passed; failed: routing, ir, drc, slack;
   open: rtl, clocks, electrical
   fail shorts: 3 shorts: VDD to the obstruction of u_flow_table.g_sram[0].u_sram.u_macro on M4
     at 16.852 156.636 um, VDD to ... g_sram[2] ... at 68.820 156.636 um, VSS to ... u_stats_unit ... at 68.298 70.428 um
   fail pending/drop/VDD: nothing fails under the pending row flow_slice:ir:drop/VDD: remove the row
   fail rule/M5.S.1: 8 of 'Min. horizontal spacing between M5 : 24nm' at (63.17, 71.64) ...
   fail output_setup/func/SS: -0.000631 ns, vrd_frame[1]_reg/QN to vrd_frame[1]
   fail hold/func/FF: -0.000519 ns, ... sweep_survivor[0][20]_reg/QN to ... g_sram[0] ... wd_in[84]
   fail setup/func/SS: -0.0919 ns, u_slice_regs.class_word[0]_reg/QN to u_slice_regs.read_stage[23]_reg/D;
     200 of 13914 endpoints miss, by 3.841 ns in all
   fail slew/func/SS: 31 pins over; worst _62987_/C 0.621 ns (at most 0.32)
   fail slew/func/TT: 64.055 ps (at most 60), class_rule0[28]_reg/CLK; 12 of 6568 pins over

Against ``slice-signoff-4``: the drop on VDD passes (the rows beside the SRAMs
now meet the straps, review finding R36), port skew passes at every corner
(the late branch moved up, R37), slew pins fell from 210 to 31, and setup TNS
from about -8.4 to -3.8 ns. The three shorts and eight M5 spacing markers are
the strap touch-up's own: it also ran on the straps of the SRAMs' own grid,
which end inside the gap between stacked SRAMs, and copied via stacks from
inside an SRAM. The 31 slew pins are the loads of three nets that the repair
split off SRAM outputs (``split16130``, ``split16133``, ``split16134``,
BUFx6f, fanout 10 and 11 over 149 to 168 um), which the global router's
estimate had passed.

Run slice-signoff-6
-------------------

``signoff`` 1.6d with 4 cores on ``slice-final-5``: the routed-layout repair
``slice-eco-9`` and the threshold swap ``slice-vt-1`` (flow of commit
6c01e56), recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL flow_slice (not signed off): 23 passed; failed: ir, slack; open: rtl, clocks, electrical
   fail pending/setup/*: nothing fails under the pending row flow_slice:slack:setup/*: remove the row
   fail pending/drop/VDD: nothing fails under the pending row flow_slice:ir:drop/VDD: remove the row
   fail slew/func/SS: 31 pins over; worst _62987_/C 0.621 ns (at most 0.32)
   fail slew/func/TT: 62.812 ps (at most 60), class_rule0[28]_reg/CLK; 12 of 6568 pins over
   PASS routing, drc, lvs, equiv, gatesim, power, mutants, coverage, goals

Setup and hold pass at every corner in both modes (setup +0.065 ps at SS,
``g_sram[2]`` ``rd_out[35]`` into the flow table; hold +0.6 ps at FF; 45.5 mW), the drop is 0.42% on VDD
and 0.37% on VSS, and routing and DRC pass again with the touch-up's shapes on
the SRAMs' own straps taken back. The two failed checks are only the pending
rows that nothing fails under any more; they were removed. What remains open:
the 31 slew pins of the three split nets, the clock slew of one gated leaf at
TT (62.8 ps), and the rtl check's register matching.

Runs slice-signoff-7 and slice-signoff-8
----------------------------------------

Both on ``slice-final-6``, the slice finished from its fix stage and threshold
swap (``runs/flow_slice_route.rst``), with ``signoff run
signoff/flow_slice.toml -j 6 --record`` and ``-j 4 --record``. The first
failed only on the slew and clock-slew rows of ``signoff/pending``, under
which nothing failed any more, so they were removed, and the second is the
record:

.. code-block:: text

   SIGNOFF OPEN flow_slice (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-6
     - slice-signoff-8
   * - setup at SS, hold at FF
     - +0.065 ps, +0.6 ps
     - +10.5 ps (table SRAM 3 to ``s6_hit[6]``), +0.5 ps (stats SRAM input)
   * - slew at SS
     - 31 pins over 320 ps, worst 621 ps
     - 0 pins over, worst 313 ps
   * - clock slew at TT, port skew at SS
     - 62.81 ps, 40.7 ps
     - 48.8 ps, 40.5 ps
   * - IR drop VDD, VSS; power
     - 0.42%, 0.37%; 45.5 mW
     - 0.44%, 0.39%; 45.54 mW
   * - routing, DRC, LVS, equiv, gatesim, coverage, mutants
     - pass
     - pass
   * - rtl
     - open
     - open: 512 registers and 40 SRAM inputs differ, from 16 RTL registers
       without a partner

The rtl miss comes from synthesis. Yosys's ``opt_merge`` joins flip-flops
with equal next states under one name: the five bits of
``u_verdict_unit.session_take_pending_class`` into ``u_flow_table.result_class``,
``update_valid`` into ``vrd_valid``, ``u_hdr_capture.forward_user`` into
``length_bad``, the four ``u_hdr_capture.flight`` bits into the header valid
stages and ``u_lookup_queue.count[0]`` into ``queue_free[0]``. A ``keep``
attribute on the flip-flops from ``proc`` until they are mapped kept all 12
bits apart in a trial synthesis of the frozen RTL (37,299 cells against
37,230), and the rtl check then passed on that netlist with 6,651 of 6,651
registers and 821 of 821 SRAM inputs proved (``--only rtl`` on an unplaced
database of the netlist). The same check on the frozen netlist failed as
above. The change needs the slice built again from synthesis, which the frozen
slice and its late change do not take, so the row stays in
``signoff/pending``.

Sign-off of the rebuilt slice, runs slice-signoff-9 and slice-signoff-10
------------------------------------------------------------------------

slice-final-7 (the slice built again from synthesis with the flip-flops kept
apart) was signed off twice with ``signoff`` 1.6d. slice-signoff-9 ran from a
second checkout of commit 07fcd2d outside the project folder, where no lock
lies beside it, so its lock check was not applicable; ``signoff lock`` in the
project read LOCK PASS. slice-signoff-10 ran in the project on a copy of the
same layout (``signoff run signoff/flow_slice.toml -j 6 --record``), with the
rtl row taken out of ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS flow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-8 (slice-final-6)
     - slice-signoff-10 (slice-final-7)
   * - setup at SS, hold at FF
     - +10.5 ps, +0.5 ps
     - +5.9 ps, +0.3 ps (+4.8 ps at SS)
   * - slew at SS
     - 0 pins over, worst 313 ps
     - 0 pins over
   * - clock slew at TT, port skew at SS
     - 48.8 ps, 40.5 ps
     - 47.8 ps, 26.9 ps
   * - IR drop, power
     - 0.44%, 45.54 mW
     - 0.45% (3.15 mV), 45.54 mW
   * - rtl
     - open: 16 RTL registers without a partner
     - pass
   * - cells (synthesis, placed)
     - 37,230, 46,439
     - 37,294, 46,585
   * - routing, DRC, LVS, equiv, gatesim, coverage, mutants
     - pass
     - pass (mutants 96.7%, control 90%)

The record check was not applicable in slice-signoff-10, since ``--record``
wrote its figures into ``runs/signoff.csv`` instead of comparing them. Note
that sign-off's clock slew reads the sinks' clock pins only. The input of SRAM
0's clock buffer reads 93.9 ps at TT in the flow (see
``runs/flow_slice_route.rst``), which the project's clock check, run on every
tree pin, will fail. That check has not been run on slice-final-7.

Runs slice-signoff-11 to slice-signoff-13, the slice on the frozen pins
-----------------------------------------------------------------------

``signoff run signoff/flow_slice.toml --record -j 4`` on the slice built on
the frozen pins (``runs/flow_slice_route.rst``), after each step of its hold
stage. slice-signoff-11 (slice-final-8) failed the port skew of one register
(R48), slice-signoff-12 (slice-final-9, the port register moved) one hold path
from ``cfg_wdata[2]`` by 0.05 ps (R47), and slice-signoff-13 (slice-final-10,
20 ps of hold margin on paths from input ports) is SIGNOFF PASS with 28 checks:

.. code-block:: text

   figures: ... synth_cells=37294 die_area_um2=23812 core_area_um2=22107 cell_area_um2=6284.6 wire_length_um=5.2341e+05 power_mw=45.664 period_ns=1 setup_slack_ns=0.010198 hold_slack_ns=0.003868 timed_endpoints=28554 ...
   SIGNOFF PASS flow_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - slice-signoff-11 (slice-final-8)
     - slice-signoff-13 (slice-final-10)
   * - setup at SS, hold at FF
     - +10.2 ps, +0.2 ps
     - +10.2 ps, +3.9 ps
   * - clock port skew at SS, clock slew at TT
     - fails: 87.3 ps, ``fwd_tdata[66]_reg`` (63.1 ps at TT)
     - 25.9 ps (``u_hdr_capture.room_reg``), 48.9 ps
   * - slew and capacitance
     - 0 pins over
     - 0 pins over; worst 305.3 ps at SS, 19.8 fF
   * - IR drop, power
     - pass
     - 0.46% on VDD, 0.48% on VSS; 45.66 mW
   * - routing, DRC (258 rules), LVS, equiv, rtl, gatesim, coverage
     - pass
     - pass
   * - mutants
     - pass
     - 96.7% (29 of 30), control 90% (18 of 20)

The record check is not applicable, since ``--record`` wrote the figures into
``runs/signoff.csv``. slice-final-10 is the frozen slice of the late change.
