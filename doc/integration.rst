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

2  Clocks
=========

The block takes two asynchronous clocks and one test clock rate. Their
sources and pins are given in the following table.

=========  ==========  ===========================================  ================================
Clock      Frequency   Source                                       Pin
=========  ==========  ===========================================  ================================
clk        1.35 GHz    the controller's clock generator             southwest corner
ring_clk   200 MHz     the register ring host's clock               south edge, beside the ring ports
shift      100 MHz     the test controller, on both clock ports     as above
=========  ==========  ===========================================  ================================

The clk tree is built to balance with the buffer manager. Its insertion
cap and skew limit, and their shares between the levels, are given in the
Leyburn-GCV specification, section 9.2, and the ring_clk tree keeps the
same cap. Every crossing between the two clocks is inside the block,
and no path between them needs timing at chip level.

3  Resets
=========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain.
Each may be asserted alone, asynchronously, and each is deasserted inside
the block through synchronizers. The minimum lengths cover the
synchronizers, the reset pipeline to the partitions and every handshake
between the domains. They are given in the Leyburn-GCV specification,
section 3.3, and come to 30 ns for each reset at the nominal clocks.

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
which the reset is asserted is discarded on both sides.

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

5  Pins
=======

The pin edges are given in the following table. They follow the data flow
from west to east inside the block. The external delays that the chip must
meet at each interface are the budgets of the Leyburn-GCV interface,
section 1.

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
The pin order of each edge is set by the floorplan scripts.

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
head.
No chain mixes clocks. The SRAM arrays are not tested by scan and need the
chip's memory test.

7  Power
========

The block has one supply and one ground. The static IR drop inside the
block is held to the budget of the Leyburn-GCV specification, section 10.
The chip grid must deliver the supply at the
M8 and M9 bump sites over the block without adding to that budget.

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

The views come from the current routed databases. The kit-update views
are written with the updated extraction rules, and the updated top's
models read the updated partition's. The outline, the macro placement and
the pins are the same in both sets, so the pin order files are equal. The
design is signed off only as the README states. The repository holds none
of these files.

9  Estimates
============

The SRAM macros of both kinds have only a typical timing view. Every
timing figure of a path that starts or ends at a macro, and the block's
Liberty model where such paths reach a port, are estimates at the slow and
fast corners. The partition's Liberty model is written from its routed
layout and is the model by which the top was timed. The power figures use
9 mW per macro and the activity of the testbench's sustained workload run.
Figures that have not been measured are left out of the README's results
table and marked there as targets.
