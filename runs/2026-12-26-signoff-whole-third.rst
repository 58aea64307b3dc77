..
   ---------------------------------------------------------------------------
   2026-12-26-signoff-whole-third.rst  make signoff from a clean checkout
   ---------------------------------------------------------------------------

make signoff from a clean checkout of commit 28e95d4
====================================================

``RECORD=1 make signoff`` ran on a fresh clone of commit 28e95d4, with an
empty build folder, on 8 threads. It rebuilt both levels to GDS, ran the
sign-off command whole on the partition and then on the top, each with
``--record``, and then the project's own checks. It took 3 hours and 1
minute and ended::

   PASS  build (1186 s)
   PASS  signoff_gcv_bank (2058 s)
   FAIL  signoff_gcv_top (7393 s)
   FAIL  flat_timing (150 s)
   PASS  layout_figures (3 s)
   PASS  scan_shift (58 s)
   PASS  reset_x (0 s)
   PASS  floorplan (30 s)
   6 passed, 2 failed

The layouts equal those built in the working tree from the same sources
(the same final netlists of both levels). The figures written by the two
sign-off runs are in ``runs/signoff.csv``.

1 Partition
-----------

The partition passed every check::

   PASS  slack        36 of 36 items passed   (setup +18.0 ps, hold +10.4 ps)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gcv_bank: 27 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults, record

The figures were 6,020 um2 of cells, 327,850 um of wire and 65.9 mW.

2 Top level
-----------

The top passed 28 checks and failed one::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 17 crossings with no [[crossing]] entry:
           ring_scan_in (asynchronous) to u_bank0.ring_scan_in (ring_clk),
           scan_in[15] (asynchronous) to u_bank7.scan_in[1] (clk)
   PASS  slack        42 of 42 items passed   (setup +0.1 ps, hold +6.0 ps)
   PASS  ir           2 of 2 items passed     (1.27% on VDD, 1.37% on VSS)
   PASS  drc          3 of 3 items passed     (429 of 2145 windows)
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed     (27 of 30, 20 of 20 control)
   SIGNOFF FAIL gcv_top (not signed off): 28 passed; failed: crossings

The equivalence and RTL checks pass now that every partition pin keeps
the RTL's net. The scan ports' nets that reach the partitions' pins are
timed only against the shift period, so the crossings check takes them as
asynchronous inputs into clocked pins. Inside each partition they reach
only the first scan flop's SI pin, which is not selected while scan_en is
0. They were listed as a crossing of the scheme other, for functional
mode, in commit 4d2340e. The top's figures were 10,264 um2 of cells,
1,197,000 um of wire and 686.8 mW.

3 Own checks
------------

Flat timing failed against the list of open items at that commit, which
still held the rows of the layouts of commit cc474bd: the layout's misses
(setup -36.1 ps, hold -12.5 ps) are those given in the record of the
restitched top. The layout figures, the scan shift run through all 17
chains, the four-state reset run and the floorplan check passed.

4 Current top layout
--------------------

The top's layout has changed since (commit b9ffc4a, the repair on both
extractions). On that layout, with the sources of commit 4d2340e, the
sign-off command ran every check but DRC, levels and record, in 65
minutes::

   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed   (setup +4.3 ps, hold +10.2 ps)
   PASS  ir           2 of 2 items passed     (1.27% on VDD, 1.36% on VSS)
   PASS  mutants      2 of 2 items passed     (28 of 30, 20 of 20 control)
   SIGNOFF PARTIAL gcv_top (not signed off): 27 passed; not applicable:
                   frozen, antenna, rebuilt, faults; not run: drc, levels,
                   record

Levels was left out because the partition's last whole run was made on
the GDS of another build of the same layout, and DRC because it alone
takes two hours. The worst setup path now runs from m_map_rdata[141] into
u_fetch. The power check gave 160 mW, against 686.8 mW in the whole run
above, about the partitions' eight times 65.9 mW less; the cause was not
looked into. The cell area was 10,664 um2.

The partition's whole run was then made again on this build, with the
sources of commit 978336e and ``--record``, which renewed its testbench
figures in ``runs/signoff.csv``. It passed every check in 30 minutes, with
29 of 30 mutants and 20 of 20 control mutants caught. The top's levels
check, run alone after it, passed::

   SIGNOFF PASS gcv_bank: 27 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 25 s

The top's DRC on this layout is the one check left to run.
