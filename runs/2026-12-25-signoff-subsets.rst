..
   ---------------------------------------------------------------------------
   2026-12-25-signoff-subsets.rst  Sign-off checks run on both routed levels
   ---------------------------------------------------------------------------

Sign-off checks on both routed levels
=====================================

With one lane per bank (commit d22a1cb), the sign-off command ran its early
checks on both placed levels, and its placement, macro, grid, routing and
slack checks on both routed levels. CI runs the same subsets. The whole
sign-off run was not made on either level.

1 Partition
-----------

The early run on the placed DEF and the layout run on the routed one printed
these lines::

   PASS  constrained  19 of 19 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  sdc          21 of 21 items passed, 194 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  macros       7 of 7 items passed, 305 s
   PASS  routing      6 of 6 items passed, 461 s
   PASS  slack        36 of 36 items passed, 466 s
   figures: die_area_um2=18480 core_area_um2=17860 cell_area_um2=6009.3
            wire_length_um=3.2244e+05 setup_slack_ns=0.015791 hold_slack_ns=0.007299

The two-lane partition of commit 25fd3bb had first failed hold in shift mode
on its inputs (-23 ps on fil_data), because the shift SDC gave inputs a
minimum external delay of 0 ps where the functional one gives 40 ps. The
same spine registers drive them in both modes, so the shift SDC now takes
40 ps too, and the check passed from then on.

2 Top level
-----------

The top level's runs printed these lines::

   PASS  constrained  19 of 19 items passed, 264 s
   PASS  exceptions   3 of 3 items passed, 264 s
   PASS  sdc          21 of 21 items passed, 266 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  macros       11 of 11 items passed, 569 s
   FAIL  slack        40 of 42 items passed, 661 s
     fail hold/func/FF: -0.003276 ns (at least 0), m_map_rdata[61] to
          u_fetch.port_data[61]$_DFF_P_/D; 21 of 30441 endpoints miss
     fail hold/shift/FF: the same
   PASS  routing      6 of 6 items passed, 965 s
   figures: die_area_um2=2.1058e+05 cell_area_um2=9959.3
            wire_length_um=1.1859e+06 setup_slack_ns=0.021828 hold_slack_ns=-0.003276

The hold misses are the map read-data inputs, whose port registers stand
beside their north pins since the port bands were added. The flow repairs
hold before routing with a 10 ps margin and not after, and the routed wires
took that margin. Both rows stand in the pending list, and a hold repair on
the routed database is the next step. The top is timed by the partition's
Liberty views, not flat.

3 Coverage
----------

The coverage check of the top's configuration, which runs the eleven
testbench runs on the RTL, read 100% of 1,577 lines and 458 of 461 branches
(99.3%). The three branches not reached are two else arms of the pending
table (rtl/gcv_pending.sv, lines 205 and 220) and the test-mode arm of the
reset synchronizer.
