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
