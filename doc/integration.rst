.. ============================================================================
.. integration.rst  Notes for chip integration of Leyburn-GCV
.. ============================================================================

=============================
Leyburn-GCV integration notes
=============================

1  Block
========

Leyburn-GCV is delivered as one hard macro, ``gcv_top``, that contains eight
copies of the hardened partition ``gcv_bank``. The macro is a rectangle of
642 by 328 um with its signal pins on three edges and its clock pin at the
southwest corner. It routes signals on M1 to M7 and takes its supply on M8
and M9 at the bump sites. Its ports, protocols and registers are given in
the Leyburn-GCV interface document.

The design of release 1.2 is the dispatch revision of the Leyburn-GCV
specification, section 15.2, which adds a register stage to the dispatch
broadcast and places the taps beside their partitions, with ECC_INJECT
mended so that both flips on one position leave the word intact
(Leyburn-GCV interface, section 8.5). A hit takes 18 cycles from the
summary handshake to ``m_rel_tvalid``. Release 1.2 keeps the RTL of
release 1.1 and rebuilds the top's clock tree, so that the clock slew
limit holds on the sign-off command's extraction too (Leyburn-GCV
specification, section 9.1). The measured figures come from the 1.2
build, both levels laid out from an empty build folder and taken through
the kit update, with the partition's layouts equal byte for byte to
those of release 1.1 (Leyburn-GCV run record of the column clock tree),
or name their own run.

2  Clocks
=========

2.1  Sources
------------

The block takes two asynchronous clocks and one test clock rate. Their
sources and pins are given in the following table.

=========  ==========  ===========================================  ================================
Clock      Frequency   Source                                       Pin
=========  ==========  ===========================================  ================================
clk        1.35 GHz    the controller's clock generator             southwest corner
ring_clk   200 MHz     the register ring host's clock               south edge, beside the ring ports
shift      100 MHz     the test controller, on both clock ports     as above
=========  ==========  ===========================================  ================================

Every crossing between the two clocks is inside the block, and no path
between them needs timing at chip level. The insertion cap and skew limit,
and their shares between the levels, are given in the Leyburn-GCV
specification, section 9.2.

2.2  Insertion at the clock pins
--------------------------------

The buffer manager is balanced against the arrival of clk at the block's
flops, measured from the clk pin. The top balances its registers against
the partition's insertion read from the partition's routed layout, and its
tree stage prices the wide trunk wires at their width (Leyburn-GCV
specification, section 9.1). The figures of the following table come from
flat timing of the top with all eight partitions on the router's
extraction, with 5% OCV, one session for each corner in the functional
mode (``make flat-timing`` and ``make flat-timing-kit`` on the 1.2 build).
The minimum is the earliest flop with the early derate and the maximum the
latest flop with the late derate.

==========  ======  ========================  ========================  ===========
Clock       Corner  Signed off                Kit update                Limit
==========  ======  ========================  ========================  ===========
clk         slow    408.9 to 523.6 ps         421.2 to 542.5 ps         650 ps
clk         fast    260.5 to 334.7 ps         267.7 to 346.5 ps         650 ps
ring_clk    slow    365.1 to 439.3 ps         377.1 to 453.0 ps         650 ps
ring_clk    fast    236.0 to 286.3 ps         243.2 to 295.3 ps         650 ps
==========  ======  ========================  ========================  ===========

The late arrivals of clk span 467.9 to 523.6 ps at the slow corner and
297.0 to 334.7 ps at the fast corner on the signed-off layouts, a spread of
55.6 and 37.7 ps against the 120 ps limit.

2.3  Arrival at the partition pins
----------------------------------

Each partition receives clk at the clock pin in the middle of its spine
edge. The window that the partition master is timed for, and the arrivals
measured at the eight pins, are given in the following table (``make
flat-timing`` and ``make flat-timing-kit``, 1.2 build).

====================================  ==========  ==================================================
Quantity                              Budget      Measured
====================================  ==========  ==================================================
latest partition pin, signed off      330 ps      308.0 ps slow, 206.1 ps fast
partition pin to latest flop,         230 ps      215.5 ps slow, 128.6 ps fast
signed off
latest partition pin, kit update      330 ps      321.4 ps slow, 214.6 ps fast
partition pin to latest flop, kit     230 ps      221.1 ps slow, 131.9 ps fast
update
====================================  ==========  ==================================================

Flat timing of the same runs passes setup and hold on the paths into and
out of each of the eight instances, so the partition's port budgets
(Leyburn-GCV partition budgets, section 3) hold in all eight contexts.

3  Resets
=========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain.
Each may be asserted alone, asynchronously, and each is deasserted inside
the block through synchronizers. The lengths and order that the chip must
keep are given in the following table.

=============================  =======================================================
Rule                           Value
=============================  =======================================================
rst_n, minimum length          32 clk cycles and 6 ring_clk cycles, which come to
                               30 ns at the nominal clocks
ring_rst_n, minimum length     32 clk cycles and 6 ring_clk cycles, which come to
                               30 ns at the nominal clocks
order of assertion             free, and either reset may be asserted alone
order of release               free
clocks during reset            both running, so the synchronizers can clear
port to synchronizer           within one clk period (740.7 ps), with no hold
                               relation
ports ready again              s_upd_ready and m_map_rready within 24 clk cycles
                               after rst_n rises, s_sum_tready too while the
                               summary path is empty
ring requests served again     from 16 ring_clk cycles after the later reset rises
=============================  =======================================================

The minimum lengths cover the synchronizers, the reset pipeline to the
partitions and every handshake between the domains (Leyburn-GCV
specification, section 3.3). The repeater stage of the revision takes its
reset from the spine's reset copy and releases with the taps, so these
rules stay as they were, and the testbench's reset runs on the revised
RTL are to show it.

No port accepts a transfer while the logic behind it is in reset. In reset
``s_sum_tready``, ``s_upd_ready``, ``m_map_rready``, ``m_rel_tvalid`` and
``m_map_arvalid`` are 0, and ring frames reaching a node in ring reset are
dropped. A reset of the clk domain alone discards every entry in flight
and clears the registers, including MAP_BASE. A reset of the ring domain
alone leaves the core working and its registers intact.

``rst_n`` is also the reset of the map read port. The interconnect must
drop every read owed to the block when ``rst_n`` is asserted, because the
block reuses the same ARIDs after the reset and would write the late data
into a new segment. The relocation sink and the map interconnect should
take the same ``rst_n``, so that a beat presented at the clock edge at
which the reset is asserted is discarded on both sides. In shift mode
``test_mode`` bypasses the reset synchronizers.

4  System assumptions
=====================

The block relies on the following behaviour of its surroundings.

- A map-update notice is sent only after its map write is visible on the
  map port. A read issued after the notice must return the new entry.
- MAP_BASE is written after ``rst_n`` and before the first summary beat.
  Resident segments are not invalidated when it changes.
- The map memory may interleave the R beats of different IDs, and must
  accept as many owed bursts as the Leyburn-GCV interface, section 6,
  allows. The beats of one burst arrive in order.
- The ring host keeps at most one request on the ring. It sends a request
  again when the request comes back unchanged, which happens while a node
  sees a reset, and times it out after 64 ring_clk cycles (Leyburn-GCV
  interface, section 8.2).
- Summary pages are written in page order, and each victim's base PPA is
  on its first beat.

5  Pins and port budgets
========================

5.1  Pin edges
--------------

The pin edges are given in the following table. They follow the data flow
from west to east inside the block.

==============================  ======================================  =========
Interface                       Prefix or port                          Edge
==============================  ======================================  =========
clock                           clk                                     SW corner
summary in                      s_sum\_                                 west
relocation out                  m_rel\_                                 west
map read master                 m_map\_                                 north
update notices                  s_upd\_                                 south
register ring and its clock     ring_in\_, ring_out\_, ring_clk         south
resets and scan                 rst_n, ring_rst_n, scan\_, test_mode    south
==============================  ======================================  =========

The north and south pins lie within 60 um of the west edge, over the head,
because east of it the partitions leave only a 2 um strip to the die edge.
The pin order of each edge is set by the floorplan scripts and written
with the hand-off views (section 8).

5.2  Port budgets
-----------------

Each budget is the share of the clock period that the chip takes outside
the block. An input must arrive within the maximum after the clock edge
and must not change before the minimum after it. An output is valid no
later than the period less the maximum after the edge, and changes no
earlier than the minimum after it. The edge is the clock's arrival at the
block's register nearest the mean arrival of its registers, so the chip's
own clock arrival at the sending or receiving register counts against the
budget. The budgets are given in the following table.

========================  ======================================  ========  ========  =========
Interface                 Ports                                   Clock     Max (ps)  Min (ps)
========================  ======================================  ========  ========  =========
summary in                s_sum\_ inputs and s_sum_tready         clk       300       0
relocation out            m_rel\_ outputs and m_rel_tready        clk       300       0
map read master           m_map\_ inputs and outputs              clk       405       0
update notices            s_upd\_ inputs and s_upd_ready          clk       335       0
register ring             ring_in\_, ring_out\_                   ring_clk  2,250     0
scan data                 scan_in, scan_out, ring_scan_in,        shift     3,000     0
                          ring_scan_out
========================  ======================================  ========  ========  =========

The clk period is 740.7 ps and the ring_clk period 5 ns. Scan data is
moved only in shift mode, at the 10 ns shift period. ``scan_en`` and
``test_mode`` are constant in each mode and change only with the clocks
stopped. The resets are asynchronous and bounded as in section 3. The
block was timed with a BUFx4 driving every input and a 4 fF load on every
output.

6  Test
=======

The block is full scan. Its test ports and the values they take in each
mode are given in the following table.

=============  ===  ======  =====  ==============================================
Port           Dir  func    shift  Use
=============  ===  ======  =====  ==============================================
test_mode      in   0       1      bypasses the reset synchronizers
scan_en        in   0       1      selects the scan path, opens every clock gate
scan_in        in   -       data   16 core chains
scan_out       out  -       data   16 core chains
ring_scan_in   in   -       data   ring chain, ring_clk registers only
ring_scan_out  out  -       data   ring chain
=============  ===  ======  =====  ==============================================

In shift mode both clocks run at 100 MHz. Core chain 2\ *b* + *c* is
chain *c* of ``u_bank<b>`` followed by a segment of top registers, and the
ring chain runs through the eight partitions in ring order and then the
head. No chain mixes clocks. The chain lengths are given in the following
table.

==========  ======  ==============================================================
Chain       Count   Flops
==========  ======  ==============================================================
core        16      4,761 to 4,763: 3,925 or 3,926 in the partition, 836 or 837 at
                    the top
ring        1       1,197: 137 in each partition, 101 at the top
==========  ======  ==============================================================

The figures are those of the routed netlists of the 1.2 build (``make
scan-shift``), whose shift passes through all 17 chains, and the same after
the kit update (``make scan-shift-kit``). At 100 MHz the longest chain takes
about 48 us to load.
The four flops of the top's reset synchronizers stay out of the chains,
and the SRAM arrays are not tested by scan and need the chip's memory
test.

7  Power
========

The block has one supply and one ground. The grid of each level is given
in the following table, with strap widths and pitches in um.

=========  =====  ===========================  =====  =====  ===================================
Level      Layer  Use                          Width  Pitch  Extent
=========  =====  ===========================  =====  =====  ===================================
partition  M1 M2  rails                        0.018  0.54   every row
partition  M5     straps                       0.12   2.7    whole partition, over the SRAMs
partition  M6     straps, supply pins          0.288  5.4    whole partition
top        M1 M2  rails                        0.018  0.54   every row of the head and spine
top        M5     straps                       0.12   5.4    head and spine
top        M6     straps                       0.288  5.4    head and spine
top        M7     straps                       0.544  5.4    whole die, onto the partitions' M6
top        M8     straps                       1.6    5.4    whole die
top        M9     straps, supply pins          1.6    10.8   whole die
=========  =====  ===========================  =====  =====  ===================================

The chip grid must deliver the supply to the M9 straps at the bump sites
over the block, which the top's grid was sized for at a spacing of 50 um.
The static IR drop of the two levels adds, and the specification shares
the 3% per rail between them as given in the following table, with each
SRAM macro taken at 9 mW (14.3 mA at 0.63 V).

=========  ======  =========  ==================================  ===================================
Level      Share   At 0.63 V  Path                                Measured, VDD and VSS
=========  ======  =========  ==================================  ===================================
top        2%      12.6 mV    bumps to the partitions' M6 pins    1.27% and 1.38% (sign-off, 1.2
                                                                  build)
partition  1%      6.3 mV     M6 pins to cells and macros         0.27% and 0.27% (sign-off, 1.2
                                                                  build)
total      3%      18.9 mV
=========  ======  =========  ==================================  ===================================

The chip's own drop to the bumps is not part of these shares and must be
held by the chip grid. The top's power check gave 689.9 mW on the 1.2
layouts, counting each partition at the 66.0 mW of its own run, and
691.4 mW after the kit update (sign-off, 1.2 build).

8  Hand-off views
=================

``make handoff`` rebuilds both levels where their sources changed, takes
both through the kit-update ECO, and collects the views of each level
twice: as signed off under ``build/handoff/base/<level>``, and after the
kit update under ``build/handoff/kit/<level>``. The files of a level are
given in the following table.

=========================  ==================================================
File                       Contents
=========================  ==================================================
<level>.odb                routed database after fill
<level>.gds                layout, the partition's merged into the top's
<level>.def                routed DEF
<level>.v                  routed netlist
<level>.spef               parasitics of the routed layout
<level>.lef                abstract
<level>_slow.lib           timing model at the slow corner
<level>_typical.lib        timing model at the typical corner
<level>_fast.lib           timing model at the fast corner
<level>_func.sdc           functional constraints as read on the layout
<level>_shift.sdc          scan shift constraints as read on the layout
<level>_pins.csv           signal pins by edge, in order along the edge
manifest.sha256            checksums of the files above
=========================  ==================================================

Each timing model is written in a session of its own, from the functional
constraints without their driving cells, and the top's model reads the
partition's model of the same corner. The constraints are the committed
ones, read once on the routed layout at the slow corner and written back
with the port delays' reference pins named. Each pin row gives the edge,
the position along it (west to east on the north and south edges, south to
north on the west and east edges), the layer and the pin's centre in um.
The supplies are left out of that list, since they are straps over the
whole level.

The views of this release come from ``make handoff`` on the layouts of
the 1.2 build, and their listing, with checksums and the pin-order
comparison before and after the update, is committed as
``runs/handoff.txt``.
The kit-update views are written with the updated extraction rules, and
the updated top's models read the updated partition's. The outline, the
macro placement and the pins are the same in both sets, so the pin order
files are equal. The repository holds none of these files.

No timing arc of either level's models passes through an SRAM macro. A
timing session at the slow corner in the functional mode on the routed
netlists of release 1.0, as signed off and after the kit update, with the
committed constraints, found no path from an input port to a macro's
data, address or enable pins and none from a macro to an output port, at
either level (Leyburn-GCV run record of release 1.0, section 5). That
session was not run again on the 1.1 or 1.2 netlists. The
models' arcs therefore do not rest on the macros' typical-only views,
except through the clock tree, where the macros' clock pin loads come
from the same views. The figures that do rest on them are given in
section 10.

9  Kit update
=============

After sign-off the kit owner banned every fractional-drive cell (names
that hold xp33 or xp67, 156 masters) and every SLVT sequential cell (42
masters), and raised the wire capacitance of M1 to M7 by 10%. The update
was applied by script to the installed kit's cell lists and extraction
rules, and taken as an ECO on the signed-off layouts of both levels. The
outline, the macro placement and the pins did not change. The partition
took one round. The 1.2 top took the two rounds that the top always takes,
each checked on both extractions, and needed no third; the first round's
step for the ends that setup repair sets apart brought two
broadcast ends to u_tap3 and u_tap4 from -170 ps to positive slack
(Leyburn-GCV run record of the column clock tree, section 4). The figures
of the 1.2 build before and after the update are given in the following
table.

=====================================  ==================  ==================  ==================================
Figure                                 Signed off          Kit update          Runs
=====================================  ==================  ==================  ==================================
sign-off verdict, partition            SIGNOFF PASS        SIGNOFF PASS        whole runs
sign-off verdict, top                  SIGNOFF PASS        SIGNOFF PASS        whole runs
banned instances, partition and top    0 and 0             0 and 0             ``make kit-check``
partition setup, slow, sign-off        +12.8 ps            +11.8 ps            sign-off slack check
partition hold, sign-off               +11.1 ps            +11.2 ps            as above
top setup, slow, sign-off              +15.9 ps            +13.6 ps            sign-off slack check
top hold, sign-off                     +9.7 ps             +10.3 ps            as above
flat setup, slow, all 8 partitions     +4.8 ps             +0.3 ps             ``make flat-timing(-kit)``
flat hold, fast, all 8 partitions      +10.2 ps            +10.4 ps            as above
latest clk flop, slow                  523.6 ps            542.5 ps            as above
latest partition clock pin, slow       308.0 ps            321.4 ps            as above
partition pin to latest flop, slow     215.5 ps            221.1 ps            as above
clock slew, worst tree pin, slow       64.8 ps             64.9 ps             as above
clock slew on sign-off's extraction    64.9 ps             65.5 ps             ``make clock-slew-signoff``
top IR drop, VDD and VSS               1.27% and 1.38%     1.27% and 1.38%     sign-off IR check
power, top with partitions             689.9 mW            691.4 mW            sign-off power check
cell area, partition and top           6,089 and           6,100 and           sign-off
                                       10,675 um2          10,841 um2
=====================================  ==================  ==================  ==================================

10  Estimates and unchecked figures
===================================

The following figures are estimates or were not checked, and the chip
team should treat them as such.

- The SRAM macros of both kinds have only a typical timing view. The slack
  of every path that starts or ends at a macro inside either level is an
  estimate at the slow and fast corners, and so are the macros' clock pin
  loads in the clock tree and the insertion figures that include them. No
  port arc of the timing models passes through a macro (section 8).
- The macros' power is the specification's 9 mW each, and the power and
  IR drop figures use the activity of the testbench's sustained workload
  run without cell delays, so glitch power is left out.
- The top was timed against the partition's timing models in sign-off.
  Flat timing of all eight partitions on the router's extraction is the
  project's own check, and the insertion, partition pin and spread
  figures of section 2 come from it. Sign-off's extraction gives the
  0.16 um wires of the top's clock tree the resistance and capacitance of
  the minimum width (on the 1.1 top, 2,400.5 ohm for clk_trunk_0_net
  against 635.1 ohm by the router's extraction); on the 1.2 top it puts
  the partition clock pins at 303.5 to 326.1 ps, against 288.0 to 305.0
  ps by the router's extraction (slow corner, no derate, Leyburn-GCV run
  record of the column clock tree, section 3). The clock slew is read on
  both extractions and is inside the 70 ps limit on both.
- The DRC check runs the deck on the windows that the sign-off command
  draws, 429 of the top's 2,145 and 40 of the partition's 196 in a run,
  not on the whole die; the draws made on the partition's layouts, which
  release 1.2 keeps, cover about 106 of its windows, and the 1.2 top was
  drawn once in each of its two runs. ASAP7 has no LVS deck, so
  LVS traces the GDS's metal and vias to the cells' pins without
  extracting devices.
- The gate-level runs simulate the routed netlists without timing.
