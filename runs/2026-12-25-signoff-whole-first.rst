..
   ---------------------------------------------------------------------------
   2026-12-25-signoff-whole-first.rst  First whole sign-off runs of both levels
   ---------------------------------------------------------------------------

First whole sign-off runs
=========================

The sign-off command ran whole, every check in both modes, on the routed
layouts of commit d22a1cb, first on the partition and then on the top
level. The top run was started with ``--record`` and wrote its figures to
``runs/signoff.csv``. The partition took 27 minutes and the top level
127 minutes, 100 of them in the DRC deck (429 windows).

1 Partition
-----------

The partition failed four checks, with 24 passing, among them gatesim,
coverage, mutants, electrical, slack, lvs, drc, routing, ir and power::

   FAIL  structure    fail unread_input: 29 unread inputs not listed under
                      [[allow]]: dsp_lba[0], dsp_lba[1], dsp_lba[2], ...
   FAIL  crossings    fail unlisted/func: 195 crossings with no [[crossing]]
                      entry: bank_id_q (clk) to ...ring_out_valid (ring_clk),
                      reset_n (clk) to ...u_core_reset_sync.stage[0] ...
   FAIL  rtl          fail registers: 884 of 8012 registers' next states
                      differ from the RTL: g_lane[0].u_lane.staged_lba[10] ...
                      note: 96 registers of the final netlist have no
                      partner: u_queue.entry_lba[0][29] ...
   ERROR record       runs/signoff.csv has no row for gcv_bank
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed   (setup +15.8 ps, hold +7.3 ps)

The unread inputs are bits that the partition does not need: LBA bits 2:0
of each dispatch slot, which only select the bank, bits 31:30 of each map
word, and test_mode, which the partition does not use. The crossings are
those of the ring node's toggle handshake and its reset synchronizers,
which the specification describes (section 3.1). Both are now listed with
their reasons in the configuration.

The RTL comparison failed while equivalence with the synthesized netlist
passed, so synthesis was correct and the pairing was wrong. Every failing
register was an LBA register declared ``[31:3]`` inside an array
(``staged_lba`` in the lane, ``entry_lba`` in the queue), whose bits the RTL
reader and synthesis numbered differently. The registers are now numbered
from 0, and a rerun of the structure, crossing, equivalence and RTL checks
on the rebuilt partition passed all four.

2 Top level
-----------

The top level failed six checks, with 22 passing, drc, lvs, gatesim,
power, electrical and mutants among them::

   FAIL  structure    8 unread inputs: s_sum_tuser[30], s_sum_tuser[31],
                      s_upd_lba[3] to s_upd_lba[8]
   FAIL  crossings    83 crossings with no [[crossing]] entry
   FAIL  equiv        fail macros: 17 of 5992 macro inputs differ from the
                      synthesised netlist: u_bank7/scan_in[0], ...
   FAIL  rtl          the same 17 macro inputs; 34 registers undecided
                      with differences elsewhere
   FAIL  ir           drop/VDD 2.5349 % (at most 2) at u_order.u_slot1
                      drop/VSS 2.6548 % (at most 2) at u_order.u_slot3
   FAIL  levels       gcv_bank: its report says FAIL
   OPEN  slack        hold/func/FF and hold/shift/FF: -3.3 ps on 21
                      m_map_rdata inputs (pending)
   PASS  mutants      27 of 30 caught, 20 of 20 control mutants
   PASS  drc          449871 markers in 16 rules that stock blocks break too

The unread inputs are the ignored user bits and the entry bits of a
notice, which acts on a whole segment. The 17 macro inputs are the
partitions' scan inputs, which the stitched chains feed from the last
top flop of each segment, so they are now listed as rewired scan ports.
The crossings are the head's ring node and the reset synchronizers, whose
test bypass reaches the head and spine reset registers structurally; that
path is listed as taken on its reason, since test_mode is 0 in functional
mode.

The drop sat in the head's order-buffer SRAMs, which draw 9 mW each
through their M4 pins and the top's thin M5 straps. Setting one layer's
resistance near zero at a time showed 6.9 of the 15.9 mV in the M4 pins,
V4 and M5, and 5.6 mV in M6. Each SRAM now gets six pairs of M5 straps
joined to M6, and the M8 straps repeat every 5.4 um instead of 10.8. The
IR check on the routed top with the new grid gave 1.27% on VDD and 1.38%
on VSS. Wider M5 straps were tried first; their vias cover the whole M4
pin and broke rule M4.W.3 (528 markers in one SRAM's area), so the straps
keep the 0.12 um width.

The three surviving mutants are bit 13 of a bank's miss counter stuck at
0, which needs 8,192 misses in one bank to show, a lane clock gate's clock
inverted at an order-buffer SRAM's write clock, which a simulation without
delays does not see, and a lane clock gate's scan enable stuck at 1, which
keeps that lane's clock running and changes no result. They stand as
listed misses.

3 Not run or not judged
-----------------------

The DRC deck ran on 429 of the top's 2,145 windows and 40 of the
partition's 196, as the command draws them. The partition's SRAMs and the
top's order-buffer SRAMs have only typical timing views, so the slack of
paths through them is an estimate.
