..
   ---------------------------------------------------------------------------
   2026-12-28-release-bars.rst  Release 1.1 under the release bars
   ---------------------------------------------------------------------------

Release 1.1 under the release bars: make signoff unattended
===========================================================

The run is ``RELEASE=1 SIGNOFF_JOBS=7 THREADS=8 make signoff`` in the
working checkout at commit 8cc62d4, on the build folder of the 1.1 build
(the layouts built from the sources of commit da26835, Leyburn-GCV run
record of release 1.1). It ran from its start at 01:04 to its end at
05:35 (about 16,250 s) without help: the build step, the kit-update step, the four whole
sign-off runs under the release bars and the project's own checks. Every
step passed. The commits after da26835 up to 8cc62d4 change documents, run
records and the makefiles' dependencies only, so the run judged the 1.1
layouts.

1 How the run went
------------------

A first start at 00:59, on the same commit, was stopped at 01:02.
Commit 8cc62d4 had changed ``flow/gcv_top/level.mk``, one of the inputs of
the top's slew stage, so the build step redid that stage and the final
stage. The slew stage then read and wrote ``5_route.odb`` and found
nothing to repair (no driver resized, no repeater added, no pin over the
limit), and the final stage's DEF, netlist, parasitics and database came
out equal byte for byte to the hand-off views of release 1.1 (the GDS
equal but for its dates, ``scripts/gds_compare.py``). The kit step had
then begun the top's kit-update ECO, which starts by removing the top's
updated layouts, and was stopped with the partition's sign-off run beside
it.

The second start, at 01:04, ran to its end. Its build step found every
stage current (1 s). Its kit step redid the top's kit-update ECO in
1,957 s, whose DEF, netlist, parasitics, database, abstract and timing
views equal the hand-off views of release 1.1 byte for byte (GDS equal
but for dates). The partition's kit-update layouts were current. The first
16 digits of the SHA-256 of each file that the sign-off runs read are
given in the following table; they are those of ``runs/handoff.txt``.

=========  =============  ==================  ==================  ==================
Level      Layouts        DEF                 Netlist             Parasitics
=========  =============  ==================  ==================  ==================
gcv_bank   signed off     bf43641cf9200b15    84d94d3de908ffb7    9ac7ccdad0d903b1
gcv_top    signed off     9374dad766707826    59106053710a2e0c    0b0f4c30f4f35af2
gcv_bank   kit update     492dccac535cfdeb    446b409120ab2255    a6f68d3e41be4479
gcv_top    kit update     231aa93acad6cea2    af54765e379e4111    de295c519a0f67fd
=========  =============  ==================  ==================  ==================

The steps and their times are given in the following table. A step's time
includes its waits for the build lock and for the top-level lock, under
which the two tops' whole runs take turns.

==========================  =======  ========  ==============================================
Step                        Verdict  Time (s)  Contents
==========================  =======  ========  ==============================================
build                       PASS     1         every stage current
build_kit                   PASS     1,957     the top's kit-update ECO redone, three rounds
flat_timing                 PASS     2,101     ``make flat-timing`` (mostly waiting for the
                                               build lock)
layout_figures              PASS     5         ``make layout-figures``
scan_shift                  PASS     68        ``make scan-shift``
reset_x                     PASS     1         ``make reset-x``
floorplan                   PASS     26        ``make check-floorplan``
kit_check                   PASS     3         ``make kit-check``
flat_timing_kit             PASS     248       ``make flat-timing-kit``
layout_figures_kit          PASS     3         ``make layout-figures-kit``
scan_shift_kit              PASS     54        ``make scan-shift-kit``
signoff_gcv_bank            PASS     2,007     whole run, release bars, -j 7
signoff_gcv_bank_eco        PASS     2,533     whole run, release bars, -j 7
signoff_gcv_top             PASS     7,006     whole run, release bars, -j 7
signoff_gcv_top_eco         PASS     7,238     whole run, release bars, -j 7, after the top's
==========================  =======  ========  ==============================================

Beside the run, one further DRC draw of the top used the seven cores that
the two tops' turns left free (section 3). Samples of the machine's
memory taken during the run read up to 25 GB in use of its 47.

2 Sign-off under the release bars
---------------------------------

The verdicts are given in the following table. Under the release bars
the record check compares each run's main figures with
``runs/signoff.csv``, which the 1.1 runs wrote, and passed 67 of 67 items
at each level.

==============  ===========  ======================  ==========================================
Configuration   Layouts      Verdict                 Checks
==============  ===========  ======================  ==========================================
gcv_bank        signed off   SIGNOFF PASS            29 passed; not applicable: frozen,
                                                     antenna, rebuilt, levels, faults
gcv_top         signed off   SIGNOFF PASS            30 passed; not applicable: frozen,
                                                     antenna, rebuilt, faults
gcv_bank_eco    kit update   SIGNOFF PASS            30 passed; not applicable: antenna,
                                                     rebuilt, levels, faults
gcv_top_eco     kit update   SIGNOFF PASS            31 passed; not applicable: antenna,
                                                     rebuilt, faults
==============  ===========  ======================  ==========================================

The top's run ended::

   PASS  mutants      2 of 2 items passed, 4481 s    (93.3%, 100% of control mutants)
   PASS  drc          3 of 3 items passed, 6991 s    (429 of the die's 2,145 windows)
   PASS  record       67 of 67 items passed, 0 s
   SIGNOFF PASS gcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The updated top's run ended::

   PASS  frozen       6 of 6 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 3956 s    (93.3%, 100% of control mutants)
   PASS  drc          3 of 3 items passed, 7213 s    (429 of the die's 2,145 windows)
   PASS  record       67 of 67 items passed, 0 s
   SIGNOFF PASS gcv_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal those of the 1.1 record runs, as the layouts do. They
are given in the following table.

=====================================  ============  ============  ============  ============
Figure                                 gcv_bank      gcv_bank_eco  gcv_top       gcv_top_eco
=====================================  ============  ============  ============  ============
setup, slow corner                     +12.8 ps      +11.8 ps      +5.3 ps       +5.6 ps
hold, worst corner                     +11.1 ps      +11.2 ps      +9.5 ps       +10.2 ps
IR drop, worse supply                  0.27%         0.27%         1.38%         1.38%
power, workload, slow corner           66.0 mW       66.1 mW       690.1 mW      692.6 mW
cell area                              6,089 um2     6,100 um2     10,928 um2    11,576 um2
mutants caught                         96.7%         96.7%         93.3%         93.3%
=====================================  ============  ============  ============  ============

The partition's one surviving mutant is the error flag inverted as its slot
is released (README, open items). The top's two are the clock mutants
that no port shows, which the project's clock pin checks catch (``make
bench-clock-cases``).

3 A further DRC draw of the top
-------------------------------

``signoff run signoff/gcv_top.toml --only drc --seed 2 -j 7`` ran from
02:21 beside the partition's updated run and the top's run, on the
signed-off top, and passed in 5,046 s with no violation::

   PASS  drc          3 of 3 items passed, 5046 s
   SIGNOFF PARTIAL gcv_top (not signed off): 1 passed

``scripts/drc_windows.py 65 33`` (the die is 642 by 328 um, and the
grid's cells are about the windows' size) counts 426 places in the
release run's draw and 160 new ones in the draw of seed 2, about 586 of
the 2,145 windows in all (an estimate). The two draws overlap far more
than two uniform draws would (about 344 new places expected), so further
seeds gain less each.

4 The partition clock pins by sign-off's extraction
---------------------------------------------------

The clock arrival at the eight partitions' clock pins was read on the
signed-off top in two sessions of OpenSTA with the same slow-corner
Liberty, the partition's slow view and the top's functional constraints
(propagated clocks, with the constraints' late derate of 1.05), one with
the sign-off command's parasitics of the 1.1 top run and one with the
router's (``6_final.spef``). It is given in the following table.

=======================  =====================  ======================
Figure                   Router's extraction    Sign-off's extraction
=======================  =====================  ======================
Partition clock pins     274.4 to 285.6 ps      336.0 to 348.9 ps
Clock slew at the pins   28.0 to 30.7 ps        27.7 to 30.3 ps
=======================  =====================  ======================

The sessions' scripts were scratch files and are not kept. Sign-off's
extraction still reads the wide trunk at the minimum width (sign-off
command 1.6d, the same installation as for the 1.1 runs), and clocks the
partitions about 62 ps later than the router's. The pending row of the
wide clock extraction stays open.

5 The top's slew stage
----------------------

The first start showed that the slew stage, redone for a change of its
own inputs, repaired its own output again. It now reads the timing
repair's layout from a copy kept when that stage ends
(``5_route_pre_slew.odb``) and writes ``5_route.odb`` (commit c72ff8d).
In a copy of the checkout and build folder, the timing repair, slew and
final stages were redone with the change, and then the slew and final
stages alone. Each time the slew stage resized 8 drivers and added one
repeater, as in the 1.1 build, and the final DEF, netlist and parasitics
equalled the signed-off ones byte for byte (GDS equal but for dates).

6 Not run
---------

- ``make handoff``: the layouts and views are those of ``runs/handoff.txt``
  (section 1), which stands.
- The equivalence checks, the gate-level runs, the testbench in both
  simulators and ``make bench-two-lanes``: no netlist or RTL changed
  since the 1.1 runs of them.
- ``make signoff`` from an empty build folder. This run started from the
  layouts of the 1.1 build; the 1.0 release run is the last one that
  rebuilt both levels from synthesis inside ``make signoff``.
- A DRC of the whole die at either level, and further draws of the
  partition.
