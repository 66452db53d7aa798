r02 placed timing at the slow corner
====================================

Two placements of the full-size RTL were run through detailed placement with
the project's floorplan, scan flip-flops swapped in, clock gates in place,
ideal clocks, 5% derates, 38 ps of setup uncertainty, and the slow corner (SS,
0.63 V, 100 C). Slack was read from the placement estimate by
``scripts/timing_summary.tcl``, which also sorts the failing endpoints by the
units at their two ends.

First placement
---------------

The RTL of commit 4cfc2b6 (57,654 cells) missed by 263 ps with 4,228 failing
endpoints before any timing repair::

    u_issue -> u_scoreboard                 499 endpoints  worst   -263.0 ps
    u_issue -> u_issue                       50 endpoints  worst   -254.6 ps
    u_intake -> u_scoreboard                210 endpoints  worst   -233.2 ps
    u_wb_port -> u_scheduler                264 endpoints  worst   -147.8 ps
    u_issue -> u_regfile.g_thread[6]         14 endpoints  worst   -142.3 ps
    port:scan_en -> u_gather                216 endpoints  worst   -133.3 ps

The worst path ran from the issue sequencer's state through the arbitration,
the grant, the free-entry choice of the scoreboard and the selection of the
granted entry's fields into an ALU entry register, about 28 logic levels with
several long wires. The scan_en rows come from the flow reading the functional
constraints with scan_en free, so the enable fans out to every scan flip-flop
at the core clock. The sign-off modes hold scan_en by case analysis, and the
placement repair buffers the enable tree.

Fix
---

The issue register now holds the current beat already decoded, so the grant
sees a registered last-beat flag and a 14-bit claim AND-OR. The scoreboard
takes its allocation flags from decodes of registered head state ANDed with
the one-hot grant, and no field register has the grant in its load enable. The
intake hazard compare lost an adder, and the write-bus data registers lost
their load enables (commit 8edfaed).

Second placement
----------------

=================================  ==========  =========  ==========
Run                                WNS (ps)    TNS (ns)   failing
=================================  ==========  =========  ==========
first RTL, before repair           -263.0      -292.0     4,228
second RTL, before repair          -165.2      -45.2      1,123
second RTL, after repair_timing    -2.6        -0.014     13
=================================  ==========  =========  ==========

After the RTL change the worst groups were the write scheduler's registered
claims into the issue register and the scoreboard (-165 and -133 ps), which
came from weak drivers on long nets rather than depth, so the placement repair
closed them::

    timing_summary: 13 failing endpoints
    u_intake -> u_scoreboard                 12 endpoints  worst     -2.6 ps
    u_wb_port -> u_scheduler                  1 endpoints  worst     -0.4 ps

Setup repair after detailed placement is now a step of the flow
(``flow/place_repair.tcl``). The target for this stage was a WNS no worse than
5% of the period (-62 ps), which the second RTL meets. Hold was not judged,
since the clocks are still ideal.
