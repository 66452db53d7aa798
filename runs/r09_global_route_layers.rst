r09 global route with all of M5 to M7
=====================================

Run r08's global route of the tree database (commit fbcc48d, channel AB at
30 um, the clock nets' rules taken off) was stopped by the end of the working
session after 17 passes, with 1,306 overflow left at pass 15. Its last
congestion report, binned by 10 um (one mark for under 50, two for under 200):

::

    {'Horizontal congestion': 1107, 'Vertical congestion': 199} total 1306
     190 .....1...1..........
     180 ......1..11.........
     170 ........1111........
     160 .....11..1..........
     150 .....11..2..........
     140 .....111121.........
     130 .....112131.........
     120 .........21.1.......
     110 ......1.12111.......
     100 ......1..21.1.......
      90 .....11..21.........
      80 .....11..1..........
          01234567890123456789   (x in 10 um)

Diagnosis
---------

Column A spans x = 28 to 61 um and column B x = 91 to 125 um. Most of the
congested gcells lie over the banks of columns A and B, where M1 to M4 are
the macros' obstruction and M6 is the only layer that runs east to west. The
report names them with capacity 7 and usage 8 to 10::

    net:u_regfile.g_thread\[2\].u_bank_odd.rdata\[144\] ... comment: capacity:7 usage:10 overflow:3
        bbox = (92.3400, 132.8100) - (92.9100, 133.3800)

The nets are read data of the banks of threads 5 and 6 (column C, pins facing
east) on their way to the thread multiplexers in channel AB, and read data of
column B on its way east. The layer adjustment of 0.15 on M5 to M7 kept a
sixth of the M6 tracks back for pin access, but over a macro M5 to M7 carry
no pin at all.

Probes
------

Three global routes of the same tree database in scratch sessions, four
threads each, 30 passes allowed, with slack from the global-route parasitics
before any repair:

==========  ==========  =========  =========  =========  ==========  =========
M2 to M4    M5 to M7    Pass 5     Pass 10    Passes     Setup, SS   Hold, FF
==========  ==========  =========  =========  =========  ==========  =========
0.25        0.15 (r08)  30,003     2,292      (1,306 at  -           -
                                              pass 15)
0.25        0.0         3,884      37         12, none   -159.8 ps   -97.8 ps
                                              left
0.20        0.0         3,119      33         13, none   -177.6 ps   -94.6 ps
                                              left
0.15        0.0         2,150      9          12, none   -214.9 ps   -75.3 ps
                                              left
==========  ==========  =========  =========  =========  ==========  =========

The first setting keeps the platform's quarter on the pin layers and gives
M5 to M7 in full. It routed in 12 minutes with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              996410        407529           40.90%             0 /  0 /  0
    M3             1283268        618799           48.22%             0 /  0 /  0
    M4              981382        324550           33.07%             0 /  0 /  0
    M5             1587827        699093           44.03%             0 /  0 /  0
    M6             1414898        506845           35.82%             0 /  0 /  0
    M7             1517274        447522           29.50%             0 /  0 /  0
    Total          7781059       3004338           38.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1923884 um

It went into ``flow/fastroute.tcl`` (commit 0a7a692).

What the global-route parasitics show before repair
---------------------------------------------------

The worst setup path (-159.8 ps at SS) runs from the intake's head pointer to
the scoreboard's in-flight destinations. It crosses an AO21x1 that drives
19 fF with a 219 ps slew, and its launch clock arrives 44 ps after the
capture clock. The flow's repair at global route removes such slews first
(repair_design: 372 slew and 7 capacitance violations, 692 buffers).

The worst hold paths (-93.8 ps at SS, -97.8 ps at FF) are scan hops between
intake queue entries whose clocks arrive 200 ps apart at SS (395 and 592 ps),
and writeback-bus registers fed from the writeback buffer, 180 ps apart. The
tree database's own insertion, measured at the placement estimate by module
and clock gate, already spreads this far: the ungated branches of the
scheduler and the gather stage reach from 383 to 489 ps, the writeback
buffer's gated entries from 360 to 490 ps and the intake's from 336 to
458 ps. The tree builder balances neither the gated branches nor the long
ungated leaves against each other; run r08 lists the skew as a miss.

The logic checks of the sign-off command were run on the tree database in a
scratch configuration (``--only gatesim,structure,crossings,equiv,rtl``),
ahead of a routed database: all five passed (gatesim 22 of 22 runs).

The flow's global route stage (run r09, commit 0a7a692)
-------------------------------------------------------

``make grt`` on the same tree database took 97 minutes on four threads:
13 for the route, 6 for repair_design, 70 for repair_timing. The route ended
with no overflow after 12 passes, and neither incremental route after the
repairs wrote a congestion report, so none had overflow::

    [INFO RSZ-0034] Found 372 slew violations.
    [INFO RSZ-0038] Inserted 692 buffers in 372 nets.
    [INFO RSZ-0094] Found 366 endpoints with setup violations.
        final |  0 |  283 |  40 |  4 |  44 |  +0.0% |  -3.627 |  -10095.5 |  -8.7 |  43 | u_scoreboard.send_hazard\[35\]$_DFF_P_/D
    [INFO RSZ-0046] Found 2367 endpoints with hold violations.
        final |  0 |  537 |  0 |  +1.4% | -39.595 | -216.726 | u_intake.queue_inst[267]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0009] Clock core_clk slack -12.214
    grt_snapshot: nets.csv has 20502 nets over 20.0 um, the slowest sink of each at corner slow
    grt_snapshot: endpoints.csv has 19135 constrained endpoints of 26964, setup at corner slow

==================================  ====================================
Item                                After global route and repair (r09)
==================================  ====================================
overflow                            0
setup at SS, global-route           WNS -12.2 ps, TNS -58.5 ps over 13
parasitics                          endpoints (the snapshot)
hold, worst left by repair          -39.6 ps on a scan input of the
                                    intake queue, TNS -217 ps
standard cells                      84,786, of which 20,992 hold buffers
                                    (11,306 after the tree)
standard-cell area                  10,609 um2; with the macros 57.1% of
                                    the core
==================================  ====================================

Hold repair took most of the stage, and a quarter of the cells are now hold
buffers. Both come from the clock skew described above. Detailed route was
started on this database with setup nearly met; the routed ECO
(``flow/eco.tcl``) repairs what is left at zero margin on the extracted
parasitics.

A probe that read the stage's guides back into a scratch session
(``read_guides``) gave +80.7 ps setup and -71.9 ps hold at SS: guides are
not the global route's own wires, so these figures were not used.

Probe: the tree without the long-wire repair
--------------------------------------------

A leaf of the scheduler at 489 ps (``clknet_leaf_124_clk_regs``) hangs below
two BUFx16f that the long-wire repair put after the tree, and its leaf
buffer, driven through them, takes 92 ps where the leaves near the root take
73::

     1    4.9   29.0 1611.7 ^ wire35991/Y (BUFx16f_ASAP7_75t_SL)
     9   34.5   20.4 1632.1 ^ wire36012/Y (BUFx16f_ASAP7_75t_SL)
    20   13.8   91.8 1723.9 ^ clkbuf_leaf_124_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree was built again in a scratch session from the placed database,
without ``-repair_clock_nets`` and without the repair_clock_nets call of
``flow/cts_post.tcl``, and measured at the placement estimate by module and
clock gate (SS, no derates, four threads). The spread grew instead of
shrinking, and 239 pins broke the slew limit:

==========================  ==================  ==================
Flip-flops                  Flow's tree (r08)   No long-wire repair
==========================  ==================  ==================
all, earliest to latest     336 to 494 ps       338 to 523 ps
scheduler, ungated          383 to 489 ps       383 to 517 ps
writeback buffer entries    360 to 490 ps       363 to 505 ps
intake entries              336 to 458 ps       361 to 509 ps
slew misses                 none                239, to 595 ps
==========================  ==================  ==================

So the long wires themselves are the cause: the tree builder's upper levels
leave leaf groups 150 um and more from their parent, and the repair only
restores the edges. The tree stays as it is for this pass; a trunk that the
project places itself, with the leaves balanced by level, is the next step.
