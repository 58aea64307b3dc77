..
   ---------------------------------------------------------------------------
   2026-12-25-top-restitch.rst  Top scan order, ECO check and clock balance
   ---------------------------------------------------------------------------

Top scan order, ECO check and clock balance
===========================================

The whole top run of commit cc474bd failed its equivalence and RTL checks
on 17 partition scan inputs, which the stitched chains fed from the last
flop of a top segment. The top was rebuilt from placement with each top
segment stitched behind its partition chain, so that only the scan output
ports differ from the RTL. The partition was not changed, and its rebuilt
layout equals that of commit cc474bd (setup +18.0 ps, hold +10.4 ps).

1 First rebuild
---------------

The first rebuild passed the floorplan check on all 17 chains and the scan
shift run, but its timing repair stage left the slow corner short::

   Slack of 5_route.def at corner slow
     setup wns                    -4.5 ps
   ECO CHECK FAILED: setup is negative at slow on 9 endpoints
         -4.5  u_front.held_pending[5]$_DFFE_PP_/D

The stage still passed, because its check ran through the flow's logging
pipe, which dropped the exit status. Sign-off's slack check on the same
layout agreed (-4.5 ps, 9 of 30,443 endpoints, top registers only). The
stage now reads the verdict from the check's logs and fails on it, after a
second round of repair on the first round's routed parasitics when the
first round leaves a miss.

The same layout clocked u_bank0's ring node about 100 ps before the other
seven in flat timing (ring_clk spread 127.1 ps against 120). The tree
builder's own report gave the ring_clk tree 157.5 ps of skew and a path
depth of 5 to 10 buffers, against 17.6 ps for the register tree. Both of
the top's trees now get a skew limit of 40 ps.

2 Second rebuild
----------------

The top of commit 28e95d4 was rebuilt from the floorplan with the skew
limit. The first round of repair closed it, and the ring_clk tree came out
with a path depth of 9 to 10.

==================================  ==============  ==============
Figure                              First rebuild   Commit 28e95d4
==================================  ==============  ==============
Setup, slow, repair stage's check   -4.5 ps         +0.1 ps
Hold, fast, repair stage's check    +5.2 ps         +6.0 ps
Flat ring_clk spread, slow          127.1 ps        28.2 ps
Flat clock slew, worst tree pin     79.2 ps         64.6 ps
Flat setup, slow                    -34.4 ps        -36.1 ps
Flat hold, fast                     -12.2 ps        -12.5 ps
Router violations                   0               0
==================================  ==============  ==============

On the second layout the sign-off command's equivalence and RTL checks
pass, run alone::

   PASS  equiv        6 of 6 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 169 s
           note: outputs not compared: ring_scan_out, scan_out[0], ...

The floorplan check, the scan shift run through all 17 chains, the
four-state reset run and the layout figures pass. The pending rows on the
partitions' scan inputs were removed.

3 Flat timing and the trunk's extraction
----------------------------------------

Flat timing misses setup into the partitions and hold out of them on both
layouts, where the top passes sign-off timing against the partition's
views. The paths show the cause. On the layout of commit cc474bd at the
slow corner, the worst setup path leaves a top register clocked at
531.5 ps and ends at u_bank4's input register clocked at 411.3 ps on the
early side. Flat timing puts the partitions' registers at 457 to 496 ps
and the top's at 511 to 550 ps, so the top is about 50 ps late.

The top's register tree is padded to the partitions by the tree stage's
wire estimate. That estimate gives the 0.16 um wires of the trunk and
H-tree the resistance of a default-width wire, and so does sign-off's
extraction, whose rules hold one width for each layer. The router's
extraction, which flat timing reads, gives them their width. On the net
clk_trunk_2_net, sign-off's extraction put 1,958.9 ohm on the 164.7 um
run of M6 (11.9 ohm/um, the default width's value), and the router's
extraction 972 ohm on the whole net. The H-tree therefore reaches the
partition pins about 50 ps sooner by the router's extraction, and the
stage delays of the trunk and H-tree buffers were 45.7, 36.7 and 29.1 ps
there against 63.6, 47.0 and 30.6 ps by sign-off's.

A flat session on the same layout with sign-off's extraction of both
levels in place of the router's missed setup by 0.3 ps at one endpoint
and passed hold (+9.8 ps at the fast corner), with a spread of 62.5 ps.
It failed the clock slew limit at the trunk and H-tree buffer inputs
(107.6 ps against 70), which the router's extraction puts at 50 ps, and
it found no parasitics on eight unread input ports' nets. That session
was run once by hand and is not part of ``make flat-timing``.

The balance is thus right by sign-off's extraction and about 50 ps off by
the router's, which is the more faithful of the two for wide wires. The
misses stand in ``scripts/flat_timing.open``.

4 Trial without padding
-----------------------

A trial build of the top, apart from the repository's, set the
partition's insertion to 155 ps in place of 213, so that the register
tree got no padding buffer and its registers were clocked about 55 ps
sooner. The repair stage's check, by sign-off's rules, still passed, and
flat timing by the router's extraction improved on hold but not on setup:

==================================  ==============  ==============
Figure                              Commit 28e95d4  Trial, no pad
==================================  ==============  ==============
Setup, slow, repair stage's check   +0.1 ps         +3.4 ps
Hold, fast, repair stage's check    +6.0 ps         +10.5 ps
Flat top registers, late, slow      513 to 541 ps   455 to 485 ps
Flat spread clk, slow               83.1 ps         45.7 ps
Flat setup, slow                    -36.1 ps (254)  -31.7 ps (102)
Flat hold, fast                     -12.5 ps (230)  +6.9 ps
==================================  ==============  ==============

The setup misses that stay run from top registers into the partitions'
input registers (u_bank0/dsp_lba_q[23] at -31.7 ps). By sign-off's
extraction those paths have about 50 ps more, so the repair left their
logic as it was. Moving the balance alone therefore trades one set of
misses for another. The repair has to see the trunk by both extractions,
for example by timing each corner once with sign-off's parasitics and
once with the router's, before the balance can hold by both.

5 Repair on both extractions
----------------------------

The repair stage of the top now times each corner twice, on sign-off's
extraction and on the router's, and the register tree is left unpadded as
in the trial. Before the repair the router's extraction read -42.0 ps of
setup at the slow corner where sign-off's read -4.7 ps. The layout of
commit b9ffc4a came out as follows:

==================================  ==============  ==============
Figure                              Commit 28e95d4  Commit b9ffc4a
==================================  ==============  ==============
Setup, slow, repair stage's check   +0.1 ps         +4.3 ps
Hold, fast, repair stage's check    +6.0 ps         +10.2 ps
Flat spread clk, slow               83.1 ps         45.6 ps
Flat setup, slow                    -36.1 ps (254)  -2.9 ps (31)
Flat hold, slow                     -3.2 ps (3)     +31.5 ps
Flat hold, fast                     -12.5 ps (230)  +10.7 ps
==================================  ==============  ==============

The 31 setup misses left in flat timing all start at the map read port
(30 at m_map_rdata and one at m_map_rid) and end at u_fetch's input
registers. Their budget counts from the mean clock arrival, which flat
timing takes over the partitions' registers too. They stand in
``scripts/flat_timing.open``.
