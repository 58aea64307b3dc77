..
   ---------------------------------------------------------------------------
   2026-12-26-kit-update-eco.rst  Kit-update ECO of both levels
   ---------------------------------------------------------------------------

Kit-update ECO of both levels
=============================

1 The update
------------

``make kit`` (``eco/kit_update.tcl``) read the installed kit's 2,561
Liberty cells and banned 198 masters: 156 with xp33 or xp67 in their name
(39 in each of the LVT, RVT, SLVT and SRAM flavours) and 42 SLVT sequential
cells (the 33 of the SLVT sequential library and 9 flip-flops of the
additional libraries). It scaled the coupling and fringe columns of 2,005
capacitance rows of M1 to M7 in the extraction rules, and the seven layer
capacitances and both wire defaults of the layer RC settings, by 1.10. The
signed-off layouts of commit 30f064d hold no banned instance (``make
kit-check``), since the flow's cell bar has kept every banned master out
from the first synthesis on.

2 First rounds
--------------

The first rounds (commit 2a755cf) timed the partition on sign-off's
extraction only, and both levels repaired setup without pin swaps. By
sign-off's extraction the signed-off layouts read, at the new capacitance:

============================  ==============  ==============
Figure                        Partition       Top
============================  ==============  ==============
Setup, slow, before           +6.5 ps         -1.3 ps (2)
Hold, fast, before            +10.6 ps        +9.1 ps
Setup, slow, after            +6.5 ps         +1.8 ps
Hold, fast, after             +10.6 ps        +9.5 ps
Cells changed                 60              2,995
============================  ==============  ==============

Flat timing of those layouts (``make flat-timing-kit``) failed setup at
the slow corner in the functional mode by 16.6 ps on 65 endpoints. Two
causes were read from its paths:

* A tag path inside the partition, u_tags.state[99] to u_tags.state[114],
  missed by 16.6 ps in all eight copies. The partition alone on the
  router's extraction (``6_final.spef`` of the variant) gave the same
  -16.6 ps, where sign-off's extraction gave +6.5 ps. Its first inverter
  (INVx1, 132.8 ps) drives a long wire, so the 10% weighs heavily there,
  and the two extractions differ most on such nets.
* Dispatch paths from the spine taps into the partitions' input
  registers (u_tap3.entry_bank[5] to u_bank3/dsp_lba_q[57], -22.5 ps in a
  flat run with the signed-off partition). The top's round read these at
  -20.5 ps on the router's extraction and stopped there, since it found
  every further step dearer in area than its gain was worth.

3 Second rounds
---------------

Commit c044757 gives the partition's round the router's extraction as a
second set of corners, as the top's has had since the repair stage of the
signed-off flow, lets setup repair swap like pins and clone gates (the
frozen logic allows both), and raises the repair's price of slack for both
levels' rounds (``tools/``).

The partition's round read -29.7 ps on the router's extraction before and
-7.0 ps after, the rest being output ports, which that timer counts from
the early clock arrival. It resized 64 cells and inserted 221 hold
buffers, 343 cells in all, and routed 756 nets again with no violation.
By sign-off's extraction the partition then read +18.8 ps of setup at
the slow corner and +10.6 ps of hold at the fast corner, and alone on
the router's extraction the tag path above read +12.7 ps.

The top's second round, against the partition's new views, read -4.9 ps
of setup at the slow corner by sign-off's extraction before and +1.6 ps
after, and -55.0 ps on the router's extraction before and -24.6 ps after.
Its electrical repair put 867 buffers on 852 nets (28 slew misses and 52
long wires at the new capacitance), setup repair resized 497 cells and
swapped 4 pin pairs, and hold repair inserted 654 buffers: 2,820 cells in
all, with 5,097 nets routed again and no violation. The repair stopped
again on the dispatch paths into u_bank4, at the higher price of slack
too.

==============================  ==============  ==============
Figure, second rounds           Partition       Top
==============================  ==============  ==============
Setup, slow, before             +6.5 ps         -4.9 ps
Setup, slow, after              +18.8 ps        +1.6 ps
Hold, fast, after               +10.6 ps        +10.0 ps
Router's extraction, before     -29.7 ps        -55.0 ps
Router's extraction, after      -7.0 ps         -24.6 ps
Cells changed                   343             2,820
Nets routed again               756             5,097
==============================  ==============  ==============

4 Project checks on the updated layouts
---------------------------------------

``make kit-check`` passes at both levels: no instance of the 198 banned
masters (84,819 instances in the partition, 258,783 in the top), and the
outline, the macros (4 and 16) and the pin shapes (734 and 4,199) equal
those of the signed-off layouts. ``make kit-check-case`` fails as it must,
on 1,584 instances of a cell banned for the case and on a moved SRAM.
``make scan-shift-kit`` passes through all 17 chains, and ``make
layout-figures-kit`` passes (SLVT share 9.3% in the partition and 13.7%
at the top, every plain channel at 6.0 um at most).

``make flat-timing-kit`` passes three of its four sessions and misses
setup at the slow corner in the functional mode::

   FAIL   setup                wns -24.5 ps, tns -837.7 ps, 192 violating endpoints of 160749
   FAIL   setup u_bank3        inside -24.5 ps (73 violating), leaving 69.1 ps (0 violating)
   FAIL   setup u_bank4        inside -15.9 ps (62 violating), leaving 56.4 ps (0 violating)
   INFO   unit u_merge         setup -9.1 ps, hold 36.3 ps
   INFO   unit u_tap3          setup -5.7 ps, hold 40.3 ps
   PASS   insertion clk        latest 516.9 ps (late, derated) at u_fetch.fill_data[109]$_DFF_P_/CLK, 75352 flops, limit 650.0 ps
   PASS   partition pin clk    latest 293.1 ps (late, derated) at u_bank7/clk, limit 330.0 ps
   PASS   partition tree clk   223.0 ps from the pin to the latest flop of u_bank1, limit 230.0 ps

The tag path inside the partitions now passes in all eight copies. A flat
session of the router on the same layouts (the flat check's loading, with
a query of its own, not committed) grouped the 192 failing endpoints by
register, as the following table shows.

============================================  =========  ==========
Start to end                                  Endpoints  Worst (ps)
============================================  =========  ==========
u_tap3 entry_base, entry_bank to u_bank3      73         -24.5
u_tap4 entry_bank, entry_valid to u_bank4     62         -15.9
u_tap0, 2, 5, 7 to their partitions           25         -6.2
u_merge fresh_bank, fresh_index to ring_live  31         -9.1
and ring_error
u_front launch_lba to u_tap3 entry_lba        1          -5.7
============================================  =========  ==========

The worst path runs from u_tap3.entry_base[0] through the dispatch select,
whose OA332x2 drives the long wire toward the partition's edge in
131.6 ps, to u_bank3/dsp_ppa_q[33], with the tap's register clocked at
504.8 ps and the partition's at 430.4 ps (early, derated). Hold passes at
both corners (+12.1 ps at the fast corner). The miss stands in
``signoff/pending`` and in the kit update's open list of the flat check.
Two rounds have missed it; a later attempt can act on the clock arrival
of the taps' registers against the partitions', or on the dispatch
wires' buffering, neither of which the repair tried.

5 Sign-off of the updated layouts
---------------------------------

``signoff run`` ran whole, with ``--record``, on ``signoff/gcv_bank_eco.toml``
and then on ``signoff/gcv_top_eco.toml``, on the layouts that the build of
commit c044757 made (not from a clean checkout). Both ended in SIGNOFF PASS::

   SIGNOFF PASS gcv_bank_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gcv_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen-layout check found no change of ports, pins, pin order,
outline, logic or clock tree at either level. Its counts, and the main
figures, are given in the following table.

==============================  ==============  ==============
Figure                          gcv_bank_eco    gcv_top_eco
==============================  ==============  ==============
Setup slack                     +18.8 ps        +1.6 ps
Hold slack                      +10.6 ps        +10.0 ps
Cells added                     221             1,521
Cells resized                   121             1,274
Cells moved                     3               121
Nets routed again               928             6,401
Cell area                       6,037.3 um2     10,624 um2
Power                           66.0 mW         688.3 mW
Static IR drop, VDD and VSS     0.44%, 0.38%    1.27%, 1.38%
Mutants caught                  29 of 30        28 of 30
==============================  ==============  ==============

The top's DRC ran its deck on 429 of the die's 2,145 windows, as the
command draws them, and the levels check read the updated partition's
report as PASS.

6 Probe of the dispatch paths
-----------------------------

A scratch session of the router on the updated top (not committed), with
the router's extraction as its only parasitics and cone rebuilding
allowed, brought the worst dispatch path from -24.4 to -12.1 ps by its
own estimate, without routing. What remains of that path, u_tap4's
entry_bank[23] to u_bank4/dsp_lba[17], is about 510 ps from the tap's
clock pin to the partition pin, most of it strong buffers on the wire
from the spine tap to the partition's edge. The tap's register is clocked
at 504.3 ps, near the late end of the register tree, but the paths into
the taps from u_front have no slack to give (-5.7 ps in flat timing), so
clocking the taps earlier would move the miss rather than remove it. The
hit latency is 17 of the 20 cycles allowed, so one more register stage in
the dispatch would fit the plan, but that is an RTL change after freeze,
to be taken as a functional ECO with its patch in ``eco/``.

7 Not met or not run
--------------------

* Flat timing after the update misses setup at the slow corner in the
  functional mode (section 4), so the updated design is not signed off.
* ``make signoff``, which now takes both levels through the ECO and its
  sign-off, has not run whole from a clean checkout. The figures above
  come from the build in which the rounds were developed, whose scripts
  are those of commit c044757.
* The sign-off runs of the first rounds were not made, since flat timing
  had already failed on them.
