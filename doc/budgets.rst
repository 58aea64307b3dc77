..
   ---------------------------------------------------------------------------
   budgets.rst  Partition outline, port budgets and clock contexts
   ---------------------------------------------------------------------------

Leyburn-GCV partition budgets
=============================

1 Partition outline
-------------------

Each gcv_bank instance fills one slot of 140 by 132 um beside the spine. The
core is inset by 1.08 um (four rows, twenty sites) on every side, and its
rows fill 137.81 by 129.60 um (480 rows of 2,552 sites). The four map SRAMs
(fakeram_256x128, 16.72 by 84 um) stand on the south edge of the core, far
from the spine, in two facing pairs. The west SRAM of each pair is mirrored
(MY), so that the pins of both face the 22 um channel between them, which
holds the lane datapath. The channel is kept narrower than the 26.9 um
between the pairs, where the SRAMs stand back to back. The tag array, the
pending table and the port registers are placed in the 45 um band along the
north edge, under the pins. Rows stop 1.5 um short of every SRAM edge.

The outline follows from a synthesis of the partition at full size with
LANES_PER_BANK at 1 (34,385 cells, 7,988 registers). The area at the
floorplan, after every flop has been swapped for its scan twin, is set
against the core in the following table.

=================================================  ===========
Item                                               Area (um2)
=================================================  ===========
Map SRAMs (4 x 16.72 x 84 um)                      5,618
Standard cells after synthesis                     5,029
Floorplan repair (tie cells only)                  0
Scan swap (7,988 flops, DFFHQN to SDFH)            582
Taps                                               77
Total at the floorplan                             11,307
Core (137.81 x 129.60 um)                          17,860
Utilization                                        63.3%
=================================================  ===========

Placement, the clock tree, timing repair and hold repair brought the routed
partition to 11,704 um2 (65.5%).

Two lanes gave 41,607 cells, one lane 34,385. One lane comes nearer the
37,000 cells of the plan, so the slot was cut from the 150 by 138 um that
two lanes needed, on which one lane would have started at about 56%. The
width was brought back to the plan's 140 um, which keeps the plan's column
positions. At 63% the total needs 17,950 um2 of rows, which are 130.2 um
high on the 137.81 um width. With the inset the slot was rounded to 132 um
high, which gives 480 rows and the 63.3% of the table. The die then
measures 62 + 4 x 140 + 3 x 6 + 2 = 642 um by 2 + 2 x 132 + 60 + 2 = 328 um
(1.96 to 1).

The SRAMs of one partition are placed as listed in the following table, in
the master orientation (spine to the north).

========  ===========  ===========  ===========
SRAM      x (um)       y (um)       Orientation
========  ===========  ===========  ===========
0         1.080        1.104        MY
1         39.800       1.104        R0
2         83.448       1.104        MY
3         122.168      1.104        R0
========  ===========  ===========  ===========

2 Port budgets
--------------

Every partition input is registered at the pin and every output comes from a
register. A port path therefore holds one register and a short wire inside
the partition, and the rest of the cycle belongs to the spine: the tap
register or result FIFO at the top level and the wire between them. Each
budget is written as an external delay against the mean clock arrival at the
partition's registers (``at_mean_arrival``), and the partition must meet it
with its clock arriving anywhere in the window of section 3.

The budgets of the partition ports are given in the following table. The
maximum is the external delay that setup is checked with, the minimum the one
that hold is checked with.

================================================  ==========  =========  =========
Ports                                             Clock       Max (ps)   Min (ps)
================================================  ==========  =========  =========
dsp\_, res_credit, fch_ready, fil\_, upd\_        clk         570        40
rst_n, bank_id, scan_in                           clk         570        40
dsp_credit, res\_, fch\_, scan_out                clk         570        0
ring_in\_, ring_rst_n, ring_scan_in               ring_clk    2250       0
ring_out\_, ring_scan_out                         ring_clk    2250       0
================================================  ==========  =========  =========

The clk budget is derived as follows, at the slow corner for setup and the
fast corner for hold.

=========================================================  ===========
Share of the 740.7 ps period                               Time (ps)
=========================================================  ===========
Setup uncertainty                                          20
Partition: port buffer, wire to the pin register, setup,   150
and the register's clock up to 20 ps before the mean
Outside: clock context (section 3)                         40
Outside: tap register clock to output                      60
Outside: spine wire and repeaters                          470
=========================================================  ===========

The outside share ends at the partition pin, so the external delay is
740.7 - 20 - 150, rounded to 570 ps. An output is budgeted alike: its
register, clock to output and wire to the pin take the partition's 150 ps,
and the spine wire to the capturing register at the top, the context and that
register's setup share the remaining 570 ps. The longest of these paths is
the result return (res\_) from the partition to its result FIFO in the head,
which crosses the spine in one cycle (Leyburn-GCV specification, section 4.1,
cycle 14). On the dispatch inputs (dsp\_) the outside share also holds the
tap's select between its registers and the pin, which is why each tap is
placed beside its own partition (Leyburn-GCV specification, section 8.5).

For hold, the top level guarantees that an input changes no earlier than
40 ps after the partition's mean clock arrival. The pin register's own hold
requirement at the fast corner (its clock up to 20 ps after the mean, its
hold time and the 8 ps hold uncertainty) is covered there, where the spine
share has hundreds of picoseconds to spare, and not by hold buffers in the
partition's 150 ps. The spine meets the minimum with its tap register's clock
to output, its wire and the clock context of section 3, adding delay where a
tap stands close to its pin. An output is held until the partition's mean
arrival plus the hold uncertainty, and hold buffers inside the partition
cover the few output registers that are clocked early.

The ring ports take the ring budget of the top level (2.25 ns against the
5 ns ring_clk period), since a ring hop runs between neighbouring nodes.

In shift mode both clocks run at 10 ns on the same ports, and every port
takes 3 ns (30% of the period) outside the partition. scan_en is held by
case analysis in both sign-off modes, at 0 in func and at 1 in shift.
test_mode, which no logic of the partition reads, takes only its input
delay. The layout flow leaves
scan_en free, with no external delay, so that the shift paths get hold repair
and the scan enable gets a buffer tree.

3 Clock arrival contexts
------------------------

The eight partition instances receive clk at different times. The plan
(Leyburn-GCV specification, section 9.2) allows 120 ps of skew across the
hierarchy, of which 30 ps is the spread between partition clock pins and
40 ps the spread inside a partition. The remaining 50 ps is the spread of the
top-level registers, which are balanced to the partition registers' arrival
(DR-10). Relative to the mean arrival inside one instance, a top-level
register that talks to it is therefore clocked at most 40 ps early or late:
25 ps (half of the top spread) plus 15 ps (half of the spread between
partition pins).

The context share of 40 ps in the table of section 2 covers that offset in
every one of the eight instances, so one partition master meets its budgets
wherever in the window its clock arrives. The spread inside the partition is
timed directly, since the partition's own tree is propagated.

4 Crossings
-----------

The ring node crosses between ring_clk and clk with toggle flags through
three-flop synchronizers, and the reset copies cross through synchronizers as
well. Every path between the two clocks is bounded by one clk period
(740.7 ps) without clock latency, and has no hold check. In shift mode the
bound is the shift period.

5 Power grid
------------

The partition's grid has M1 and M2 rails under every row, M5 straps every
2.7 um and M6 straps every 5.4 um. The M6 straps are the partition's supply
pins, and the top level's M7 straps land on them. The M5 straps also cross
the SRAMs and drop onto their M4 supply rails. The M5 pitch is half that of
the platform's grid, because the partition may take only 1% of static drop
(2% is the top level's), with each SRAM taken at 9 mW.

6 Top-level cells
-----------------

The top level is synthesized for layout with the partitions as black boxes
(``make synth-gcv_top``). That run on the sources of commit 9c6532e, from
which the routed top of commit 9d1fda7 was built, gave 52,493 cells,
13,494 of them registers. At RTL freeze (commit b4a23b7) the top gave
52,390 cells and 12,647 registers. Both totals include the eight partition
instances and the eight order-buffer macros. Commit 9c6532e added the
broadcast repeater (``u_repeater``), made the taps' dispatch select an
AND-OR of one-hot matches, and made the merge select each landing entry's
result-FIFO row one cycle ahead (Leyburn-GCV specification, section 15.2).

Synthesis optimizes logic across the borders of the units and then groups
the cells back into them. The 14,063 cells that the run of commit 9c6532e
left at the level, most of them the taps' dispatch selects in front of the
partition pins, are counted here with the unit whose registers or ports
they feed, or with the unit whose registers drive them where they feed
several. Registers are counted by their names. The RTL freeze columns are
counted by the same rule on a synthesis of the sources of commit b6d75f9,
whose RTL is that of RTL freeze and which gives the same totals. A second
synthesis of the sources of commit 9c6532e that keeps every unit's
borders, so that no logic crosses them, gave 53,142 cells, and its counts
stand in the last column for comparison. The cells of each unit are given
in the following table.

============  =========  =========  ======  =======  =======  ==========================================
Unit          Registers  Registers  Cells   Cells    Borders  Contents
              RTL        9c6532e    RTL     9c6532e  kept
              freeze                freeze
============  =========  =========  ======  =======  =======  ==========================================
u_merge       4,070      4,582      23,354  22,939   22,981   result capture and FIFOs, row select,
                                                              read-ahead, entry ring, head advance,
                                                              compaction, output
u_front       1,821      1,821      6,783   6,571    6,800    summary port registers, hash, ranks, eight
                                                              credit counters, launch and order-buffer
                                                              write registers
u_tap0 to 7   5,332      5,332      18,234  17,887   18,744   entry registers, expected PPAs, four-slot
                                                              select, fill, notice, return and credit
                                                              registers (2,194 to 2,283 cells a tap)
u_fetch       925        925        2,292   2,316    2,088    round-robin arbiter, AR and R port
                                                              registers, fill launch
u_top_regs    426        426        1,540   1,601    1,647    ring node 0, head counters, MAP_BASE
u_repeater    0          335        0       995      678      334 broadcast bits and the reset copy,
                                                              with the drivers of the eight taps
u_notice      61         61         136     137      147      notice port register, hash, notice to one
                                                              bank
u_reset_pipe  12         12         33      29       29       reset synchronizers, copies, port enable
macros        0          0          16      16       16       eight partitions, eight order-buffer SRAMs
constants     0          0          2       2        12       tie cells, with borders kept also two
                                                              inverters and the ties of the order
                                                              buffer's wrappers
total         12,647     13,494     52,390  52,493   53,142
============  =========  =========  ======  =======  =======  ==========================================

The repeater's registers drive all eight taps. The flops that synthesis
may use have only an inverted output, so each bit takes an inverter behind
its flop and a buffer tree for its eight loads, which make up the rest of
the unit's cells. With borders kept those buffers count with the taps. At
RTL freeze the same drivers stood behind the front end's launch registers,
which is why the front end now has about 200 cells fewer. The taps have
about 350 cells fewer since their select became an AND-OR. The RTL of the
fetch unit, the head's registers and the notice unit did not change, and
their counts moved by up to 61 cells, which is the spread that the grouping
of cells over the borders gives.

The merge gained the 512 row registers (``fresh_row_live`` and
``fresh_row_error``) and the 16 bank arrivals of its landing entries
(``fresh_written``), and lost the 16 last arrivals of its banks
(``arrivals_previous``). The merge is one module. Its cells were split
into its parts by the same rule, each register by its name and each gate by
the registers that it feeds, as given in the following table.

=======================  =========  =========  ======  =======  ==========================================
Part                     Registers  Registers  Cells   Cells    Contents
                         RTL        9c6532e    RTL     9c6532e
                         freeze                freeze
=======================  =========  =========  ======  =======  ==========================================
result capture           24         24         72      77       valid, live and error of the eight banks'
                                                                results, registered before any logic
result FIFOs             568        552        2,331   1,032    32 live and 32 error bits per bank (512),
                                                                write counts (40), and at RTL freeze the
                                                                last arrivals (16) and the write decodes
row select               0          528        0       2,728    the FIFO row of each of the eight entries
                                                                read ahead (512), selected by bank from
                                                                the FIFOs' next state, and the arrivals
                                                                of its bank (16)
order-buffer read-ahead  61         61         307     446      read and write pointers, beat count, the
                                                                macros' address copy, bank hash of the
                                                                read beat (24 registers with fan-out
                                                                copies)
numbers and distances    203        203        1,643   1,544    sequence and outstanding counts per bank
                                                                (88), the landing beat's bank, index and
                                                                distance registers (115), and the ranks
                                                                of eight entries
entry ring, payload      1,284      1,284      3,890   3,868    LBAs (1,024) and base PPAs (120) of four
                                                                beats, bank numbers, flags, slot pointers,
                                                                with their load selects
entry ring, state        256        256        5,653   2,619    ready, live, error and distance of 32
                                                                entries, the count-down by arrivals, and
                                                                the verdict read of the landing beat
head advance             11         11         135     136      head and select pointers, the one-cycle
                                                                advance loop, the order buffer's free flag
group register           590        590        3,529   3,530    LBAs (256) and PPAs (240) of the eight
                                                                advanced entries, picked from two of the
                                                                four beats, their flags, and the result
                                                                credits per bank (32)
compaction and output    1,073      1,073      5,671   5,669    the compaction select (each of eight lanes
                                                                picks one of eight pairs), the output
                                                                register and its skid entry (2 x 512 bits
                                                                of pairs), keep, error, last, counts
shared between parts     0          0          123     1,290    gates that feed registers of several
                                                                parts, the FIFOs' next state (1,166 since
                                                                commit 9c6532e) and pointer decodes
total                    4,070      4,582      23,354  22,939
=======================  =========  =========  ======  =======  ==========================================

At RTL freeze each of the eight landing entries picked its verdict by bank
and index from the 256 verdicts of all eight FIFOs, and that read was most
of the state part. Since commit 9c6532e each entry's row of 32 live and
32 error bits is registered a cycle earlier, selected by bank alone, and
the landing step picks from those 32 bits by index. The state part fell by
about 3,000 cells, and the row select took 2,728 cells besides its 528
registers. The write decodes form the FIFOs' next state, which now feeds
the row registers as well as the FIFOs, so by the rule its 1,166 cells are
shared. The merge as a whole has 415 cells fewer than at RTL freeze.

The largest parts hold the data that the merge must keep or move in one
cycle, which are four beats of LBAs and PPAs in the ring, a group of eight
pairs, two output beats of 512 bits, and the eight FIFO rows. The
distances, which replace a result table that would have needed about
50,000 cells (DR-12), take 1,544 cells and the state part's count-down.
