.. ============================================================================
.. interface.rst  Leyburn-GCV ports, protocols and registers
.. ============================================================================

=====================
Leyburn-GCV interface
=====================

1  Interfaces
=============

Leyburn-GCV has five interfaces besides its clocks, resets and scan ports.
Summary pages enter on an AXI4-Stream slave and live pages leave on an
AXI4-Stream master. Map segments are read through an AXI4 read master, and
map-update notices arrive on a valid/ready port. A register ring on its own
clock reaches one node in the head and one in each bank. Every port name
starts with the prefix of its interface, and the locked timing limits use
these prefixes.

The external delays of each interface are given in the following table.
They are taken against clk, except the ring's, which are taken against
ring_clk.

=================  ======================================  =====  ========
Prefix             Interface                               Edge   Budget
=================  ======================================  =====  ========
s_sum\_            summary AXI4-Stream in                  west   300 ps
m_rel\_            relocation AXI4-Stream out              west   300 ps
m_map\_            map AXI4 read master                    north  405 ps
s_upd\_            update notices                          south  335 ps
ring_in\_          register ring in                        south  2.25 ns
ring_out\_         register ring out                       south  2.25 ns
scan\_, test_mode  scan ports                              south  shift only
=================  ======================================  =====  ========

2  Top-level ports
==================

2.1  Port list
--------------

The ports of ``gcv_top`` are given in the following table. Bit fields are
written [msb:lsb].

===============  ===  =====  ========  ============================================================
Port             Dir  Width  Clock     Description
===============  ===  =====  ========  ============================================================
clk              in   1                core clock, 1.35 GHz
rst_n            in   1      async     core reset, active low
ring_clk         in   1                ring clock, 200 MHz, asynchronous to clk
ring_rst_n       in   1      async     ring reset, active low
s_sum_tvalid     in   1      clk       summary beat valid
s_sum_tready     out  1      clk       from a register
s_sum_tdata      in   256    clk       LBA of entry *i* in [32i+31:32i], entry 0 first in page order
s_sum_tlast      in   1      clk       last beat of a victim
s_sum_tuser      in   32     clk       base PPA in [29:0] on a victim's first beat, ignored otherwise
m_rel_tvalid     out  1      clk       relocation beat valid
m_rel_tready     in   1      clk
m_rel_tdata      out  512    clk       pair *i* in [64i+63:64i] = {2'b00, PPA[29:0], LBA[31:0]}
m_rel_tkeep      out  64     clk       8 bytes set per live pair, packed from pair 0
m_rel_tlast      out  1      clk       beat that ends a victim
m_rel_tuser      out  8      clk       bit *i* is the error flag of pair *i*
m_map_arvalid    out  1      clk
m_map_arready    in   1      clk
m_map_araddr     out  40     clk       MAP_BASE + (8 x segment + bank) x 256
m_map_arid       out  9      clk       {bank[2:0], slot[5:0]}
m_map_arlen      out  8      clk       constant 7
m_map_arsize     out  3      clk       constant 5 (32 bytes)
m_map_arburst    out  2      clk       constant 1 (INCR)
m_map_rvalid     in   1      clk
m_map_rready     out  1      clk       1 whenever the core is out of reset
m_map_rid        in   9      clk
m_map_rdata      in   256    clk       entry 8k + j of the segment in [32j+31:32j] on beat *k*
m_map_rresp      in   2      clk       nonzero is an error
m_map_rlast      in   1      clk
s_upd_valid      in   1      clk
s_upd_ready      out  1      clk       1 whenever the core is out of reset, from a register
s_upd_lba        in   32     clk       LBA whose mapping changed
ring_in_valid    in   1      ring_clk
ring_in_frame    in   44     ring_clk  ring frame (section 8.1)
ring_out_valid   out  1      ring_clk  from a register
ring_out_frame   out  44     ring_clk  from a register
scan_en          in   1                shift enable, 0 in func mode
test_mode        in   1                1 in shift mode, bypasses the reset synchronizers
scan_in          in   16               core chain inputs
scan_out         out  16               core chain outputs
ring_scan_in     in   1                ring chain input
ring_scan_out    out  1                ring chain output
===============  ===  =====  ========  ============================================================

Core chain 2\ *b* + *c* starts with chain *c* of ``u_bank<b>``. In the RTL,
``scan_in[2b+c]`` and ``scan_out[2b+c]`` connect straight to
``u_bank<b>``'s ``scan_in[c]`` and ``scan_out[c]``, and the ring chain runs
from ``ring_scan_in`` through ``u_bank0`` to ``u_bank7``. The top's own
registers are stitched into the chains in the layout, between the
partition's scan output and the top level scan output port.

2.2  Ports in reset
-------------------

Both resets are asserted asynchronously and leave reset through
synchronizers. No port accepts a transfer while the logic behind it is in
reset. The state of each port in reset is given in the following table.

================================  ===========  ====================================================
Port                              Reset        In reset
================================  ===========  ====================================================
s_sum_tready, s_upd_ready         rst_n        0 from the second clk edge at which rst_n is low
m_map_rready                      rst_n        0 from the second clk edge at which rst_n is low, and
                                               R beats owed to the block must be dropped by the
                                               interconnect
m_rel_tvalid, m_map_arvalid       rst_n        0 from the second clk edge at which rst_n is low
ring_out_valid                    ring_rst_n   0 from the eighth ring_clk edge at which ring_rst_n is
                                               low at the latest, and frames arriving at a node in
                                               ring reset are dropped
================================  ===========  ====================================================

The head's logic takes the reset one register after the synchronizer, so
its registers are cleared at the second clk edge at which ``rst_n`` is low,
and the ready outputs show 0 after that edge. A summary beat, notice or R
beat taken at the first or the second such edge is discarded with the rest
of the traffic in flight, and it produces no output after the reset. A
beat that ``m_rel`` or the AR channel presented at the first two such
edges belongs to the same discarded traffic, so the receivers must be
reset by ``rst_n`` as well.

The ports open again after the head and every partition have left reset.
The bounds that the testbench checks are given in the following table.

=============================================  ========================================================
Event                                          Bound
=============================================  ========================================================
rst_n rises                                    s_upd_ready and m_map_rready are 1, and s_sum_tready is 1
                                               while the summary path is empty, within 24 clk cycles
ring_rst_n rises, rst_n high                   a request entering ring_in 16 or more ring_clk cycles
                                               later is served
rst_n rises, ring_rst_n high                   a request entering ring_in 16 or more ring_clk cycles
                                               later is served
=============================================  ========================================================

The minimum reset lengths are given in the Leyburn-GCV specification,
section 3.3.

3  Summary input
================

A beat is accepted at a rising clk edge at which ``s_sum_tvalid`` and
``s_sum_tready`` are both 1. Each beat carries eight LBAs in page order.
The first beat after reset, and the first beat after each beat with
``s_sum_tlast``, starts a victim and gives the victim's base PPA in
``s_sum_tuser[29:0]``. Bits 31:30 of that field, and the field on every
other beat, are ignored.

Page *p* of a victim is entry *i* of the victim's beat *n*, with
*p* = 8\ *n* + *i*. Its expected PPA is the base PPA plus *p*, modulo
2\ :sup:`30`. A page is live when the map entry of its LBA holds its
expected PPA. LBA 0xFFFF_FFFF marks an unwritten page, which is dead and
causes no lookup and no fetch.

``s_sum_tready`` falls when the order buffer (128 beats) is full or the
front end cannot take another beat. It may fall at any time and the beat
then waits. The rate of acceptance is given in the Leyburn-GCV
specification, section 12.

4  Relocation output
====================

The relocation stream carries the live pages as {PPA, LBA} pairs in page
order. The rules for each beat are given in the following table.

=================  =====================================================================
Field              Rule
=================  =====================================================================
tdata              pair *i* in [64i+63:64i] is {2'b00, expected PPA[29:0], LBA[31:0]}
tkeep              bytes 8\ *i* to 8\ *i* + 7 set for each pair present, packed from
                   pair 0, so a beat with *n* pairs has tkeep = 2\ :sup:`8n` - 1
tuser              bit *i* set when pair *i* carries the error flag (section 10.4)
tlast              set on exactly one beat per victim, the beat that ends it
tdata, tuser bits  of absent pairs are unspecified
=================  =====================================================================

A beat holds pages of one victim only. A beat without a pair is sent only
to carry ``tlast``. The number of pairs in each beat other than that is
free, and the testbench must compare the stream of pairs, not the beat
boundaries. The beat that ends a victim may hold the victim's last live
pairs, or it may be a null beat (tkeep 0, tlast 1) when the final pages
taken together by the merge are all dead. A victim without a live page
gives one null beat. Once ``m_rel_tvalid`` is 1 it stays 1, and tdata,
tkeep, tlast and tuser stay stable, until the beat is taken.

5  Hash and map layout
======================

5.1  Bank hash
--------------

The bank of an LBA is

    bank = LBA[2:0] XOR LBA[11:9] XOR LBA[14:12] XOR LBA[17:15] XOR
    LBA[20:18] XOR LBA[23:21] XOR LBA[26:24] XOR LBA[29:27] XOR
    {1'b0, LBA[31:30]}

that is, LBA[2:0] XOR a 3-bit fold of the segment number LBA[31:9]. Any
eight consecutive LBAs inside one 512-LBA region fall in eight different
banks.

5.2  Segment, slot and word
---------------------------

The fields derived from an LBA are given in the following table.

=====================  =================  ============================================
Field                  Bits               Use
=====================  =================  ============================================
segment number         LBA[31:9]          23 bits, one segment per bank and region
entry in segment *e*   LBA[8:3]           64 entries
set                    LBA[12:9]          16 sets of 4 ways
tag                    LBA[31:13]         19 bits
word *w*               LBA[8:5]           16 words of 4 entries per segment
SRAM                   LBA[6:5]           *w* mod 4
SRAM address           {slot, LBA[8:7]}   4 x slot + *w* / 4, slot = 4 x set + way
entry in word          LBA[4:3]           PPA *j* in bits [30j+29:30j] of the word
=====================  =================  ============================================

5.3  Map in memory
------------------

The map is laid out by segment. Segment *n* of bank *b* is 256 bytes at
MAP_BASE + (8\ *n* + *b*) x 256. Entry *e* of it is the 32-bit
little-endian word at offset 4\ *e*, with the PPA in bits 29:0. Bits 31:30
are ignored. Entry *e* of segment *n* in bank *b* is the mapping of the
LBA {*n*\ [22:0], *e*\ [5:0], *b* XOR fold(*n*)}. Fill beat *k* (0 to 7)
carries entries 8\ *k* to 8\ *k* + 7, which are map words 2\ *k* and
2\ *k* + 1.

A worked example is given in the following table for LBA 0x0001_2345 with
MAP_BASE 0x01_0000_0000.

=======================  ================
Quantity                 Value
=======================  ================
segment number           0x91
fold                     1
bank                     4
entry *e*                40
set, tag                 1, 0x9
word, SRAM, entry        10, 2, 0
map address of entry     0x01_0004_8CA0
fill beat, lane          5, 0
=======================  ================

6  Map read master
==================

The map port is an AXI4 read master with the fixed burst of the following
table. It issues no writes and has no write channels.

=========  ==================================================
Field      Value
=========  ==================================================
ARADDR     MAP_BASE + ({segment, bank} << 8), modulo 2^40
ARID       {bank[2:0], slot[5:0]}
ARLEN      7, eight beats
ARSIZE     5, 32 bytes a beat
ARBURST    1, INCR
=========  ==================================================

One burst is issued per fetch request. The fetch unit takes requests from
the eight banks round robin, so the order of AR bursts across banks is
free. Once ``m_map_arvalid`` is 1, it and the AR fields stay stable until
``m_map_arready`` is 1. ``m_map_arvalid`` is low for at least one cycle
after each handshake, so at most one AR is issued every two cycles, which
is four times the rate that the R channel can return bursts.

``m_map_rready`` is 1 whenever the core is out of reset. R beats of
different IDs may interleave, and the beats of one ID arrive in burst
order with RLAST on the eighth. At most one burst per ARID is owed at any
time, because a slot is not fetched again before the RLAST of its previous
burst. Every owed burst has a waiter in its bank's 16-entry pending
table, so up to 128 bursts (16 in each of the 8 banks) can be owed at
once. An
RRESP other than 0 on any beat marks the whole burst as failed
(section 10.4).

The block assumes that a notice is sent only after its map write is
visible on the map port, so an AR issued after a notice was accepted
returns the new mapping. ``rst_n`` is also the reset of the map port. The
interconnect must drop every R beat owed to the block when ``rst_n`` is
asserted, because ARIDs are reused after the reset.

7  Update notices
=================

A notice is accepted at a rising clk edge at which ``s_upd_valid`` and
``s_upd_ready`` are both 1. ``s_upd_ready`` is 1 whenever the core is out
of reset, so a notice can be accepted every cycle. The notice names an LBA
whose mapping has changed, and it acts on the whole segment of that LBA in
the LBA's bank. A resident segment is invalidated, and a segment being
filled is marked stale. Notices for segments that are not cached have no
effect beyond the counters. The outcomes against lookups and fills are
given in section 10.

8  Register ring
================

8.1  Frame
----------

The ring carries one 44-bit frame per ring_clk cycle in which the valid
bit is 1. The fields of the frame are given in the following table.

=======  =========  ===================================================================
Bits     Field      Values
=======  =========  ===================================================================
43:42    cmd        0 read request, 1 write request, 2 read response, 3 write response
41:38    node       0 head, 1 to 8 for u_bank0 to u_bank7
37:32    register   register number
31:0     data       write data, read data, or the request's data in a write response
=======  =========  ===================================================================

8.2  Ring operation
-------------------

The ring runs from ``ring_in`` through node 0 in the head and nodes 1 to 8
in ``u_bank0`` to ``u_bank7``, and leaves on ``ring_out``. Each node
registers the frame once per ring_clk cycle. A node that receives a request
addressed to itself while it is idle takes the frame off the ring, performs
the access on its clk side, and puts the response on the ring in the first
cycle in which no frame arrives. The response carries the same node and
register number, with cmd 2 and the read value, or cmd 3 and the
request's data.

Every other frame passes a node unchanged. So does a request for the node
that arrives while the node is busy, or while the node sees either reset.
A node sees a reset while its clk side is in reset, for about three
ring_clk cycles after its copy of ``rst_n`` rises, and for about two
ring_clk cycles after its copy of ``ring_rst_n`` rises, because each side
takes the other's reset through a synchronizer. A node whose ring side is
itself in reset drops every frame, and so does a partition in the first
ring_clk cycle after its ``ring_rst_n`` pin rises. A request for a node
number above 8 comes back unchanged.

The host keeps at most one request on the ring at a time. A response must
leave ``ring_out`` within 64 ring_clk cycles of the request entering
``ring_in``. The outcomes that the host must handle are given in the
following table.

============================================  ===========================================
Request comes back                            Meaning and host action
============================================  ===========================================
as a response of its node and register        performed exactly once
unchanged                                     not performed, because the node was busy or
                                              saw a reset, or does not exist. The host
                                              sends it again.
not within 64 ring_clk cycles                 lost in a reset. A write may or may not have
                                              been performed. The host may send it again.
============================================  ===========================================

A request caught by either reset gets exactly one of these outcomes. It is
never performed twice and never leaves the node busy. A host that retries a
write of ECC_INJECT after a timeout should read the register first.

8.3  Head registers
-------------------

The registers of node 0 are given in the following table. Registers are
32 bits wide. Unlisted numbers read 0, writes to them or to read-only
registers are ignored, counters wrap, and every register is cleared by
``rst_n`` and kept through ``ring_rst_n``.

===  ============  ====  ============================================================
No.  Name          Type  Contents
===  ============  ====  ============================================================
0    ID            R     0x4743_0000 + 256 x LANES_PER_BANK + 0
1    MAP_BASE_LO   RW    map base address bits 31:8 in [31:8], bits 7:0 read 0
2    MAP_BASE_HI   RW    map base address bits 39:32 in [7:0], bits 31:8 read 0
3    BEATS_IN      R     summary beats accepted
4    PAIRS_OUT     R     live pairs sent on m_rel
5    NOTICES       R     notices accepted
6    FETCHES       R     AR bursts issued
7    RRESP_ERRORS  R     R beats with RRESP other than 0
8    VICTIMS       R     beats sent with tlast
===  ============  ====  ============================================================

MAP_BASE resets to 0. An AR uses the value of MAP_BASE at its issue, and a
change does not invalidate resident segments, so MAP_BASE must be written
after ``rst_n`` and before the first summary beat.

8.4  Bank registers
-------------------

The registers of node *b* + 1, in ``u_bank<b>``, are given in the following
table. The rules of section 8.3 apply.

===  =================  ====  ===========================================================
No.  Name               Type  Contents
===  =================  ====  ===========================================================
0    ID                 R     0x4743_0000 + 256 x LANES_PER_BANK + *b* + 1
1    ECC_INJECT         RW    error injection (section 8.5)
2    HITS               R     lookups that found a VALID slot
3    MISSES             R     lookups that allocated a way
4    JOINS              R     lookups that joined a slot being filled or drained
5    ECC_CORRECTED      R     SRAM reads with a corrected error
6    ECC_UNCORRECTABLE  R     SRAM reads with an uncorrectable error
7    FILL_ERRORS        R     lookups answered with an RRESP error
8    STALE              R     notices that met a FILLING slot
9    NOTICES            R     notices received by the bank
===  =================  ====  ===========================================================

Each lookup is counted once in HITS, MISSES or JOINS, when it leaves the
tag stage, so their sum is the number of entries dispatched to the bank.
A lookup that holds at the tag stage and compares again is not counted
again, and a pending entry that re-enters at SRAM arbitration is not
counted as a hit. ECC_CORRECTED and ECC_UNCORRECTABLE count lane reads,
including those of re-entering pending entries, and not fill writes.

Each counter is kept as two 16-bit halves with a registered carry between
them. A read still returns the exact count, because the pending carry is
added on the read path.

8.5  ECC error injection
------------------------

The fields of ECC_INJECT are given in the following table.

=======  ============  =================================================================
Bits     Field         Meaning
=======  ============  =================================================================
6:0      position A    codeword bit 0 to 127 of the word as written to the SRAM
14:8     position B    second codeword bit
16       flip A        invert bit A
17       flip B        invert bit B
31       armed         set by the host, cleared by the bank when applied
=======  ============  =================================================================

Other bits read 0. While armed is 1, the next fill beat that reaches the
bank has the selected bits of its lower-numbered word (word 2\ *k* of beat
*k*, entries 8\ *k* to 8\ *k* + 3) inverted as it is written, and armed
then clears itself; the other fields keep their values. A beat with an
RRESP error takes the arm too. Bits 0
to 119 are data, with PPA *j* in bits 30\ *j* to 30\ *j* + 29, and bits 120
to 127 are check[0] to check[7]. One flipped bit gives a corrected read,
two distinct flipped bits give an uncorrectable read, and both flips on one
position leave the word intact. To hit a chosen segment, the testbench arms
the bank while no fill for it is owed and then causes the miss.

9  Partition ports
==================

9.1  Port list
--------------

The ports of ``gcv_bank`` are given in the following table, with L equal to
LANES_PER_BANK. Every input is registered at the pin before any logic, and
every output comes straight from a register. Slots of packed fields are
numbered from 0, and slot 0 is the oldest.

==============  ===  =====  ========  ==========================================================
Port            Dir  Width  Clock     Description
==============  ===  =====  ========  ==========================================================
clk             in   1                core clock
ring_clk        in   1                ring clock
rst_n           in   1      clk       synchronous copy of the core reset, active low
ring_rst_n      in   1      ring_clk  synchronous copy of the ring reset, active low
bank_id         in   3                tied at the top, ring node number bank_id + 1
dsp_valid       in   4      clk       slot valids, packed: valid[k] implies valid[k-1]
dsp_lba         in   128    clk       LBA of slot *k* in [32k+31:32k]
dsp_ppa         in   120    clk       expected PPA of slot *k* in [30k+29:30k]
dsp_credit      out  2      clk       queue entries freed this cycle, 0 to L
res_valid       out  L      clk       result valids, packed, in dispatch order
res_live        out  L      clk       verdict
res_err         out  L      clk       error flag, with res_live 1
res_credit      in   4      clk       result FIFO entries freed at the head this cycle, 0 to 8
fch_valid       out  1      clk       fetch request
fch_ready       in   1      clk       fetch request taken
fch_slot        out  6      clk       slot to fill
fch_seg         out  23     clk       segment number LBA[31:9]
fil_valid       in   1      clk       one R beat for this bank
fil_slot        in   6      clk       ARID[5:0]
fil_data        in   256    clk       RDATA
fil_last        in   1      clk       RLAST
fil_err         in   1      clk       RRESP other than 0 on this beat
upd_valid       in   1      clk       notice for this bank
upd_seg         in   23     clk       segment number LBA[31:9] of the notice
ring_in_valid   in   1      ring_clk
ring_in_frame   in   44     ring_clk
ring_out_valid  out  1      ring_clk  from a register
ring_out_frame  out  44     ring_clk  from a register
scan_en         in   1
test_mode       in   1
scan_in         in   2                core chain inputs
scan_out        out  2                core chain outputs, tied low in the RTL
ring_scan_in    in   1                ring chain input
ring_scan_out   out  1                ring chain output, tied low in the RTL
==============  ===  =====  ========  ==========================================================

LANES_PER_BANK is 1, which gives the partition 686 pins. The RTL also
allows 2, which gives 689. ``dsp_credit`` keeps two bits with either
value.

9.2  Boundary rules
-------------------

The rules that hold at the partition's ports are listed below. They are
stated at the pins, before the bank's input registers and after its output
registers.

- Dispatch. The head keeps a credit counter per bank, reset to 32. It
  subtracts the entries it launches to the bank and adds ``dsp_credit``.
  ``dsp_credit`` counts entries that leave the queue for a lane. The queue
  holds 32 entries, so dispatch never overflows it. Each bank receives its
  entries in page order.
- Results. The bank keeps a result credit counter, reset to 32. It
  subtracts the results it sends and adds ``res_credit``. The head's result
  FIFO for the bank holds 32 entries. Results leave in dispatch order.
- Fetch. ``fch_valid``, ``fch_slot`` and ``fch_seg`` are held until taken.
  A request is taken in a cycle in which ``fch_valid`` and ``fch_ready`` are
  both 1 at the pins. After a cycle with ``fch_ready`` at 1 the head holds
  it at 0 for at least the next two cycles, because the bank registers
  ``fch_ready`` and needs two cycles to present its next request. The
  fetch unit meets this by skipping a bank for five cycles after it takes
  the bank's request.
- Fill. There is no ready. The bank accepts one beat every cycle. Beats
  for one slot arrive in burst order, eight of them with ``fil_last`` on the
  eighth, and beats of different slots may interleave. The bank counts the
  beats of each slot.
- Notices. There is no ready. The bank accepts one notice every cycle.
- Reset. The head drives the bank's ``rst_n`` and ``ring_rst_n`` from
  pipeline registers after its synchronizers. The bank registers both pins
  and resets every register, the pin registers included, from those
  copies. ``res_valid``, ``dsp_credit`` and ``fch_valid`` are 0 from the
  second cycle after ``rst_n`` falls at the pin. A transfer at ``dsp_``,
  ``fil_``, ``upd_``, ``res_credit`` or ``fch_ready`` is taken only from
  the second cycle in which ``rst_n`` is high at the pin, and one in the
  first such cycle is lost, so the head must not send one then. A transfer
  registered in the last cycle before the registered copy falls is
  discarded with the rest of the bank's state. Likewise a ring frame in the
  first ring_clk cycle in which ``ring_rst_n`` is high at the pin is
  dropped. The head ignores ``res_``, ``fch_`` and ``dsp_credit`` while the
  core reset is asserted, and opens its own ports several cycles after the
  partitions leave reset.

10  Requests that meet
======================

This section gives the outcome, or states that the order is free, wherever
two requests meet on one address or one resource. An accepted entry is an
entry of a summary beat accepted at a clk edge. A notice is accepted at the
clk edge of its handshake.

10.1  Notices and lookups
-------------------------

The outcomes of a notice against lookups of the same segment are given in
the following table.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
entry accepted at a later edge than the notice     verdict from the map after the notice
entry accepted at the same edge or earlier,        free: verdict from the map before or after
still in flight                                    the notice
notice meets a VALID slot                          slot invalidated, the next lookup misses and
                                                   fetches the segment again
notice meets a FILLING slot                        slot marked stale (STALE counts it)
notice in the RLAST cycle of a FILLING slot        slot drains as if it had been stale (STALE
                                                   counts it), and the lookups after the notice
                                                   wait for the refetch
notice meets a DRAINING slot, or no slot           no effect on the slot
notice at the tag array in the cycle in which      the new allocation is not marked stale,
its segment is allocated                           because its AR is issued after the notice
=================================================  =============================================

The notice path reaches the tag array in no more cycles than a summary
entry accepted at the same edge needs to reach its tag compare, which gives
the first row.

10.2  Notices and fills in flight
---------------------------------

A notice that meets a fill in flight marks the slot stale. The stale fill
still completes and still serves the lookups that joined it before the
notice reached the bank. Lookups that arrive after that join the next
generation and wait for one refetch. The refetch is issued after the stale
burst's RLAST has been received and its own waiters have been served, so
its AR is the next burst with that ARID. A notice that meets the refetch
in flight marks it stale in turn, and later lookups wait for the refetch
after it.

A lookup therefore waits for at most two fetches of its segment, the one
in flight when it joined and one refetch, however often notices arrive.
No AR for a segment is issued while a burst for the same segment and bank
is owed, and a bank never holds one segment in two slots.

10.3  Lanes, SRAMs and ways
---------------------------

The outcomes where lanes and fills meet on one segment, one SRAM or one way
are given in the following table. None of them changes a verdict or the
order of results. The rows of two lanes apply when LANES_PER_BANK is 2 and
cannot arise with one lane.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
two lanes miss on one segment in one cycle         the older allocates (MISSES), the younger
                                                   joins its slot (JOINS), one fetch
two lanes miss on different segments in one        the older allocates, the younger holds one
cycle                                              cycle and compares again
a lane misses on a segment allocated in the        joins (JOINS), no second fetch
cycle before
two lanes read one SRAM in one cycle               the older reads, the younger holds at the tag
                                                   stage and compares again
fill write and lookup on one SRAM                  the fill writes first, the lookup holds
ready pending entry and lane lookup                the pending entry is served first
allocation against a way with a hit between        never: such a way is not allocated, and the
tag compare and reorder-buffer write               lane holds if no other way is free
allocation against a way that a pending entry      never: such a way is not allocated, and the
refers to                                          lane holds if no other way is free
lookup of a segment being filled                   joins and is answered after the fill's RLAST
=================================================  =============================================

10.4  Errors
------------

The outcomes of errors are given in the following table. A verdict with
the error flag is live, so the pair appears on ``m_rel`` with its
``m_rel_tuser`` bit set and the expected PPA.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
RRESP other than 0 on any beat of a burst          every lookup waiting on that fill's generation
                                                   is live with the error flag (FILL_ERRORS),
                                                   the slot stays FILLING until RLAST and then
                                                   drains and becomes invalid, or is refetched
                                                   for lookups that joined after a notice
correctable ECC error on a read                    verdict from the corrected word,
                                                   ECC_CORRECTED counts it
uncorrectable ECC error on a read                  that lookup is live with the error flag
                                                   (ECC_UNCORRECTABLE), a VALID slot becomes
                                                   INVALID, and the next lookup refetches
other waiters of a slot invalidated by an ECC      each is answered from its own word, since the
error                                              way is not reallocated while they wait
=================================================  =============================================

10.5  Unwritten pages and repeated LBAs
---------------------------------------

An unwritten page (LBA 0xFFFF_FFFF) is dead. It is not dispatched, causes
no fetch, is counted by no bank, and its position is ready at the
merge at once. A victim whose pages are all unwritten gives one null beat
with tlast. An LBA that appears on several pages of a victim is looked up
once for each page, and each page is judged against its own expected PPA.

10.6  Ring accesses and resets
------------------------------

The outcomes of a ring access against a reset are given in the following
table, in the terms of section 8.2.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
ring_rst_n alone during an access                  one response, an unchanged return or no
                                                   response, never performed twice. Core
                                                   registers keep their values.
rst_n alone during an access                       one response, an unchanged return or no
                                                   response, never performed twice. The node's
                                                   clk registers are cleared.
request reaching a node that sees either reset     passes unchanged and is not performed
request reaching a node whose ring side is in      dropped, no response
reset
request entering ``ring_in`` in the first          any outcome of section 8.2, never performed
ring_clk cycle after either reset ends             twice. A request entering 16 or more
                                                   ring_clk cycles after the later reset rises
                                                   is served.
=================================================  =============================================

10.7  Backpressure
------------------

A low ``m_rel_tready`` holds the merge, the result FIFOs fill, the banks
stop retiring and then stop taking entries, and ``s_sum_tready`` falls when
the credits or the order buffer run out. Fills and notices are still taken
in every cycle, and no entry or result is lost or repeated. Stalls on the
AR or R channel of the map port delay only the lookups that wait on the
fills concerned.
