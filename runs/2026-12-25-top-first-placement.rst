..
   ---------------------------------------------------------------------------
   2026-12-25-top-first-placement.rst  First placement of gcv_top
   ---------------------------------------------------------------------------

First placement of the top level
================================

The top level was placed at full size (53,939 cells) on the planned die of
642 by 312 um, with a trial abstract of the partition (140 by 124 um, pins on
the spine edge) in place of its real views. The RTL was the first version of the top, before every port was
given its own register (commit b483e1f holds the changed version).

1 Result
--------

After the flow's post-placement repair the slow corner read a worst setup
slack of -214 ps (total -3.2 ns). Global routing used 17% of the tracks, with
32 edges over capacity by one track and 0.1% of the die above 100%. The worst
paths are listed in the following table.

=============  ==============================================================  ==========
Slack (ps)     Path                                                            Length
=============  ==============================================================  ==========
-214 to -27    scan_in[k] to u_bankN/scan_in, u_bankN/scan_out to scan_out     400-800 um
-60.5          s_sum_tdata[2] to u_front.work_bank[2]                          285 um
-37, -27       m_map_arready to u_fetch stage_valid, m_map_arid[1]             384 um
-35            u_fetch m_map_arid[4] to its port                               314 um
-25            s_upd_lba[22] to u_notice.notice_valid[6]                       199 um
-9 to -3       u_merge.write_count to ring_error, inside u_fetch               short
=============  ==============================================================  ==========

2 Diagnosis and fix
-------------------

Every long path but the scan wires began or ended at a port with logic
between the pin and the first register (about 200 ps of bank hashing on the
summary and notice inputs, and the AR handshake logic at x = 300 um, far from
the north pins). The RTL was changed so that every input port goes straight
into a register beside its pins and every output comes straight from one,
the fetch arbiter works from registered state, and the results from the taps
are captured before any logic. The hit latency rose from 17 to 19 cycles
against the stand-in bank, and the whole design measures 17 with the real
partition. The scan ports carried the functional 300 ps budget across
straight wires before stitching; their budgets are set per mode in the top
SDC.

Fencing each tap into a strip beside its partition was tried in the same
session and made the slack worse (-417 ps, inside u_merge), so the taps are
left to the placer, which puts each beside its own partition.

3 Not checked
-------------

The trial abstract had no fast view, so hold was not judged. Congestion was
read from global routing only.
