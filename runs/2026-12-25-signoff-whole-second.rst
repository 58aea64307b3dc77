..
   ---------------------------------------------------------------------------
   2026-12-25-signoff-whole-second.rst  Whole sign-off runs of commit cc474bd
   ---------------------------------------------------------------------------

Whole sign-off runs of commit cc474bd
=====================================

Both levels were rebuilt from the sources of commit cc474bd: the LBA
registers numbered from 0, the 70 ps clock slew limit, the timing repair
stage after routing, the top's trunk and H-tree, and the stronger grid
over the order-buffer SRAMs. The sign-off command then ran whole on the
partition and on the top level, each with ``--record``, which wrote its
figures to ``runs/signoff.csv``.

1 Partition
-----------

The partition passed every check, in 38 minutes::

   PASS  structure    7 of 7 items passed    note: unread inputs that are listed: 29
   PASS  crossings    6 of 6 items passed    note: listed with a reason, and not
                                             verified: static/bank_id_q
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed  (setup +18.0 ps, hold +10.4 ps)
   PASS  drc          3 of 3 items passed    (40 of 196 windows)
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed    26 of 30 caught, 2 more equivalent;
                                             19 of 20 control mutants
   SIGNOFF PASS gcv_bank: 27 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults, record

The figures were 6,020 um2 of cells, 327,850 um of wire and 65.9 mW at the
slow corner on the workload. The surviving mutants are an error bit of the
tag array inverted when a slot is invalidated, a release condition stuck
at 1, two waiting-generation flags of the pending table and one bit of the
tag array's touched flags. They stand as listed misses.

2 Top level
-----------

The first start of the top's run stopped its equivalence and RTL checks
with an error, because the configuration listed the partitions' scan
inputs under ``[[inserted]]``, which takes ports only::

   ERROR equiv   [[inserted]] ports: u_bank*/scan_in* matches no port of the
                 final netlist

Those 17 inputs are fed by the last flop of a top chain segment in the
layout and by the scan ports in the RTL. They were taken off the list and
stand in ``signoff/pending``; stitching each top segment after its
partition chain instead of ahead of it would remove the difference. The
run was started again.

The second start ran whole in 116 minutes, most of them in the DRC deck's
429 windows running beside the other checks. It wrote the top's figures
to ``runs/signoff.csv`` and ended::

   SIGNOFF FAIL gcv_top (not signed off): 27 passed; failed: rtl; open: equiv

The checks printed::

   PASS  structure    7 of 7 items passed    note: unread inputs that are listed: 8
   PASS  crossings    6 of 6 items passed
   OPEN  equiv        5 of 6 items passed    fail macros: 17 of 5992 macro inputs
                                             differ (pending)
   ERROR rtl          4 of 6 items passed    fail macros: the same 17 (pending);
                      error registers: 43 of 12647 registers' next states are
                      undecided, with differences elsewhere
   PASS  slack        42 of 42 items passed  (setup +0.6 ps, hold +4.0 ps)
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed    (1.27% on VDD, 1.37% on VSS)
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed    27 of 30 caught, 20 of 20 control
                                             mutants; the same three survivors
                                             as in the first run
   PASS  drc          3 of 3 items passed    675851 markers in 16 rules that
                                             stock blocks break too
   PASS  levels       1 of 1 items passed    (the partition's report says PASS)
   PASS  power, macros, grid, placement, bench, coverage, clocks, sdc,
         constrained, exceptions, corners, parasitics, size, design, lock

The RTL check's register item is undecided on 43 registers of the head
(``u_front.held_pending``, ``u_merge.ring_error`` and others) and errors
because the 17 scan inputs differ; the same registers were undecided in
the first run. The IR drop passes with the stronger grid, and slack passes
with the trunk and the repair stage, but the setup margin is 0.6 ps, well
short of the 30 ps that the kit update needs.

3 Not run
---------

``make signoff`` was not run as one command; its steps were run one by
one. The DRC deck ran on 429 of the top's 2,145 windows and 40 of the
partition's 196, as the command draws them.
