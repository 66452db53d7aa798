r13 whole sign-off from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 667e32d with an empty
``build/``, from synthesis to GDS, the sign-off command in both modes, the
project's own checks and the hand-off views, with four threads in each tool
and eight in detailed route and sign-off. While the run was in detailed
route, the clone was brought to commit f7559b1, whose routed ECO no longer
crashes and whose floorplan check reads routed wires. Between the two commits
no input of a stage up to detailed route changed, so the run is that of
commit f7559b1.

It is the first run with three changes made after run r11:

- the signal layers' R and C raised by 1.10 and 1.24 to match run r11's
  extraction (specification, "Layer RC"),
- the scan port buffers named without brackets, so that the power run can
  match their parasitics,
- the routed ECO with its hold guard at each corner, without flip-flops and
  clock gates, and with hold paths slowed to RVT.

Through global route
--------------------

=======================  ===========  ===========  ================
Stage                    Setup (ps)   Hold         Time
=======================  ===========  ===========  ================
placement repair         +0.04        -            3 min
clock tree, repaired     -20.1        6,585        22 min
                         (446 ends)   buffers
global route, repaired   -61.7        3,121        90 min
                                      buffers
=======================  ===========  ===========  ================

Setup at global route came out 78 ps worse than in probe r12 (+16.6 ps), which
had the platform's layer RC. Setup repair at global route stopped at -47.2 ps
(69 endpoints, TNS -2.14 ns), and hold repair then cost 14.5 ps more. Global
route ended with no overflow and 1,928,569 um of wire.

Detailed route
--------------

Eight threads, 4 hours 12 minutes, 38.7 GB at the peak. The router stopped
after its 21 passes with 585 markers. The markers after each pass, against
run r11's detailed route of run r09's global route:

=====  ===========  ========  ===========
Pass   Markers      Minutes   Run r11
=====  ===========  ========  ===========
0      58,812       22.1      53,325
1      26,749       27.3      22,599
2      29,394       20.9      24,238
3      9,874        13.2      5,910
4      6,184        6.7       2,872
5      5,019        4.6       2,142
6      4,119        4.2       1,621
7      3,451        3.6       1,359
8      2,994        4.2       1,189
9      2,547        6.4       931
10     1,774        6.6       689
11     1,449        8.1       393
12     1,253        10.4      276
13     1,117        13.5      238
14     845          14.6      214
15     813          12.6      202
16     715          16.5      188
17     1,076        9.7       335
18     747          16.6      223
19     635          12.9      209
20     585          12.4      167
=====  ===========  ========  ===========

The router converges more slowly than in run r11, for a cause not yet
traced. The design it routes has 9,706 hold buffers (6,585 from the clock
tree stage and 3,121 from global route), against 9,164 in probe r12, and more
upsizing from the raised layer RC.

Routed ECO
----------

Extracted and timed at both corners, the routed database came out 27 ps
better at SS than the global-route estimate (-34.4 ps against -61.7 ps),
where run r11, with the platform's layer RC, went from -12.2 to -140.8 ps::

    eco: before, slow setup slack -34.4 ps, total -0.094 ns
    eco: before, slow hold slack -31.6 ps, total -0.032 ns
    eco: before, fast hold slack -20.0 ps, total -1.650 ns
    eco: 34 cells swapped, 8952 of 77891 standard cells now SLVT (11.5%)
    eco: hold round 1, 220 cells slowed, hold slack -31.6 ps slow, -17.6 ps fast
    eco: 256 cells slowed for hold, 8911 of 77891 standard cells now SLVT (11.4%)
    eco: after, slow setup slack -25.2 ps, total -0.041 ns
    eco: after, slow hold slack -31.6 ps, total -0.032 ns
    eco: after, fast hold slack -17.6 ps, total -1.141 ns

The SLVT swap had two failing paths left to work on and took them from -34.4
to -25.2 ps. The RVT swap took fast-corner hold from -20.0 to -17.6 ps and its
total from -1.65 to -1.14 ns, and left the slow corner's worst endpoint alone.
The hold misses left need new cells and wiring.

Own checks
----------

The four-state simulation, the floorplan and scan check on the final
database (its layer item now reads the routed wires), the scan shift
simulation through the final database's eight chains and every failing case
pass. The layer RC correlation, the stage margin and the clock report fail,
each much closer to its limit than in run r11:

=================================  =========  =========  ===========
Figure                             run r11    run r13    limit
=================================  =========  =========  ===========
capacitance, median error          14.65%     6.44%      5%
capacitance, 90th percentile       26.90%     21.96%     15%
capacitance, bias                  -13.82%    -0.27%
wire delay, median error           26.48%     14.39%     5%
wire delay, 90th percentile        44.27%     36.06%     15%
wire delay, bias                   -25.75%    -7.16%
endpoints inside the 25 ps margin  77.57%     98.26%     99%
flip-flop skew at SS               217.6 ps   168.8 ps   150 ps
=================================  =========  =========  ===========

The raised layer RC removed the capacitance bias. What is left is spread
from net to net, which one scale per layer cannot remove, and a wire delay
still 7% low. Of the 19,135 endpoints that both runs time, 333 lose more
than 25 ps from global route to sign-off (worst -74.3 ps) and the median
gains 8.7 ps. The clock report::

    flip-flops   7554 pins  insertion min   389.3  mean   460.0  max   558.1 ps  skew  168.8 ps  bound 150 ps  FAIL
      earliest u_wb_buffer.g_entry[4].dword_en[7]$_DFF_P_/CLK, latest u_intake.queue_inst[429]$_DFF_P_/CLK
    macros         14 pins  insertion min   385.0  mean   467.0  max   522.3 ps  skew  137.2 ps  bound 150 ps  PASS

The latest flip-flop is in the intake queue, whose trees record r14 rebuilds
for the next run.

Sign-off
--------

After the final stage the sign-off command (``signoff run
signoff/carronade_ta.toml -j 8 --record``) and ``make own-checks`` were run
side by side by hand in place of the rest of ``make signoff``, to save half
an hour; the target does the same since commit da8d78f. The hand-off views
followed. The verdict was SIGNOFF FAIL with 18 checks passed::

    SIGNOFF FAIL carronade_ta (not signed off): 18 passed; failed: power, parasitics;
      open: routing, ir, drc, lvs, slack, clocks, electrical

Power and parasitics failed only on their pending rows from run r11, which
now had nothing under them, and the rows are removed::

    pass total 102.4 mW on the run test=workload,seed=1, mode func, corner TT
    pass SS 0 of 81873 loaded nets have no or partial parasitics (unrouted or open?)

The rest, against run r11:

====================================  ==================  ==================
Figure                                run r11             run r13
====================================  ==================  ==================
setup, func SS                        -75.5 ps (53)       -25.2 ps (2)
setup, func TT and FF                 +163.0, +239.9 ps   +198.7, +277.4 ps
setup, shift SS                       +555.2 ps           +554.2 ps
hold, SS                              -26.7 ps            -10.4 ps (1)
hold, TT                              -11.3 ps            -5.0 ps (5)
hold, FF                              -31.9 ps (410)      -14.7 ps (105)
router markers                        167                 585
DRC markers (120 of 600 windows)      15 in 7 rules       63 in 7 rules
LVS shorts                            29                  58
nets with partial parasitics          16                  0
clock-pin slew at TT                  403 ps (1,011)      269 ps (821)
port registers from the mean, SS      102 ps              63.3 ps
pins over the slew limit, SS          1,610               441
power at TT, workload                 not measured        102.4 mW
IR drop, VDD and VSS                  not measured        3.76%, 2.02%
standard cells                        84,786              77,903
utilisation                           57.5%               57.2%
wire                                  1,749,100 um        1,755,238 um
====================================  ==================  ==================

Power and IR drop take each macro at 3 mW and the macros' timing rests on
their typical-only view, so those figures are estimates. The worst setup
path runs from ``u_scoreboard.alu_valid[4]`` to ``u_issue.inst[14]``. Most
fast-corner hold misses run from the writeback buffer into the write bus
registers, as in run r11, and the slow-corner one from ``scan_in[4]``, which
reaches a scan input with no port buffer (the electrical check's
port_buffers item). The drop peaks at x 124 um, y 235 um on VDD, north of
column C's gap.

Not checked
-----------

- The hold misses were not repaired: the routed ECO makes no new cells.
- The cause of the slower detailed route was not traced.
- The clock tree of record r14 is not in this run.
