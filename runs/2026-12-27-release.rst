..
   ---------------------------------------------------------------------------
   2026-12-27-release.rst  Release 1.0: clean make signoff and hand-off
   ---------------------------------------------------------------------------

Release 1.0: make signoff from a clean checkout, and the hand-off
=================================================================

The release run is ``RECORD=1 RELEASE=1 make signoff`` on a fresh clone of
the project, started with an empty build folder on 8 threads. It rebuilt
both levels to GDS, took both through the kit-update ECO, renewed
``runs/signoff.csv`` in partial runs of the checks that give its figures,
and ran the project's own checks on both sets of layouts. Of the four
whole sign-off runs under the release bars, both partition runs passed
in the first session. The top's run did not finish there, for memory, and
passed in a second session, run alone on the machine in the same checkout
and build folder (section 3). The updated top's run was stopped for memory
in the first session, and passed in the second, after the top's.
``make handoff`` and ``make handoff-record`` followed in the working
checkout, and ``make handoff`` ran again from a clean clone.

1 How the run went
------------------

The run began at 22:31 on commit 9254a46 with an empty build folder. Its
build step passed in 1,785 s. Its four sign-off runs then stopped at
once, because the sign-off command will not write the record in a release
run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The script was changed to write the record in partial runs of its own
(commit b864660), the checkout was moved to that commit, and ``RECORD=1
RELEASE=1 make signoff`` was started again at 23:13 in the same checkout
and build folder (a start at 23:11 on an earlier form of that commit
stopped at once on a make include that was not yet written). Its build step found every stage current (1 s), so the
layouts are those built from the empty folder. The commits between
9254a46 and b864660 change only ``scripts/signoff.sh`` and add the
hand-off record. A start on commit bf7b493 three minutes earlier was
stopped to add the release bars; processes of that start that outlived it
ran a sign-off run of the partition against a build not yet made and
rewrote ``runs/signoff.csv`` in the clone until 22:38. Their outputs were
deleted and the record file restored before the second start reached
those steps.

The script, as it then stood, began a level's whole runs only after both
levels' record runs had ended. At 00:17 its two sign-off chains were
stopped, with the record runs left going, and the whole runs were started
by hand in the same checkout with the script's own commands (``signoff run
signoff/NAME.toml -j 6 --release``), since the record and levels checks
read their files at the end of a run. The script now starts each whole
run as soon as its own record is written (commit 9f1d002). Memory, not
cores, then bounded the run. A top-level sign-off run holds about 20 GB,
and the machine has 47 GB without swap. The events are given in the
following table.

========  ==============================================================
Time      Event
========  ==============================================================
00:17     whole runs of gcv_bank and gcv_top started by hand
00:21     gcv_top stopped after four minutes, memory full (46 GB) with
          three record runs going
00:28     gcv_top started again
00:33     gcv_bank_eco started
00:35     ``make handoff`` started, at 4 threads
00:39     ``make handoff`` stopped, memory full. At 4 threads its content
          stamps differed from the build's 8, so it had begun to rebuild
          the partition. It had rewritten only intermediate stages, which
          came out equal to the first build, and no file that a sign-off
          run reads (the partition's final DEF, netlist, parasitics and
          views kept their checksums)
00:40     gcv_bank_eco stopped, memory full
01:06     gcv_top_eco started
01:12     gcv_bank passed (3,286 s); gcv_bank_eco started again at -j 4
01:17     the kernel's out-of-memory killer ended the gcv_top run after
          2,911 s, with 18 checks passed and none failed
01:22     gcv_top_eco stopped to give the top's run the memory, and gcv_top
          started a third time
01:25     a power-only record run of gcv_top started (below)
01:43     it passed, and wrote 689.2 mW
02:34     gcv_bank_eco passed (4,905 s); a power-only record run of
          gcv_top_eco started
02:52     the gcv_top_eco power record run passed, and wrote 691.5 mW
03:15     gcv_top's mutant check passed, its 26th check
03:34     the first form of this record committed; gcv_top's DRC at 178
          of 429 windows. The session's end stopped every run soon after
04:31     second session: gcv_top started a fourth time, alone on the
          machine, at -j 14, in the same checkout and build folder, whose
          layouts, partition reports and record were unchanged
06:04     gcv_top passed (5,361 s); gcv_top_eco started, alone, at -j 14
06:51     ``make handoff`` started in a clean clone (section 5)
07:35     gcv_top_eco passed (5,468 s)
07:59     ``make handoff`` passed in the clean clone (4,087 s)
========  ==============================================================

The steps of ``make signoff`` and the runs started by hand are given in
the following table, with their times. A step's time includes its waits
for the build lock and for memory shared with the others.

==========================  =======  ========  ==============================================
Step                        Verdict  Time (s)  Contents
==========================  =======  ========  ==============================================
build (first start)         PASS     1,785     both levels from synthesis to GDS
build (second start)        PASS     1         every stage current
build_kit                   PASS     2,467     kit update, ECO and views of both levels
record_gcv_bank             PASS     2,060     record figures, partition
record_gcv_top              PASS     4,585     record figures, top
record_gcv_bank_eco         PASS     2,304     record figures, partition after the update
record_gcv_top_eco          PASS     4,388     record figures, top after the update
flat_timing                 PASS     232       ``make flat-timing``
layout_figures              PASS     2,237     ``make layout-figures`` (mostly waiting)
scan_shift                  PASS     78        ``make scan-shift``
reset_x                     PASS     1         ``make reset-x``
floorplan                   PASS     31        ``make check-floorplan``
kit_check                   PASS     6         ``make kit-check``
flat_timing_kit             PASS     259       ``make flat-timing-kit``
layout_figures_kit          PASS     2         ``make layout-figures-kit``
scan_shift_kit              PASS     106       ``make scan-shift-kit``
signoff_gcv_bank            PASS     3,286     whole run, release bars
signoff_gcv_bank_eco        PASS     4,905     whole run, release bars, -j 4
record_power_gcv_top        PASS     1,079     record of the top's power, again
record_power_gcv_top_eco    PASS     1,040     record of the updated top's power, again
signoff_gcv_top             PASS     5,361     whole run, release bars, fourth start, -j 14
signoff_gcv_top_eco         PASS     5,468     whole run, release bars, second start, -j 14
==========================  =======  ========  ==============================================

2 Reproduced layouts
--------------------

The DEF, routed netlist and parasitics of both levels, and the timing
views that the run built, equal byte for byte those built in the working
tree from the sources of commit b2365ca, and the layouts after the kit
update those of commit e910aa5.
Only the GDS files differ, in their time stamps. Every figure of the
project's own checks is therefore the same as in the records of those
layouts (Leyburn-GCV run record of the broadcast repeater, tap regions and
clock balance).

The first 16 digits of the SHA-256 of each file, the same in both builds,
are given in the following table.

=========  =============  ==================  ==================  ==================
Level      Layouts        DEF                 Netlist             Parasitics
=========  =============  ==================  ==================  ==================
gcv_bank   signed off     156ac18e9a375ae8    34be6de60c152e49    ea7343e29440d997
gcv_top    signed off     d15096d619f7fd62    848401d02b7b17dd    4bdbb78e3f4222c5
gcv_bank   kit update     7dfbc4cca44fd311    378196280f4d4878    32df5c19bca6b5be
gcv_top    kit update     d4cb56d62d191920    b26e843641865e49    d80249842af18281
=========  =============  ==================  ==================  ==================

3 Sign-off under the release bars
---------------------------------

The verdicts are given in the following table.

==============  ===========  ======================  ==========================================
Configuration   Layouts      Verdict                 Checks
==============  ===========  ======================  ==========================================
gcv_bank        signed off   SIGNOFF PASS            29 passed; not applicable: frozen,
                                                     antenna, rebuilt, levels, faults
gcv_top         signed off   SIGNOFF PASS            30 passed; not applicable: frozen,
                                                     antenna, rebuilt, faults
gcv_bank_eco    kit update   SIGNOFF PASS            30 passed; not applicable: antenna,
                                                     rebuilt, levels, faults
gcv_top_eco     kit update   SIGNOFF PASS            31 passed; not applicable: antenna, rebuilt,
                                                     faults
==============  ===========  ======================  ==========================================

The partition's runs ended::

   PASS  slack        36 of 36 items passed, 902 s
   PASS  drc          3 of 3 items passed, 2594 s    (40 of the die's 196 windows)
   PASS  mutants      2 of 2 items passed            (96.7%, 100% of control mutants)
   PASS  record       67 of 67 items passed, 0 s
   SIGNOFF PASS gcv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcv_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are given in the following table.

=====================================  ==================  ==================
Figure                                 gcv_bank            gcv_bank_eco
=====================================  ==================  ==================
setup, slow corner                     +18.0 ps            +18.8 ps
hold, worst corner                     +10.4 ps            +10.6 ps
IR drop                                0.42%               0.44%
power                                  65.9 mW             66.0 mW
cell area                              6,020 um2           6,037 um2
lines and branches covered             100% and 99.3%      100% and 99.3%
DRC and router violations              0 and 0             0 and 0
=====================================  ==================  ==================

The first record run of the top wrote 162.1 mW for its power where the
whole runs give about 689 mW. The power check counts each partition at
the figure of the partition's own report, and that report did not exist
when the record run started, since the record runs then went ahead of
every whole run. A power-only record run renewed the figure (689.2 mW)
once the partition's report was written, and the same was done for the
updated top. The script now starts a top's record run after its
partition's whole run.

The top's first start was stopped by hand, and its second ended by the
kernel's out-of-memory killer when a partition's run was started beside
the two tops::

   Out of memory: Killed process 7927 (python3) total-vm:14274508kB, anon-rss:9830844kB

That run had passed 18 checks and failed none (lock, size, structure,
design, placement, grid, equiv, crossings, macros, bench, coverage,
parasitics, electrical, slack, corners, rtl, lvs and power). Its third
start shared the machine only with the updated partition's run and the
power record runs. It had passed 26 checks and failed none (mutants the
last of them), with DRC at 178 of the 429 windows that the command draws,
when the session's end stopped it.

The fourth start ran alone on the machine in a second session, at -j 14,
on the same layouts, partition report and record. The machine had 34 GB
in use eleven minutes in, the most of the samples taken, and its DRC ran
about 6.5 windows a minute. It passed every check in 5,361 s::

   PASS  slack        42 of 42 items passed, 766 s
   PASS  gatesim      24 of 24 items passed, 1015 s
   PASS  power        4 of 4 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  lvs          7 of 7 items passed, 2111 s
   PASS  ir           2 of 2 items passed, 2247 s
   PASS  routing      6 of 6 items passed, 2458 s
   PASS  drc          3 of 3 items passed, 5338 s
           note: the deck ran on 429 of the die's 2145 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       67 of 67 items passed, 0 s
   SIGNOFF PASS gcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are setup +4.9 ps and hold +9.6 ps, IR drop 1.37%, power
689.2 mW, cell area 10,912 um2, lines and branches covered 100% and 99.3%,
mutants caught 93.3% (100% of control mutants), and no DRC or router
violation. The mutant check lists the two clock mutants as survivors
(the SRAM write clock inverted, and a lane clock gate's scan enable stuck
at 1), which the project's clock pin checks catch (Leyburn-GCV README,
section 2.3).

Sign-off's extraction in this run (sign-off command 1.6d) gives the wide
trunk nets the same figures as before: clk_trunk_0_net 2,360.1 ohm and
23.93 fF over 174.3 um (13.5 ohm/um), against 605.6 ohm and 41.01 fF by the
router's extraction (Leyburn-GCV run record of the broadcast repeater, tap
regions and clock balance, section 3).

The updated top's whole run, stopped after 16 minutes in the first
session, started again at -j 14 once the top's had passed, on the same
layouts, updated partition report and record, with only the clean clone's
``make handoff`` (section 5) beside it from 06:51, at a lower priority.
It passed every check in 5,468 s::

   PASS  slack        42 of 42 items passed, 731 s
   PASS  frozen       6 of 6 items passed, 753 s
   PASS  gatesim      24 of 24 items passed, 803 s
   PASS  power        4 of 4 items passed, 1299 s
   PASS  mutants      2 of 2 items passed, 1812 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  lvs          7 of 7 items passed, 2222 s
   PASS  routing      6 of 6 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 5451 s
           note: the deck ran on 429 of the die's 2145 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       67 of 67 items passed, 0 s
   SIGNOFF PASS gcv_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures are setup +3.5 ps (3.45 ps) and hold +9.8 ps, IR drop 1.38%,
power 691.5 mW, cell area 11,470 um2, lines and branches covered 100%
and 99.3%, and mutants caught 93.3%, with no DRC or router violation.

The partition's DRC check draws 40 of the die's 196 windows. After the
release runs, five more draws of the partition's signed-off layout ran in
the release checkout, each as ``signoff run signoff/gcv_bank.toml --only
drc --seed N -j 8`` with N from 2 to 6, in 426 to 586 s each. Each passed
with no violation::

   PASS  drc          3 of 3 items passed, 414 s    (seed 2; 583, 559, 534 and 424 s for 3 to 6)
           note: the deck ran on 40 of the die's 196 windows; --seed draws others

``scripts/drc_windows.py`` places each window on a 14 by 14 grid over the
die by the centre of its well layer, which can put a window near a cell
edge into its neighbour, so its counts are estimates. By it the six draws
cover about 105 of the 196 windows, and each later draw added fewer: 39,
then 25, 18, 8, 10 and 5 new ones. The draws are therefore not uniform
over the die, and further seeds would add little. No further draw of the
top was run. The script fails on a folder without windows and on a
truncated window.

4 Project checks
----------------

Every project check passed on both sets of layouts, with the figures of
the earlier records. Lines from the step reports::

   PASS   setup                wns 4.4 ps, tns 0.0 ps, 0 violating endpoints of 162438
   PASS   hold                 wns 11.1 ps, tns 0.0 ps, 0 violating endpoints of 162438
   PASS   insertion clk        latest 505.3 ps (late, derated) ..., limit 650.0 ps
   PASS   spread clk           46.0 ps (late 459.2 to 505.3 ps, ...), limit 120.0 ps
   PASS   partition pin clk    latest 283.1 ps (late, derated) at u_bank1/clk, limit 330.0 ps
   PASS   partition tree clk   216.0 ps from the pin to the latest flop of u_bank1, limit 230.0 ps
   PASS   clock slew clk       worst 65.2 ps at clk_sram_6100232/Y, 0 of 83431 pins over, limit 70.0 ps
   PASS  gcv_top: no instance of the 198 banned cells among 266916 instances
   PASS  gcv_top: outline, 16 macros and 4199 pin shapes as in build/kit/check/gcv_top_start.txt
   PASS  chain 16 (ring_clk, 1197 flops, parity 1): 256 bits
   RESET_X PASS gcv_top: 8 control outputs known

The figures of both sets are given in the following table (slow corner
for setup, insertion and slew; worst corner for hold).

=====================================  ==================  ==================
Check                                  Signed off          Kit update
=====================================  ==================  ==================
flat setup, all 8 partitions           +4.4 ps             +3.1 ps
flat hold                              +11.1 ps            +10.3 ps
insertion, latest clk flop             505.3 ps            521.1 ps
spread of clk                          46.0 ps             45.1 ps
partition clock pin, latest            283.1 ps            295.2 ps
partition pin to latest flop           216.0 ps            223.1 ps
clock slew, worst tree pin             65.2 ps             68.8 ps
banned instances, partition and top    0 and 0             0 and 0
SLVT share, top                        12.7%               17.4%
scan chains shifted, partition, top    3 and 17            3 and 17
=====================================  ==================  ==================

5 Hand-off
----------

``make handoff`` in the release checkout was stopped at 00:39 (section 1)
and could not run there again while the sign-off runs read the build,
since its content stamps now ask for the partition to be rebuilt. It ran
instead in the working checkout at commit 701df66, whose build holds the
same layouts, at 8 threads. It rebuilt nothing but the top's timing views
of the signed-off layouts, and took 241 s. Every file that both builds
hold is equal by checksum: the DEF, netlist and parasitics of both levels
in both sets, the partition's views in both sets, and the top's views after
the update (the release run builds no views of the signed-off top).
``make handoff-record`` then wrote ``runs/handoff.txt`` in 33 s. Every
folder holds its twelve files and a matching ``manifest.sha256``, and the
pin orders before and after the update are equal::

   gcv_bank: 686 pins, equal in edge, order, layer and position
   gcv_top: 1376 pins, equal in edge, order, layer and position

In the second session ``make handoff`` ran again, from a clean clone of
commit 6a77c31 (whose design, constraints and flow are those of b864660)
with an empty build folder and an empty home folder, at 8 threads. It
built both levels from synthesis, took them through the kit update and
wrote all four folders in 4,087 s, at a lower priority than the updated
top's sign-off run, which shared the machine until 07:35. Of its 48 files,
44 equal those of the first hand-off by SHA-256. The other four are the
GDS files, which hold the time they were written; ``scripts/gds_compare.py``
compared them record by record with the date fields of the library and
structure headers blanked, and found each equal::

   PASS  .../base/gcv_bank/gcv_bank.gds = ...: 7040654 records, equal but for dates
   PASS  .../base/gcv_top/gcv_top.gds = ...: 24231778 records, equal but for dates
   PASS  .../kit/gcv_bank/gcv_bank.gds = ...: 7071111 records, equal but for dates
   PASS  .../kit/gcv_top/gcv_top.gds = ...: 25405107 records, equal but for dates

The same script fails on a copy of the partition's GDS with one
coordinate bit changed, and on a truncated copy::

   FAIL  a.gds != b.gds: 7040654 and 7040654 records
   FAIL  c.gds: bad record length 44 at byte 972

The record's script fails on a pin moved by the update (``make
handoff-record-case``, run once on these views)::

   gcv_top: DIFFERENT, 2 changed lines of 1376 pins; first lines:
   PASS  handoff record fails on a moved pin

A timing session at the slow corner in the functional mode on the routed
netlists of the release run, with the committed constraints, looked for
paths between the ports and the SRAM macros' pins other than their
clocks, at both levels and in both sets. It found none::

   report_checks -from [all_inputs] -to [get_pins -of_objects $macros \
       -filter "direction==input && name!~*clk"] -unconstrained
   No paths found.
   report_checks -from $macros -to [all_outputs] -unconstrained
   No paths found.

The same query from the macros to the registers' data pins finds paths
(for example 369 ps into ``g_lane[0].u_lane.stage9_word[119]``), so the
query is not empty by construction.

6 Not run or not met
--------------------

- ``make signoff`` did not run unattended from start to end. Its first
  start failed on the release bars, and its whole runs were started by
  hand so that they could overlap the record runs. The script now does
  both in order, but that form has run only with stand-in commands.
- ``make handoff`` did not run in the release checkout. It ran in the
  working checkout's build, with files equal by checksum to the release
  run's, and from a clean clone of commit 6a77c31, with the same files
  but for the dates in the GDS (section 5).
- The four-state simulator was not run on both routed netlists together,
  and no simulation was annotated with timing.
