=================================
Leyburn-GCV bank protocol models
=================================

1. Bank protocol models
=======================

The miss, fill and notice protocol of a bank is checked in two Murphi models
before gcv_tags, gcv_pending and gcv_fill are written. The message model
covers the exchange between the bank, the fetch unit, the map memory and the
notice source. The pipeline model covers the bank cycle by cycle, with only
the stalls and bypasses that the bank's rules state (Leyburn-GCV specification,
section 7). Both run with ``make model``, which generates the checker with rumur,
compiles it with ``cc -O2 -mcx16``, runs it under a five-minute limit and
fails unless the checker reports no error. Outputs go to ``build/model/``.

1.1 Message model
-----------------

The message model (``model/gcv_messages.m``) treats each transfer as one
atomic step. The bank holds its tag slots and pending waiters, the fetch unit
turns queued requests into AR bursts, and the map memory returns the beats of
each ID in burst order while interleaving IDs freely. Any beat may carry an
RRESP error. The notice source first makes a map write visible and then
delivers the notice to the tag array in a later step. A beat, AR or request
that arrives where the receiving state does not expect it stops the check with
an error.

Map contents are followed by age rather than by value. A word in the SRAM
records how many map writes to its segment have happened since it was read
from memory, and a lookup records how many have happened since the last
notice accepted before it. A served lookup must read a word no older than
itself. The sizes are listed below.

====================== ======= ==========================================
Parameter              Value   Note
====================== ======= ==========================================
Segments               2
Ways                   2       one set
Lookups in flight      2       a third arrives when one is answered
Fill beats             2       one word each
Map writes per lookup  2       cap, so that ages cannot alias
rst_n                  1       anywhere in the run
====================== ======= ==========================================

1.2 Pipeline model
------------------

The pipeline model (``model/gcv_pipeline.m``) has one rule, a clock cycle,
whose inputs are a lookup arriving at each lane's compare stage, a fill beat
for an owed burst and a notice. It holds the tag slots (state, tag, stale,
generation, beat counter), the SRAM words, the compare register of each lane
with its age order, the pending table, the fetch request queue, the owed
bursts and the fill pin register. Each cycle applies the bank's rules in
hardware order: the fill beat in the pin register writes its SRAM, the SRAM
ports for the next cycle are granted (fill first, then one ready pending
entry, then the older and the younger lane), the lanes compare against the
registered tag state, and the allocation, fill completion, notice, pending
update and drain are written at the end of the cycle. A lane that loses
arbitration or cannot allocate holds at the compare stage and compares again.
Its sizes are listed below.

====================== ======= ==========================================
Parameter              Value   Note
====================== ======= ==========================================
Lanes                  2
Ways                   2       one set
Segments               2
SRAMs                  2       one word of each segment per SRAM
Fill beats             2       beat k writes word k
Pending entries        2
Fetch request queue    2
Read stages 7 to 10    1       folded into one cycle, see 1.5
====================== ======= ==========================================

1.3 Properties and results
--------------------------

The following properties are checked. "Assert" marks a check made where the
event happens.

============================================== ======== ========
Property                                       Messages Pipeline
============================================== ======== ========
One way per segment                            yes      yes
Fill beat only into its own FILLING slot       assert   assert
Fill beats             written in burst order              assert   assert
No second AR on an ID with a burst owed        assert   assert
Lookup reads only written words of its segment assert   assert
Lookup accepted after a notice sees its write  assert   no
A waiter refers to a slot of its segment       yes      yes
A lookup waits for two fetches at most (DR-6)  yes      no
Every lookup is answered (from every state)    yes      see note
============================================== ======== ========

In the pipeline model progress is checked by three invariants instead of a
liveness property, which rumur could not finish at that size. Every waiting
entry depends on a fill in flight, every DRAINING slot has a ready waiter of
its own generation, and every FILLING slot has its burst queued, owed or in
the pin register. Fills complete whatever the lanes do, and a ready entry is
granted in any cycle without a fill beat, so these imply that each lookup
completes.

The runs below were made with ``make model`` on eight threads.

============== ========== ============ ========== ======
Model          States     Rules fired  Run time   Result
============== ========== ============ ========== ======
gcv_messages   863,498    4,085,473    22 s       pass
gcv_pipeline   1,100,609  122,175,675  166 s      pass
============== ========== ============ ========== ======

1.4 Decisions
-------------

The models made the following rules necessary or exact. They extend the bank
rules of the Leyburn-GCV specification, section 7, and belong in the
specification of gcv_tags, gcv_pending and gcv_fill.

1. A pending entry's ready bit is latched at the RLAST of its slot and
   generation, together with the burst's error flag, and stays set whatever
   happens to the slot later. Readiness taken from the slot's current state
   deadlocks when a notice or an uncorrectable ECC error turns the VALID slot
   INVALID before its waiters replay (scenario 1).
2. A lookup that compares in the RLAST cycle of its slot sees FILLING and
   joins. Its entry is written ready when its generation is the completing
   one, or it waits for a fill that never comes (scenario 7).
3. A notice in the RLAST cycle of a FILLING slot of its segment makes the slot
   DRAINING, as if stale had been set first.
4. A notice in the cycle that allocates a way leaves the new allocation alone,
   because its fetch is issued after the notice.
5. Allocation also excludes a way that either lane hits in the same compare
   cycle, so that the older lane cannot reallocate the way the younger lane is
   about to read.
6. Reads are granted in the compare cycle and read the SRAM in the next one. A
   slot's refetch may be queued in the cycle its last old-generation waiter is
   granted, which is safe only while the read stays exactly one cycle after
   the grant (scenario 8).
7. An ID carries one burst at a time. A slot stays FILLING until RLAST, also
   after an RRESP error, and rst_n makes the interconnect drop owed reads, so
   a reused ARID never receives an older burst's beats (scenarios 2 and 3).
8. An allocated slot takes the opposite generation of its last use. Any value
   is correct, because no pending entry refers to an allocatable way.

1.5 Limits of the models
------------------------

The message model abstracts the notice to one map write per segment and
follows freshness per segment rather than per entry, which is the stricter
check. It caps the map writes that one lookup sees at two, enough to show the
three-fetch wait of DR-6 when a fill is discarded on each notice.

The pipeline model leaves out the following, to finish inside five minutes:

- RRESP errors and uncorrectable ECC errors (the message model covers the
  RRESP error path, and an ECC error only turns a VALID slot INVALID, as a
  notice does);
- data freshness against notices (checked in the message model);
- the exact length of stages 7 to 10, which are folded into one cycle for the
  allocation guard;
- the per-set round-robin victim pointer (the lowest allocatable VALID way is
  taken);
- the bank input queue, the reorder buffer and result credits (lookups arrive
  at the compare stage directly, in age order per lane);
- rst_n (covered in the message model).

1.6 Testbench cases
-------------------

Each counterexample met while the models were written becomes a directed
testbench case. Scenarios 1 to 6 were found in the message model and 7 and 8
in the pipeline model.

1. Notice between RLAST and replay. Misses on segments A and B fill two ways.
   After both RLASTs, and before B's waiter replays, a notice for B
   invalidates its way. The waiter must still be answered.
2. rst_n with a read owed (DR-7). A miss issues AR for slot 1 and rst_n is
   asserted. After reset a miss reuses slot 1. No beat of the old burst may
   reach the bank.
3. RRESP error on the first beat. The slot must stay FILLING until RLAST. If
   the waiters were answered and the slot freed at the error beat, the next
   beat would land in a slot that is not in flight or is already reallocated.
4. Notice storm (DR-6). A notice arrives while the first fill is in flight and
   another during the refetch. The lookup must be answered by the second
   fetch at the latest.
5. Reallocation of a referenced way. B's fill completes, its waiter has not
   replayed, and a miss on A finds the other way busy. A must hold, or B's
   waiter reads A's data.
6. Lookup after a notice on a filling slot. B's first beat is written, a
   notice for B arrives, and then a lookup for B joins. It must wait for the
   refetch and see the new PPA.
7. Join in the RLAST cycle. A miss on A allocates a way, and a second lookup
   on A (other word) compares in the cycle that A's last beat is written. It
   must be answered from that fill.
8. Replay in the drain cycle. Two waiters of a stale fill and a third lookup
   that joined after the notice. The last old-generation waiter is granted in
   the cycle the refetch is queued. It must read the old fill's data, and the
   third lookup must wait for the refetch. This case came from the first
   version of the model's data check, which ran one cycle late, and not from
   a fault in the rules.
