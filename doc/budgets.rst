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
stage 13).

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
takes 3 ns (30% of the period) outside the partition. scan_en and test_mode
are held by case analysis in both sign-off modes. The layout flow leaves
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
