.. ============================================================================
.. release_notes.rst  Leyburn-GCV release 1.2 notes
.. ============================================================================

==================================
Leyburn-GCV release 1.2 notes
==================================

Release 1.2 of Leyburn-GCV is the garbage-collection validity scanner
``gcv_top`` with eight instances of the hardened partition ``gcv_bank``,
in ASAP7 at 1.35 GHz, as signed off and as taken through the kit update
by ECO. The release is the repository at one commit, named in the README,
together with the views that ``make handoff`` rebuilds from it.

1  Contents
===========

The repository holds the RTL of both levels and the SRAM models, the
testbench with its reference model, the Murphi models of the bank
protocol, the constraints of both modes, the floorplan, grid, scan, clock
and repair scripts of both levels, the kit update and its ECO, the
sign-off configurations with the locked limits, and the documents and run
records. The tools that the build needs are listed in the README.

The hand-off views are not committed. ``make handoff`` writes them for
each level as signed off and after the kit update, and their contents are
given in the Leyburn-GCV integration notes, section 8. The listing of the
views of this release, with their checksums and the pin-order comparison
before and after the update, is ``runs/handoff.txt``.

2  Sign-off
===========

Release 1.2 rebuilds the top's clock tree, so that the constraints' limit
of 70 ps on clock paths holds on the sign-off command's extraction, which
reads the tree's 0.16 um wires at the minimum width. On that extraction
release 1.1 read up to 109.6 ps at the H-tree's root inputs (118.5 ps
after the kit update). The RTL, the constraints and the partition are
those of release 1.1; the top was laid out again from the tree stage on
in an empty build folder, and both levels were taken through the kit
update (Leyburn-GCV run record of the column clock tree). The partition's
layouts came out equal byte for byte to those of release 1.1. Each level
was then judged by a whole run of the sign-off command, which gave the
verdicts in the following table; the tops' runs renewed their record of
main figures (``--record``). Each level then ran again under the release
bars: all four passed. ``make signoff`` as one run was not run on the 1.2 layouts;
release 1.1 passed it under the release bars.

==============  ===========  ============================================
Configuration   Layouts      Verdict
==============  ===========  ============================================
gcv_bank        signed off   SIGNOFF PASS, 29 checks passed
gcv_top         signed off   SIGNOFF PASS, 29 checks passed
gcv_bank_eco    kit update   SIGNOFF PASS, 30 checks passed
gcv_top_eco     kit update   SIGNOFF PASS, 30 checks passed
==============  ===========  ============================================

The project's own checks, among them flat timing of all eight partitions
in all six sessions and the clock slew at every tree pin on sign-off's
extraction at every corner and mode, passed on both sets of layouts.
The equivalence of the top's routed netlist with the RTL and the
testbench runs on both routed netlists together passed too.

3  Open items
=============

The items that stay open at this release are given in the following
table. Each stands in ``signoff/pending`` or in the README with its best
figure.

=================================  =======================================  ==========================================
Item                               Best figure                              Cause
=================================  =======================================  ==========================================
30 ps setup reserve for the kit    +15.5 ps inside each partition, +4.8 ps  the repair stages aim at 5 and 10 ps of
update                             at the top (flat timing, slow corner)    margin, and paths in the top's merge and
                                                                            in the partition stay below 30 ps
error-flag mutant of the           proof undecided after 1,482, 1,934 and   the equivalence checker found no relation
partition                          4,042 s under the map port's rules       between the two flags that it could prove
wide clock wires in sign-off's     clk_trunk_0_net 2,400.5 ohm by it,       sign-off's extraction reads the 0.16 um
extraction                         635.1 ohm by the router's                trunk at the minimum width
CI time                            44 minutes against an aim of 30          the partition's and the top's flows and
                                                                            the top's routing check run in sequence
=================================  =======================================  ==========================================

4  Known limitations
====================

The following limits of the flow and of the kit bound what the release's
figures mean.

- Typical-only SRAM views. The SRAM macros of both kinds have a
  timing view at the typical corner only. Every path that starts or ends
  at a macro is timed at the slow and fast corners with that view, so its
  slack, and each timing model where such a path reaches a port, is an
  estimate (Leyburn-GCV integration notes, section 10).
- DRC windows. The sign-off command runs the kit's deck on the windows
  that it draws over the die, not on the whole layout. Its draws cover
  about 106 of the partition's 196 windows (six draws) and 429 of the
  top's 2,145 (one draw of the 1.2 top in each of its two runs, as signed
  off and after the update), and the router's own check is the only check
  of the rest.
- LVS without device extraction. ASAP7 has no LVS deck, so the sign-off
  command traces the GDS's metal and vias to the cells' pins and compares
  the connectivity with the routed netlist. A fault inside a cell's layout
  is not seen.
- Extraction of wide clock wires. The sign-off command's extraction gives
  the 0.16 um wires of the top's clock tree the resistance and
  capacitance of the minimum width (13.0 to 15.5 ohm/um, against 3.4 to
  5.5 ohm/um by the router's extraction). By it the partition clock pins
  of the 1.2 top arrive 14.9 to 21.1 ps later than by the router's. The
  clock balance, insertion and skew are therefore judged by the project's
  flat timing on the router's extraction, the clock slew on both
  extractions, and the top's timing is repaired on both extractions and
  judged by sign-off on its own.
- Timing at the top against abstract views. The sign-off command times
  the top with each partition as its timing model. Flat timing of all
  eight partitions is the project's own check.
- Gate-level simulation. The sign-off command's gate-level runs simulate
  each level's routed netlist with the other level as RTL, without
  timing. The project's own runs simulate both routed netlists together,
  also without timing and with cell models written from Liberty
  (Leyburn-GCV run record of testbench runs on the routed netlists of both
  levels).
- Power. The power check counts 9 mW for each SRAM macro and uses the
  activity of the testbench's sustained workload.

5  Changes since the first sign-off
===================================

The first sign-off was ``make signoff`` from a clean checkout of commit
30f064d. The changes since are given in the following table.

==============================  =========================================================
Change                          Effect
==============================  =========================================================
column clock tree,              no run of the top's tree longer than about 111 um, so that
release 1.2                     the 70 ps clock slew limit holds on sign-off's extraction
clock slew on sign-off's        ``make clock-slew-signoff`` reads every tree pin of both
extraction, release 1.2         levels on the whole runs' parasitics; flat timing reads
                                the clock slew at the typical corner too
far ends in the kit round,      buffers on the paths of ends more than 5% of the period
release 1.2                     short after setup repair step up a size at a time
ECC injection, release 1.1      flip B inverts its bit, so both flips on one position
                                leave the word intact; the errors run checks it
slew stage, release 1.1         takes every buffer size, and gives a net that the largest
                                buffer leaves over the limit a repeater half way; reads
                                the timing repair's layout from a kept copy, so that it
                                is redone from the same layout
third kit round at the top,     each round's routing is checked on both extractions, and
release 1.1                     a third round follows where either misses
kit update as an ECO            fractional-drive and SLVT sequential cells banned, wire
                                capacitance of M1 to M7 raised by 10%, taken on both
                                signed-off layouts without moving outline, macros or pins
dispatch repeater stage         the broadcast is registered once in the middle of the
                                spine, so a hit takes 18 of the 20 cycles and the dispatch
                                credit loop 8 cycles (RTL change after freeze, top only)
tap select and merge row read   the tap's select is an AND-OR of one-hot matches, and the
                                merge selects each landing entry's FIFO row a cycle ahead
tap and repeater regions        each tap lies in a 12 um band beside its partition, the
                                repeater in a box on the spine's centre line
clock balance                   the tree stage prices the wide trunk wires at their built
                                width, and the partition's insertion is read from its
                                routed layout
slew stage on the routed top    upsizes the drivers of the last slew misses
two-round kit ECO at the top    the second round repairs on both extractions
testbench                       18-cycle hit path, two-cycle notice lead, clock pin checks
                                of the two clock mutants, the random run with two lanes
landing checks                  run side by side in lanes at pinned thread counts
make signoff                    two chains side by side, the signed-off layouts and the
                                kit update, with the release bars on request; ran
                                unattended under the release bars on the 1.1 layouts
content stamps of scripts       a step that reads a committed script or constraint file
                                is redone when its content changes, not its date
hand-off record                 folder listings with checksums and the pin-order
                                comparison, committed with each release
gate-level runs                 the sustained workload, errors, notices and misses runs
                                on both routed netlists together, before and after the
                                update
mutant equivalence job          the partition against its error-flag mutant under the
                                map port's rules, undecided, with a failing case
==============================  =========================================================

The specification's section 15 gives the reasons for the repeater stage
and its effect on every figure that it moves.

6  Rebuilding
=============

Every result is rebuilt from the committed files. The commands and the
time each took on this machine (15 cores) for release 1.1, whose build
steps this release shares, are given in the following table.

==========================================  ==================================================
Command                                     Time and run
==========================================  ==================================================
``make ci``                                 2,643 s, landing checks of commit 181d306
``make final-gcv_bank final-gcv_top``       1.1 build from an empty build folder, at 8
                                            threads: about 25 minutes
``make kit-eco-gcv_top``                    about 45 minutes at 8 threads: the partition's
                                            round about 8, the top's three rounds 2,246 s
whole sign-off runs                         under the release bars at -j 7: 2,007 and
                                            2,533 s for the partition, 7,006 and
                                            7,238 s for the top
``make signoff``                            16,250 s on the built layouts, the top's
                                            kit-update ECO redone
``make handoff``                            88 s in the working checkout with the layouts
                                            built; not run from a clean clone
==========================================  ==================================================
