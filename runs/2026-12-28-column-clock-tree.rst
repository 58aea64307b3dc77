..
   ---------------------------------------------------------------------------
   2026-12-28-column-clock-tree.rst  The top's column clock tree
   ---------------------------------------------------------------------------

Leyburn-GCV run record of the column clock tree
===============================================

The constraints of both levels limit the slew on clock paths to 70 ps
(``set_max_transition -clock_path 70``). Release 1.1 met that limit on the
router's extraction, which the project's flat timing reads, but not on the
sign-off command's extraction, which reads the top's 0.16 um clock wires at
the minimum width. A run of the electrical checks from a clean checkout of
commit d8138af, with the constraints' clock path limit applied, read the
following on sign-off's extraction (not run again here, since those
layouts are replaced):

=============================  ========================  ================================
Item                           Pins over 70 ps           Worst
=============================  ========================  ================================
gcv_top, func, SS, TT, FF      6 at each corner          clk_htree_west/A 109.6 ps (SS)
gcv_top, shift, SS             6                         clk_htree_west/A 109.6 ps
gcv_top_eco, func, SS, TT, FF  8 at each corner          clk_htree_west/A 118.5 ps (SS)
gcv_top_eco, shift, SS         8                         clk_htree_west/A 118.5 ps
=============================  ========================  ================================

The sign-off command's own electrical check passed on those layouts. The
cause is the length of the runs: the 1.1 trunk had three BUFx24 buffers at
steps of about 174 um, and the H-tree's first level ran 146 um to each
half without a repeater. On sign-off's extraction a run of 174 um reads
about 2,400 ohm, and the slew at its far end grows with the square of its
length.

1 Changes
---------

* ``flow/gcv_top/clock_trunk.tcl`` and ``flow/gcv_top/cts.mk``: the tree
  from the clock pin to the eight partition pins is rebuilt with no run
  longer than about 111 um (section 2).
* ``scripts/flat_timing.tcl`` and ``scripts/flat.mk``: the clock slew is
  read at the typical corner too, in sessions of the clock slew alone, and
  ``make clock-slew-signoff`` reads it at every pin of both levels' trees
  on the netlists and parasitics that the whole sign-off runs leave, at
  SS, TT and FF in both modes. ``make signoff`` runs it after each top's
  whole run. An input port without loads no longer counts as a loaded
  driver without parasitics (sign-off's parasitics leave out the eight
  unread input ports). ``make flat-timing-case`` adds a session of the
  clock slew alone that must fail, and it fails.
* ``eco/kit_eco.tcl``: a step after the repair for the ends that the
  setup repair sets apart (section 4).

2 Trials at the tree stage
--------------------------

Each trial was judged at the tree stage, on placement wires, at the slow
corner, with the clock wires priced once at the minimum width (13.5 ohm/um,
0.15 fF/um, near sign-off's reading) and once at the built width (3.9
ohm/um, 0.24 fF/um, near the router's). The worst slew is that at the
inputs of the trunk and tree buffers on the first reading; the partition
pins are those of the second, which the flat check's 330 ps budget
(section 9.2 of the specification) follows; for trials 2 and 3 only the
pins of u_bank0 and u_bank4 were read, and for trial 5 the tree stage's
own figure of the latest pin. The 1.1 tree, built again the
same way, read 103.2 ps and 288.6 to 289.4 ps, against 109.6 ps and
274.4 to 285.6 ps on the routed 1.1 top.

==  ================================================  ===========  ==================  ===============================
#   Tree                                              Worst slew   Partition pins      Outcome
==  ================================================  ===========  ==================  ===============================
1   1.1: H-tree, 3 BUFx24 at 174 um                   103.2 ps     288.6 to 289.4 ps   slew over the limit
2   H-tree, 6 BUFx24 at 87 um, first level split      41.5 ps      about 358 to 359    pins far over the budget
3   H-tree, 5 BUFx24 at 105 um, first level split     51.0 ps      about 339 to 340    pins over the budget
4   H-tree, 6 INVx13 at 87 um, first level split      85.1 ps      278.5 to 279.2 ps   slew over the limit
5   H-tree, 5 BUFx16f at 105 um, first level split    51.9 ps      309.4 ps (stage)    routed, then dropped
6   columns, repeaters half way to each column        54.4 ps      269.1 to 297.3 ps   27 ps between columns
7   columns, repeaters 110 um out on every run        54.4 ps      282.6 to 297.3 ps   built
==  ================================================  ===========  ==================  ===============================

Trial 4 used inverters, whose stage is faster than a buffer's but whose
input capacitance (7.4 fF) and weaker output put 85 ps on the H-tree's
root inputs. Trial 5 was routed: on sign-off's extraction its trunk and
H-tree inputs read at most 54.1 ps, but flat timing on the router's
extraction read the partition pins at 323.9 ps against the budget of
330 ps, and after the kit update at 337.4 ps, with setup 1.4 ps short.
Its nine buffers to each partition pin, against six in 1.1, cost about
35 ps, and the west half's tap runs took M5 at the minimum width.

The column tree of trial 7 has eight buffers from the clock pin to each
partition pin: five on the trunk (four steps of 111 um and a last run of
80 um, which carries the four columns' root buffers), and for each column
a root buffer at the middle of the spine, a repeater 110 um east or west,
and a tap buffer at the column. The inner columns' runs go out to the
repeater past their column and back 37 um, so that their first runs are
those of the outer columns; with repeaters half way to each column
(trial 6) the inner partition pins came 27 ps ahead of the outer ones.

3 The routed top
----------------

The top was laid out from the tree stage on with the column tree
(``THREADS=8 make final-gcv_top abstract-gcv_top`` from the sources of commit fa235b8). The
router left no violation and the slew stage resized 4 drivers. The clock
figures are given in the following table (slow corner, no derate; the
router's extraction of the layout flow, and sign-off's extraction of a
partial run ``signoff run signoff/gcv_top.toml --only electrical``).

=====================================  ====================  =====================
Figure                                 Router's extraction   Sign-off's extraction
=====================================  ====================  =====================
partition pins, arrival                288.0 to 305.0 ps     303.5 to 326.1 ps
slew at trunk and tree inputs          59.8 ps at most       58.4 ps at most
=====================================  ====================  =====================

Both slews at most are at clk_trunk_4/A, whose input run has 19 um on M4
at the minimum width; the column tree's own inputs read at most 53.7 ps
on sign-off's extraction. Flat timing of all eight partitions
on the router's extraction (``make flat-timing``) passed in all six
sessions: setup +4.8 ps at the top's worst endpoint (u_fetch) and +15.5
ps inside each partition, hold +10.2 ps, the latest flop at 523.6 ps,
a spread of 55.6 ps, the latest partition pin at 308.0 ps and the
partition's tree at 215.5 ps (slow corner, late derate), against 650,
120, 330 and 230 ps. The clock slew read at most 64.8 ps (slow), 54.3 ps
(typical) and 52.1 ps (fast), the worst at the leaf buffer of an
order-buffer SRAM.

On the netlists and parasitics of the whole sign-off runs of both levels
(section 5), ``make clock-slew-signoff`` read the clock slew at every pin
of clk's tree (83,331 pins) and ring_clk's (1,381) as given in the
following table; no pin is over 70 ps. The functional and shift sessions
of each corner read the same figures.

==========  ===============================================  ===================================
Corner      clk, worst pin                                   ring_clk, worst pin
==========  ===============================================  ===================================
SS          64.9 ps, clk_sram_691592/Y (SRAM leaf)           53.0 ps, clkbuf_8_4__f_ring_clk/A
TT          56.3 ps, clkbuf_4_0_0_clk_registers_net/A        48.1 ps, clkbuf_8_4__f_ring_clk/A
FF          54.7 ps, clk_trunk_4/A                           46.7 ps, clkbuf_8_4__f_ring_clk/A
==========  ===============================================  ===================================

The same target on the folders of the partial runs of section 3, before
the whole runs, read the same worst figures. ``make flat-timing-case``
passed: its new session of the clock slew alone, on constraints with a
clock slew limit of 10 ps, failed its clock slew checks and timed no
setup.

4 The kit-update ECO
--------------------

The first kit-update ECO of the new top failed its check after three
rounds: setup at the slow corner was -170.7 ps on two endpoints,
u_tap4.entry_lba[180] and u_tap3.entry_lba[180], on sign-off's extraction
(-215.8 ps on the router's). Before the first round they were -12.2 ps
short; the round's electrical repair then rebuilt the broadcast chain from
u_repeater.repeat_lba[180] out of BUFx2 cells, with slews of 100 to 137
ps, and the setup repair set the two ends apart as lying far behind all
others, as its report said, in each of the three rounds. A step after the repair now
takes the ends more than 5% of the period (37.0 ps) short: each buffer on
the worst path to such an end steps up through the buffer sizes of its
flavour until the end meets setup. On the partition it found no such end,
and the partition's kit-update layouts came out equal byte for byte to
those of release 1.1. On the top the first
round took two such ends, and 40 buffer steps brought both to positive
slack. The slack before the first round, as that round timed it, and the
checks after each round are given in the following table (slow corner
setup, fast corner hold; ``THREADS=8 make kit-eco-gcv_bank
kit-abstract-gcv_bank kit-eco-gcv_top kit-abstract-gcv_top``), and the top
took no third round.

==============================  ===================  ===================
Check                           Sign-off's rules     Router's extraction
==============================  ===================  ===================
before the first round, setup   -12.7 ps             -22.4 ps
after the first round, setup    +10.7 ps             -9.2 ps
after the second round, setup   +13.6 ps             +5.2 ps
after the second round, hold    +10.3 ps             +11.0 ps
==============================  ===================  ===================

5 Sign-off runs
---------------

The whole runs of the sign-off command on the 1.2 layouts are given in
the following table. Each ran alone but for the partition's updated
layouts, whose run went beside the top's; the tops ran with ``--record``,
which renewed their rows of ``runs/signoff.csv``.

==============  ==================================================  ===============  ========  =====
Configuration   Command                                             Verdict          Time (s)  -j
==============  ==================================================  ===============  ========  =====
gcv_bank        ``signoff run signoff/gcv_bank.toml``               SIGNOFF PASS     1,718     5
gcv_top         ``signoff run signoff/gcv_top.toml --record``       SIGNOFF PASS     4,137     8
gcv_bank_eco    ``signoff run signoff/gcv_bank_eco.toml``           SIGNOFF PASS     2,259     4
gcv_top_eco     ``signoff run signoff/gcv_top_eco.toml --record``   SIGNOFF PASS     2,491     12
==============  ==================================================  ===============  ========  =====

The partition's runs gave the figures of release 1.1 (setup +12.8 and
+11.8 ps, hold +11.1 and +11.2 ps). The top's run passed 29 checks, with
frozen, antenna, rebuilt, faults and record not applicable (record,
since the run wrote it): setup +15.9 ps at the slow corner and hold +9.7
ps at the fast, against +5.3 and +9.5 ps on the 1.1 top; static IR drop
1.27% on VDD and 1.38% on VSS; power 689.9 mW; cell area 10,675 um2.
The updated top's run passed 30 checks, with antenna, rebuilt, faults
and record not applicable: setup +13.6 ps and hold +10.3 ps (+5.6 and
+10.2 ps on the 1.1 top after the update), static IR drop 1.27% and
1.38%, power 691.4 mW, cell area 10,841 um2. ``make clock-slew-signoff
CLOCK_SLEW_TOP_RUN=build/signoff/gcv_top_eco
CLOCK_SLEW_BANK_RUN=build/signoff/gcv_bank_eco
CLOCK_SLEW_OUT=build/flow/clock_slew_kit`` then read no pin over 70 ps:
clk at most 65.5 ps (SS, the register tree's first branch buffer), 59.0
ps (TT) and 58.2 ps (FF, clk_trunk_4/A), ring_clk at most 57.8, 52.4 and
50.8 ps. The trunk and column tree inputs read at most 61.9 ps at SS
(clk_trunk_4/A), against 118.5 ps at the 1.1 tree's root inputs after the
update.

The whole runs judged the layouts of the 1.2 build, with the sign-off
configurations and constraints of this release, which no commit of the
release changed; the commits after c4674dc change documents and comments
only. ``make signoff`` as one run was not run on the 1.2 layouts; the
runs under the release bars are given in section 6.

6 Release bars
--------------

After the whole runs, each level was run again under the release bars
(``signoff run signoff/NAME.toml --release``), which compare the main
figures with ``runs/signoff.csv`` as renewed by the whole runs and fail
on any open item. The runs are given in the following table.

==============  =====  ==============================================  ========
Configuration   -j     Verdict                                         Time (s)
==============  =====  ==============================================  ========
gcv_bank        3      SIGNOFF PASS, 29 passed, record 67 of 67        2,761
gcv_top         12     SIGNOFF FAIL, first run (below)                 n/a
gcv_top         12     SIGNOFF PASS, 30 passed, record 67 of 67        2,919
gcv_bank_eco    4      SIGNOFF PASS, 30 passed, record 67 of 67        2,245
gcv_top_eco     12     SIGNOFF PASS, 31 passed, record 67 of 67        2,690
==============  =====  ==============================================  ========

The first run of gcv_top under the release bars started beside that of
gcv_bank, whose start empties the partition's report folder. The top's
power check counts each partition at the figure of the partition's own
report, and its levels check needs that report to say PASS, so the top's
run failed two checks: levels (no run of the partition had judged its
GDS) and record (power 161.9 mW against the recorded 689.87 mW). The
first runs of gcv_top_eco and gcv_bank_eco, started in the same way, were
stopped. The second runs of both tops started once the partition's run
of the same layouts had passed.

7 Report excerpts
-----------------

The verdict lines of the four whole runs, and the slow functional summaries of
``make clock-slew-signoff`` on both tops' runs, as printed::

   SIGNOFF PASS gcv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gcv_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gcv_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   gcv_top flat with 8 gcv_bank instances, corner slow, mode func, sign-off parasitics
   PASS   parasitics           0 loaded drivers without parasitics, 1618 unloaded
   PASS   clock slew clk       worst 64.9 ps at clk_sram_691592/Y, 0 of 83331 pins over, limit 70.0 ps
   PASS   clock slew ring_clk  worst 53.0 ps at clkbuf_8_4__f_ring_clk/A, 0 of 1381 pins over, limit 70.0 ps
   RESULT PASS
   gcv_top flat with 8 gcv_bank instances, corner slow, mode func, sign-off parasitics
   PASS   parasitics           0 loaded drivers without parasitics, 1618 unloaded
   PASS   clock slew clk       worst 65.5 ps at clkbuf_4_0_0_clk_registers_net/A, 0 of 83331 pins over, limit 70.0 ps
   PASS   clock slew ring_clk  worst 57.8 ps at clkbuf_8_4__f_ring_clk/A, 0 of 1381 pins over, limit 70.0 ps
   RESULT PASS

The verdict lines of the runs under the release bars, as printed::

   SIGNOFF PASS gcv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL gcv_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gcv_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gcv_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
