r11 detailed route, routed ECO, GDS and the first whole sign-off run
====================================================================

Run r09's global route database (commit 0a7a692) was taken through
``make route``, ``make eco`` and ``make final`` and then through the whole
sign-off command (``signoff run signoff/carronade_ta.toml -j 8 --record``),
the project's own checks and the hand-off views. The flow scripts came from
commit 7e59114: detailed route stopped after 21 passes, the ECO extraction in a
session of its own, and the SLVT swap ECO. The verdict is SIGNOFF FAIL, with
19 checks passed and 9 failed. The layout picture of the final database is
``images/final.png``.

Detailed route
--------------

Eight threads, 3 hours in all, 38.5 GB at the peak. The first 18 passes
repeated run r10 exactly. The count of markers after each pass:

=====  ==========  ========  =====  ==========  ========
Pass   Markers     Minutes   Pass   Markers     Minutes
=====  ==========  ========  =====  ==========  ========
0      53,325      20.2      11     393         3.4
1      22,599      24.7      12     276         4.7
2      24,238      20.9      13     238         6.7
3      5,910       12.0      14     214         7.5
4      2,872       4.8       15     202         7.4
5      2,142       3.1       16     188         11.5
6      1,621       2.1       17     335         5.6
7      1,359       2.1       18     223         10.0
8      1,189       2.6       19     209         8.7
9      931         3.5       20     167         9.8
10     689         4.2
=====  ==========  ========  =====  ==========  ========

The 167 markers stand in the two places that record r10 found: column B's pin
edge by thread 2's odd bank (x 90.5 to 91.6 um, y 133 to 155 um) and channel AB
at x 75 to 79 um, y 131 to 141 um. The sign-off routing check lists them by
rule, for example::

    fail rules/Cut_Short/V5: 1 ... u_regfile.g_thread[2].u_bank_odd.u_sram.wdata[160]
         and u_regfile.g_thread[2].u_bank_odd.u_sram.wdata[217] at 91.260 152.912 um
    fail rules/Lef58CutSpacingTable/V4: 8 ... _041948_ and net51683 at 77.028 136.260 um

Routed ECO
----------

Extracted and timed at both corners, the routed database had lost much of the
global-route estimate's setup slack (-12.2 ps in run r09)::

    eco: before, slow setup slack -140.8 ps
    eco: before, slow hold slack -14.9 ps
    eco: before, fast hold slack -31.9 ps
    eco: round 1, 256 paths, 921 cells swapped to SLVT, setup slack -75.5 ps
    eco: 998 cells swapped, 8877 of 84774 standard cells now SLVT (10.5%)
    eco: after, slow setup slack -75.5 ps
    eco: after, slow hold slack -26.7 ps

The swap took 3 minutes and moved no pin or wire. Rounds 2 to 5 swapped only
77 more cells with no gain: the remaining paths are already SLVT or pass cells
with less than 20 ps of hold slack. The swap made slow-corner hold worse, from
-14.9 to -26.7 ps, which the script's own guard did not catch because it
compares the worst hold of both corners (-31.9 ps at FF before and after).
That is a weakness of the ECO script.

A repair that inserts buffers and routes again was tried on the flow's small
example design in a scratch session. It failed twice before it worked: the
repair needs global routes of its own (RSZ-0074 when none were made in the
session), and the detailed router found pins not reached (DRT-0206) whenever
extraction had run in the same session, because extraction drops the router's
patches. With a fresh global route before the repair and extraction in a
session of its own, the example's ECO routed to no markers. It has not run on
this design.

Sign-off
--------

The sign-off command's own figures (``runs/signoff.csv``):

==========================  ========================================
Figure                      Run r11
==========================  ========================================
setup slack, func           -75.5 ps at SS, +163.0 ps at TT,
                            +239.9 ps at FF
setup slack, shift          +555.2 ps at SS
hold slack, both modes      -26.7 ps at SS, -11.3 ps at TT,
                            -31.9 ps at FF (410 endpoints at FF)
clock latency, skew         527 ps mean at SS, skew 215 ps
clock-pin slew              403 ps at TT (limit 60 ps), 1,011 pins over
port registers              up to 102 ps from the mean (limit 62.5 ps)
router markers              167
DRC deck                    15 markers in 7 rules, 120 of 600 windows
LVS trace                   29 shorts
placed cells                84,786, 10,609 um2, utilisation 57.5%
wire                        1,749,100 um, 1,301,500 vias
die                         198.72 x 295.92 um, 58,805 um2
==========================  ========================================

Checks passed: lock, size, placement, structure, design, grid, coverage,
bench, crossings, equiv, macros, corners, rtl, gatesim, exceptions,
constrained, sdc, mutants and goals. Failed: routing, drc, lvs, parasitics
(16 nets left open or shorted), slack, clocks, electrical (1,610 pins over
the slew limit at SS), and power and IR, which stopped before they measured
anything::

    error run: the parasitics do not fit the layout
      (instance scan_out_buffer_scan_out\[2\]:A not found)

That buffer is made by ``flow/scan_stitch.tcl`` with the port's name,
brackets and all, which the power run's parasitic reader does not match. So
power and static IR drop were not measured.

The project's own checks
------------------------

=====================  =======  ===============================================
Check                  Result   Figure
=====================  =======  ===============================================
four-state             pass     no control output unknown after reset
scan shift, final      pass     eight chains of 943 or 944 flip-flops
clock report, SS       fail     flip-flops 427.9 to 645.5 ps, skew 217.6 ps
                                (bound 150); macros skew 116.1 ps
RC correlation         fail     capacitance median 14.65%, 90th 26.90%; wire
                                delay 26.48% and 44.27% (limits 5% and 15%)
stage margin           fail     77.57% of endpoints inside 25 ps (99% needed)
floorplan and scan     fail     every item passed up to the routing layers,
                                where the script stops on a wire method
=====================  =======  ===============================================

Each failing case of these checks passed (each failed on its bad input). The
clock report stopped after the slow corner, so ``clock_fast.txt`` was not
written. The figures are in ``rc_correlation.txt``, ``stage_margin.txt`` and
``clock_slow.txt``. All timing through the macros rests on their typical-only
view and is an estimate.

Next
----

- The RC correlation fails on a bias, not on scatter: global route
  underestimates capacitance by 13.8% and wire delay by 25.8% against
  extraction. The flow's layer RC needs a scale taken from this run, and the
  stage margin then follows.
- The two marker places, and the ECO with buffers and a new route.
- The queue entries' leaf nets for the clock slew, and the scan order of
  record r12 for hold.
- Name the scan port buffers without brackets, and fix the routing-layer item
  of the floorplan check.
