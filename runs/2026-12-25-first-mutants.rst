..
   ---------------------------------------------------------------------------
   2026-12-25-first-mutants.rst  First mutant run of the testbench
   ---------------------------------------------------------------------------

First mutant run
================

Once all eleven testbench runs passed on the whole design, the mutant check
of the top level's configuration was run at commit 22ce4ee (807 s on six
cores). It caught 23 of 30 mutants over all modules (at least 26 needed) and
13 of 20 in control logic (at least 14), so it failed.

The survivors sat mostly in one bank or one lane: a tag bit of one way in
u_bank5, the single-error correction compare of lane 0 in u_bank1, a result
credit return of four or more to u_bank6, a notice segment bit in u_tap2, the
lane age compare of the SRAM arbiter, notices to particular slots, the
allocation of the younger lane, refetch selection, queue writes of fewer
than four entries, an age-matrix insert in the pending table, and bit 29 of
a 32-bit counter. One more changes the order buffer's write clock polarity.

The runs were spread over all eight banks and both lanes, with directed
cases for each survivor's scenario, as the following record of the mutant
check states.
