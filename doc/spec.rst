.. ============================================================================
.. spec.rst  Leyburn-GCV specification
.. ============================================================================

=========================
Leyburn-GCV specification
=========================

1  Function
===========

Leyburn-GCV is the garbage-collection validity scanner of the SSD
controller. For each page of a victim superblock it decides whether the
page still holds live data. A page is live when the forward map still
points the page's LBA at that page's PPA. Live pages leave the block as
LBA/PPA pairs for relocation, and dead pages are dropped.

Summary pages arrive on a 256-bit AXI4-Stream, eight LBAs a beat in page
order. The first beat of a victim carries the victim's base PPA, and the
expected PPA of page *p* is the base plus *p*. The block hashes each LBA to
one of eight map banks, looks the LBA up in that bank's slice of the
forward-map cache and compares the cached PPA with the expected one. Misses
fetch their 256-byte map segment over a 256-bit AXI4 read master. Map-update
notices invalidate cached segments. Results are put back in page order,
live pages are packed, and the pairs leave on a 512-bit AXI4-Stream. A
register ring on a separate clock reaches each bank.

The ports, protocols, register maps and the outcome of each meeting of
requests on one address are given in the Leyburn-GCV interface document.

The block is implemented in ASAP7 for 1.35 GHz at the slow corner (SS,
0.63 V, 100 C), with hold also met at the fast corner.

2  Structure
============

2.1  Levels
-----------

The block has two levels. The top level, ``gcv_top``, contains the front
end, the order buffer, the merge, the map fetch unit, the notice intake and
the first node of the register ring. It instantiates eight copies of one
hardened partition, ``gcv_bank`` (``u_bank0`` to ``u_bank7``, written out
without a generate loop). Each partition contains one slice of the map
cache and its lookup lanes.

The data flow runs from west to east. A summary beat enters the front end
in the head at the west end of the die. The front end writes the beat into
the order buffer and broadcasts its entries along the spine. The broadcast
is registered once by a repeater stage near the middle of the spine, and
from there each bank's tap, placed beside its own partition, picks up to
four entries for that partition. The partition's
lanes look the entries up and return results in dispatch order
to a result FIFO at the head. The merge reads the order buffer in page
order, waits until the results of the next entries are present, and packs
the live pairs into relocation beats. Fetch requests travel west along the
spine to the fetch unit, and fill data travels east from tap to tap, one
partition pitch a cycle.

2.2  Parameters
---------------

The sizes shared by both levels are parameters of the package ``gcv_pkg``,
listed in the following table.

=================  =====  ===================================================
Parameter          Value  Meaning
=================  =====  ===================================================
LANES_PER_BANK     1      lookup lanes per bank (L), 1 or 2 legal
BANKS              8      map banks and partitions
DSP_SLOTS          4      dispatch slots per bank per cycle
QUEUE_DEPTH        32     bank input queue entries, equal to dispatch credits
RESULT_DEPTH       32     result FIFO entries per bank, equal to result credits
ROB_DEPTH          64     reorder buffer entries per bank
PENDING_DEPTH      16     pending table entries per bank
SETS, WAYS         16, 4  tag array, slot = 4 x set + way, 64 slots
OB_BEATS           128    order buffer depth in beats
SEQ_BITS           8      defined in the package, not used by the current merge
=================  =====  ===================================================

LANES_PER_BANK is set from synthesis to come nearest 37,000 cells per
partition and 34,000 at the top. The partition synthesized to 41,607 cells
with two lanes and 34,385 with one, so the package sets one lane
(commit 6a3d51a). With one lane, only sequentially written victims keep the
full rate (section 12).

The RTL remains legal with two lanes. Rules in this specification that
involve two lanes, such as two misses or two SRAM reads of one bank in one
cycle, apply when LANES_PER_BANK is 2 and cannot arise with one lane.

2.3  Units
----------

The units of the top level are listed in the following table.

================  ====================  ==============================================
Unit              Place                 Function
================  ====================  ==============================================
gcv_front         head                  input register, hash, expected PPA, order-buffer write, credits, dispatch launch
gcv_repeater      spine, middle         registers the broadcast once between the front end and the taps
gcv_tap           spine, one per bank   picks up to four entries of its bank from the broadcast
gcv_order         head                  order buffer, eight gcv_sram_order macros
gcv_merge         head                  result capture, eight result FIFOs, read-ahead, head advance, compaction, relocation output
gcv_fetch         head                  round-robin fetch arbiter, AXI4 read master, fill launch
gcv_notice        head                  notice register, hash, notice to one bank
gcv_top_regs      head                  ring node 0 and the head's registers
gcv_reset_pipe    head                  reset synchronizers, head and spine reset copies, port enable
================  ====================  ==============================================

The units of the partition are listed in the following table.

================  ====================================================================
Unit              Function
================  ====================================================================
gcv_queue         32-entry input queue, up to four writes and L pops a cycle
gcv_lane          one per lane: tag stage, SRAM read, syndrome, entry select and compare
gcv_tags          tag array in flops, slot states, allocation, notices
gcv_pending       16-entry pending table of lookups that wait for a fill
gcv_fill          fill beat counting, ECC encoding and SRAM writes, fetch request FIFO
gcv_sram_arb      SRAM port arbitration between the fill, replays and the lanes
gcv_rob           64-entry reorder buffer and the in-order result port
gcv_ecc_enc       SEC-DED encoder
gcv_ecc_dec       syndrome and parity of a stored word
gcv_bank_regs     ring node of the bank and its registers
================  ====================================================================

``gcv_ring_node`` serves both levels. The wrappers ``gcv_sram_map``,
``gcv_sram_order``, ``gcv_clock_gate``, ``gcv_sync`` and ``gcv_reset_sync``
hide the macros, clock gates and synchronizers from the rest of the RTL.
Each lane's registers sit behind a separate clock gate.

3  Clocks, resets and modes
===========================

3.1  Clocks
-----------

The block has two clocks, which are asynchronous to each other. They are
listed in the following table.

==========  ========  ===================  ========================================
Clock       Port      Period               Registers
==========  ========  ===================  ========================================
clk         clk       740.7 ps (1.35 GHz)  all datapath registers at both levels
ring_clk    ring_clk  5.0 ns (200 MHz)     the ring nodes and their side of each crossing
==========  ========  ===================  ========================================

Either clock may run slower than rated, provided clk is no slower than
ring_clk.

Every crossing between the clocks is inside ``gcv_ring_node``. It is a
toggle handshake, and the read data is held stable until the ring side has
taken it. The request and acknowledge toggles pass through three-flop
``gcv_sync`` synchronizers, and each domain's reset reaches the other side
through a two-flop one. The toggles take one stage more than the resets
because a reset clears the far toggle one source cycle after it asserts.
With the extra stage that change cannot overtake the reset through the
synchronizers and pass for a handshake.

3.2  Modes
----------

The constraints have two modes, given in the following table. Each clock
has 20 ps of setup and 8 ps of hold uncertainty in both modes, and 5% OCV
is applied at sign-off.

=======  =========  =======  ===========  ===========
Mode     test_mode  scan_en  clk          ring_clk
=======  =========  =======  ===========  ===========
func     0          0        740.7 ps     5.0 ns
shift    1          1        10 ns        10 ns
=======  =========  =======  ===========  ===========

In shift mode both clocks run at 100 MHz on the same ports. Capture cycles
of full scan are not a separate timing mode.

3.3  Resets
-----------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain, each
alone. Both are asserted asynchronously at the top's ports and deasserted
through two-flop synchronizers in the head. The head drives each partition's
``rst_n`` and ``ring_rst_n`` ports from a pipeline of registers after the
synchronizers, and the logic inside both levels uses these copies as
synchronous resets. In shift mode ``test_mode`` bypasses the synchronizers.

Each half of a crossing between the clocks also takes the other domain's
reset through a ``gcv_sync`` and clears its toggle flags while either
reset is seen. The outcome of a ring request that meets a reset is given
in the Leyburn-GCV interface, section 10.6. In short, a request caught by
a reset gets exactly one response, comes back unchanged, or gets nothing,
and it is never performed twice.

The effect of each reset alone is given in the following table.

==========================  ===============================================================
Reset                       Effect
==========================  ===============================================================
rst_n alone                 Clears the clk-domain registers: order buffer pointers, credits,
                            the spine's valid bits, tags (all ways invalid), pending tables, reorder buffers, result
                            FIFOs, MAP_BASE, ECC_INJECT and the counters of all nodes. Beats
                            accepted before the reset produce no output, and the first beat
                            after it starts a new victim. Map reads still owed are dropped by
                            the interconnect. The ring keeps running, and a request to a node
                            whose clk side is in reset passes that node unchanged.
ring_rst_n alone            Clears the ring nodes' frame registers and toggle flags. Core state,
                            traffic and register contents are kept. Frames that reach a node
                            whose ring side is in reset are dropped.
both                        Both of the above.
==========================  ===============================================================

No port accepts a transfer while the logic behind it is in reset. The
head's logic takes the synchronized reset one register after the
synchronizer, so its registers are cleared at the second clk edge at which
``rst_n`` is low. From then until the block leaves reset
``s_sum_tready``, ``s_upd_ready`` and ``m_map_rready`` are 0, and
``m_rel_tvalid`` and ``m_map_arvalid`` are 0. A beat, notice or R beat
taken at the first or the second such edge is discarded with the rest of
the traffic in flight. After the reset the ports open a few cycles after
the head leaves reset, once every partition takes transfers again.

The spine's registers take the head's spine copy of the core reset through
one local copy register each. The taps reset their valid bits from their
copy, which also drives the partition's ``rst_n``, and the repeater stage
resets its eight valid bits from a copy of its own, loaded from the same
spine copy in the same cycle, so the stage and the taps that it feeds leave
reset together. The repeater's bank, rank, LBA and base registers have no
reset, and ``ring_rst_n`` does not reach the stage.

Each partition registers its ``rst_n`` and ``ring_rst_n`` pins like every
other input and resets all its registers, the pin registers included, from
those copies. It takes transfers from the second cycle in which its
``rst_n`` pin is high, and ring frames from the second ring_clk cycle in
which its ``ring_rst_n`` pin is high (Leyburn-GCV interface, section 9.2).

Each reset's minimum length follows from the ring node, where both halves
of the crossing must be cleared before either leaves reset. The needs
found by analysis of the RTL, and the minimum that this specification
states, are given in the following table.

==========  =====================================================  ==========================
Reset       Needed at a ring node                                  Stated minimum
==========  =====================================================  ==========================
rst_n       4 ring_clk periods plus 1 clk period                   32 clk and 6 ring_clk
                                                                   cycles
ring_rst_n  1 ring_clk period plus 3 clk periods, and at least     32 clk and 6 ring_clk
            4 clk periods                                          cycles
==========  =====================================================  ==========================

``rst_n`` must last until the ring side of every node has seen it through
its synchronizer and the three-flop acknowledge synchronizer has settled on
the cleared flag. ``ring_rst_n`` must last until the cleared request flag
has passed the three-flop request synchronizer on the clk side, and until
the clk side has seen the ring reset itself. Both conditions of the stated
minimum must hold, which comes to 30 ns at the nominal clocks and covers
both needs. The reset pipeline releases a reset later than it asserts it,
so the length seen at each node is at least the length at the port. The
testbench asserts each reset for the stated minimum.

4  Hit pipeline
===============

4.1  Stages
-----------

The hit path is given cycle by cycle in the following table. Cycle 0 is the
cycle of the summary handshake, a value is in cycle *n* when a register
loaded at the end of cycle *n* - 1 holds it, and an entry counts as out in
the cycle in which ``m_rel_tvalid`` first presents it.

=======  ============  ==========================================================
Cycle    Unit          Work
=======  ============  ==========================================================
0        port          handshake, summary port registers loaded
1        gcv_front     bank hash and unwritten test of each LBA, base PPA,
                       working beat register loaded
2        gcv_front     per-bank counts, credit check, rank of each entry in its
                       bank, order-buffer write, launch register loaded
3        spine         broadcast from the head into the repeater registers
4        gcv_repeater  broadcast from the repeater into the tap registers
5        gcv_tap       slot *k* takes the bank's entry of rank *k*, expected PPA,
                       partition pin registers loaded
6        gcv_bank      queue bypass or queue write, set read, tag stage loaded
7        gcv_lane      stage 6: tag compare, SRAM grant, way allocation
8        gcv_lane      stage 7: SRAM read
9        gcv_lane      stage 8: SRAM output register loaded
10       gcv_lane      stage 9: syndrome and parity, selected entry XOR expected
                       PPA
11       gcv_lane      stage 10: compare, result register loaded
12       gcv_rob       reorder-buffer write, in-order retire into the ``res_``
                       registers
13       spine         tap result register loaded
14       spine         return along the spine into the head's capture register
15       gcv_merge     result FIFO write, write count, ready bit of the waiting
                       entry
16       gcv_merge     head advance, group register loaded
17       gcv_merge     compaction, relocation output register loaded
18       port          ``m_rel_tvalid``
=======  ============  ==========================================================

The lane stages keep the numbers of the first plan (stage 6 to stage 10),
by which the partition's rules in this specification name them. Since the
repeater stage they fall in cycles 7 to 11.

The partition takes eight cycles from ``dsp_`` at its pins (cycle 5) to
``res_`` at its pins (cycle 13). A hit therefore takes 18 cycles against
the limit of 20, without bank contention and with ``m_rel_tready`` held
high. The repeater stage (cycle 4) is one of the three spare cycles that
the plan kept for repeaters on the spine, and two remain. The workload run
of the testbench on the RTL of commit 9c6532e prints FIGURE
hit_latency_cycles 18 (section 14). The design before the repeater stage
measured 17 with one lane (Leyburn-GCV run record, partition outline for
one lane, commit 0abc1bc). Contention in the partition adds cycles: an entry that finds
the queue occupied waits there, a lookup whose set changed in the cycle its
copy was read compares again one cycle later, and a lookup that loses its
SRAM holds at stage 6.

Every top-level input of the summary, notice and map read data ports goes
straight into a register beside its pins, and every top-level output comes
straight from a register. The exceptions are ``m_rel_tready``, which
reaches the output register and its skid entry through the pop condition,
``m_map_arready``, which reaches the ``m_map_arvalid`` register through one
gate, and ``ring_in``, which enters the head's ring node directly on the
5 ns ring clock. Results from the taps are captured in the head before any
logic, and every partition input and output is registered at its pin.

The order-buffer words of a beat are read ahead and are not on this path.
A beat written in cycle 2 is read in cycle 3 at the earliest, gets its
distances in cycle 5, is resolved in cycle 6, and can be used by the
advance from cycle 7.

A notice is taken into its port register in cycle 1 and hashed, leaves the
notice register in cycle 2, reaches the partition's ``upd_`` pins in
cycle 3 and changes the tag array at the end of cycle 4. A summary entry
accepted in the same cycle passes the repeater stage, reaches its
partition's pins in cycle 5 and reads its set in cycle 6. The notice
therefore leads it by two cycles at the partition's pins, where it led by
one before the repeater stage. The notice path itself is unchanged, and
the outcomes of the Leyburn-GCV interface, section 10.1, still hold,
because they need only that the notice is not later than the entry.

4.2  Merge head advance
-----------------------

The advance is one cycle and is not pipelined. Each bank returns its results
in dispatch order, which is page order. When the read-ahead reads an
order-buffer word it gives each dispatched entry the FIFO index of its
result and its distance, the number of results of its bank still to be
written before its own. The head keeps for each bank the count of numbered
entries less the count of written results, and an entry's distance is that
count plus the number of earlier entries of its bank in the beat.

The read-ahead keeps four beats in a ring of entries. A beat enters the
ring with its ready bits low and is resolved in the next cycle. Results
written in the meantime are counted first, entries whose results are
already in the FIFO take their verdicts from it, and entries whose
results arrive in that cycle take them from the capture registers. From
then on the distance of each waiting entry counts down by its bank's
arrivals, and the result on lane *l* belongs to the entry whose distance
is *l*. Unwritten entries are ready at once. When a beat is read ahead,
each of its entries also takes the row of its bank's result FIFO, from
the FIFO's next state, and its bank's arrivals of that cycle, so that the
beat is resolved by FIFO index alone and never selects among the 256
verdicts of all banks in one cycle. A distance lies between -32
and 31, because the result FIFO and the ring each hold 32 entries, so six
bits hold it.

The window is the next eight entries from the head pointer and may span two
beats of the ring. The advance takes the leading ready entries of the
window, stops after an entry that carries the last-entry flag, and happens
only when the output stage has room. The loop holds only the registered
ready bits, a leading-ones count and the pointer.

The merge cannot wait on a full result FIFO. The oldest unconsumed result
of a bank belongs to the earliest window entry of that bank, so a full
FIFO always holds a ready entry at the head of its bank's order.

5  Flow control and credits
===========================

5.1  Dispatch
-------------

The head keeps one dispatch credit counter per bank, reset to 32. A launch
spends one credit per entry, and the bank returns credits on ``dsp_credit``
as entries leave its queue for a lane. A beat is split over cycles only
when a bank gets more than four of its entries or lacks credits. The
entries of each bank are launched in page order. Unwritten entries
(LBA 0xFFFF_FFFF) are not dispatched.

An entry leaves the queue only with a free reorder-buffer entry. The
reorder buffer counts its occupancy with the retires of a cycle taken one
cycle late, which keeps the retire logic off the pop path. With 63 or 64
entries in use the queue may then be offered one pop fewer for a cycle.

5.2  Results
------------

Each bank keeps a result credit counter, reset to 32, and spends one credit
per result it sends. The head returns credits on ``res_credit`` as the
merge consumes results from the bank's 32-entry result FIFO. Fills and
notices are always accepted by the bank and have no ready signal across the
spine. Fetch requests use valid and ready between the bank and the fetch
unit.

5.3  Credit loops
-----------------

A credit loop must hold at least as many credits as the bank can use during
one trip around the loop, that is, the loop length in cycles times the L
entries that a bank drains or retires a cycle. The two loops are given in
the following table, in the cycles of section 4.1 for an entry that meets
an empty queue.

=========  =============================================================  ======
Loop       Path                                                           Cycles
=========  =============================================================  ======
dispatch   credit spent at launch selection (2), repeater register (3),   8
           tap register (4), partition pin register (5), queue pop (6),
           ``dsp_credit`` register (7), tap register (8), head register
           (9), next selection (10)
result     credit spent at retire (12), tap register (13), capture (14),  9
           result FIFO write (15), merge advance (16), ``res_credit``
           register (17), tap register (18), partition pin register
           (19), counter update (20), next retire (21)
=========  =============================================================  ======

The repeater stage lies on the broadcast only. It lengthens the dispatch
loop from 7 to 8 cycles and leaves the result loop at 9, since the credit
and result returns run from the taps to the head without it.

At the stated rate of one beat a cycle, a sequentially written victim
brings every bank one entry a cycle, and the bank drains L entries a
cycle. The credits that one trip around each loop can hold up are given
in the following table, against the 32 entries of the bank's input queue
and of the result FIFO.

=========  ======  ===========================  ===========================
Loop       Cycles  One lane (L = 1)             Two lanes (L = 2)
=========  ======  ===========================  ===========================
dispatch   8       8 x 1 = 8 of 32, 24 spare    8 x 2 = 16 of 32, 16 spare
result     9       9 x 1 = 9 of 32, 23 spare    9 x 2 = 18 of 32, 14 spare
=========  ======  ===========================  ===========================

The queue therefore still covers the dispatch loop at the full rate, and
the spare dispatch credits absorb beats that bring up to four entries to
one bank, three more than one lane drains in that cycle. The spare result
credits let a bank run ahead of the merge head. If the two remaining spare
cycles are also spent on the spine, each with a matching stage on the
credit return beside it, a loop grows by at most two cycles for each, to
at most 12 cycles for dispatch and 13 for results. Two lanes would then
hold up at most 26 of the 32 credits. The 8 credits of the first plan
sustained only 0.8 beats a cycle with one lane (DR-5).

6  Ordering
===========

Results of one bank return in that bank's dispatch order, the merge
consumes entries in page order, and relocation pairs leave in page order.
A relocation beat holds pages of one victim only. An entry accepted after
a notice sees the map after that notice, because the notice reaches the
tag array in no more cycles than a summary entry accepted in the same
cycle needs to reach its tag compare. The block assumes that a notice is
sent only after its map write is visible on the map port.

The exact outcome wherever requests meet on one address or resource is
given in the Leyburn-GCV interface, section 10.

7  Map cache
============

7.1  Segments and slots
-----------------------

A segment is the 64 entries of one bank that share LBA[31:9], indexed by
LBA[8:3]. The tag array of a bank has 16 sets of 4 ways (64 slots), with
set LBA[12:9] and tag LBA[31:13]. The hash, the word layout and the map in
memory are given in the Leyburn-GCV interface, section 5.

Each slot is in one of the states of the following table.

==========  ==================================================================
State       Meaning
==========  ==================================================================
INVALID     holds nothing
FILLING     fetch queued or issued, burst not complete
VALID       filled, serves lookups
DRAINING    fill complete but stale or failed, serves only its current waiters
==========  ==================================================================

Each slot also holds its tag, a stale flag, an error flag, a generation bit
and a beat counter. A lookup that hits a VALID slot goes on to SRAM
arbitration. A lookup that matches a FILLING slot that is not stale joins
the pending table with the slot's current generation. A lookup that matches
a stale FILLING slot or a DRAINING slot joins with the next generation and
waits for the refetch. A lookup without a match allocates a way, queues a
fetch request and joins with the new generation.

At most one way per bank is allocated a cycle, written in the compare
cycle. A way may be allocated only when all of the following hold:

- it is INVALID or VALID
- no lookup of any lane reads it in stages 7 to 10 or holds it in the
  result register
- neither lane hits it in the same compare cycle
- no pending entry refers to it

An INVALID way is taken first, otherwise a round-robin pointer of the set
chooses. The new allocation takes the opposite generation of the way's
last use. When two lanes miss on one segment in one cycle, the older
allocates and the younger joins its slot. When they miss on different
segments, the younger holds. A lane that cannot allocate (no allocatable
way, pending table full or fetch request queue full) holds at the tag stage
and compares again in the next cycle.

On the RLAST of a burst the slot becomes VALID, or DRAINING when it is
stale, when any beat had an RRESP error, or when a notice for its segment
arrives in that cycle. A notice in the cycle that allocates a way leaves
the new allocation alone, because its fetch is issued after the notice. A
slot stays FILLING until the RLAST of its burst, also after an RRESP error,
so its ARID carries one burst at a time and is not reused while data for
it can still arrive.

A DRAINING slot is refetched under the next generation when that generation
has waiters, and otherwise becomes INVALID. The slot is marked for refetch
in the cycle after its last waiter of the completed generation has left the
pending table. In the next cycle the lowest marked slot is picked, when the
fetch request queue has room for two requests, and in the cycle after that
its generation flips, it becomes FILLING again and its request is queued.

7.2  Pending table and SRAM arbitration
---------------------------------------

The pending table holds 16 entries of reorder-buffer index, slot, word,
entry in word, expected PPA and generation. At the RLAST of a slot every
entry with that slot and generation sets its ready bit and copies the
burst's error flag. The bit stays set whatever happens to the slot later,
such as a notice or an uncorrectable word that makes it INVALID. A lookup
that joins in the RLAST cycle of its slot has seen the slot FILLING, and
its entry is written ready when its generation is the completing one.
Ready entries re-enter at SRAM arbitration one a cycle, oldest first,
without repeating the tag compare. A replay takes an idle lane back end,
or else the youngest lane's, whose lookup then holds.

The four SRAMs of a bank have one port each. In each cycle the arbiter gives
the fill write its two SRAMs first, then serves a ready pending entry, and
then the lane lookups, older first. A bank reads at most L words a cycle,
one per lane back end, and a replayed pending entry takes a lane's back
end. A lookup that loses holds at the tag stage. Two lanes that read the
same word of the same segment share one read. A read is granted in the
compare cycle and reads the SRAM in exactly the next cycle. A refetch can
therefore be queued safely after its slot's last old-generation waiter has
been granted, because the refetch cannot write before that read and
fill-first arbitration keeps fill beats off the SRAM being read. Fills
complete whatever the lanes do, so the pending table cannot deadlock the
bank. The protocol models that checked these rules are described in
Leyburn-GCV bank protocol models.

7.3  Memories
-------------

The block has 40 SRAM macros, each behind a wrapper. They are listed in the
following table.

============  ==========================  =====  =================================================
Memory        Macro                       Count  Word
============  ==========================  =====  =================================================
map cache     fakeram_256x128, one port   32     four 30-bit PPAs and 8 SEC-DED check bits
order buffer  fakeregfile_128x64, 1R 1W   8      one entry slot of a beat: LBA, expected PPA, 2 flags
============  ==========================  =====  =================================================

Each bank's four map SRAMs hold 64 slots of 16 words. Word *w* of slot *s*
lies in SRAM *w* mod 4 at address 4 *s* + *w*/4, so the eight bank slices
together hold 512 segments or 32,768 map entries. Macro *i* of the order
buffer holds entry slot *i* of each of the 128 beats. Results, tags and
pending entries are held in flops.

Both macro kinds have only a typical timing view, so all timing figures
that involve them are estimates. The kit's model of the two-port macro
has the wrong ports and its SRAM model ORs writes, so the project writes
behavioural models of both.

7.4  SEC-DED code
-----------------

Each map word is protected by a (128,120) SEC-DED code. The word is
{check[7:0], ppa3, ppa2, ppa1, ppa0}, with PPA *j* in data bits
30 *j* + 29 to 30 *j*. Data bit *i* has the code *c(i)*, the (*i* + 1)-th
integer in 1 to 127 that is not a power of two. Check bit *j*, for *j*
from 0 to 6, is the XOR of the data bits whose code has bit *j* set.
Check bit 7 is the XOR of the 120 data bits and check[6:0], so a clean
word has even parity over all 128 bits.

The decoder computes the syndrome *s* (the recomputed check[6:0] XOR the
stored one) and the parity *p* of all 128 stored bits. The outcomes are
given in the following table.

=====  ========  ================================================================
*p*    *s*       Outcome
=====  ========  ================================================================
0      0         clean
1      any       single error, counted as corrected. Data bit *i* is flipped when
                 *s* = *c(i)*, and otherwise a check bit was hit and the data is good.
0      nonzero   uncorrectable, verdict live with the error flag, slot invalidated
=====  ========  ================================================================

The lane never forms the corrected word. Stage 9 registers the selected
entry XOR the expected PPA together with *s* and *p*, and stage 10 tests
that difference against the one data bit that a correction would flip in
the entry. The entry matches when the two are equal, which gives the same
verdict as a compare of the corrected entry.

8  Floorplan
============

8.1  Outline
------------

The die is a rectangle of about 2 to 1. The head holds the top's logic and
the order buffer at the west end, a spine runs east from it through the
middle of the die, and the partitions stand in two rows of four along the
spine. The regions are given in the following table, with coordinates in
micrometres from the southwest corner.

==========  ==================  ==========  ==========================================
Region      x                   y           Contents
==========  ==================  ==========  ==========================================
die         0 to 642            0 to 328    1.96 to 1
head        0 to 60             0 to 328    front end, order buffer, result FIFOs, merge,
                                            fetch, notices, ring node 0, reset synchronizers
spine       60 to 642           134 to 194  broadcast pipeline, taps, returns, fill
                                            broadcast, fetch requests
south row   62, 208, 354, 500   2 to 134    u_bank0 to u_bank3, orientation R0
north row   500, 354, 208, 62   194 to 326  u_bank4 to u_bank7, orientation MX
==========  ==================  ==========  ==========================================

Each partition is 140 by 132 um. The channels between partitions are 6 um
wide and hold no cells. The ring runs from the head east along the south
row through ``u_bank0`` to ``u_bank3`` and back west along the north row
through ``u_bank4`` to ``u_bank7``, so each hop is between neighbours.
Partitions route on M1 to M6. The top routes signals on M1 to M7 and uses
M8 and M9 for power only.

8.2  Partition size
-------------------

The partition's outline is derived from its synthesis at full size with
one lane in the Leyburn-GCV partition budgets, section 1. The two-lane
partition needed a slot of 150 by 138 um, on which one lane would have
started at about 56%. The slot keeps the width of 140 um and is 132 um
high, so that the one-lane partition starts at 63.3%. The die follows as
62 + 4 x 140 + 3 x 6 + 2 = 642 um by 2 + 2 x 132 + 60 + 2 = 328 um.

Inside the partition the four SRAMs stand upright in two facing pairs along
the edge away from the spine, with the lane datapath in the 22 um channel
between the pins of each pair. They take 84 um of the 132 um height, and
the band along the spine edge holds the tag array, the pending table and
the port registers.

8.3  Spine height
-----------------

The wires along the spine are the dispatch broadcast
(8 x {valid, bank[2:0], rank[1:0], lba[31:0]} and the base PPA, 334
wires, since each tap forms the expected PPAs itself), the fill broadcast
(about 270), fetch requests (8 x 31), returns and credits (72 with one
lane, 96 with two) and notices (about 30). The broadcast runs twice
between the head and the repeater stage (section 8.5): east from the front
end into the repeater, and back west from the repeater to the taps of
``u_bank0``, ``u_bank1``, ``u_bank6`` and ``u_bank7``. The fullest part of
the spine therefore carries about 334 x 2 + 270 + 248 + 72 + 30 = 1,290
wires with one lane.

The wires run on the horizontal layers M2, M4 and M6. The track counts in
the 60 um spine, at the pitches of the technology LEF, are given in the
following table. The usable share is taken low on M2 because of the cell
rails and the pins of the spine's registers, and on M4 and M6 for the
vias of the crossings into the partitions and the power connections.

=====  ========  ==========  ============  ==============
Layer  Pitch     Tracks      Usable share  Usable tracks
=====  ========  ==========  ============  ==============
M2     0.036 um  1,666       20%           333
M4     0.048 um  1,250       60%           750
M6     0.064 um  937         60%           562
total            3,853                     1,645
=====  ========  ==========  ============  ==============

The 1,290 wires fill 78% of the usable tracks. A spine of 45 um would
give 1,234 usable tracks, fewer than the wires, so the spine is 60 um
high. The first plan counted about 1,200 wires with a broadcast of
expected PPAs (about 530 wires) that ran once, and came to the same
height.

8.4  Pins
---------

Each partition has its signal pins on the edge that faces the spine and its
clock pin at the middle of that edge. With one lane it has 686 pins, and
with two 689. The 140 um edge offers 3,888 M3 tracks and 2,916 M5 tracks,
so the pins take about one track in ten. The top's pins stand on the edges
given in the following table. The north and south pins lie over the head,
within 60 um of the west edge, because the partitions leave only a 2 um
strip to the die edge east of it.

=======  ===========================================================  =====
Edge     Interfaces                                                   Pins
=======  ===========================================================  =====
west     summary in (s_sum\_), relocation out (m_rel\_)               878
north    map read master (m_map\_)                                    334
south    notices (s_upd\_), ring, ring_clk, resets, scan, test_mode   163
corner   clk, at the southwest corner beside the clock generator      1
=======  ===========================================================  =====

8.5  Taps and repeater
----------------------

Each tap is held by a placement region in the half of the spine beside
its own partition. The region is a band 12 um deep along that partition's
spine edge and as wide as the partition, in the south half for ``u_tap0``
to ``u_tap3`` and in the north half for ``u_tap4`` to ``u_tap7``. The tap
drives the partition's ``dsp_``, ``fil_`` and ``upd_`` pins, which lie
along that whole edge. Synthesis names the gates of the dispatch select
apart from their tap, so the band holds the tap's own cells and the logic
found backward from its partition's ``dsp_`` pins as far as the tap's
registers, 9,971 cells for the eight taps. The select is the last logic
before the partition's input registers, so it drives only the short hop
to the ``dsp_`` pins. The front end gives each entry of a bank its own
rank, so at most one entry matches a slot, and the select is an AND-OR of
the one-hot matches.

The repeater stage is held in a box of 40 by 20 um centred at x = 316 um
on the spine's centre line. That is halfway between the head's east edge
and the middle of the farthest taps, those of ``u_bank3`` and ``u_bank4``,
so the run from the front end to those taps is split into two hops of
about the same length. The front end's 334 launch registers are held in a
band 12 um deep at the head's east edge over the spine's height, where the
broadcast enters the spine. The depths and the box are settings of the
top's placement stage.

The hops of the routed top of commit 9d1fda7 are given in the following
table, as the distance between the ends of each path and the worst slack
at the slow corner on the router's extraction (Leyburn-GCV run record,
broadcast repeater, tap regions and clock balance).

=====================  ============  ============  ==========================================
Hop                    Ends (um)     Worst (ps)    Worst path
=====================  ============  ============  ==========================================
front end to repeater  248           +91.3         launch registers to ``u_repeater``
repeater to taps       108 to 269    +39.8         ``u_repeater`` to ``u_tap3``
tap to partition       22 to 88      +15.1         ``u_tap2`` to ``u_bank2`` dsp_ppa
=====================  ============  ============  ==========================================

Up to the signed-off layouts the taps had no region, and placement pulled
their entry registers toward the head, which left about 510 ps of buffered
wire between ``u_tap3``'s registers and ``u_bank3``'s pins after the kit
update (DR-18).

9  Clocking
===========

9.1  Structure
--------------

The clk pin is at the southwest corner. The top's tree is a trunk on M6
and M7 from the pin to the middle of the partition array at (351, 164),
followed by a column tree to the eight partition clock pins. The trunk is
about 523 um long. The partition pins stand in four columns at x = 132,
278, 424 and 570, with a south pin at y = 134 and a north pin at y = 194 in
each. Each column has a root buffer of its own at the middle of the spine,
which drives a run along the spine to a repeater 110 um east or west of
the middle, and on to the column's tap buffer on the middle line, which
drives the column's two pins 30 um north and south. The runs to the outer
columns are 219 um long; those to the inner columns go out to the repeater
past their column and back 37 um, so that every partition pin is the same
eight buffers from the clock pin and the first runs are alike. Each
partition pin is about 772 um of wire from the clock pin on the outer
columns. That is 17 um more than the 755 um on which DR-11 was worked,
because the partitions are 132 um high instead of 124 um and the trunk
runs on its own line above the tree's.

The trunk and tree wires are 0.16 um wide with double spacing. The plan
asked for double width, but the kit's width table on M6 and M7 allows only
0.032, 0.16, 0.288 um and wider, and a rule of 0.064 um was routed at the
minimum width.

Sign-off's extraction reads these wires at the resistance and capacitance
of the minimum width (13.0 to 15.5 ohm/um), and the clock slew limit of
70 ps holds on that reading too. On it a run's slew grows with the square
of its length, and a run of 174 um puts about 110 ps at its far end. No
run of the tree is therefore longer than about 111 um: the trunk has five SLVT
buffers (BUFx16f), four steps of 111 um and a last run of 80 um, which
carries the four columns' root buffers, and each column's run has one
repeater. BUFx16f is faster than BUFx24 at these loads (20 to 30 fF), with
the same input capacitance and output slew. The buffers are placed by the
flow's own script, and the runs to the outer and to the inner columns,
and the trunk, each take a line of their own in the spine, 4 um apart, so
that they do not compete for M6 tracks.

The top's tree stage times the partition pins, and the root pin of the
register tree, with M6 and M7 set to 3.9 ohm/um and 0.24 fF/um. These are
the means of the router's extraction over the trunk and H-tree nets of the
top of commit 9d1fda7, which read 3.4 to 5.5 ohm/um and 0.20 to 0.30 fF/um
net by net, vias and pin stubs included. The layers' sheet figures scaled
to 0.16 um give 2.4 ohm/um, and at the minimum width of 0.032 um they are
11.86 ohm/um on M6 and 12.53 ohm/um on M7. The layers themselves are set,
because the placement estimate prices clock wires by the clock layers' own
figures. The register tree is built and timed at the plain M6 and M7
figures, since its wires have the minimum width, and its arrivals are
moved by the trunk's difference up to its root pin.

The tree builder then builds the top registers' tree below a root buffer
(BUFx12f) placed 3 um beside the trunk buffer nearest to the registers'
centre. Placed at their centre, the root's input pin and wire loaded a
trunk net, whose far end then read more than 70 ps of slew.
Each order-buffer SRAM gets a leaf buffer of its own. All top registers,
in the head and in the spine, are balanced to the partitions' registers by
delay buffers at the root of their tree, against the partition's own
insertion at the slow corner, from its clock pin to the middle of its
flops' arrivals. The tree stage reads that insertion from the session that
writes the routed partition's slow-corner timing view (180.7 to 209.8 ps,
middle 195.2 ps), so it follows the partition whenever the partition is
rebuilt. Up to the signed-off layouts it was a hand-set figure of the
stage (170 ps at commit 30f064d). The ring_clk pin is on the south edge
beside the ring ports, and the tree builder builds its tree under the same
insertion cap.

The tree stage repairs timing first with the trunk at the plain M6 and M7
figures, where hold into the partitions binds, then at the built width,
where setup into the partitions and hold out of them bind, and repairs
hold once more at the plain figures, so that timing is closed on both
extractions that read the layout. Sign-off's extraction clocks the
partitions later than the router's extraction does. The arrivals and clock
slews on the routed top of this tree are given in the following table
(slow corner, no derate; the router's extraction of the layout flow and
sign-off's extraction of a partial sign-off run of the electrical checks,
Leyburn-GCV run record of the column clock tree).

=====================================  ====================  =====================
Figure                                 Router's extraction   Sign-off's extraction
=====================================  ====================  =====================
partition pins, arrival                288.0 to 305.0 ps     303.5 to 326.1 ps
slew at trunk and tree inputs          59.8 ps at most       58.4 ps at most
=====================================  ====================  =====================

Both slews at most are at clk_trunk_4/A, whose input run has 19 um on M4
at the minimum width. The make target ``clock-slew-signoff`` reads the
clock slew at every pin of both levels' trees on sign-off's extraction, at
each corner and mode, after each top's whole sign-off run.

Flat timing on the router's extraction stands in for the clock balance
(section 9.2).

9.2  Insertion and skew
-----------------------

The insertion delay to any flop is capped at 650 ps to balance with the
buffer manager, and the skew across the hierarchy at 120 ps. Both are
shared out as given in the following table.

=========================================  ========
Insertion delay share                      Budget
=========================================  ========
clock pin to partition pin, spread incl.   330 ps
partition pin to flop, spread incl.        230 ps
reserve                                    90 ps
total                                      650 ps
=========================================  ========

The reserve covers the late derate (5% of 560 ps, 28 ps) and the kit
update's 10% more wire capacitance (about 25 ps), with the rest as margin.

The skew is shared as given in the following table.

=================================================  ========
Skew share                                         Budget
=================================================  ========
spread between the eight partition pins            30 ps
spread inside a partition                          40 ps
top registers against partition registers          50 ps
total                                              120 ps
=================================================  ========

The partition master is timed with its clock arriving anywhere in the
window of the partition pins, so one master holds in all eight
clock-arrival contexts (Leyburn-GCV partition budgets, section 3).
The clock slew at every pin of a tree is limited to 70 ps at every corner
and mode by the constraints of both levels. That is under a tenth of the
period. The tree's slew at the slow corner is about 1.15 times the typical
one, so 70 ps corresponds to about 61 ps typical, and it leaves about 9 ps
over the worst slew of the first routed tree (60.7 ps) for the kit update's
added wire capacitance.

Insertion delay to every flop, the spread of clk arrivals across the
hierarchy, the clock slew at every pin of the tree and flat timing over all
eight partition instances are measured by ``make flat-timing`` on the
routed top, one session for each corner and mode. It fails where a figure
is over its limit.

10  Power
=========

Each partition has M1 and M2 rails, M5 and M6 straps and its supply pins
on M6. The top adds M7 straps over the whole die and M8 and M9 straps fed
at the bump sites. The drops of the two levels add, so the 3% static IR
budget per rail is shared as given in the following table. Each SRAM macro
is taken at 9 mW.

==========  ======  =========  ===========================================
Level       Share   At 0.63 V  Path
==========  ======  =========  ===========================================
top         2%      12.6 mV    bumps to the partitions' M6 supply pins
partition   1%      6.3 mV     M6 supply pins to cells and macros
total       3%      18.9 mV
==========  ======  =========  ===========================================

At 9 mW and 0.63 V each macro draws 14.3 mA, a partition's four macros
57 mA and the top's eight 114 mA. The cells' share is taken from the
activity of the sustained workload run.

11  Test
========

All registers are scanned. Clock gates are opened by ``scan_en``, and the
reset synchronizers are bypassed by ``test_mode``. The chains are given in
the following table.

=============  ======  ====================  ===================================================
Chain          Count   Ports                 Path
=============  ======  ====================  ===================================================
core           16      scan_in, scan_out     one of the two core chains of one partition, then a
                                             segment of top registers (chain 2b + c starts
                                             with u_bank<b> chain c)
ring           1       ring_scan_in,         the ring nodes: u_bank0 to u_bank7 in ring order,
                       ring_scan_out         then the head
=============  ======  ====================  ===================================================

No chain mixes clocks. Chains are stitched by location after the first
global placement, and no chain ends on the first stage of a
synchronizer. The SRAM arrays are not tested by scan, and the four flops
of the top's reset synchronizers, which have an asynchronous clear, are
bypassed in shift mode and stay out of the chains.

Of the top's 13,494 registers after synthesis (commit 9c6532e), 13,389
are clk scan flops in the top's segments of the core chains, 101 are
ring_clk flops in the head's part of the ring chain, and four are the
reset synchronizers' flops. The revision added the repeater stage's 335
registers (the 334 broadcast bits and its reset copy) and the merge's 512
FIFO row registers to the top segments, which the stitch spreads over the
sixteen segments like every other top flop. The partition's chains and
the ring chain are unchanged. The chain lengths are given in the
following table.

=====  ======  ===============================  ===============================
Chain  Count   Placed top of commit 30f064d     Placed top of commit 9d1fda7
=====  ======  ===============================  ===============================
core   16      4,708 to 4,710 flops, 783 or     4,761 to 4,763 flops, 836 or
               784 of them at the top           837 of them at the top
ring   1       1,197 flops, 101 at the top      1,197 flops, 101 at the top
=====  ======  ===============================  ===============================

Each core chain holds 3,925 or 3,926 flops in its partition. The figures of
commit 30f064d are those of the signed-off layouts, and the figures of
commit 9d1fda7 are those that its scan stitch reports after the first
global placement. The lengths of the signed-off design are also given in
the Leyburn-GCV integration notes, section 6.

The plan puts each top segment ahead of its partition chain. The layout
puts it behind, so that every partition pin keeps the net that the RTL
gives it and only the scan output ports are rewired: the sign-off
comparison of the final netlist with the RTL accepts rewired ports, not
rewired pins of a hardened partition. The chains' lengths and clocks are
the same either way.

12  Performance
===============

With resident segments the block accepts one summary beat a cycle on
sequentially written victims. The figures that the sustained workload run must reach are given in section 14.

Sequentially written victims keep the rate with one or two lanes, because
any eight consecutive LBAs inside one 512-LBA region fall in eight
different banks, so such a beat gives every bank one entry. With one lane
the workload run of the testbench on the RTL of commit 9c6532e measures
1,000 beats per kcycle, as it did before the repeater stage (Leyburn-GCV
run record, partition outline for one lane, commit 0abc1bc).

Victims of uniformly random LBAs do not keep the full rate with one lane.
Each bank then drains one entry a cycle against a mean arrival of one
entry a cycle, and has no spare rate to catch up after a beat that brings
it two or more entries. The random run on the RTL of commit 9c6532e
measures 958 beats per kcycle with one lane under Verilator and 932 in the
simulator, against 960 before the repeater stage (Leyburn-GCV run record,
partition outline for one lane).
Only sequentially written victims are required to keep the rate with one
lane.

With two lanes the four-slot dispatch split sets the ceiling for random
LBAs. A given bank receives five or more of a beat's eight entries with
probability 20,637 / 8\ :sup:`8` = 0.123%, and such a beat takes two
cycles. For eight banks that is 0.98% of beats, which gives a ceiling of
1000 / 1.0098 = 990 beats per thousand cycles. This is below the workload
target of 995 and is an open limitation of two lanes (DR-17). The random
run on a two-lane copy of the RTL of commit 9c6532e (``make
bench-two-lanes``, in the simulator) measures 994 beats per kcycle, which
lies within the spread of that estimate over its 1,024 beats. The two-lane
RTL of commit 25fd3bb measured 993 (Leyburn-GCV run record, partition paths
cut in the RTL).

A miss holds its bank's results in the reorder buffer. Other banks run up
to 32 results ahead, and the missing bank accepts up to 96 more entries
into its queue and reorder buffer, which fills them about 98 cycles after
the miss's summary handshake. The miss's AR leaves 14 cycles after that
handshake, and the input opens again 21 to 24 cycles after the burst's
RLAST, so a single miss stops the summary input only when its RLAST comes
more than 75 cycles after its summary handshake, which is 61 cycles after
its AR. From 79 cycles on it always stops the input.

13  Kit update
==============

After sign-off the kit owner bans all fractional-drive cells and all SLVT
sequential cells, and raises the per-unit wire capacitance of M1 to M7
by 10%. The update is applied by script to the installed kit's cell lists
and extraction rules, and taken as an ECO on the signed-off routed
databases of both levels.

The ban is read as follows. A master is banned when its name holds xp33 or
xp67, in any threshold flavour, or when it is an SLVT flip-flop, latch
or clock gate. Names such as xp5, x2p67 or x5p33 are not banned. The
installed libraries have 39 banned names in each threshold flavour, 33
sequential masters in the SLVT sequential library and 9 more SLVT
flip-flops in the additional flip-flop libraries.

The layout flow's cell bar has kept every banned master out of synthesis
and repair from the first synthesis on, so the signed-off layouts hold no
banned instance. The ECO round still looks for them. A banned instance is
swapped to the allowed master of the same function with the same pins, an
SLVT sequential cell to its LVT twin and a fractional drive to the
smallest whole drive of its flavour. Where no such master exists (A2O1A1I,
the AOI and OAI 31 to 333 family, the hold buffers HB1 to HB4) the round
stops with an error, and the cone would have to be remapped by hand.

To leave room for the higher capacitance, the signed-off layouts keep
30 ps of setup slack and 5% free area. The layouts of commit 30f064d kept
+18.0 ps at the partition and +5.4 ps at the top, short of that reserve,
which is one of the reasons for the revision of section 15.

The update is applied as follows.

========================  ====================================================
Step                      Action
========================  ====================================================
Kit                       ``make kit`` writes the banned list, the extraction
                          rules with the capacitance of M1 to M7 scaled by
                          1.10, and the layer RC settings with the same
                          scaling, from the installed kit's files
Start                     Each level's signed-off database is copied into the
                          flow variant ``kit`` and extracted with the new rules
Round                     Banned instances are swapped. Electrical limits,
                          setup (10 ps margin) and hold (10 ps margin) are
                          repaired with the banned cells barred. Unchanged
                          cells are locked, new and resized cells are
                          legalized, and their nets are routed again
Second round              Run only where the first leaves a negative slack
Final                     Fill, final report and GDS merge of the variant; the
                          top merges the updated partition's GDS and is timed
                          against its updated views
========================  ====================================================

The ECO keeps the outline, the macro placement and the partition pins. It is
met when no level holds a banned instance and each level meets the same
targets at the new capacitance. The ECO has its own sign-off
configuration for each level, with the same limits, every corner extracted
with the updated rules, and a frozen-layout table that holds the ports,
pins, pin order, outline, logic and clock tree to the signed-off layout.
A project check holds the banned list, the outline, the macro placement and
the pin shapes to the signed-off layout.

14  Verification
================

The self-checking top-level testbench is written from this specification
and the Leyburn-GCV interface, not from the RTL. It compares each relocation pair, tlast and error flag with a reference
model, and checks the port rules in reset and the register contents. The
testbench script runs every run in a two-state and in a four-state
simulator, at the package's LANES_PER_BANK. The runs are listed in the
following table.

=============  ================================================================
Run            Content
=============  ================================================================
workload       sustained sequential victims with resident segments
random         random LBAs with resident segments, every tag bit of every way
               holding both values
misses         cold segments, duplicate LBAs in a beat, misses of both lanes on one
               segment in one cycle and in consecutive cycles, hits during fills,
               evictions with waiters, and 8,192 lookups of ``u_bank5`` in cold
               segments of their own, each counted once in MISSES
victim_ends    victims that end at every entry offset while the head waits on a
               miss, with and without live entries at the end, and victims of
               unwritten pages only
notices        notices before, during and after lookups and fills, a notice
               storm on a filling segment, and from reset on every slot of every
               bank a lookup swept across the release of a stale slot and two
               notices on a filling slot with a lookup after each
errors         RRESP errors in mid-burst, injected correctable and uncorrectable
               ECC errors, both flips on one position leaving the word intact,
               unwritten pages, and hits in every other set in the
               cycles after an uncorrectable read, each taking the 18 cycles of
               section 4.1
backpressure   random stalls of m_rel_tready and of the map read channel
ring           reads and writes of all registers of all nodes
reset_core     rst_n alone in mid-traffic with reads outstanding, and across ring
               accesses to the head and to ``u_bank7``
reset_ring     ring_rst_n alone across ring accesses to the head and to
               ``u_bank7``, with core traffic going on
reset_both     both resets together in mid-traffic, from a random start state
reset_sweep    both resets together, starting in each clk cycle of a ring write
               to ``u_bank0``, with core traffic going on
checker_fault  the workload with a deliberate fault in the checker, which must
               end in a failure
=============  ================================================================

With one lane the cases of the misses run that name both lanes pass the
same entries through the single lane. The cases between two lanes ran
only on the two-lane RTL, before commit 6a3d51a.

Every reset is asserted for the stated minimum of section 3.3. The runs of
a single reset move it across a whole ring access at a coarse step, and
then at a step shorter than a clk cycle wherever the outcome changes, which
places it in each cycle in which the crossing changes state. Every fourth
point makes an access in the first ring_clk cycle after the reset ends.
The reset_sweep run starts both resets once in each clk cycle from one
ring_clk cycle before the node takes the request to one after it answers,
51 points. It checks that the caught request is answered once, comes back
unchanged or is lost, that no stray frame appears, and that the traffic
after the reset matches the reference model. Every eighth point makes an
access in the first ring_clk cycle after the reset ends.

The workload run prints the two figures of the following table, and its
activity gives the power. The random run prints the same figures under
the names random_beats_per_kcycle and random_hit_latency_cycles, without a
target.

==========================  ====================================================  ========
Figure                      Definition                                            Target
==========================  ====================================================  ========
beats_per_kcycle            accepted summary beats per 1,000 cycles over the      >= 995
                            sustained run with resident segments
hit_latency_cycles          the largest hit latency of that run                   <= 20
==========================  ====================================================  ========

All eleven runs passed with one lane on the design before the repeater
stage (Leyburn-GCV run record, partition outline for one lane, commit
0abc1bc), where the workload run measured a hit latency of 17 cycles. On
the RTL of commit 9c6532e the workload run prints FIGURE
hit_latency_cycles 18 and FIGURE beats_per_kcycle 1000, and the random run
958 beats per kcycle with one lane under Verilator and 932 in the
simulator. The two-lane figures are given in section 12. The errors run
must take 18 cycles as the hit latency (DR-21).

The mutant check of the sign-off command ran in the whole sign-off runs of
both levels on the sources of commit cc474bd, and again alone on the
testbench of commit 7270a2e. Its results are given in the following table.

=========  ==============================  ==============================  ==============================
Level      All mutants, commit cc474bd     All mutants, commit 7270a2e     Control mutants, 7270a2e
=========  ==============================  ==============================  ==============================
gcv_top    27 of 30                        28 of 30                        20 of 20
gcv_bank   26 of 30, two more equivalent   29 of 30, two more equivalent   20 of 20
=========  ==============================  ==============================  ==============================

Both levels pass the check's thresholds (85% of all mutants and 70% of
control mutants). The surviving mutants are listed in the Leyburn-GCV run
record of the first whole sign-off runs and in the README. The four-state
gate-level simulation and the equivalence of both levels' routed netlists
pass in the same runs. The scan shift simulation runs through every chain
of both routed netlists (``make scan-shift``) and passes.

The cases added since to the misses, notices and errors runs answer the
four partition survivors that change an output and the top's survivor in a
miss counter. Each of these mutants, applied by hand to the RTL, fails its
run, and the sign-off's mutant check catches them all. The fifth partition
survivor inverts the error flag of a slot in the cycle the slot is
released. It changes no output, because no fill beat reaches a released
slot before its next allocation or refetch clears the flag. The claim holds
only under the map port's rules. At the bare partition pins the equivalence
checker finds the mutant unequal through a fill beat for a slot that has no
request, which no head sends. With the partition's inputs held to the map
port's rules, the proof stays undecided after two attempts of 1,482 and
1,934 s (Leyburn-GCV run record of the equivalence proof of the error-flag
mutant), so the survivor stays listed.

The protocol between bank, fetch unit, map memory and notices, and the bank
pipeline cycle by cycle, are model-checked before the bank's tag, pending
and fill units are written. Both models pass. What they cover and leave
out is described in Leyburn-GCV bank protocol models.

15  Revisions after the first sign-off
======================================

15.1  Size and outline
----------------------

The first synthesis set LANES_PER_BANK to 1 (section 2.2). The top level
synthesized to 52,390 cells at RTL freeze (commit b4a23b7), of which the
merge is the largest unit, against the 34,000 of the first plan. The
planned size of the top was corrected to that figure, with neither padding
nor cutting, and the cells of each unit are accounted for in the
Leyburn-GCV partition budgets, section 6. The outline at RTL freeze is
642 by 328 um with partitions of 140 by 132 um (section 8.2).

15.2  Dispatch repeater stage
-----------------------------

The repeater stage is an RTL change after RTL freeze. It is made in the
frozen design, in its RTL, constraints and layout scripts, before the kit
update is taken again. Both levels are then signed off again, and the kit
update is taken as an ECO on the revised layouts (DR-20). The partition's
RTL, pins and layout are unchanged.

Two findings gave the reasons. Flat timing of the layouts
after the kit update (``make flat-timing-kit``, layouts of commit c044757,
Leyburn-GCV run record of the kit-update ECO) missed setup at the slow
corner in the functional mode by 24.5 ps on 192 of 160,749 endpoints, with
a total negative slack of 837.7 ps. And the signed-off layouts did not
keep the 30 ps setup reserve of section 13 (+18.0 ps at the partition and
+5.4 ps at the top, ``make signoff``, commit 30f064d). The failing
endpoints are grouped in the following table.

=========================================================  =========  ==========
Start to end                                               Endpoints  Worst (ps)
=========================================================  =========  ==========
taps to the partitions' input registers (dispatch)         160        -24.5
``u_merge`` fresh_bank and fresh_index to ring_live and    31         -9.1
ring_error
``u_front`` launch_lba to ``u_tap3`` entry_lba             1          -5.7
=========================================================  =========  ==========

The worst dispatch path runs from ``u_tap3``'s registers through the
dispatch select to ``u_bank3``'s dsp_ppa input register, with about 510 ps
of buffered wire between the tap's registers and the partition pin. The
taps had no placement region, and placement had pulled their entry
registers toward the head. Two rounds of the ECO's repair and a trial with
cone rebuilding (-12.1 ps, unrouted) left these paths short. Clocking
the taps earlier would only have moved the miss to the paths into the
taps, which had no slack to give (-5.7 ps).

The placement regions shortened the dispatch crossing's wire, but its
select was a chain of priority multiplexers over the eight entries, which
took most of the cycle once the wire was short. Since at most one entry
matches a slot, the select was rewritten as an AND-OR of the matches. The
paths in ``u_merge`` read each entry's verdict out of the 256 verdicts of
all eight result FIFOs by bank and index in one cycle. The bank is known
one cycle earlier, when the beat is read ahead, so each entry's FIFO row
is selected then, from the FIFO's next state, and the landing step selects
by index alone (section 4.2). Neither change moves a result by a cycle.

The changes are given in the following table.

==============================================  ======================  ==================================
Item                                            Signed-off design       Revised design
==============================================  ======================  ==================================
broadcast from the front end to the taps        one cycle               two cycles, through
                                                                        ``u_repeater`` (334 bits)
hit latency (section 4.1)                       17 cycles, measured     18 cycles, measured
dispatch credit loop (section 5.3)              7 cycles                8 cycles
notice lead over a same-edge entry at the       1 cycle                 2 cycles
partition's pins (section 4.1)
tap dispatch select (section 8.5)               priority multiplexers   AND-OR of one-hot matches
merge verdict read at landing (section 4.2)     by bank and index,      by index, from a row selected a
                                                from 256 verdicts       cycle ahead (512 row registers)
top registers after synthesis                   12,647                  13,494
top cells after synthesis                       52,390                  52,493
tap placement (section 8.5)                     no region               12 um band beside its partition
repeater placement (section 8.5)                none                    40 by 20 um box on the spine's
                                                                        centre line at x = 316 um
trunk and H-tree wires in the tree stage        plain M6 and M7 R, C    3.9 ohm/um, 0.24 fF/um
(section 9.1)
partition insertion for the top's register      hand-set, 170 ps        read from the routed partition's
tree (section 9.1)                                                      slow view session, 195.2 ps
==============================================  ======================  ==================================

The figures after synthesis are those of the first synthesis at RTL
freeze (commit b4a23b7) and of the top's synthesis of commit 9c6532e
(``make synth-gcv_top``), from which the routed top of commit 9d1fda7 was
built. The revision adds the repeater's 335 registers and the merge's 512
row registers (``fresh_row_live`` and ``fresh_row_error``). The merge's 16
bank arrivals of its landing entries take the place of the 16 last
arrivals of its banks. The AND-OR select leaves the taps about 350 cells smaller, and
the row select takes about 3,000 cells out of the merge's landing step, so
the merge ends 415 cells smaller in spite of its new registers (Leyburn-GCV
partition budgets, section 6). The hit latency and the rates were measured
by the testbench on the RTL of commit 9c6532e (sections 12 and 14). The
reset of the new registers is given in section 3.3 and their scan chains
in section 11.

The dispatch paths are addressed by the tap regions, which leave the
select only the hop to the partition pins, and the path from the front
end into ``u_tap3`` by the repeater, which halves the run. The paths inside
``u_merge`` are not on the dispatch (DR-19), and the row select takes the
bank out of their cycle. The hops of the routed top of commit 9d1fda7 are
given in section 8.5 and its clock balance in section 9.1. The revised
design's flat timing after the kit update and its sign-off figures are
recorded with the runs that give them.
