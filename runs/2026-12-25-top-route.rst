..
   ---------------------------------------------------------------------------
   2026-12-25-top-route.rst  Top level routed to GDS
   ---------------------------------------------------------------------------

Top level routed to GDS
=======================

After the merge's result update was shortened and the fill chained through
the taps (commit f0d5c68), the top level (55,500 cells, two lanes, die 682
by 340 um) was taken from the floorplan to GDS seven times, each run
judged at global routing before the next (commit 013fe07 holds the final
scripts).

1 Causes and fixes
------------------

The port registers of the map, summary and relocation interfaces had been
placed 180 to 240 um from their pins, where the logic that reads them sits.
They are now found by tracing the nets from the ports and held in bands
beside their edges, 12 to 23 um from the pins (median). About 1,200 wires
leave the head into the spine at its west end, and the merge logic packed
that corner: global placement holds the first 80 um of the spine to 35% and
the head's east 30 um around the spine to 45%, and releases both before
detailed placement, whose tap check otherwise fails. The floorplan's own
repair had used 6,685 xp33 and xp67 cells, which the kit update bans, so
the barred list is applied before it. The tree is built from a BUFx24 root
and BUFx16f buffers 100 um apart, priced on M7, with its trunk nets routed
on M6 and M7.

2 Figures
---------

The runs are listed in the following table, with the slow corner's worst
setup slack after the tree.

===  ==============================================  ========  ============
Run  Change                                          Overflow  Slow WNS
===  ==============================================  ========  ============
0    before (commit c52667c)                         4         -75.6 ps
3    new netlist, views and tree settings            21        +2.1 ps
4    45% cap at the head's east edge                 1         +3.4 ps
5    pin spacing of three tracks on the map edge     4         +0.1 ps
6    barred cells at the floorplan, M7 reserve 10%   1         -0.7 ps
7    run 6 again from the floorplan to GDS           1         -0.7 ps
===  ==============================================  ========  ============

Runs 1 and 2 stopped early (the density caps broke detailed placement, then
new views arrived). Run 7 repeated run 6's figures exactly. Routed and
extracted, each corner in a session of its own, it reads at the slow corner
-5.2 ps setup (TNS -46.5 ps, 30 endpoints, every one an m_map_rdata input
into u_fetch's port register through six BUFx2 hold buffers) and +35.1 ps
hold, and at the fast corner +148.1 ps setup and +3.7 ps hold. The router
left no violation. The partition clock pins are reached at 369.5 to
384.0 ps (plan: at most 330 ps), the latest flop at 596.9 ps (cap 650 ps),
with 102.9 ps of skew (limit 120 ps).

3 Not checked
-------------

The figures rest on the partition's abstract views, whose SRAMs have only
typical models, so they are estimates. Sign-off, flat timing across the
eight partition instances and shift mode were not run. The plan's trunk is
not built, and one global-route track of overflow remains beside u_bank3's
pins, where long dispatch and fill nets run to u_tap3 and u_tap4.

4 One lane on the new outline
-----------------------------

With LANES_PER_BANK at 1 the partition shrank to 140 by 132 um and the die
to 642 by 328 um (Leyburn-GCV partition budgets, section 1). The same
scripts took the top (52,390 cells) from the floorplan to GDS in 4.5
minutes at eight threads (commit d22a1cb). The router left no violation and
global routing one track of overflow. By the flow's own report, each corner
in a session of its own, the slow corner reads +13.0 ps setup and +29.4 ps
hold, and the fast corner +170.3 ps setup and -2.7 ps hold.
