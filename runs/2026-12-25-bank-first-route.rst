..
   ---------------------------------------------------------------------------
   2026-12-25-bank-first-route.rst  First full flow of gcv_bank
   ---------------------------------------------------------------------------

First full flow of the partition
================================

The partition gcv_bank was synthesized at full size (43,841 cells, 8,735
registers, two lanes) and taken through the floorplan, scan swap and
stitch, placement, clock tree, routing and GDS, at commit ba5415a.

1 Outline
---------

On the plan's slot of 140 by 124 um the partition started at 75%
utilization after the scan swap, which leaves no room for placement, the
clock tree, repair and the 5% of free area that the kit update needs. The
slot was raised to 150 by 138 um, where it starts at 62.7% and ends routed
at 65.8%. The top die follows at 682 by 340 um (Leyburn-GCV partition
budgets, section 1).

2 Timing
--------

Each corner was timed in a session of its own, with extracted parasitics
after routing. The figures per stage are given in the following table.

===============  ==================  =========  ===========  =========
Stage            Slow setup WNS/TNS  Slow hold  Fast setup   Fast hold
===============  ==================  =========  ===========  =========
Placed           -75.0 / -1,767 ps   +20.2      +54.4        +1.3
Clock tree       -10.5 / -83 ps      +11.9      +60.0        +10.0
Routed           -15.6 / -22 ps      +15.6      +69.8        +10.2
===============  ==================  =========  ===========  =========

Routing left no violation. SLVT cells are 15.6% of the total. The chains
hold 4,299 and 4,299 clk flops and 137 ring_clk flops.

3 Worst placed paths
--------------------

The worst paths start and end inside the bank's control logic, with 15 to 28
levels of logic: u_pending.generation to u_tags.refetch_slot (-75 ps, 28
levels), lane stage10_syndrome to result_live (-56 ps), u_pending.candidate
to replay_ppa (-55 ps), u_queue.count to u_tags.probe_view (-51 ps), the
32-bit counters of u_regs (-34 to -38 ps) and u_rob.head to count (-25 ps).
The raw rst_n pin also resets pin registers directly (-5 to -14 ps). These go
back to the RTL, as the next run's record says.

4 Not checked
-------------

The clock tree reached 190 to 244 ps at the slow corner (a spread of 54 ps),
about 14 ps over the plan's 230 ps and 40 ps; the tree was built with the
stock settings. IR drop, DRC and LVS decks, equivalence and the scan shift
simulation were not run.
