.. ============================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ============================================================================

=========================
Leyburn-GCV design review
=========================

1  Findings
===========

Before design work the plan was reviewed by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and every finding came with a
failing case. The plan was then changed as listed. A second review of the
changed plan found four more cases, listed as DR-14 to DR-17. After the
kit update, the plan to add a register stage to the dispatch was reviewed
in the same way, against the requirements, the specification, the
interface, the RTL of the taps, the front end and the top, and the run
record of the kit update. Its four cases are DR-18 to DR-21. The change
as built was then reviewed by a reviewer who saw only the requirements,
the changed specification and the change itself, and who worked its
cases in simulation. The four faults shown are DR-22 to DR-25.

The last column gives the state of each cover. A row is marked pass when
the named runs exist and pass, partial when part of the cover passes and
the rest is not run, and open when the test, script or run does not exist
yet. The testbench runs are named as in the Leyburn-GCV specification,
section 14, and all twelve pass with one lane in both simulators
(Leyburn-GCV README, section 2). Rows that name two lanes
were covered by the testbench while the RTL had two lanes, and the
pipeline model still checks two. Both protocol models pass (Leyburn-GCV
bank protocol models, section 1.3).

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 18 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - Resident segments and uniformly random LBAs. A beat was held until
       every bank had taken its entries at L a cycle, so a beat cost the
       worst bank load divided by two, rounded up: 1.51 cycles a beat, or
       663 beats per kcycle (385 with one lane).
     - Each bank has an input queue that takes up to four entries a cycle
       and drains L a cycle, with credits per bank. A beat splits only when
       a bank gets more than four entries or lacks credits.
     - random, which measured 960 beats per kcycle with one lane
       (commit 0abc1bc) and 993 on the two-lane RTL of commit 25fd3bb.
       With one lane only sequentially written victims keep the full
       rate, as the targets allow.
     - pass
   * - DR-2
     - serious
     - One LBA on pages 3 and 5 of a beat puts both entries in one bank on
       the same word of SRAM 1, and both lanes read it in the same cycle.
       Two entries of one bank need the same SRAM a quarter of the time,
       and a fill beat takes two SRAMs.
     - A per-bank arbiter gives the SRAM ports to the fill first, then to
       the older lookup. The loser holds at the tag stage.
     - misses (duplicate LBAs in a beat, hits during fills) on the
       two-lane RTL, pipeline model
     - pass
   * - DR-3
     - serious
     - The same beat with the segment not resident. Both lanes miss against
       the same tag state and each allocates a way, giving two fetches and
       two valid ways for one segment. An allocation written one cycle late
       does the same across consecutive beats.
     - One allocation per bank a cycle, written in the compare cycle. A
       second lane that misses on the same segment joins the first one's
       slot.
     - misses (both lanes missing one segment in one cycle and in
       consecutive cycles) on the two-lane RTL, pipeline model
     - pass
   * - DR-4
     - serious
     - Victim A's last beat waits on a miss at entry 5 while victim B's
       first beat is all hits. When the fill returns, the next eight results
       are A[5..7] and B[0..4], and one relocation beat would carry both
       victims, so tlast is wrong or lost, and no null tlast beat is formed
       when A[5..7] are dead.
     - The order-buffer word carries a last-entry flag, and the merge
       advance stops after it.
     - victim_ends (every end offset, with and without live entries at
       the end)
     - pass
   * - DR-5
     - minor
     - With the four spare cycles spent on the crossings the credit loop is
       10 cycles against 8 credits, so one lane sustains 0.8 beats a cycle
       on sequential victims.
     - The queue depth follows the final loop. The 32-entry queue and 32
       credits cover it (Leyburn-GCV specification, section 5.3).
     - workload, which checks at least 995 beats per kcycle and
       measured 1,000 with one lane (commit 0abc1bc). The repeater stage
       of the dispatch revision makes the dispatch loop 8 cycles, which
       the arithmetic of the specification covers, and the workload run
       has yet to measure it on the revised RTL.
     - partial
   * - DR-6
     - serious
     - Map latency of 200 cycles and a notice to the filling segment every
       150 cycles. Each notice discarded the fill and refetched, so its
       lookups waited for ever, the bank's credits ran out and s_sum_tready
       stayed low.
     - A stale fill still serves the lookups accepted before the notice.
       Later lookups wait for one refetch, issued after the stale burst's
       RLAST, so a lookup waits for at most two fetches.
     - notices (notice storm on a filling segment), progress property
       of the message model
     - pass
   * - DR-7
     - serious
     - AR {2, 5} for segment n is owed when rst_n alone is asserted. After
       the reset slot 5 is given to segment m with the same ARID, the beats
       of n arrive first and are written as m, and a live page reads dead.
     - rst_n is also the map port's reset, and the interconnect drops owed
       reads, as the integration notes state. A slot stays in flight until
       RLAST, also after an RRESP error.
     - reset_core (reads outstanding, the map slave of the testbench
       drops owed reads), errors (RRESP error in mid-burst), message
       model
     - pass
   * - DR-8
     - serious
     - After an odd number of ring accesses the request toggle is 1.
       ring_rst_n alone returns it to 0, the clk side sees a toggle and
       performs an extra write. In the mirror case rst_n alone clears the
       seen phase, and the next access is never answered. No reset length
       prevents either.
     - Each half of a crossing also takes the other domain's reset through
       a synchronizer, the minimum reset lengths include it, and an access
       caught by a reset completes once or is dropped.
     - reset_core and reset_ring (at the stated minimum length, across
       ring accesses each way, with an access in the first cycle after
       the reset), reset_both, ring
     - pass
   * - DR-9
     - minor
     - The ring chain was to pass through all nine nodes, but the partition
       had only its two core chains, so its ring_clk flops would join a clk
       chain or stay unscanned.
     - The partition has ring_scan_in and ring_scan_out.
     - ``make scan-shift``, which shifts 256 bits through every chain of
       both routed netlists, the ring chain through all nine nodes
       included (1,197 flops at the top), and passes on the layouts of
       commit 30f064d in make signoff
     - pass
   * - DR-10
     - serious
     - Only the head was padded, so the taps' registers beside the partition
       pins were clocked near 430 ps against about 600 ps at the partition
       flops, about 190 ps of skew against the 120 ps limit. The head to far
       tap stage then needs 739 of 740.7 ps.
     - Every top register, in the head and in the spine, is balanced to the
       arrival at the partition flops.
     - ``make flat-timing`` on the routed top with all eight
       instances (layouts of commit 30f064d): the clk spread across the
       hierarchy is 41.6 ps at the slow corner against 120 ps, the latest
       flop is at 501.3 ps, and all four sessions pass setup and hold
       (+4.4 ps setup at the slow corner, +10.7 ps hold at the fast
       corner).
     - pass
   * - DR-11
     - serious
     - 755 um of trunk and H-tree from the southwest pin to the farthest
       partition pin. With centred spreads of 350 and 250 ps the latest flop
       is at 635 ps, and the kit update's 10% capacitance adds about 25 ps,
       giving about 660 ps against the 650 ps cap.
     - At most 330 ps to a partition pin and 230 ps inside, spreads
       included, which leaves 90 ps for the late derate and the kit update.
     - ``make flat-timing`` at the slow corner on the routed top of
       commit 30f064d: latest flop 501.3 ps against 650 ps, partition
       pins at 273.7 to 281.7 ps against 330 ps, and at most 215.8 ps
       from a partition pin to its latest flop against 230 ps, by the
       router's extraction. Sign-off's extraction, which prices the
       trunk's wide wires at the default width, put the partition pins
       at 331 to 343 ps on the layout of commit cc474bd. After the kit
       update (``make flat-timing-kit``, layouts of commit c044757) the
       latest flop is at 516.9 ps, the partition pins at 293.1 ps at
       most, and 223.0 ps at most inside a partition.
     - partial
   * - DR-12
     - serious
     - Results always accepted from 16 lanes into a 1,024 by 3 flop table
       need 16 decoders and a 16-way write select per entry, about 50,000
       cells against 34,000 for the whole top, which would push LANES to 1.
     - Each bank returns its results in dispatch order through a 64-entry
       reorder buffer, and the head keeps eight small result FIFOs. The
       merge's waiting entries count their own distance to their result.
     - the cell counts of each unit in the synthesis report of each
       level (``make synth-gcv_top``, ``make synth-gcv_bank``, file
       cells_by_unit.txt): the merge with its distances has 22,680 cells
       and the partition's reorder buffer 981, against about 50,000 for
       the result table alone. ``make flat-timing`` reports the worst
       slack into each top unit: the merge has +5.2 ps of setup at the
       slow corner and +12.0 ps of hold at the fast corner on the layouts
       of commit 30f064d. The placed timing of the merge alone is not
       recorded.
     - pass
   * - DR-13
     - minor
     - Of the 39 xp33 and xp67 masters of a threshold flavour, 26 (A2O1A1I,
       the AOI and OAI 31 to 333 family, HB1 to HB4) have no legal master of
       the same function, and hold repair used HB cells. The plan left no
       area or slack for a remap, and the reading of fractional drive was
       open (xp5, x2p67, x5p33).
     - The specification states the reading: names that hold xp33 or xp67,
       and SLVT sequential cells. The ECO remaps cones and repairs hold
       again with legal cells, and the signed-off layouts keep 30 ps of
       setup slack and 5% free area.
     - ``make kit-check``, which counts no banned instance at either
       level, and the sign-off runs of both ECO databases, which pass
       (layouts of commit c044757). The signed-off layouts kept +18.0
       and +5.4 ps of setup slack, not 30 ps, and flat timing after the
       update misses setup by 24.5 ps, which led to the dispatch revision
       (DR-18 to DR-21).
     - partial

The findings of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 18 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-14
     - serious
     - A fill completes and its waiters become ready. Before they re-enter
       at SRAM arbitration, a miss in the same set chooses the now valid
       way and its fill overwrites the words, so the waiters are answered
       from another segment.
     - No way is allocated while a pending entry refers to it. Ready
       waiters re-enter at SRAM arbitration without a second tag compare.
     - misses (evictions in a full set while waiters are pending),
       pipeline model
     - pass
   * - DR-15
     - serious
     - Ranks computed when a window is read ahead count earlier entries of
       the bank inside that window. After the head advances over part of
       the window the remaining ranks are stale, so an entry is judged ready
       too early, which takes a wrong result, or never, which hangs the
       merge.
     - At read-ahead each dispatched entry gets its distance to its
       result: the number of results of its bank still to be written
       before its own. It counts down by its bank's arrivals and is never
       recomputed from the window, so a partial advance cannot change it
       (Leyburn-GCV specification, section 4.2).
     - backpressure and victim_ends (partial advances), random. All
       eleven runs pass on the merge with distances.
     - pass
   * - DR-16
     - serious
     - LBA 0xFFFF_FFFF hashes to bank 3, so a stretch of unwritten pages
       puts all eight entries of a beat in one bank. That costs two
       dispatch cycles and four lane cycles a beat, about 250 beats per
       kcycle.
     - Unwritten entries are not dispatched. They are flagged in the order
       buffer, and the merge takes them as ready and dead.
     - victim_ends (a victim of unwritten pages only, an unwritten end
       behind a miss), misses and errors (5% unwritten pages). No run
       measures the rate over long stretches of unwritten pages.
     - partial
   * - DR-17
     - minor
     - Random victims with four dispatch slots and 16 credits could not
       reach the rate, because bursts of four entries to one bank exhaust
       the credits within one loop.
     - The queue and both credit counts are raised to 32. The four-slot
       split remains, and about 1% of random beats give one bank five or
       more entries, so the ceiling is about 990 beats per kcycle. This is
       an open limitation.
     - random, which measured 993 beats per kcycle on the two-lane RTL
       of commit 25fd3bb. With one lane the single lane, not the split,
       limits random victims.
     - pass, limit open

The findings of the review of the dispatch revision are given in the
following table. The revision itself changes no outcome that the
interface fixes. A notice now leads a summary entry accepted on the same
edge by two cycles at the partition's pins instead of one, fills follow
only the bank's own fetch, and the merge counts results rather than
cycles, so none of them depends on the added cycle.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 18 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-18
     - serious
     - A register added after the tap's select, at the partition's
       ``dsp_`` pins, still leaves the select and about 510 ps of
       buffered wire from the tap's registers in one cycle. The crossing
       would gain only the path from the pin to the partition's register
       and the difference of the two clock arrivals.
     - Each tap is held by a placement region beside its own partition,
       and the repeater stage is put in the broadcast, so that the run
       from the front end to the far taps is cut into two hops
       (Leyburn-GCV specification, sections 8.5 and 15.2).
     - flat timing before and after the kit update on the revised
       layouts, with the length and slack of each hop in the run record
     - pass
   * - DR-19
     - serious
     - The paths into the merge's beat window (fresh_bank and
       fresh_index to ring_live and ring_error, -9.1 ps) and the
       broadcast from ``u_front`` into ``u_tap3`` (-5.7 ps) also failed
       after the kit update, and neither is on the dispatch, so the tap
       regions do not reach them.
     - Each is closed at its own cause. The repeater stage halves the
       run of the second.
     - flat timing after the kit update on the revised layouts
     - pass
   * - DR-20
     - serious
     - Taken inside the kit-update ECO, the new flops would fail the
       ECO's frozen logic and clock tree checks, get no scan stitch, and
       break the equivalence with the frozen RTL.
     - The change is made in the frozen design, for a reason from the
       flat timing report, and signed off again. The kit update is then
       taken again as an ECO on the revised layouts.
     - ``make signoff`` from a clean checkout, the ECO included
     - open
   * - DR-21
     - minor
     - The errors run checks the hit path at exactly 17 cycles, so a
       correct design of 18 cycles fails it.
     - The testbench's constant changes with the specification's pipeline
       table, latency figures and credit loops.
     - the errors and workload runs on the revised RTL, the latter
       printing FIGURE hit_latency_cycles
     - pass
   * - DR-22
     - serious
     - The tree stage balanced the registers with the trunk at its built
       width, but repaired timing with the trunk at the plain width, where
       the partitions' registers came out 23 ps later than the top's
       instead of 10.6 ps earlier. Repair thus counted 33.7 ps of capture
       clock on the paths into the partitions that the router's
       extraction does not give, more than the 20 ps setup margin.
     - Timing is repaired at both widths, and hold again at the plain
       width (commit 9d1fda7).
     - flat timing of the routed top: the paths into the partitions
       +15.0 ps at the slow corner (run record of the broadcast repeater,
       section 4)
     - pass
   * - DR-23
     - minor
     - The tap regions held the cells named after the tap, but synthesis
       names the gates of the dispatch select apart from their tap, so
       none of the 252 drivers of a partition's ``dsp_`` pins was held.
     - The logic is found backward from each partition's ``dsp_`` pins up
       to the tap's registers and joins the tap's group, 9,971 cells in
       all.
     - the placement log of the top, and the hop table of the run record
     - pass
   * - DR-24
     - minor
     - The specification's change note gave the cell and register counts
       of synthesis with the repeater alone, before the merge's row
       registers (512 flops) were added.
     - The counts are measured again on the revised sources.
     - ``make synth-gcv_top``
     - pass
   * - DR-25
     - minor
     - The hops were stated as about 255 um each, but the launch
       registers were held nowhere (up to 346 um to the repeater) and a
       tap's band reaches its partition's far end (up to 322 um from the
       repeater).
     - The launch registers are held at the head's east edge, and the
       hops are stated as measured on the routed top.
     - the hop table of the run record: 248 um to the repeater, 108 to
       269 um on to the taps
     - pass

2  Open limitation
==================

DR-17 leaves the random-LBA rate with two lanes below the 995 beats per
kcycle of the workload target. The estimate is 990, and the random run
measured 993 on the two-lane RTL (Leyburn-GCV specification, section 12).
Removing the limit would need a fifth dispatch slot per bank, which adds
63 pins and a wider tap to every partition.

With one lane the random run measured 960 beats per kcycle, because each
bank drains only one entry a cycle. Only sequentially written victims must
keep the rate with one lane. The sustained workload is sequential, and it
measured 1,000 beats per kcycle.
