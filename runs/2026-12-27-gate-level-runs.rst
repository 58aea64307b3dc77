..
   ---------------------------------------------------------------------------
   2026-12-27-gate-level-runs.rst  Testbench runs on both routed netlists together
   ---------------------------------------------------------------------------

Testbench runs on the routed netlists of both levels
====================================================

The top-level testbench ran on the routed netlists of both levels together,
the top's netlist with the partition's routed netlist in all eight places,
once as signed off and once after the kit-update ECO. The sustained
workload, errors, notices and misses runs passed on both, with the same
figures before and after the update.

1 Netlists and models
---------------------

The netlists were read from the reference layouts in ``build/flow``. Their
checksums, as the runs printed them, are given in the following table.
Cell counts exclude the SRAM macros and the partition instances.

=========  =========  ======================  =======  ==================================================================
Level      Variant    File date (UTC)         Cells    sha256
=========  =========  ======================  =======  ==================================================================
gcv_bank   base       2026-12-26 01:48        39,017   34be6de60c152e4928ddecc6cf586abf51c8cedc9cd04c20d93dc34e3fcc74b3
gcv_top    base       2026-12-26 18:26        75,180   848401d02b7b17dd1e6e33d0e64a2199b04b8c8598d278d5a7f58b91c1b0d657
gcv_bank   kit        2026-12-26 17:59        39,238   378196280f4d48786d0cbc2fb3af4f8b4c35f04657608f20c08fec26ae65be2a
gcv_top    kit        2026-12-26 18:55        80,908   b26e843641865e49c40b47b515a65110eb3ddc1c824acda7b095510c27dd6c9e
=========  =========  ======================  =======  ==================================================================

The four checksums equal those of the netlists that the release run built
from an empty build folder (Leyburn-GCV run record of release 1.0).
With the partition counted eight times, the design holds 387,316 cells as
signed off and 394,812 after the update. The standard cells are
simulated by functional models written from the slow Liberty files of
all three threshold flavours (``tools/cell_models.sh``, as in the scan
shift run). Those models have no clock gate, so the gate comes from
``rtl/macros/ICGx1_ASAP7_75t_R.v``, and the SRAM macros from the
project's own models in ``rtl/macros``. The RTL package is read for the
testbench's LANES_PER_BANK, and no other RTL is in the list.

2 Set-up
--------

``make gate-runs`` and ``make gate-runs-kit`` (``tests/gate_runs.mk``)
write the file list into ``build/gate_runs/base`` or ``build/gate_runs/kit``
and run ``tests/bench.sh --sim verilator --rtl-list`` on it. The runs were
built and run in Verilator 5.046, two-state, without timing, at 4 threads
for the build and one for each run, one target after the other. Every
register and memory word starts random (``+verilator+rand+reset+2``, with
the testbench script's ``+verilator+seed+1``), as in the sign-off command's own
gate-level runs.

The runs kept the testbench's default lengths and seeds, with the clock at
0.7407 ns. The workload run measures 1,024 beats after its warm-up. The
seeds and simulated times are given in the following table.

===========  ======================  ================
Run          Seed                    Simulated time
===========  ======================  ================
workload     1 (testbench default)   3 us
errors       6                       39 us
notices      5                       56 us
misses       3                       69 us
===========  ======================  ================

No run came near the testbench script's limit of 600 s, so nothing was
shortened.

3 Results
---------

Every run passed on both netlist sets, with the figures in the following
table. The figures were the same before and after the update in every
line that the four runs print, the notice offsets and bank counters
included. Rate is accepted summary beats per thousand cycles, and the
latencies are in cycles.

===========  =======  =======  =======  ========  =====  ===========  ============  =========  =========
Run          Base     Kit      Cycles   Entries   Rate   Hit latency  Max latency   Base (s)   Kit (s)
===========  =======  =======  =======  ========  =====  ===========  ============  =========  =========
workload     PASS     PASS     4,574    16,384    1000   18           18            2.1        1.9
errors       PASS     PASS     52,704   9,896     n/a    n/a          1,050         31.4       21.8
notices      PASS     PASS     75,082   27,000    n/a    n/a          463           37.7       42.4
misses       PASS     PASS     93,147   12,816    n/a    n/a          2,048         48.9       51.8
===========  =======  =======  =======  ========  =====  ===========  ============  =========  =========

The targets print one line for each run::

   base  workload  PASS      2.1 s  beats_per_kcycle 1000 hit_latency_cycles 18 cycles 4574 max_latency_cycles 18 entries_checked 16384
   kit   misses    PASS     51.8 s  cycles 93147 max_latency_cycles 2048 entries_checked 12816

4 Build and run times
---------------------

The build took most of the time, as given in the following table. The
largest process was the verilation, at 4.4 GB in both builds. The kit
build's processes together peaked at 7.2 GB while the C++ was compiled
(sampled every 5 s).

=======================  ==========  ==========
Step                     Base (s)    Kit (s)
=======================  ==========  ==========
Verilation               314         326
C++ build, 4 jobs        615         728
Build                    940         1,067
Four runs                120         118
Target, whole            1,061       1,186
=======================  ==========  ==========

Each build read about 260 MB of netlist and model sources and wrote 78.5
MB of C++. The runs simulated 1.2 to 1.8 us a second, about 1,700 to 2,400
cycles.

5 Failing case
--------------

``make gate-runs-case`` turns the first XNOR2 of lane 0 in a copy of the
signed-off partition netlist into an XOR2
(``tests/cases/gate_lane_swapped_cell.sed``), builds the same list with
that copy in all eight places and runs the workload through the same
recipe as the targets. It passes only when that run fails with the
testbench's own verdict.

The swapped cell (``g_lane[0].u_lane._3782_``) is in every partition
instance. The workload run failed after 2,798 cycles, and the target
printed::

   case  workload  FAIL      1.6 s  beats_per_kcycle 1000 hit_latency_cycles 18 cycles 2798 max_latency_cycles 18 entries_checked 8200
         ERROR @2597: pair LBA 02bba010 PPA 010cbd21 error 0, expected LBA 02bba008 PPA 010cbd19 accepted @2578 (live 1, dead 0, error 0, last 0)
         ERROR @2755: node 0 BEATS_IN reads 1056 (00000420), expected 1045 (00000415)
         BENCH FAIL: run workload, 2 errors
   gate-runs-case: PASS, the swapped cell failed the runs

The same copy given to ``make gate-runs`` in place of the signed-off
partition (``GATE_BANK_BASE=build/gate_runs/case/gcv_bank.v
GATE_RUNS=workload GATE_RUNS_DIR=build/gate_runs/direct``) gave the same
FAIL line and errors under the label base, and make ended with status 2.

6 The platform's own cell models
--------------------------------

The runs were first built with the platform's behavioural models of the
RVT cells, with copies under the LVT and SLVT suffixes. Their sequential
cells are written as tables and their timing checks drive delayed copies
of the pins. Verilator compiled them (a scan flop, the clock gate and the
asynchronous flop behaved correctly in a small test), but the partition
alone took 140 s to verilate into 132 MB of C++, against 41 s and 22 MB
with the Liberty models. The whole build was still verilating after 30
minutes at 7.7 GB and was stopped before any C++ had been written,
where the Liberty models took 314 s and 4.4 GB to the end of
verilation. The Liberty models were used instead. The stopped build also
took the target's failure path, which printed ``base build FAIL`` and a
FAIL line for each of the four runs, and make ended with status 2.

7 Not run
---------

* The project's simulator, in four states, on both netlists together. It
  was not tried at this size within the time and thread budget.
* The other testbench runs (random, victim ends, backpressure, ring, the
  reset runs and the checker fault). The four runs here took 2 to 52 s
  each against 15 to 18 minutes of build. ``GATE_RUNS`` names the runs.
* Other start states. Each run started from one random state, with no
  other seed and no start with every bit set.
* Timing-annotated simulation. The models carry no delays and no timing
  checks, so setup and hold are left to static timing.
* Scan shift through the netlists, which the scan shift run covers.
