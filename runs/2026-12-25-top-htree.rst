..
   ---------------------------------------------------------------------------
   2026-12-25-top-htree.rst  Trunk, H-tree and timing repair of the top level
   ---------------------------------------------------------------------------

Top level trunk, H-tree and timing repair
=========================================

The stock tree reached the partition clock pins at 352 to 358 ps on the
routed top of commit d22a1cb, against the plan's 330 ps. The top's clk tree
is now the plan's: a trunk from the southwest pin to the middle of the
spine and a balanced H-tree to the eight partition pins, placed by
``flow/gcv_top/clock_trunk.tcl``, with the tree builder left to build only
the top registers' tree below a root buffer of its own and the ring_clk
tree. The top registers are padded at that root toward the partitions'
register arrival. Both levels then pass through the new timing repair stage
after routing, which extracts the layout by sign-off's rules.

1 Width of the trunk
--------------------

A rule of double width routed at the minimum width, because M6 and M7 take
only 0.032, 0.16, 0.288 um and wider. The trunk is routed 0.16 um wide with
double spacing. Each level of the H-tree runs on its own line in the spine,
4 um from the next; on one shared line a run was detoured 71 um over M4,
which cost 30 ps of spread between the partition pins.

2 Estimate against extraction
-----------------------------

The first trial carried a stand-in rule of double width through the tree
stage, because the estimate priced the 0.16 um rule like plain wire, and
the router's own extraction of the routed trunk agreed with the stand-in.
Sign-off's extraction did not. On the first integrated top (row 13) the
partition pins read 336 to 345 ps, 60 ps behind the tree stage's estimate,
so the padding and the tree stage's repair worked against the wrong
arrival. The routed top then missed fast-corner hold by 14.4 ps on 1,882
endpoints before the repair stage. The repair added 6,851 buffers in the
spine and the reroute of their nets ended at::

   Slack of 5_route.def at corner slow    setup wns  -65.7 ps
   Slack of 5_route.def at corner fast    hold wns   -32.6 ps
   ECO CHECK FAILED: setup is negative at slow on 331 endpoints
        -65.7  u_bank7/dsp_lba[10]

The clock arrivals were the same before and after the repair, so the loss
came from the rerouted data wires, and that run was stopped. The trunk now
carries its real rule from the start, which the estimate prices within
about 10 ps of sign-off's extraction, and the partition's insertion was
updated to the rebuilt partition (198 to 228 ps, 213 ps in the middle).

3 Result
--------

The following table gives the runs before and after, at the slow corner
for setup and the fast corner for hold, read by the repair stage's check
(sign-off's extraction).

==============================  =============  ==============  ==============
Figure                          d22a1cb        row 13          cc474bd
==============================  =============  ==============  ==============
Partition pins                  352 to 358 ps  336 to 345 ps   331 to 343 ps
Top flops                       550 to 585 ps  507 to 537 ps   537 to 580 ps
Setup before the repair         +21.8 ps       -9.6 ps         -1.3 ps
Hold before the repair          -3.3 ps        -14.4 ps        -2.7 ps
Setup after the repair          n/a            -65.7 ps        +0.6 ps
Hold after the repair           n/a            -32.6 ps        +4.0 ps
Buffers added by the repair     n/a            6,851           2,259
Router violations               0              0               0
Global route overflow (tracks)  1              2               2
==============================  =============  ==============  ==============

The tree stage padded the register tree with three buffers. The partition
repaired to +18.0 ps setup and +10.4 ps hold with no router violation; its
global route left 56 tracks of overflow on 55 edges, which detailed routing
cleared.

4 Flat timing
-------------

``make flat-timing`` on the layouts of commit cc474bd, with all eight
partitions and the router's extraction of each level, gave::

   slow func   FAIL setup   wns -25.5 ps, tns -653.5 ps, 80 endpoints
               PASS hold    wns 1.6 ps
               FAIL setup u_bank4  inside -25.5 ps (32 violating)
               PASS insertion clk  latest 550.3 ps, limit 650.0 ps
               PASS spread clk     93.3 ps, limit 120.0 ps
               PASS clock slew clk worst 65.6 ps, limit 70.0 ps
   fast func   FAIL hold    wns -8.7 ps, tns -464.1 ps, 141 endpoints
               FAIL hold u_bank6   leaving -8.3 ps (12 violating)
   slow shift  PASS
   fast shift  FAIL hold    as fast func

The setup misses end at the partitions' input registers and the hold
misses start at their outputs, where the top alone, timed against the
partition's views, passes. The difference between the views and the flat
netlist, or between the two extractions, has not been diagnosed. These
misses stand open in the README.

5 Not run
---------

The kit update's 10% capacitance was applied to the trunk in
a trial only, which moved the partition pins by about 10 ps.
