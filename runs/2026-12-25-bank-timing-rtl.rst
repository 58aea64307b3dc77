..
   ---------------------------------------------------------------------------
   2026-12-25-bank-timing-rtl.rst  Partition paths cut in the RTL
   ---------------------------------------------------------------------------

Partition paths cut in the RTL
==============================

The first full flow of the partition placed at -75 ps and routed at -15.6 ps
at the slow corner, on paths of 15 to 28 levels of logic inside the bank's
control (Leyburn-GCV run record, first full flow of the partition). Each was
cut in the RTL, without a change of the bank's ports or of its 8-cycle
uncontended hit.

1 Changes
---------

The changes are listed in the following table against the path they cut.

=====================================================  ====================================================
Path (slack at placement)                              Change
=====================================================  ====================================================
u_pending.generation to u_tags.refetch_slot (-75 ps)   refetch candidates registered, lowest picked next
                                                       cycle, applied the cycle after
lane stage10_syndrome to result_live (-56 ps)          stage 9 registers the entry XOR the expected PPA,
                                                       stage 10 tests it against the one bit a correction
                                                       would flip, no 120-bit data register
u_pending.candidate to replay_ppa (-55 ps)             one-hot candidate, fields picked by AND-OR
u_queue.count to u_tags.probe_view (-51 ps)            way choice computed for all 16 sets before the set
                                                       select, four tags selected before one compare
u_regs counters (-34 to -38 ps)                        two 16-bit halves with a registered carry, exact
                                                       value rebuilt on the read path
u_rob.head to count (-25 ps)                           occupancy takes retires one cycle late (free space
                                                       can only be understated)
rst_n pin to pin registers (-5 to -14 ps)              rst_n and ring_rst_n registered at the pin first
=====================================================  ====================================================

A refetch of a draining slot now happens one cycle later. A lookup still
waits for two fetches at most, and the protocol models' decisions hold
unchanged. Transfers are taken from the second cycle that the partition's
rst_n pin is high.

2 Result
--------

The same flow on the changed RTL gave the figures in the following table at
the slow corner.

===========  ==================  ==================
Stage        Before (WNS / TNS)  After (WNS / TNS)
===========  ==================  ==================
Placed       -75.0 / -1,767 ps   +9.6 / 0 ps
Routed       -15.6 / -22 ps      +5.4 / 0 ps
===========  ==================  ==================

Routed hold is +14.2 ps and the router's check is clean. All eleven
testbench runs pass, with a hit latency of 17 cycles and 993 beats per
kcycle on random victims.

3 Open
------

The routed limit is now the output port paths (fch_slot +5.4 ps, fch_seg,
res_live, dsp_credit), whose registers are clocked about 25 ps late and carry
the stitched scan chain as a second load. The 30 ps of setup slack that the
kit update needs is therefore not held yet. The fast corner after routing,
the four-state simulator and equivalence were not run on this netlist.
