..
   ---------------------------------------------------------------------------
   2026-12-27-ecc-inject-mend.rst  Release 1.1: ECC injection mend, layouts
   rebuilt and signed off
   ---------------------------------------------------------------------------

Release 1.1: the ECC injection mend, rebuilt layouts and sign-off
=================================================================

This record covers the change from release 1.0 to release 1.1: the mend of
ECC_INJECT's second flip, the new testbench case, the layouts of both
levels rebuilt from an empty build folder, the two flow changes that the
new layouts needed, and the four whole sign-off runs. All runs were made on
this machine (15 cores, 47 GB), on 2026-12-27 from 18:04.

1 The mend
----------

With both flips of ECC_INJECT on one position, the fill's injection mask
took flip A at position A and then set the bit at position B, so flip B
was ORed onto flip A and the word was stored with that bit inverted. Each
read of the word then counted a corrected error. The second step now
inverts the mask bit (``rtl/gcv_fill.sv``), so that both flips on one
position leave the word intact, as the Leyburn-GCV interface, section 8.5,
states. The mask is formed in no other place.

The errors run of the testbench gained a case after its single-flip
rounds: each bank is armed with both flips on one position (0 in bank 0,
127 in bank 7, random positions between them in the others), the four
entries of word 0 of a cold segment of each bank are looked up, and the
run expects ECC_CORRECTED unchanged, ECC_UNCORRECTABLE at 0 and armed
cleared. The results are given in the following table.

==========================================  ==========  ==========  ==================================
RTL                                         Simulator   Verdict     First miss
==========================================  ==========  ==========  ==================================
before the mend (flip B set, not inverted)  Verilator   FAIL        node 1 ECC_CORRECTED after both
                                                                    flips on one position reads 44,
                                                                    expected 40
mended                                      Verilator   PASS        none
mended                                      simulator   PASS        none
==========================================  ==========  ==========  ==================================

Every run of ``tests/bench.sh`` then passed on the mended RTL in both
simulators (26 of 26).

2 Rebuilt layouts
-----------------

The machine's build folder was empty at the start, so both levels were
built anew from synthesis with ``make THREADS=8 final-gcv_bank
abstract-gcv_bank final-gcv_top``, then taken through the kit update with
``make THREADS=8 kit-eco-gcv_bank kit-abstract-gcv_bank kit-eco-gcv_top
kit-abstract-gcv_top``. The events are given in the following table.

========  ==============================================================
Time      Event
========  ==============================================================
18:05     build started on the mended RTL: partition synthesized at
          18:05, routed with no router violation at 18:08, its repair
          check +12.8 ps setup (slow) and +11.1 ps hold (fast) at 18:11,
          GDS and views at 18:12
18:28     the top routed (18:20) and repaired (18:28); its slew stage
          stopped on a BUFx5 that its size list lacked
18:30     second start: the stage took that driver to BUFx24 and stopped
          with 313.7 ps left on its far load
18:33     the partition's whole sign-off run started (-j 7, --record)
18:41     third start, with the repeater rule: the stage added one
          repeater and the top reached GDS at 18:42
18:43     kit update of both levels started; the testbench runs on both
          routed netlists started
18:50     the partition's kit round finished
19:08     the partition's run passed (2,115 s)
19:05          the top's whole sign-off run started (-j 7, --record)
19:09     the updated partition's whole run started (-j 6, --record)
19:23     the top's kit rounds had finished with +5.6 ps by sign-off's
          extraction, but ``make flat-timing-kit`` missed setup by 6.0 ps
          on one endpoint (below)
19:27     the top's kit update started again with the third round
19:49     the updated partition's run passed (2,476 s)
20:04     the top's kit update finished after three rounds
20:08     ``make flat-timing-kit`` and the other checks of the updated
          layouts passed
20:10     the updated top's whole sign-off run started (-j 8, --record),
          beside the top's
20:17     a kill of the project's gate-level build (``pkill -f
          verilator_bin``, for memory) also ended the Verilator build of
          the updated top's activity run, 645 s into its sign-off run
21:19     the top's run passed (8,010 s); five further DRC draws of the
          partition started
22:11     the fifth draw passed
22:12     the updated top's run ended SIGNOFF FAIL (7,471 s): power and
          ir failed without judging, because their bench did not build
22:13     a second whole run of the updated top started, alone, at -j 14
23:34     it passed (4,877 s)
========  ==============================================================

2.1 The top's slew repair
~~~~~~~~~~~~~~~~~~~~~~~~~

The first build stopped in the top's slew repair stage on
``load_slew86647``, a BUFx5 on the broadcast of entry_lba[7] in the spine,
because the stage's list of buffer sizes lacked 4f, 5 and 12f. With every
size of the library in the list, the stage took the driver up to BUFx24,
and the far load, ``load_slew86648/A``, 101 um to the east, still read
313.7 ps against the 300 ps aim. Its route (read from the routed DEF)
jogged over M1 to M7 in 590 wire and via pieces, so the wire's resistance
and not the driver set the slew. The stage now puts
such a net's driver back at its size before the stage and gives the loads
over the limit a repeater half way to them (``slew_repeater111112``, a
BUFx4 at 471.1, 146.7 um). The router left no violation, and the top's
sign-off run passed its electrical check on the result. The stage's count
line reads ``Drivers resized: 8``, which counts the eight resize steps,
seven of them on the driver that went back to BUFx5.

2.2 The top's kit-update ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit update of the top runs its ECO rounds on both extractions of the
routing before each round, and its check after a round used to read
sign-off's extraction only. On the mended top the second round ended at
+5.6 ps by that check, while ``make flat-timing-kit``, on the router's
extraction with all eight partitions, missed setup by 6.0 ps on one
endpoint: the dispatch path from ``u_front.launch_lba[78]`` through five
BUFx2 repeaters to ``u_repeater.repeat_lba[78]``, arriving at 1,192.5 ps
against 1,186.4 ps required. The round itself had read +3.7 ps on the
router's extraction of the routing before it, so the miss came from the
round's own rerouting.

The top's kit update now checks each round's routing on both extractions
and takes a third round, on both, where either misses. On the mended top
the router's extraction of the second round's routing read -11.4 ps
before the third round, and the third round's routing read +3.4 ps on it
and +5.6 ps on sign-off's extraction (hold +11.7 and +10.2 ps at the fast
corner). The rounds changed 10,950, 825 and 120 cells. The check's logs
of each round are kept under their round's name in the kit variant's log
folder. ``make flat-timing-kit`` then passed in all four sessions, with
setup +1.5 ps at the output ``m_map_araddr[31]`` and hold +11.4 ps.

The partition took one round (164 cells), as before.

3 Sign-off
----------

The four configurations ran whole, each with ``--record``, so that each
run also wrote its figures to ``runs/signoff.csv``; the updated top ran
twice (section 3.1). The verdicts are given in the following table.

==============  ===========  ======================  =====================================================  ========  ====
Configuration   Layouts      Verdict                 Not applicable                                         Time (s)  -j
==============  ===========  ======================  =====================================================  ========  ====
gcv_bank        signed off   SIGNOFF PASS, 28        frozen, antenna, rebuilt, levels, faults,              2,115     7
                                                     record
gcv_top         signed off   SIGNOFF PASS, 29        frozen, antenna, rebuilt, faults, record               8,010     7
gcv_bank_eco    kit update   SIGNOFF PASS, 29        antenna, rebuilt, levels, faults, record               2,476     6
gcv_top_eco     kit update   SIGNOFF FAIL, 28        antenna, rebuilt, faults, record; power and ir failed  7,471     8
gcv_top_eco     kit update   SIGNOFF PASS, 30        antenna, rebuilt, faults, record                       4,877     14
==============  ===========  ======================  =====================================================  ========  ====

Their figures are given in the following table.

=====================================  ==============  ==============  ==============  ==============
Figure                                 gcv_bank        gcv_bank_eco    gcv_top         gcv_top_eco
=====================================  ==============  ==============  ==============  ==============
setup, worst corner                    +12.8 ps        +11.8 ps        +5.3 ps         +5.6 ps
hold, worst corner                     +11.1 ps        +11.2 ps        +9.5 ps         +10.2 ps
IR drop, VDD and VSS                   0.27%, 0.27%    0.27%, 0.27%    1.27%, 1.38%    1.27%, 1.38%
power                                  66.0 mW         66.1 mW         690.1 mW        692.6 mW
cell area                              6,089 um2       6,100 um2       10,928 um2      11,576 um2
lines and branches covered             100%, 99.3%     100%, 99.3%     100%, 99.3%     100%, 99.3%
mutants caught                         96.7%           96.7%           93.3%           93.3%
DRC windows, violations                40, 0           40, 0           429, 0          429, 0
=====================================  ==============  ==============  ==============  ==============

The partition's worst setup path is the output ``fch_valid`` from
``u_fill.fetch_valid``, and the top's the input ``m_map_rdata[189]`` into
``u_fetch``. The partition's surviving mutant is the error flag of
``u_tags``, an open item of the release; the top's two are the clock mutants that
the clock pin checks catch. The top's power counts each partition at the
66 mW of its own run, which was written before the top's run started.

The top's electrical check passed with the repeater of section 2.1 in
place. Sign-off's extraction of the top (version 1.6d) still gives the
trunk's 0.16 um wires the resistance of the minimum width: summed over
its resistors, clk_trunk_0_net reads 2,400.5 ohm and 24.0 fF in the
sign-off run's parasitics, against 635.1 ohm and 40.0 fF in the router's,
and clk_htree_west_net 2,103.1 ohm against 687.5 ohm.

3.1 The updated top's first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The updated top's run passed 28 checks and ended SIGNOFF FAIL on two::

   ERROR power        0 of 1 items passed, 645 s
           error run: the bench does not build: %Error: Verilator threw signal 15. ...
   ERROR ir           0 of 1 items passed, 645 s
   SIGNOFF FAIL gcv_top_eco (not signed off): 28 passed; failed: power, ir; not applicable: antenna, rebuilt, faults, record

Signal 15 is the kill that stopped the project's second ``make
gate-runs-kit`` at 20:17, which matched every Verilator process on the
machine, the sign-off run's own among them. The power and IR drop of the
updated top were therefore not judged. A second whole run was started at
22:13 on the same layouts, alone on the machine at -j 14, and passed every
check in 4,877 s::

   PASS  power        4 of 4 items passed, 1059 s
   PASS  ir           2 of 2 items passed, 1665 s
   SIGNOFF PASS gcv_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the updated top in the table above are those of the second
run; its setup, hold, area, coverage, mutant and DRC figures equal the
first run's.

3.2 Further DRC draws of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five further draws of the 1.1 partition ran after the top's run, each as
``signoff run signoff/gcv_bank.toml --only drc --seed N -j 6`` with N from
2 to 6, in 578 to 665 s each, beside the updated top's run. Each passed
with no violation::

   PASS  drc          3 of 3 items passed, 578 s    (seed 2; 643, 640, 665 and 604 s for 3 to 6)

``scripts/drc_windows.py 14 14`` on the six folders counts 40, then 27,
19, 6, 10 and 4 new windows, about 106 of the 196 in all (an estimate).

4 The project's own checks
--------------------------

The project's own checks ran on the 1.1 layouts with the results of the
following table.

=============================  ========  ===============================================
Check                          Verdict   Figures
=============================  ========  ===============================================
``make flat-timing``           PASS      setup +7.9 ps (u_merge), +15.5 ps inside each
                                         partition; hold +19.8 ps slow, +10.9 ps fast;
                                         insertion 510.4 ps, spread 47.1 ps, clock slew
                                         65.1 ps, partition pin 289.3 ps, partition tree
                                         214.9 ps (slow)
``make flat-timing-kit``       PASS      setup +1.5 ps (output m_map_araddr[31]), +6.8
                                         ps inside each partition; hold +23.5 ps slow,
                                         +11.4 ps fast; insertion 526.4 ps, spread 46.2
                                         ps, clock slew 69.5 ps, partition pin 301.8 ps,
                                         partition tree 220.5 ps (slow)
``make kit-check``             PASS      no banned instance in either level before or
                                         after the update; outline, macros and pins kept
``make layout-figures``        PASS      utilization 63.1%; channels 6.0 um at most;
                                         SLVT 10.2%, 11.7% and 10.5%
``make layout-figures-kit``    PASS      SLVT 10.2%, 17.0% and 11.6%
``make scan-shift`` and -kit   PASS      17 chains of both routed netlists, 256 bits each
``make check-floorplan``       PASS
``make reset-x``               PASS      8 and 6 control outputs known
``make equiv-gcv_bank``        PASS      EQUIVALENT to the mended RTL (20 s)
``make equiv-gcv_top``         PASS      EQUIVALENT (29 s)
``make gate-runs``             PASS      workload, errors, notices and misses on both
                                         routed netlists together, in Verilator; errors
                                         25.6 s with 9,928 entries checked
``make gate-runs-kit``         PASS      the same four runs on the updated netlists;
                                         errors 25.7 s with 9,928 entries checked
``make bench-two-lanes``       PASS      994 beats per kcycle
=============================  ========  ===============================================


5 Not run
---------

The following were not run for release 1.1, or not in full.

- The release bars. Each whole run wrote the record itself (``--record``),
  and no run compared the 1.1 layouts with a record written before it.
- ``make signoff``. Its steps were started one by one with the commands
  that it runs, and the two tops ran side by side rather than in turns.
- Further DRC draws (``--seed``) of the top, and a DRC of the whole die
  at either level.
- The four-state simulator on both routed netlists together, and timing in
  any gate-level run.
- The error-flag mutant's equivalence proof, which was left undecided on
  the 1.0 partition.
- The partition pins' clock arrival by sign-off's extraction; only the
  trunk nets' resistance and capacitance were read from its parasitics.
- ``make handoff`` from a clean clone. It ran in the working checkout on
  the built layouts.

Some of the project's checks ran more than once. ``make
flat-timing-kit``, ``make kit-check`` and ``make scan-shift-kit`` first ran
on the updated top of two rounds (the first failed, section 2.2) and ran
again on the top of three; a ``make gate-runs-kit`` started on the top of
two rounds was stopped during its build. A second ``make gate-runs-kit``
was stopped at 20:17 to keep the machine's memory for the two top-level
sign-off runs (42 GB of 47 in use), and the third, started at 20:43,
passed.
