..
   ---------------------------------------------------------------------------
   2026-12-26-dispatch-repeater.rst  Broadcast repeater, tap regions, clock balance
   ---------------------------------------------------------------------------

Broadcast repeater, tap regions and clock balance of the top level
==================================================================

1 Cause
-------

After the kit update, flat timing of the signed-off layouts missed setup
at the slow corner in the functional mode by 24.5 ps on 192 endpoints
(``make flat-timing-kit``, layouts of commit c044757, run record of the
kit-update ECO). 160 of them were dispatch paths from the spine taps into
the partitions' input registers. The taps had no placement region, so
placement pulled their entry registers toward the head, and the tap's
select then drove a long buffered wire to the partition pins at the end of
its cycle. The layouts also kept less than the specification's 30 ps
reserve for the update (+18.0 ps at the partition and +5.4 ps at the top
by sign-off's extraction). The partition stays as signed off; the change
is in the top's RTL and layout scripts (commits 9c6532e and 9d1fda7).

The hops of the old dispatch are given in the following table, for the
worst path of each hop on the signed-off top timed at the kit update's
capacitance (top-level timing with the partition's timing view, slow
corner, router's extraction of ``5_route_start`` of the kit variant). The
path length is the sum of the Manhattan distances between successive pins
of the path; the ends are the distance between its first and last pin.

=============  ===========  =========  =========  ===========  =========  =========
Bank           front to     path (um)  slack      tap to       path (um)  slack
               tap, ends                (ps)       partition,              (ps)
               (um)                                ends (um)
=============  ===========  =========  =========  ===========  =========  =========
0              197          197        +238.1     43           111        -40.5
1              307          330        +143.5     74           102        -40.7
2              405          405        +60.1      138          201        -55.0
3              419          419        +61.2      137          187        -51.7
4              580          580        +59.6      253          374        -51.6
5              316          342        +61.5      103          147        -47.7
6              270          271        +130.9     78           88         -32.6
7              155          155        +243.3     54           80         -41.4
=============  ===========  =========  =========  ===========  =========  =========

2 Change
--------

The broadcast from the front end is registered once by ``u_repeater``
near the middle of the spine, which makes the hit 18 cycles long (the
specification, sections 4.1 and 15.2). Each tap is held by a placement
region, a band 12 um deep in the spine along its own partition's edge,
together with the select logic found backward from that partition's
``dsp_`` pins (9,971 cells for the eight taps, since synthesis names those
gates apart from their tap). The repeater is held in a 40 by 20 um box at
x = 296 to 336 um on the spine's centre line, and the front end's 334
launch registers in a 12 um band at the head's east edge.

Two faults were found on the way. The tap's select was a chain of
priority multiplexers over the eight entries, which took about 360 ps of
the crossing once the wire was short; since at most one entry matches a
slot, it became an AND-OR of the matches. In ``u_merge`` each landing
entry read its verdict from the 256 of all eight result FIFOs by bank and
index in one cycle (fresh_index to ring_error, -9.1 ps after the kit
update). The bank is known a cycle earlier, so each entry's FIFO row is
now selected then, from the FIFO's next state. Neither change moves a
result by a cycle; both ran against the old RTL in random simulation with
no mismatch.

The hops of the revised top are given in the following table (routed top
of commit 9d1fda7, base capacitance, same method as above). The front end
reaches the repeater over 248 um with +91.3 ps.

=============  ===========  =========  =========  ===========  =========  =========
Bank           repeater     path (um)  slack      tap to       path (um)  slack
               to tap,                 (ps)       partition,              (ps)
               ends (um)                          ends (um)
=============  ===========  =========  =========  ===========  =========  =========
0              198          258        +69.2      26           45         +27.5
1              117          153        +175.7     22           79         +41.4
2              150          159        +198.3     39           62         +15.1
3              260          260        +39.8      24           58         +43.5
4              269          294        +51.0      35           63         +63.8
5              159          190        +185.7     48           62         +42.3
6              108          139        +141.1     88           166        +46.3
7              204          221        +65.2      51           86         +53.5
=============  ===========  =========  =========  ===========  =========  =========

The worst tap-to-partition path now runs from ``u_tap2.entry_base`` to
``u_bank2/dsp_ppa``. It starts with the 27-bit increment of the base PPA,
which the tap forms for each entry's expected PPA within the crossing's
cycle.

3 Clock balance and the two extractions
---------------------------------------

The top's register tree had been padded against a partition insertion of
170 ps, chosen until one pad came out, because the tree stage priced the
0.16 um trunk and H-tree at the default width's resistance. The tree
stage now times the partition pins with the trunk's built width (3.9
ohm/um and 0.24 fF/um, the means of the router's extraction of the
signed-off trunk) and reads the partition's insertion from the routed
partition's slow view session: 180.7 to 209.8 ps, middle 195.2 ps. A
first attempt set the wire with set_wire_rc -clock, which the placement
estimate ignored (the arrivals did not move for 3.9, 12.5 or 100
ohm/um); the estimate prices clock wires by the clock layers' own
figures, so M6 and M7 are set to the wide wire's for the measurement.

The tree stage logged, for the routed run::

   Partition pins 286.6, partition insertion 195.2 (180.7 to 209.8),
   trunk offset 20.9, registers 472.1.
   Register tree padded by 1 buffers: middle arrival 491.2 against 481.9.

Both extractions of the routed trunk are given net by net in the
following table (slow corner; lengths from the DEF, M6 and M7 only).

============================  ======  ====================  ====================
Net                           Length  Router's extraction   Sign-off's extraction
                              (um)    R (ohm) / C (fF)      R (ohm) / C (fF)
============================  ======  ====================  ====================
clk_trunk_0_net               174.3   605.6 / 41.01         2,360.1 / 23.93
clk_trunk_1_net               167.2   567.2 / 42.74         2,166.5 / 23.55
clk_trunk_2_net               176.8   776.2 / 46.59         2,483.2 / 25.69
clk_htree_west_net            151.4   643.3 / 39.64         2,103.4 / 21.19
clk_htree_east_net            148.3   584.2 / 30.70         2,007.5 / 17.06
clk_htree_west_west_net       75.4    415.6 / 19.06         1,138.7 / 10.88
clk_htree_west_east_net       74.8    374.6 / 22.09         1,101.5 / 11.36
clk_htree_east_west_net       78.0    354.1 / 15.94         1,107.8 / 8.50
clk_htree_east_east_net       76.4    372.4 / 16.80         1,113.8 / 8.54
clk_htree_west_east_tap_net   63.1    319.7 / 17.61         965.5 / 9.06
clk_htree_east_west_tap_net   61.8    324.1 / 15.63         957.1 / 8.63
clk_htree_east_east_tap_net   62.3    314.0 / 14.73         953.5 / 8.15
clk_registers_net (0.032 um)  42.2    673.9 / 6.14          680.0 / 6.02
============================  ======  ====================  ====================

On the wide nets the router's extraction reads 3.4 to 5.5 ohm/um and 0.20
to 0.30 fF/um, and sign-off's 13.0 to 15.5 ohm/um and 0.11 to 0.15 fF/um,
which are the layers' figures at the minimum width of 0.032 um. On the
one net of the default width the two agree within 1%. Sign-off's
extraction therefore reads the wire as drawn at the minimum width, a fault
of that extraction. The partition pins arrive as follows (slow corner, no
derate, same layout):

=======================  =====================  ======================
Figure                   Router's extraction    Sign-off's extraction
=======================  =====================  ======================
Partition pins           258.1 to 267.8 ps      313.8 to 324.6 ps
Top registers, middle    462.2 ps               483.7 ps
Partition registers,     458 ps                 514 ps
middle (pins + 195.2)
=======================  =====================  ======================

Flat timing stays on the router's extraction as the stand-in for the clock
balance, and timing is closed on both. The tree stage's repair runs
first with the trunk at the plain width, as sign-off's extraction prices
it, where hold into the partitions binds, then with the trunk at the
built width, where setup into the partitions and hold out of them bind,
and repairs hold once more at the plain width.

4 Runs
------

Five runs of the top led to this layout, each from the stage that
changed.

* Run 1 (global route only): the tree stage's set_wire_rc had no effect,
  and the registers were padded 70 ps late.
* Run 2 (global route): the pricing took. The tap-to-partition paths read
  -9.9 ps by the built width, through the priority chain and 84 ps of
  hold buffers. The select became an AND-OR and the merge's row select
  moved a cycle ahead.
* Run 3 (routed): flat setup +1.5 ps (u_tap1 to u_bank1) and the H-tree's
  input slew 70.1 ps, over the 70 ps limit, because the register tree's
  root had moved east onto the trunk net that feeds the H-tree.
* Run 4 (global route): the select logic joined the taps' regions, the
  launch registers got their band and the repair ran at both widths. All
  top paths read +34.2 ps or more by the built width.
* Run 5 (routed, commit 9d1fda7): the register tree's root became a
  BUFx12f beside its trunk buffer.

Flat timing of run 5 (``make flat-timing``) passed every check in all four
sessions. The figures are given in the following table against the
signed-off layouts (commit 30f064d).

=====================================  ===============  ===============
Figure                                 30f064d          9d1fda7
=====================================  ===============  ===============
Setup, slow, functional                +4.4 ps          +4.4 ps
Setup, slow, top endpoints             +5.2 ps          +9.6 ps
Hold, slow / fast, functional          +36.4 / +10.7    +34.3 / +11.3
Clock insertion, latest flop           501.3 ps         505.3 ps
Spread across the hierarchy            41.6 ps          46.0 ps
Clock slew, worst tree pin             64.6 ps          65.2 ps
Partition pin, latest (derated)        281.7 ps         283.1 ps
Partition tree, pin to latest flop     215.8 ps         216.0 ps
=====================================  ===============  ===============

The endpoints below +30 ps at the slow corner in the functional mode are
grouped in the following table (run 5).

=================================================  =========  ==========
Start to end                                       Endpoints  Worst (ps)
=================================================  =========  ==========
inside each partition, u_tags.state to itself      3 each     +4.4
inside each partition, lanes and pending table to  up to 9    +10.2
u_tags.hold_view and probe_view                    each
``m_map_rdata`` to ``u_fetch.port_data``           224        +9.6
other map read inputs to ``u_fetch``               10         +9.8
``u_merge`` fresh_index to ring_live, ring_error   42         +10.2
``u_tap2`` entry_base to ``u_bank2`` dsp_ppa       13         +15.0
``u_merge`` group_unwritten to main_pair           4          +19.9
``m_rel_tready`` to ``u_merge`` main_pair          18         +20.4
=================================================  =========  ==========

5 The reserve
-------------

The specification's reserve of 30 ps is not reached, and three limits were
read from the paths:

* The partition's own paths read +4.4 ps in flat timing and alone on the
  router's extraction (``make timing-gcv_bank STAGE=6_final``: u_tags.state
  [99] to [114]), against +18.0 ps by sign-off's extraction. The partition
  stays as signed off, so this figure stays.
* The map read data inputs take a window between the 405 ps input budget
  and the hold check at the fast corner, both counted from the registers'
  mean arrival with 5% derate on each side. The port registers lie at the
  head's north edge, at the end of long register-tree wires, which speed
  up less than the cells at the fast corner, so there they lag the mean
  arrival by about 28 ps and take four to six hold buffers (about 170 ps
  at the slow corner). Their hold slack at the fast corner is +15.5 ps.
* The merge's landing step still selects among 32 verdicts by index, with
  the arrival override after it.

6 Slew repair on the routed top
-------------------------------

The first sign-off run of run 5 failed its electrical check on one pin::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew95127/A 0.3331 ns (at most 0.32)

The pin is a BUFx2 repeater on the broadcast from ``u_repeater`` to the
taps of ``u_bank0`` and ``u_bank7``, driven by a BUFx3 over about 100 um.
A scripted stage after the timing repair (``flow/gcv_top/eco_slew.tcl``,
commit b2365ca) now steps the driver of every data net over 300 ps by
sign-off's extraction up through the buffer sizes of its flavour. It
resized four drivers, routed six nets again with no router violation,
and flat timing passed all four sessions again (top worst +10.2 ps, hold
+11.1 ps at the fast corner). The same report read the clock trunk's
input pins at up to 106.7 ps of slew by sign-off's extraction (limit 70
ps), where the router's extraction reads 65.2 ps at worst; the clock slew
check stays on the router's extraction (section 3).

7 The kit update on the revised layouts
---------------------------------------

The kit update was taken again on the revised layouts by the existing
scripts (``make kit-eco-gcv_top``). On the layouts of run 5 the round
passed its own check with +3.3 ps by sign-off's extraction, while flat
timing missed setup by 9.2 ps on two broadcast paths from ``u_repeater``
to ``u_tap0``, through five BUFx2 and BUFx3 repeaters that the round's
design repair had put on the wire. The top's ECO now always takes a
second round, on both extractions of the first round's routing (commit
e910aa5). On the layouts of commit b2365ca the rounds read as follows
(slow corner setup and fast corner hold, in ps; wide is the router's
extraction).

========================  =========  =========  ==========  ==========
Point                     Setup      Hold       Setup,      Hold,
                                                wide        wide
========================  =========  =========  ==========  ==========
signed-off top, new RC    +1.3       +9.5       -39.0       +10.8
after the first round     -13.4      +9.5       n/a         n/a
(routed)
after the second round    +3.5       +9.8       n/a         n/a
(routed)
========================  =========  =========  ==========  ==========

The first round changed 10,102 cells and routed 15,218 nets again, the
second 850 cells and 1,393 nets, with no router violation and no banned
instance to swap. ``make flat-timing-kit`` then passed every check in all
four sessions, as given in the following table against the signed-off
layouts' update (commit c044757).

===================================  ===============  ===============
Figure                               c044757          e910aa5
===================================  ===============  ===============
Setup, slow, functional              -24.5 ps (192)   +3.1 ps
Hold, fast, functional               +12.1 ps         +10.3 ps
Clock insertion, latest flop         516.9 ps         521.1 ps
Partition pin, latest (derated)      293.1 ps         295.2 ps
Partition tree, pin to latest flop   223.0 ps         223.1 ps
Clock slew, worst tree pin           n/a              68.8 ps
===================================  ===============  ===============

The path groups that failed after the earlier update read as follows in
flat timing after this one (slow corner, functional mode, worst endpoint
of each group, router's extraction at the new capacitance).

=========================================  ===============  ===============
Group                                      c044757          e910aa5
=========================================  ===============  ===============
taps to the partitions' input registers    -24.5 ps         +23.9 ps
``u_merge`` fresh_index and fresh_bank to  -9.1 ps          above +40 ps
ring_live and ring_error
``u_front`` to ``u_tap3`` (one hop)        -5.7 ps          n/a
``u_front`` to ``u_repeater``              n/a              +3.1 ps
``u_repeater`` to the taps                 n/a              +15.0 ps
``u_merge`` capture_live to                n/a              +21.6 ps
fresh_row_live
map read data inputs                       n/a              +6.0 ps
=========================================  ===============  ===============

The hop from the front end to the repeater lost most of its margin in the
update (+91.3 ps before it by top-level timing, +3.1 ps after it in flat
timing), where the rounds' design repair buffered its 248 um with small
repeaters.

``make kit-check`` found no banned instance among 84,819 instances of the
partition and 266,916 of the top, and the outline, macros and pin shapes
of both as signed off. The scan shift run passed through all 17 chains
and the layout figures passed on the updated layouts. The clock slew
after the update is 1.2 ps inside its limit.

8 Sign-off of the revised top
-----------------------------

The sign-off command ran whole on the revised top (layouts of commit
b2365ca, ``signoff run signoff/gcv_top.toml``, 9,158 s). Its report
ends::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail gcv_bank: build/signoff/gcv_bank/report.json says PASS, but
         changed since: rtl/gcv_top.sv, rtl/gcv_tap.sv, rtl/gcv_merge.sv,
         rtl/gcv_notice.sv
   PASS  goals        3 of 3 items passed
   FAIL  record       44 of 60 items passed
         fail bench_hit_latency_cycles: 18, recorded as 17 (within 0.34)
   SIGNOFF FAIL gcv_top (not signed off): 28 passed; failed: levels, record

Its figures: setup +4.9 ps and hold +9.6 ps, IR drop 1.27% (VDD) and
1.37% (VSS) against the top's 2%, 689.1 mW, 10,912 um2 of cells, lines
and branches covered 100% and 99.3%. The two failures compare the run
with other records: the partition's sign-off report was written before
the top's RTL changed, and its testbench holds that RTL, and
``runs/signoff.csv`` held the figures of the design before the change.
The partition's sign-off was then run again with ``--record`` on the
same partition layout and the revised testbench (commit bf34e8d) and gave
SIGNOFF PASS with 28 checks passed, DRC and LVS among them (setup +18.0
ps, hold +10.4 ps, as before), and renewed the partition's rows of
``runs/signoff.csv``. The top's whole run with ``--record`` belongs to the
next ``make signoff``.

A partial run of the updated top's ECO sign-off (``--only`` 15 checks,
layouts of commit e910aa5) passed every check that it ran, the frozen
layout, slack in all 14 corner and mode sessions, the electrical, clock,
constraint and exception checks among them.

9 Not run or not met
--------------------

* The flat reserve of 30 ps (section 5), listed in ``signoff/pending``.
* The whole sign-off runs of the updated layouts, and ``make signoff`` from
  a clean checkout.
* The four faults of the change's own review, and what was done, are in
  the design review (DR-22 to DR-25).
