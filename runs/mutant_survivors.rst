Slice mutant survivors
======================

The sign-off mutant check on the slice (``signoff run signoff/flow_slice.toml --only mutants``,
signoff 1.6d, default draw, run mutants-slice-1 at commit 5aa25a0) passes its bars with 29 of 30
mutants caught in the general draw and 18 of 20 in control logic. Three mutants survive. Each was
applied by hand to a copy of the RTL and run through all ten bench runs of
``designs/flow_slice.json``, and each passed them, so they are true survivors of the bench. None of
them can be shown by stimulus that the slice interface allows, so no test was added for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no legal stimulus shows it
     - Evidence
   * - 0
     - ``rtl/slice_regs.sv:58``, ``access_pending`` stuck at 0 in ``if (!access_pending)``:
       the access flops copy the register bus in every cycle
     - The top holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from ``cfg_sel`` until
       ``cfg_ready`` and opens no second access before that, so the bus never changes while an
       access is open. Outside an access both versions copy the bus in every cycle.
     - Equivalence proof of the RTL against the mutant (``runs/mutants/access_pending``, SymbiYosys
       with ``abc pdr``): with the bus held as the interface requires and resets of at least two
       cycles, every output and the access flops agree after the first reset (PASS, 691 s). With the
       bus left free the proof fails at step 8 on ``stats_read_row``.
   * - 101
     - ``rtl/hdr_capture.sv:191``, the reset of ``forward_user`` lost
     - ``forward_user`` feeds only ``fwd_tuser``, which keeps its reset, and loads ``beat_user``,
       which is reset. From the second reset edge on it is 0 as in the RTL, so the difference can
       reach ``fwd_tuser`` only through an internal reset of one cycle. The reset pin must stay low
       for 40 cycles, and the synchronizer passes it with at most one cycle lost.
     - Equivalence proof (``runs/mutants/forward_user_reset``): with reset pulses of at least two
       cycles every output of ``hdr_capture`` agrees (``prove_min2.sby``, PASS, 121 s); with
       one-cycle pulses it fails at step 9 on ``fwd_tuser`` (``prove_min1.sby``).
   * - 106
     - ``rtl/flow_table.sv:67``, ``!found`` stuck at 1 in ``lowest_way``: every hitting way is
       kept instead of the lowest
     - The two differ only when two ways of one bucket hit at once. The table holds at most one
       live entry for a signature in a bucket: the clear empties every bucket before
       ``mac_tready`` rises, a lookup inserts only on a miss and clears the expired ways in the
       same write, lookups of one bucket are three or more cycles apart and read the previous
       write, and the sweeper only clears ways and drops its write when a lookup wrote the bucket
       in between.
     - A monitor on the hit vector in a scratch copy of the bench saw no lookup with two hitting
       ways in 26,000 lookups (11,861 hits) of the ten runs. No proof was run.

The proofs model the clock gates as wires (``gate_pass.sv``), so every flop is clocked in every
step. The access flops of mutant 0 are compared directly, which makes that proof independent of the
gating. No clock gate lies on the path of mutant 101. The miters and scripts are kept in
``runs/mutants/``, with the mutant and the probe output written as patches against the RTL; they are
not part of the build or CI.
