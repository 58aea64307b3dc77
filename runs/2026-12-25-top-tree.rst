..
   ---------------------------------------------------------------------------
   2026-12-25-top-tree.rst  Top level on the new outline to global route
   ---------------------------------------------------------------------------

Top level on the new outline, through global routing
====================================================

The top level was placed on the die of 682 by 340 um with the partition's
real views (routed partition of commit 25fd3bb), scan swapped and stitched,
and taken through the clock tree and global routing at commit c52667c.

1 Floorplan and scan
--------------------

The partitions stand at x 62, 218, 374 and 530 um, the south row at y 2 to
140 (R0) and the north row at y 200 to 338 (MX). The channels measure 5.95
to 6.10 um, blocked and empty. The top's cells take 9,723 um2 of about
61,400 um2 of head and spine (16.2%). Sixteen core chains of 5,076 to 5,077
flops (777 or 778 top flops followed by a partition's 4,299) and one ring
chain of 1,197 flops were stitched, and scan_en was given a tree of 423
buffers. The floorplan check passes on both levels.

2 Timing
--------

Each corner was timed in a session of its own on estimated wires. The
figures are given in the following table.

===================================  ===================  =========  =========  =========
Stage                                Slow WNS / TNS       Slow hold  Fast WNS   Fast hold
===================================  ===================  =========  =========  =========
Placed (design rules repaired only)  -787.6 ps / -659 ns  +9.5       -127.1     +1.7
Tree and setup repair                -75.6 ps / -11.8 ns  +22.8      +67.3      +6.3
===================================  ===================  =========  =========  =========

Before repair the worst path was the fill broadcast, one register in the
head driving all eight taps up to 790 um away. After repair about 30 of the
40 worst paths lie inside u_merge, the result update of the waiting
entries (u_merge.write_count to ring_live, -75.6 ps, 18 levels). The map
port registers sit at x 300 um while their pins are on the head's north
edge (m_map_arlen[6], -52.5 ps, 418 um), and the front end spills 175 um
into the spine because the 60 um head is full.

3 Global routing
----------------

Total overflow went from 580 with the stock 25% reserve on every layer, to
37 with 15% on M2, M4 and M6 and a placement density of 0.55, to 4 with 10%
on those layers and a density of 0.60. The remaining hot spot is the
spine's west end beside u_bank7 (70, 200 um). Repair after global routing
added about 14,000 buffers against crosstalk, which no limit asks for, and
left an overflow of 29,000, so that step is skipped.

4 Clock
-------

The stock tree builder was used, not the plan's trunk. On estimated wires
the partition clock pins are reached at 438 to 476 ps (plan: at most 330),
with 38 ps between them (plan: 30). With the partition's internal 206 to
219 ps the latest flop is near 688 ps against the 650 ps cap.

5 Open
------

The merge's update logic and the fill broadcast go back to the RTL, the
map port registers need to stand beside their pins, the overflow must
reach zero, and the trunk must be built before detailed routing.
