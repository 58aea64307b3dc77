..
   ---------------------------------------------------------------------------
   2026-12-25-bank-one-lane.rst  Partition outline for one lane
   ---------------------------------------------------------------------------

Partition outline for one lane
==============================

Synthesis gave 41,607 cells per partition with two lanes and 34,385 with
one. One lane comes nearer the 37,000 cells of the plan, so LANES_PER_BANK
was set to 1. On the slot of 150 by 138 um the one-lane partition would
have started at about 56%, so the slot was cut to 140 by 132 um, where it
starts at 63.3% (Leyburn-GCV partition budgets, section 1).

1 Pair channel
--------------

The first run on the new slot kept the 24 um channel inside each SRAM pair.
The floorplan check then paired the wrong SRAMs, because the gap between
the pairs had shrunk to 22.9 um:

::

    FAIL  u_sram_1.u_macro (R0) turns its pins away from u_sram_2.u_macro
    FAIL  u_sram_2.u_macro (MY) turns its pins away from u_sram_1.u_macro

The channel was narrowed to 22 um, which leaves 26.9 um between the pairs,
and the check passed. The same run had placed at -36.9 ps and routed at
-13.9 ps (TNS -286 ps) at the slow corner, on the fch\_ output ports.

2 Result
--------

The figures of the two outlines are given in the following table. Setup is
at the slow corner, hold the worse of both corners, each corner timed in a
session of its own.

=======================  =====================  =====================
Figure                   150 x 138, two lanes   140 x 132, one lane
=======================  =====================  =====================
Utilization, floorplan   62.7%                  63.3%
Utilization, routed      65.8%                  65.5%
Placed WNS / TNS         +9.6 / 0 ps            -0.1 / -0.1 ps
Routed WNS / TNS         +5.4 / 0 ps            -3.0 / -11.4 ps
Routed hold              +14.2 ps               +8.3 ps
Router violations        0                      0
=======================  =====================  =====================

The two-lane figures come from earlier RTL, the utilization from the first
full flow and the slack from commit 25fd3bb, and are given for scale only.

The routed misses are six output ports of the fetch request (fch_seg and
fch_slot). Their registers sit under their pins at the west end of the
spine edge, and their clock arrives up to 31 ps after the mean arrival that
the port budget counts from, against the 20 ps that the budget allows. The
data path itself (clock to output, inverter, port buffer) takes 136 ps. The
worst path is given below.

::

    215.17 ^ u_fill.fetch_segment[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    314.35 v u_fill.fetch_segment[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    350.82 ^ fch_seg[9] (out)
    347.83   data required time
     -2.99   slack (VIOLATED)

The early sign-off run on the placed DEF passed, and all eleven testbench
runs pass with one lane: 1,000 beats per kcycle and a hit latency of 17
cycles on the sustained workload, and 960 beats per kcycle on random
victims.

3 Open
------

The clock spread at the fetch port registers must still be closed. The top
level, its floorplan check and the specification's floorplan still hold
the old slot and the die of 682 by 340 um, which becomes 642 by 328 um.
IR drop, DRC, LVS and the full sign-off run were not run on this layout.
