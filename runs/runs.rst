..
   ---------------------------------------------------------------------------
   runs.rst  Table of the layout runs of both levels
   ---------------------------------------------------------------------------

Leyburn-GCV runs
================

Each layout run that decided something is listed in the following table, in
the order it was made. Slack is at the slow corner for setup (WNS and TNS)
and the worse of both corners for hold, each corner timed in a session of
its own; placed and tree figures use estimated wires, routed figures
extracted ones. Overflow is the global router's, DRC the detailed router's
violation count, and area the standard-cell area without fill. A repaired
run is routed and then put through the timing repair stage, whose check
extracts the layout by sign-off's rules. The record of a run, where there
is one, gives its cause and fix.

==  ========  ==============================  ==========  =========  =========  =========  ========  =====  ==========  ===============================
#   Level     Sources                         Stage       WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)  Record
==  ========  ==============================  ==========  =========  =========  =========  ========  =====  ==========  ===============================
1   gcv_top   first top RTL, trial abstract   placed      -214       -3.2       n/a        32        n/a    n/a         2026-12-25-top-first-placement
2   gcv_bank  first bank RTL, 150 x 138 um    placed      -75.0      -1.77      +1.3       n/a       n/a    n/a         2026-12-25-bank-first-route
3   gcv_bank  first bank RTL, 150 x 138 um    routed      -15.6      -0.022     +10.2      0         0      7,604       2026-12-25-bank-first-route
4   gcv_bank  25fd3bb                         placed      +9.6       0          n/a        n/a       n/a    n/a         2026-12-25-bank-timing-rtl
5   gcv_bank  25fd3bb                         routed      +5.4       0          +14.2      0         0      n/a         2026-12-25-bank-timing-rtl
6   gcv_top   25fd3bb, real views             tree        -75.6      -11.8      +6.3       4         n/a    9,723       2026-12-25-top-tree
7   gcv_bank  one lane, 140 x 132 um          placed      -0.1       -0.0001    +1.1       n/a       n/a    5,934       2026-12-25-bank-one-lane
8   gcv_bank  one lane, 140 x 132 um          routed      -3.0       -0.011     +8.3       49        0      6,086       2026-12-25-bank-one-lane
9   gcv_top   013fe07, two lanes              routed      -5.2       -0.047     +3.7       1         0      n/a         2026-12-25-top-route
10  gcv_top   d22a1cb, one lane, 642 x 328    routed      +13.0      0          -2.7       1         0      n/a         2026-12-25-top-route
11  gcv_bank  d22a1cb, whole sign-off         routed      +15.8      0          +7.3       n/a       0      6,009       2026-12-25-signoff-whole-first
12  gcv_top   d22a1cb, whole sign-off         routed      +21.8      0          -3.3       1         0      9,959       2026-12-25-signoff-whole-first
13  gcv_top   H-tree, trial rule on trunk     repaired    -65.7      n/a        -32.6      2         0      n/a         2026-12-25-top-htree
14  gcv_bank  cc474bd                         repaired    +18.0      0          +10.4      56        0      6,020       2026-12-25-top-htree
15  gcv_top   cc474bd, H-tree                 repaired    +0.6       0          +4.0       2         0      10,242      2026-12-25-top-htree
16  gcv_top   restitched, no skew limit       repaired    -4.5       -0.022     +5.2       n/a       0      n/a         2026-12-25-top-restitch
17  gcv_top   28e95d4                         repaired    +0.1       0          +6.0       1         0      10,264      2026-12-25-top-restitch
18  gcv_bank  28e95d4, make signoff           routed      +18.0      0          +10.4      n/a       0      6,020       2026-12-26-signoff-whole-third
19  gcv_top   28e95d4, make signoff           routed      +0.1       0          +6.0       1         0      10,264      2026-12-26-signoff-whole-third
20  gcv_top   b9ffc4a, both extractions       repaired    +4.3       0          +10.2      1         0      10,664      2026-12-25-top-restitch
21  gcv_top   4d2340e, sign-off without DRC   routed      +4.3       0          +10.2      1         0      10,664      2026-12-26-signoff-whole-third
22  gcv_top   30f064d, one pad                repaired    +5.4       0          +10.0      1         0      10,511      2026-12-26-top-pad-whole-fourth
23  gcv_bank  30f064d, make signoff           routed      +18.0      0          +10.4      n/a       0      6,020       2026-12-26-top-pad-whole-fourth
24  gcv_top   30f064d, make signoff           routed      +5.4       0          +10.0      1         0      10,511      2026-12-26-top-pad-whole-fourth
25  gcv_bank  2a755cf, kit round, new RC      repaired    +6.5       0          +10.6      n/a       0      6,022       2026-12-26-kit-update-eco
26  gcv_top   2a755cf, kit round, new RC      repaired    +1.8       0          +9.5       n/a       0      n/a         2026-12-26-kit-update-eco
27  gcv_bank  c044757, kit round, both RC     repaired    +18.8      0          +10.6      n/a       0      6,037       2026-12-26-kit-update-eco
28  gcv_top   c044757, kit round, both RC     repaired    +1.6       0          +10.0      n/a       0      10,624      2026-12-26-kit-update-eco
29  gcv_bank  c044757, ECO sign-off           routed      +18.8      0          +10.6      n/a       0      6,037       2026-12-26-kit-update-eco
30  gcv_top   c044757, ECO sign-off           routed      +1.6       0          +10.0      n/a       0      10,624      2026-12-26-kit-update-eco
31  gcv_top   9d1fda7, repeater stage         repaired    +4.9       0          +9.7       5         0      10,912      2026-12-26-dispatch-repeater
32  gcv_top   b2365ca, slew repair            routed      +4.9       0          +9.6       5         0      10,912      2026-12-26-dispatch-repeater
33  gcv_top   e910aa5, kit round one          repaired    -13.4      -0.018     +9.5       n/a       0      n/a         2026-12-26-dispatch-repeater
34  gcv_top   e910aa5, kit round two          repaired    +3.5       0          +9.8       n/a       0      11,470      2026-12-26-dispatch-repeater
35  gcv_bank  bf34e8d, sign-off, --record     routed      +18.0      0          +10.4      n/a       0      6,020       2026-12-26-dispatch-repeater
36  gcv_bank  b864660, release run            routed      +18.0      0          +10.4      n/a       0      6,020       2026-12-27-release
37  gcv_bank  b864660, kit, release run       routed      +18.8      0          +10.6      n/a       0      6,037       2026-12-27-release
38  gcv_top   b864660, release run            routed      +4.9       0          +9.6       n/a       0      10,912      2026-12-27-release
39  gcv_top   b864660, kit, release run       routed      +3.5       0          +9.8       n/a       0      11,470      2026-12-27-release
40  gcv_bank  da26835, 1.1 build, --record    routed      +12.8      0          +11.1      n/a       0      6,089       2026-12-27-ecc-inject-mend
41  gcv_bank  da26835, kit, --record          routed      +11.8      0          +11.2      n/a       0      6,100       2026-12-27-ecc-inject-mend
42  gcv_top   da26835, 1.1 build, --record    routed      +5.3       0          +9.5       n/a       0      10,928      2026-12-27-ecc-inject-mend
43  gcv_top   da26835, kit, --record          routed      +5.6       0          +10.2      n/a       0      11,576      2026-12-27-ecc-inject-mend
44  gcv_bank  8cc62d4, release bars           routed      +12.8      0          +11.1      n/a       0      6,089       2026-12-28-release-bars
45  gcv_bank  8cc62d4, kit, release bars      routed      +11.8      0          +11.2      n/a       0      6,100       2026-12-28-release-bars
46  gcv_top   8cc62d4, release bars           routed      +5.3       0          +9.5       n/a       0      10,928      2026-12-28-release-bars
47  gcv_top   8cc62d4, kit, release bars      routed      +5.6       0          +10.2      n/a       0      11,576      2026-12-28-release-bars
48  gcv_top   H-tree, 5 BUFx16f (trial)       repaired    +6.0       0          +9.6       n/a       0      n/a         2026-12-28-column-clock-tree
49  gcv_bank  c4674dc, 1.2 build              routed      +12.8      0          +11.1      n/a       0      6,089       2026-12-28-column-clock-tree
50  gcv_top   c4674dc, 1.2 build, --record    routed      +15.9      0          +9.7       n/a       0      10,675      2026-12-28-column-clock-tree
51  gcv_bank  c4674dc, kit, 1.2 build         routed      +11.8      0          +11.2      n/a       0      6,100       2026-12-28-column-clock-tree
52  gcv_top   c4674dc, kit, --record          routed      +13.6      0          +10.3      n/a       0      10,841      2026-12-28-column-clock-tree
==  ========  ==============================  ==========  =========  =========  =========  ========  =====  ==========  ===============================
