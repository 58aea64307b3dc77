..
   ---------------------------------------------------------------------------
   2026-12-25-mutants-spread.rst  Mutant checks after the testbench was spread
   ---------------------------------------------------------------------------

Mutant checks after the testbench was spread
============================================

The first mutant run of the top level's configuration failed both bars
(Leyburn-GCV run record, first mutant run). The testbench was then spread
over every bank, lane and slot class: tag bits of every way, single-bit
ECC errors in every PPA and in the check bits read by both lanes, notices
over every segment bit in every bank each followed by a lookup that must
see the new mapping, credit returns of four and more to one bank, lane-1
allocation with a full pending table, and a map slave that samples the map
at AR. The eleven runs take 30.9 s in Verilator and pass in both
simulators. The design did not change for any mutant.

The mutant checks gave the figures in the following table.

==========================  =========  ============  ================  ======
Run                         Commit     All (of 30)   Control (of 20)   Time
==========================  =========  ============  ================  ======
Top, first                  22ce4ee    23            13                807 s
Top, spread testbench       1a354da    28            16                835 s
Top, partition paths cut    25fd3bb    27            18                999 s
Partition, same             25fd3bb    26            16                462 s
==========================  =========  ============  ================  ======

The bars are 26 and 14. Each new RTL draws its own mutants, so the figures
of one configuration move between commits.

Survivors of the last two runs, and why each is hard, are listed below.

* The lane age compare of the SRAM arbiter differs only when both lanes
  hold the same reorder-buffer index, which two valid lanes never do. The
  proof gave up within its time.
* An inverted write clock on one order-buffer macro writes half a cycle
  early from registers that are stable all cycle. Only a read of a beat in
  its write cycle would differ, which the design never makes.
* The age matrix of the pending table only orders replays. Results leave
  in order through the reorder buffer, so no port shows the change.
* A bit of a 16-bit counter half needs more than 8,192 events in one bank.
* The partition's run leaves several mutants in the tag and pending state
  of single slots (a notice meeting a slot that is draining or invalid, the
  generation bits of one slot, the release of a matched slot) and one in the
  ring node's start condition. They stand until a test reaches every slot in
  each of those states.
