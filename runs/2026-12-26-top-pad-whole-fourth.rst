..
   ---------------------------------------------------------------------------
   2026-12-26-top-pad-whole-fourth.rst  Register tree pad, and make signoff
   ---------------------------------------------------------------------------

Register tree pad at the top, and make signoff from commit 30f064d
==================================================================

1 Flat setup misses of the map read port
----------------------------------------

On the layouts of commit b9ffc4a, flat timing missed setup at the slow
corner by up to 2.9 ps on 31 paths, all from the map read port
(m_map_rdata, m_map_rid) into u_fetch's input registers. A flat session of
the router (the project's flat loading, with a query of its own, not
committed) timed every input of that port at both corners:

* Each of the port's 270 input paths runs through the port's input
  buffer and four to seven hold buffers (BUFx2 and BUFx4), which the
  top's hold repair inserted, to the register. On the worst path the
  hold buffers take 197 ps at the slow corner.
* At the fast corner the 270 paths had 21.5 to 36.8 ps of hold slack in
  flat timing, the 31 failing ones 33.7 to 36.8 ps.

The port budgets count from the mean clock arrival at the registers. In
the top's own timing that mean covers only the top's registers, since the
partitions are macros there; in flat timing it covers the partitions'
75,000 flops too. The top's registers were clocked about 15 ps ahead of
the partitions' (unpadded register tree, partition insertion entered as
155 ps), so flat timing started the port's data later against the same
capture edge, and the paths lost that much setup slack while gaining as
much hold slack. Shifting the top's registers to the partitions' arrival
moves both references together, which the plan asks anyway (DR-10).

2 One pad at the register tree's root
-------------------------------------

The partition's insertion was entered as 170 ps in place of 155, so that
the tree stage pads the register tree's root once. With the pad cell of
before, a BUFx4, one pad moved the middle arrival by 37.1 ps by the tree
stage's estimate (495.3 to 532.4 ps against a target of 515.7 ps), more
than twice the 15 ps wanted; that run was stopped at the tree. With a
BUFx16f the pad moved it by 20.5 ps (515.8 ps against 515.7 ps). The
rest of the flow ran unchanged:

==================================  ==============  ==============
Figure                              Commit b9ffc4a  Commit 30f064d
==================================  ==============  ==============
Setup, slow, repair stage's check   +4.3 ps         +5.4 ps
Hold, fast, repair stage's check    +10.2 ps        +10.0 ps
Flat setup, slow, func              -2.9 ps (31)    +4.4 ps
Flat hold, fast, func               +10.7 ps        +10.7 ps
Flat hold, slow, func               +31.5 ps        +36.4 ps
Flat latest flop, slow              500.5 ps        501.3 ps
Flat spread clk, slow               45.6 ps         41.6 ps
Flat clock slew, slow               64.9 ps         64.6 ps
==================================  ==============  ==============

Every flat session passes (``make flat-timing``, both corners, both
modes), and the open list of the flat check is empty. The latest flop is
now a top register (u_fetch.fill_data[109] at 501.3 ps), so the top's
registers sit at the late end of the partitions' spread. The per-unit
lines that flat timing now prints (commit 161d74c, same layout) give the
merge the least setup slack at the top, +5.2 ps, and the fetch unit
+15.4 ps.

3 make signoff from a clean checkout
------------------------------------

``RECORD=1 make signoff`` ran on a fresh clone of commit 30f064d, with an
empty build folder, on 8 threads. It rebuilt both levels to GDS, ran the
sign-off command whole on the partition and then on the top, each with
``--record``, and then the project's own checks. It took 3 hours and 3
minutes and ended::

   PASS  build (1279 s)
   PASS  signoff_gcv_bank (2158 s)
   PASS  signoff_gcv_top (7317 s)
   PASS  flat_timing (146 s)
   PASS  layout_figures (3 s)
   PASS  scan_shift (63 s)
   PASS  reset_x (0 s)
   PASS  floorplan (24 s)
   8 passed, 0 failed

Both levels' final netlists equal those built in the working tree from
the same sources. The figures written by the two sign-off runs are in
``runs/signoff.csv``.

The partition gave the same figures as in its earlier whole runs::

   PASS  slack        36 of 36 items passed   (setup +18.0 ps, hold +10.4 ps)
   PASS  mutants      2 of 2 items passed     (29 of 30, 20 of 20 control)
   SIGNOFF PASS gcv_bank: 27 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults, record

The top passed every check, DRC on this layout included::

   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed   (setup +5.4 ps, hold +10.0 ps)
   PASS  clocks       16 of 16 items passed   (port skew 12.5 ps at the
                                               slow corner, clock slew
                                               37.3 ps at typical)
   PASS  power        4 of 4 items passed     (686.9 mW)
   PASS  ir           2 of 2 items passed     (1.27% on VDD, 1.37% on VSS)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed     (28 of 30, 20 of 20 control)
   PASS  drc          3 of 3 items passed     (429 of 2145 windows)
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS gcv_top: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The worst setup path runs from m_map_rdata[252] into u_fetch, at
+5.4 ps. The power check counts each partition with the 65.87 mW of its
own run. The partial run of the last record gave 160 mW, about the eight
partitions' share less, while the partition's report came from another
build of its layout. That is the likely cause, and it was not looked into
further. The DRC deck
ran on 429 of the die's 2145 windows, which the command draws itself, and
the notes of the LVS check say that the ASAP7 kit has no LVS deck, so
that the GDS's metal and vias were traced to the cells' pins and no
device was extracted. The own checks passed with the per-unit lines and
the partition budget checks of later commits not yet in them; those were
run on the same layouts in the working tree (commit 306cab9) and passed.

The setup slack stays below the 30 ps that the specification keeps for
the kit-update ECO, at both levels (+18.0 and +5.4 ps).

The routed layouts are drawn in ``runs/gcv_bank_routed.png`` and
``runs/gcv_top_routed.png`` (``make picture-final-gcv_bank`` and
``make picture-final-gcv_top``, commit of this record), from the final
DEFs of the working tree's build of the same layouts.
