r22 Hold budgets on the data paths, launch flip-flops in the hold swaps
=======================================================================

This record holds run e22, the routed ECO of commit 566215c on run r21's
routed database, probe p26, a first global route of run r21's clock tree
with the clock on M6 and M7, and run r22, a whole ``make signoff`` from an
empty build folder in a fresh clone of commit 566215c. Four threads in
each tool and eight in detailed route, as the Makefile pins them.

Changes against run r21
-----------------------

Hold budgets on the data paths alone (commit a1cf6b2). Run r21 set its
hold budgets as clock uncertainty on the clock pins of 729 input-port
capture registers (30 ps) and 3,446 write-bus and buffer-entry registers
(20 ps). That uncertainty covers every path into those registers, their
scan inputs too, and global route put in 3,748 hold buffers instead of
355. On run r21's clock tree (placement estimate, FF) 2,534 scan inputs
of the second class lay under 25 ps of hold slack against 793 data pins,
and 304 scan inputs of the port captures against 274 data pins; the scan
paths did not lose hold after route in run e20, the data paths did. The
budgets are now minimum delays, set for global route's repair only: 20 ps
on paths from the 650 data input ports and 10 ps on paths into the 3,436
data pins of the write buses' registers and the buffer entries. A
minimum delay adds to the hold requirement and keeps the clocks' latency,
uncertainty and pessimism removal, which a test on run r21's clock tree
showed before the change (``write_data[237]/D`` at FF: 12.66 ps without,
2.66 ps with 10 ps, 12.66 ps again once taken off; its scan input
27.72 ps throughout; ``link_data[95]/D`` from ``in_valid``: 40.83 ps,
20.83 ps with 20 ps). ``flow/grt_post.tcl`` takes both off and stops
the stage if the constraints written after it still hold a minimum delay.

Launch flip-flops in the ECO's hold swaps (commit 566215c). Run r21's six
misses at FF each ran from a message-return port register (SDFHx1, LVT)
through one inverter that was already RVT into the message-return
buffer's first entry, so the swap had nothing left to slow. The hold
swaps now also take the launching flip-flop of a short path to RVT, when
each of its pins holds 50 ps of setup slack and its data and scan inputs
10 ps of hold slack (it is also the capture of the paths into it, whose
setup and hold times change with its flavour), and they aim 2 ps over
zero, since the sign-off's timing of the same database differs from the
ECO's by about a tenth of a ps.

Run e22: the new ECO on run r21
-------------------------------

Run e22 is ``make eco`` and ``make signoff`` in a clone of commit 566215c
with run r21's build folder copied in and ``flow/grt_pre.tcl`` checked out
at commit 991d64c, so that the stamps held global route and detailed
route as run r21 made them (the new global route hooks would have
rebuilt both). A first try at a zero target took FF hold to +0.2 ps with
eight swaps; at 2 ps::

    eco: before, fast hold slack -1.5 ps, total -0.006 ns
    eco: round 1, 2 paths, 7 cells swapped to SLVT, setup slack 15.6 ps
    eco: hold round 1, 25 cells slowed, hold slack 15.2 ps slow, 2.1 ps fast
    eco: 41 slew drivers swapped to SLVT, pins over the slew limit 95 -> 31, 8513 of 73807 standard cells now SLVT (11.5%)
    eco: after, slow setup slack 15.6 ps, total 0.000 ns
    eco: after, fast hold slack 2.1 ps, total 0.000 ns

The sign-off command agreed: hold +15.2 ps at SS, +8.9 ps at TT and
+2.1 ps at FF in both modes, setup +15.6 ps at func/SS. Every slack item
passed, and the command failed the slack class only because the pending
list still held its row::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row carronade_ta:slack: remove the row
    SIGNOFF FAIL carronade_ta (not signed off): 23 passed; failed: slack; open: routing, lvs, electrical

The row is gone from the pending list. Routing (3 markers), LVS (1 short)
and electrical (29, 17 and 21 slew pins at SS, TT and FF) stay as in run
r21, since the wires are run r21's. The own checks gave run r21's
figures: the clock report fails (136.2 ps at SS, 101.2 ps at FF), the RC
correlation fails (6.42% and 22.62% capacitance, 14.26% and 36.46% wire
delay), the others pass.

Run r22: a whole make signoff from an empty build folder
--------------------------------------------------------

Run r22 is ``make grt`` in a fresh clone of commit 566215c with an empty
build folder, then ``make signoff`` in the same clone, moved before that
step to commit 1a82d36, which changes only the pending list and the run
records; no input of any stage changed, so the run is what a clean
checkout of commit 1a82d36 builds. The stages before global route wrote
the same databases as runs r21 and p24: ``3_place.odb`` and ``4_cts.odb``
have the same sha1 as run r21's. Started at 08:59, global route done at
10:41, detailed route from 10:51 to 13:03, sign-off and own checks done
at 13:40; the hand-off views followed.

Global route: 1,436 hold buffers for 1,584 endpoints under the target
(run r21: 3,748 for 3,814), in 61 minutes (95)::

    grt_pre: hold budget 20 ps on paths from 650 data input ports, 10 ps on paths into 3436 write bus and buffer data pins
    [INFO RSZ-0038] Inserted 1090 buffers in 580 nets.
    [INFO RSZ-0046] Found 1584 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1436 hold buffers.
    grt_post: hold budget taken off, no minimum delay left
    [INFO FLW-0009] Clock core_clk slack -56.261

Setup after repair is -56.3 ps, as in run r20 (-59.3) and probe p24
(-56.3), against run r21's -19.0 ps. Congested gcells 301 at pass 5 and
2 at pass 10, no overflow at the end.

Detailed route took 2 h 12 min on eight threads with 37.5 GB at the
peak and ended its 30 passes with 2 markers (run r21: 3)::

    pass        0       1       2      3 ...   10 ...  end
    run r21  49,007  20,363  19,143  2,795 ...  77 ...   3
    run r22  48,904  20,020  19,215    ... ...  67 ...   2

    Metal Spacing, M2: u_regfile.g_thread[1].u_bank_odd.u_sram.u_macro and rdata[86] at (91.355, 218.376)
    Metal Spacing, M3: u_regfile.g_thread[2].u_bank_even.rdata[205] and VSS at (67.305, 171.703)

The first is column B's west pin edge again, a wire ending 13 nm from
the macro; the second lies in channel AB beside column A's east pin
edge, between a read-data wire and a supply strap. Neither is a short.

Routed ECO::

    eco: before, slow setup slack 7.4 ps, total 0.000 ns
    eco: before, fast hold slack -5.1 ps, total -0.022 ns
    eco: hold round 1, 44 cells slowed, hold slack 17.4 ps slow, 2.1 ps fast
    eco: 43 slew drivers swapped to SLVT, pins over the slew limit 108 -> 51, 8810 of 71620 standard cells now SLVT (12.3%)
    eco: after, slow setup slack 7.4 ps, total 0.000 ns
    eco: after, fast hold slack 2.1 ps, total 0.000 ns

Sign-off::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 38 pins over; worst _054819_/B 0.4041 ns (at most 0.32), ...
            fail slew/func/TT: 15 pins over; worst _054274_/C2 0.3412 ns (at most 0.32), ...
            fail slew/func/FF: 33 pins over; worst _054274_/C2 0.3512 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row carronade_ta:lvs: remove the row
    OPEN  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M2: 1 ...
            fail rules/Metal_Spacing/M3: 1 ...
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL carronade_ta (not signed off): 24 passed; failed: lvs; open: routing, electrical

The traced GDS has no short, so the LVS class failed only on its pending
row, which is now gone (commit 1284846). ``signoff run --only lvs`` on
run r22's database with the new pending list (its own ``--out``) then
passed::

    PASS  lvs          7 of 7 items passed

so a whole sign-off of this database would be open on routing and
electrical with 25 checks passed; that whole run was not repeated. Setup is met by
7.4 ps at func/SS, hold by 17.4, 10.7 and 2.1 ps at SS, TT and FF, in
both modes. Slew is worse than run r21's at SS and FF.

Own checks: the four-state simulation, the floorplan and scan check on
the final database, the scan shift simulation and the stage margin pass,
each with its failing case; the clock report and the RC correlation
fail::

    flip-flops   7554 pins  insertion min   465.8  mean   509.1  max   575.2 ps  skew  109.4 ps  bound 100 ps  FAIL
      earliest u_wb_port.push_data[60]$_DFF_P_/CLK, latest u_intake.queue_inst[1124]$_DFF_P_/CLK
    macros         14 pins  insertion min   427.7  mean   499.9  max   562.9 ps  skew  135.2 ps  bound 100 ps  FAIL
    flip-flops   7554 pins  insertion min   276.1  mean   309.0  max   368.5 ps  skew   92.4 ps  bound 100 ps  PASS
    macros         14 pins  insertion min   256.6  mean   302.6  max   356.9 ps  skew  100.3 ps  bound 100 ps  FAIL
    capacitance              median   6.22%  90th  22.43%  bias  +0.28%  (limits 5% and 15%) FAIL
    wire delay               median  14.29%  90th  35.76%  bias  -6.29%  (limits 5% and 15%) FAIL
    35 endpoints lose more than 25 ps, 99.82% stay inside the margin (at least 99% must)

The flip-flops' skew fell from 136.2 to 109.4 ps at SS with the same
clock tree, and the latest flip-flop is now ``queue_inst[1124]`` at
575.2 ps (run r21: ``queue_inst[20]`` at 600.7 ps); how this global
route took the intake branches was not traced. The macros' skew rose to 135.2 ps at SS and now fails at
FF too; commit 683f25f, which has no routed run yet, is aimed at it.

=============================  ==========================  ==========================  ==========================
Figure                         run r21                     run e22                     run r22
=============================  ==========================  ==========================  ==========================
setup, func/SS                 +15.6 ps                    +15.6 ps                    +7.4 ps
hold, SS / TT / FF             +15.2 / +8.9 / -1.4 ps      +15.2 / +8.9 / +2.1 ps      +17.4 / +10.7 / +2.1 ps
slew over the limit, SS/TT/FF  29 / 17 / 21 pins           29 / 17 / 21 pins           38 / 15 / 33 pins
worst slew, SS                 429 ps                      429 ps                      404 ps
router markers                 3 after 30 passes           3 (run r21's route)         2 after 30 passes
detailed route                 2 h 16 min, 38.0 GB         -                           2 h 12 min, 37.5 GB
DRC markers                    0 (120 of 600 windows)      0 (120 of 600 windows)      0 (120 of 600 windows)
LVS shorts                     1                           1                           0
flip-flop skew, SS / FF        136.2 / 101.2 ps            136.2 / 101.2 ps            109.4 / 92.4 ps
macro skew, SS / FF            119.1 / 83.7 ps             119.1 / 83.7 ps             135.2 / 100.3 ps
port registers from the mean   42.1 ps                     -                           61.5 ps
hold buffers, global route     3,748                       3,748                       1,436
IR drop                        1.01% VSS, 0.76% VDD        -                           0.98%
power at TT, bench workload    100.8 mW                    -                           100.9 mW
cells, cell area               73,819, 10,157 um2          73,819, 10,157 um2          71,632, 10,018 um2
wire after route               1.65 m                      1.65 m                      1.65 m
layer RC, capacitance          6.42% / 22.61%              6.42% / 22.62%              6.22% / 22.43%
layer RC, wire delay           14.26% / 36.46%             14.26% / 36.46%             14.29% / 35.76%
stage margin                   99.76%                      99.76%                      99.82%
global route stage             95 min                      -                           61 min
=============================  ==========================  ==========================  ==========================

A dash means that the run did not measure the figure. Power, IR drop and
the timing of paths through the macros rest on the macros' typical-only
view and their assumed 3 mW, so they are estimates. The port registers
sit 61.5 ps from the mean against the limit of 62.5 ps, which the
sign-off's sdc check passes, with less room than in run r21.

.. image:: images/r22_final.png
   :width: 300
   :alt: final layout of run r22

Hand-off
--------

``make signoff`` went on to ``make handoff``, ``make handoff-check`` and
its failing case on run r22's final database. Every view read back with
the RTL's 982 port bits, and the case with flipped pins failed on the LEF
and the fast Liberty as it must::

    handoff_check: ok   LEF size                     198.720 x 298.080 um against the die 198.720 x 298.080 um
    handoff_check: ok   Liberty corners              slow 0.63 V 553.81116 ps, typical 0.70 V 428.00577 ps, fast 0.77 V 359.44150 ps
    handoff_check: ok   SPEF annotation              171 drivers without parasitics, 0 of them with loads, 0 partly annotated
    handoff_check: ok   GDS pin labels               984 labels against 984 ports and supplies, 0 missing, 0 extra
    handoff_check: PASSED
    handoff_flipped_pins: PASS, the check failed on the LEF and the fast Liberty as it must
    signoff: sign-off command exit 1, own checks exit 2

The sign-off command's exit 1 is the LVS row described above; the own
checks' exit 2 comes from the clock report and the RC correlation.

Probe p30: global route of commit 317a01f
-----------------------------------------

After the records above, ``make grt`` ran in a clone of commit 317a01f
(the macros raised, the clock on M5 to M7 as committed) from run r22's
placed database, four threads. Its clock tree database is byte-identical
to probe p28's. Global route took 62 minutes, ended without overflow
(338 congested gcells at pass 5, 1 at pass 10), with setup at -20.7 ps
after repair (run r22: -56.3) and the hold target met; the hold pass
found 1,317 endpoints under the target and inserted 130 hold buffers
(``RSZ-0032``), after the setup pass. Its databases are kept for a
detailed route; it has not been routed.

What is next
------------

A routed run of commit 683f25f (the macros raised), from probe p29's
global route if the clock on M6 and M7 is taken, or from a clean
checkout; a clock tree fix for the intake queue's gated branches that
cross channel AB; and the slew pins, which need new cells before
detailed route, aimed at the long nets of placement's buffers rather
than a global margin.

Release run on run e22
----------------------

``signoff run signoff/carronade_ta.toml --release`` ran on run e22's
database in run e22's clone, on three threads, with the pending list
without the slack row. A release allows nothing open::

    FAIL  lvs          6 of 7 items passed
    FAIL  electrical   7 of 13 items passed
    FAIL  routing      4 of 7 items passed
    SIGNOFF FAIL carronade_ta (not signed off): 25 passed; failed: routing, lvs, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slack passes in the release run too; the three failing classes are the
three pending rows.

Probe p26: the clock's detour in channel AB
-------------------------------------------

Run r21's latest flip-flop, ``u_intake.queue_inst[20]``, sits behind
``clknet_gated_9_1_4``, one BUFx12f at (66.7, 239.8) um driving three
balancing buffers at x 66 um, y 153.4, 278.4 and 287.0 um. Its routed
wire is 246 um (M5 130.5, M6 86.4, M7 25.0 um) against 134 um between
its pins: the branch to the south runs 40 um west on M6 to x 26 um, west
of column A, 100 um south on M5, and 40 um east again at y 141 um. The
global route guides of run r21 hold the same detour, so it is global
route's choice, not the detailed router's: vertical capacity on M5 and M7
in channel AB between y 150 and 240 um is taken by signal wires.

Intake queue gates 9, 10, 12, 21 and 22 each rebuild their flip-flops'
tree under one branch buffer whose leaves span 134 to 136 um, because
each gate's flip-flops spread over 170 um of the queue. Splitting the
branches by a smaller span only moves the long wire up one level (a
simulation of the split on run r21's leaves: 122 um from driver to its
farthest load at any span from 60 to 100 um, against 104 um at 150).

Probe p26 ran the first global route pass of run r21's clock tree twice,
two threads each, once with the clock on M5 to M7 as the flow has it and
once on M6 and M7, and timed the clock with global route's parasitics
and without derates at SS:

=================================  ==========  ==========
Figure                             M5 to M7    M6 and M7
=================================  ==========  ==========
overflow at the end                0           0
usage                              36.09%      36.03%
first pass                         11.4 min    9.2 min
earliest flip-flop                 497.6 ps    478.9 ps
latest flip-flop                   656.5 ps    625.8 ps
flip-flop skew                     158.9 ps    146.9 ps
=================================  ==========  ==========

Global route's estimate is 23 ps over run r21's routed skew (136.2 ps),
and the earliest flip-flops are the writeback and message-return port
registers, the latest the intake queue's entries. M6 and M7 take 12 ps
off without congestion, which is not enough on its own: the skew needs
the queue's gated trees to arrive earlier, or the tree above the port
registers to arrive later, at the clock tree stage.

Only a few clock pins make run r21's skew. With the sign-off's SS
parasitics and no derates (the clock report's view) the flip-flops'
insertion runs from 464.5 ps to 600.7 ps, with the 1st percentile at
467.6 ps, the median at 504.5 ps and the 99th percentile at 545.5 ps;
eight flip-flops lie above 560 ps: ``queue_inst[20]`` (600.7 ps, gate 9),
``queue_inst[1216]`` (573.4 ps, gate 22, behind the same kind of branch)
and six of the message-return buffer's entry 0 (562.1 to 562.5 ps). The
earliest are whole leaves of 20 flip-flops of the register tree. A test
on run e22's final database swapped the clock buffers from each of the
two late flip-flops up to its clock gate to SLVT (six cells each, the
same footprint): they came to 562.0 and 534.3 ps, and the flip-flops'
skew to 98.0 ps. That alone would not pass the clock report, since its
macro class also misses at SS: the macros' insertion runs from 425.1 to
544.2 ps (119.1 ps against 100). The early macro, thread 2's even bank,
is 38.6 ps ahead of the next one because ``flow/cts_post.tcl`` hung its
buffer on the net above its nearest leaf buffer, which in that part of
the tree is a third-level net, one stage above the others' fourth level.
A Vt swap of that one buffer gives a few ps. Both fixes belong to the
clock tree stage: the macros hung at the same depth, and the intake
queue's gated branches kept off channel AB's vertical tracks (record r22
does not test them).

Probe p27: the macros balanced with the flip-flops
--------------------------------------------------

Probe p27 is the clock tree stage of commit 39185e5 with one change in
``flow/cts_balance.tcl``: a macro counts as a sink like a flip-flop, so
that each macro's own buffer, which drives only the macro, forms a group
that the balancing rounds may raise. It started from run r22's placed
database (byte-identical to run r21's), ran the clock tree stage on four
threads, and then the first global route pass of probe p26 with the clock
on M6 and M7, timed the same way (global route's parasitics, no derates,
SS)::

    cts_balance: 535 groups, flip-flops 422.2 to 583.4 ps, target 527.1 ps
    cts_balance: 656 buffers added

=================================  ==================  ==================
Figure                             probe p26 (run      probe p27
                                   r21's tree)
=================================  ==================  ==================
balancing groups, buffers          520, 644            535, 656
ceiling of the balancing           572.0 ps            583.4 ps
hold buffers at the clock tree     1,394               1,399
macros' insertion                  432.5 to 579.2 ps   503.1 to 571.7 ps
macros' skew                       146.7 ps            68.6 ps
flip-flops' insertion              478.9 to 625.8 ps   483.0 to 722.1 ps
flip-flops' skew                   146.9 ps            239.1 ps
=================================  ==================  ==================

The macros close up as intended: the early bank of thread 2 rose from
432.5 to 511.7 ps. The flip-flops did not hold: the whole gather window
came out at 721 to 722 ps, about 80 ps later than in probe p26. The
balancing's ceiling, its latest sink, rose from 572.0 to 583.4 ps once
the macros counted, so groups that had been held one stage short of it
could rise further; whether that alone moved the window's branch by some
three stages was not traced. The change is not taken.

Probe p28: the macros raised against their own arrivals
--------------------------------------------------------

Probe p28 keeps the flip-flops' balancing as it was and then raises each
macro's own buffer in rounds of its own: a macro more than 0.6 of a stage
before the macros' median gets one buffer ahead of its buffer, unless that
would take it past the latest macro. Same start and same global route
probe as probe p27 (commit 683f25f carries the change)::

    cts_balance: 644 buffers added
    cts_balance: macro round 1, 5 raised, macros now 472.7 to 583.5 ps
    cts_balance: macro round 2, 1 raised, macros now 496.7 to 583.5 ps
    cts_balance: macro round 3, 1 raised, macros now 520.6 to 583.5 ps
    cts_balance: 7 buffers added ahead of macros

=================================  ==================  ==================
Figure (global route, M6 and M7)   probe p26           probe p28
=================================  ==================  ==================
hold buffers at the clock tree     1,394               1,405
setup at the clock tree            -43.3 ps            -43.3 ps
macros' insertion                  432.5 to 579.2 ps   501.3 to 591.0 ps
macros' skew                       146.7 ps            89.7 ps
flip-flops' insertion              478.9 to 625.8 ps   475.0 to 622.9 ps
flip-flops' skew                   146.9 ps            147.9 ps
flip-flops' mean                   520.8 ps            513.5 ps
=================================  ==================  ==================

The macros close up and the flip-flops stay where they were. Global
route's estimate has run above the routed figures (run r21: 158.9 ps
against 136.2 ps for the flip-flops), so the macros may end well inside
the bound after routing; no routed run has this change yet. The
flip-flops' skew is still set by the intake queue's detoured branches
(``queue_inst[20]`` at 622.9 ps).

Probe p29: global route of probe p28's tree, clock on M6 and M7
---------------------------------------------------------------

Probe p29 is ``make grt`` of commit 3a49d5c (data-path hold budgets and
the macros raised, probe p28's clock tree databases) with one line of
``flow/fastroute.tcl`` changed so that the clock routes on M6 and M7,
four threads, beside run r22's detailed route:

=================================  ==========  ==========
Figure at global route             run r22     probe p29
=================================  ==========  ==========
clock layers                       M5 to M7    M6 and M7
congested gcells, pass 5 / 10      301 / 2     369 / 5
overflow at the end                0           0
slew repair                        580 nets,   572 nets,
                                   1,090       1,078
                                   buffers     buffers
setup before repair                -162.1 ps   -127.3 ps
setup after repair                 -56.3 ps    -22.3 ps
endpoints under the hold target    1,584       971
hold buffers                       1,436       1,489
cells                              71,632      71,629
stage time                         61 min      70 min
=================================  ==========  ==========

Setup before repair starts 35 ps better: run r22's worst path at that
point ends at a macro's address pin, which the raised macros now capture
later, and probe p29's at ``u_issue.need_even``. The clock on M6 and M7
costs congestion at the fifth pass (369 gcells against 301) and ends
without overflow. The layer change is not committed: what it does to the
router's markers is unknown, and ``flow/config.mk`` names the clock's
bottom layer, whose change rebuilds every stage. Probe p29's databases
are kept for a detailed route.
