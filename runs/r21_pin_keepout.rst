r21 Pin-edge keep-out, hold budgets by class, slew swaps in the ECO
===================================================================

Run r21 is ``make route`` in a fresh clone of commit 899fd13, followed in
the same clone by ``make signoff`` once the clone had been moved to commit
991d64c, which changes only the routed ECO and the specification. Four
threads in each tool and eight in detailed route. Its stages through the
clock tree are probe p24's databases (record r20), copied into the clone's
build folder with their stamps. Probe p24 ran the same keep-out from probe
code; a floorplan run of commit 548a7f0 on probe p24's synthesis wrote
byte-identical databases at every floorplan step (``2_2_floorplan_macro``
to ``2_floorplan``, the same sha1), so the floorplan stamp was rewritten to
the commit's content with the old date, which is the one step of the run
done by hand. Placement and the clock tree have the inputs of runs r20 and
p24. Global route and every stage after it ran in the clone.

Run e21 is the routed ECO of commit 991d64c and the stages after it on run
r20's routed database, run by the Makefile's own commands (extraction, ECO,
``do-5_route.sdc``, ``do-final do-gds``, then ``signoff run``) in a clone of
that commit, because the clone's stamps would have rebuilt the floorplan.
The own checks and the hand-off views were not run for e21.

Changes against run r20
-----------------------

Pin-edge keep-out (commit 548a7f0). Every pin of a bank lies on one edge,
and in channel AB that edge faces the merge logic that joins each bit's
``rd_out`` and ``wd_in``, which the placer put 2 to 8 um from it. Run r20
left 13 of its 23 markers at the banks' pin access there. A hard blockage
2 um wide beyond the 2 um halo now keeps cells off each of the ten edges,
and ``flow/tapcell.tcl`` cuts the rows under it so that no tap or end cap
lands inside. The floorplan check holds the ten keep-outs, and its case
``cell_in_pin_keepout`` fails it as it must.

Hold budgets by class at global route (commit 899fd13). Run e20 missed hold
at FF on 19 endpoints, and 443 more ended under 10 ps, after global route
had repaired every path to 10 ps. The input ports' capture registers lose
up to 20 ps, because the port budgets count from the register nearest the
mean clock arrival, which sign-off chooses again on the routed tree; the
write buses' data registers and the writeback and message-return buffer
entries, behind their clock gates, lose up to 14 ps. For global route's
repair only, the first class (729 registers) gets 30 ps of hold
uncertainty and the second (3,446 registers) 20 ps.

30 router passes instead of 24: run r20 still went from 44 to 23 markers
at its last three passes.

Slew drivers swapped to SLVT in the routed ECO (commit 991d64c). A driver
of a net over the slew limit goes to the SLVT flavour of the same cell if
it holds 20 ps of hold slack and is not a flip-flop or clock gate; the
round is taken back if it costs hold.

Run e21: the slew swaps on run r20
----------------------------------

On run r20's routed database the ECO swapped 23 drivers, and the flow's
timing went from 88 to 49 pins over the limit at SS; the 12 pins whose
driver was left are on flip-flops and clock gates. Setup and hold did not
move::

    eco: 23 slew drivers swapped to SLVT, pins over the slew limit 88 -> 49, 8141 of 70764 standard cells now SLVT (11.5%)
    eco: slew pins whose driver was left: 12 on a flip-flop or clock gate, 0 already SLVT, 0 under 20 ps of hold slack
    eco: after, slow setup slack 9.3 ps, total 0.000 ns
    eco: after, fast hold slack -6.7 ps, total -0.036 ns

Sign-off agreed: 49, 30 and 24 pins over the limit at SS, TT and FF (run
e20: 88, 34 and 25), worst still 571 ps on ``_087668_/B2``. What is left
are long nets of placement's buffers: one BUFx5 drives 59 loads over
76 um (21 of the 49 pins), and nine BUFx3 and BUFx5 drive nets of 104 to
150 um, which the ECO swapped to SLVT without bringing them under the limit. Everything else is run e20's: SIGNOFF OPEN with
23 checks passed, hold -7.9 ps at FF on 19 endpoints, 23 markers and 9
LVS shorts.

Global route of run r21
-----------------------

::

    grt_pre: hold uncertainty 30 ps on 729 input port captures, 20 ps on 3446 write bus and buffer registers
    [INFO RSZ-0038] Inserted 1041 buffers in 551 nets.
           0* | ... | -225.434 |   -15131.5 | ... |    529 | u_regfile.g_thread\[2\].u_bank_even.u_sram.u_macro/addr_in[4]
        final | ... |  -15.212 |   -10563.9 | ... |     19 | u_issue.inst\[26\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 3814 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3748 hold buffers.
    [INFO FLW-0009] Clock core_clk slack -19.010

=================================  ==========  ==========  ==========
Figure at global route             run r20     probe p24   run r21
=================================  ==========  ==========  ==========
slew repair                        573 nets,   580 nets,   551 nets,
                                   1,066       1,090       1,041
                                   buffers     buffers     buffers
setup before repair                -128.4 ps   -162.1 ps   -225.4 ps
setup after repair                 -59.3 ps    -56.3 ps    -19.0 ps
endpoints under the hold target    218         764         3,814
hold buffers                       355         560         3,748
congested gcells, pass 5 / 10      566 / 51    301 / 2     288 / 2
overflow at the end                0           0           0
wire (um)                          1,788,991   -           1,811,220
cells, cell area (um2)             70,776,     70,756,     73,819,
                                   9,923       9,954       10,157
stage time                         57 min      51 min      95 min
=================================  ==========  ==========  ==========

The keep-out gives the same relief as in probe p24: 288 congested gcells at
pass 5 instead of 566, and 2 at pass 10. The hold budgets cost far more
than their failing endpoints. They apply to every path into the chosen
registers, and each of them is also on a scan chain, whose short paths
from the neighbouring flip-flop now needed 10 to 20 ps more as well:
3,814 endpoints fell under the target instead of 218, and the repair put
3,748 hold buffers in, 3,393 more than run r20, 2,873 of them in the east
region (x over 160 um) where the port registers and both buffers sit,
211 more in channel AB and 252 more in the west strip. The stage took 95
minutes: timing repair 59 instead of 20, the first global route 10
instead of 19 (the keep-out), the slew repair 18 instead of 11. A budget on the data pins alone would
have cost a fraction of this: for the input ports, a smaller minimum input
delay during global route's repair, and for the buffer entries, whose
scan paths between gated branches also lost hold in run e20 (three of
the 19 misses), a budget on those scan paths only.

Detailed route
--------------

Detailed route took 2 h 16 min on eight threads, with 38.0 GB at the peak,
and ended at its limit of 30 passes with 3 markers (run r20: 23 after 24 passes
in 2 h 20 min). Its first two passes were slower than run r20's (25.4 and
30.3 minutes against 22.8 and 17.8), with 3,393 more hold buffers to
route, but from pass 3 on it stayed well below run r20 and reached 3
markers at pass 16; the 11 passes that the router ran after it did not
move them::

    pass          0       1       2      3      4     5    6    7    8    9   10   11   12   13   14   15   16  later
    run r20   49,493  20,046  21,175  3,850  1,603   882  777  634  495  399  219  168  147  135  116  115  113  149 to 23
    run r21   49,007  20,363  19,143  2,795  1,313   754  457  290  254  156   77   24   22   22    5    5    3  3
    minutes     25.4    30.3    21.6   11.6    4.4   2.7  2.1  1.7  2.5  2.8  2.4  3.8  2.7  1.4  6.7  0.5  3.5  0.1 to 1.2

All three lie on the west pin edge of column B, on the odd banks of
threads 1 and 2::

    Metal Spacing, M2: u_regfile.g_thread[2].u_bank_odd.u_sram.u_macro and rdata[94] at (91.355, 155.826)
    Metal Spacing, M2: u_regfile.g_thread[1].u_bank_odd.u_sram.u_macro and rdata[0] at (91.355, 202.176)
    Short, M4: g_thread[1].u_bank_odd.rdata[67] and g_thread[5].u_bank_odd.rdata[95] at (91.205, 197.664)

Two are wires that end 13 nm from the macro's edge beside a pin on M2,
as 9 of run r20's did, and one is a short between two read-data nets on
M4 at the edge. The keep-out took the markers between nets in the band
from 10 to 1 and those at the macros' pin access from 13 to 2.

Routed ECO
----------

The ECO of commit 991d64c found setup 10.1 ps short at SS and hold 1.5 ps
short at FF, and 95 pins over the slew limit::

    eco: before, slow setup slack -10.1 ps, total -0.015 ns
    eco: before, slow hold slack 15.2 ps, total 0.000 ns
    eco: before, fast hold slack -1.5 ps, total -0.006 ns
    eco: round 1, 2 paths, 7 cells swapped to SLVT, setup slack 15.6 ps
    eco: hold round 1, 1 cells slowed, hold slack 15.2 ps slow, -1.4 ps fast
    eco: 41 slew drivers swapped to SLVT, pins over the slew limit 95 -> 31, 8513 of 73807 standard cells now SLVT (11.5%)
    eco: slew pins whose driver was left: 2 on a flip-flop or clock gate, 0 already SLVT, 0 under 20 ps of hold slack
    eco: after, slow setup slack 15.6 ps, total 0.000 ns
    eco: after, fast hold slack -1.4 ps, total -0.005 ns

Hold at FF went from -11.4 ps on run r20's routed database (before its
ECO) to -1.5 ps here, and at SS from +2.6 to +15.2 ps.

Sign-off
--------

The sign-off command ended SIGNOFF OPEN with 23 checks passed, the same
four classes open as in run e21, each smaller::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 29 pins over; worst place37051/A 0.4291 ns (at most 0.32), place37050/A 0.4288 ns (at most 0.32)
            fail slew/func/TT: 17 pins over; worst place37051/A 0.4102 ns (at most 0.32), ...
            fail slew/func/FF: 21 pins over; worst place37051/A 0.4017 ns (at most 0.32), ...
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.001361 ns (at least 0), u_mr_port.push_data[76]$_DFF_P_/QN to u_mr_buffer.g_entry[0].data[76]$_DFF_P_/D; 6 of 18834 endpoints miss, by 0.004877 ns in all
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: u_regfile.g_thread[1].u_bank_odd.rdata[67] to u_regfile.g_thread[5].u_bank_odd.rdata[95]
    OPEN  routing      4 of 7 items passed
            fail rules/Metal_Spacing/M2: 2 ...
            fail rules/Short/M4: 1 ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    SIGNOFF OPEN carronade_ta (not signed off): 23 passed; open: routing, lvs, slack, electrical

The one LVS short is the router's M4 short. Hold misses at FF by 1.4 ps on
six endpoints, the message-return port registers into entry 0 of the
message-return buffer, a class that the budget covered. Setup is met by
15.6 ps at func/SS.

Own checks: the four-state simulation, the floorplan and scan check on the
final database (with the new pin-edge item), the scan shift simulation
and the stage margin pass, each with its failing case. The clock report
fails again, and the RC correlation fails as before::

    flip-flops   7554 pins  insertion min   464.5  mean   503.6  max   600.7 ps  skew  136.2 ps  bound 100 ps  FAIL
      earliest u_wb_port.push_data[60]$_DFF_P_/CLK, latest u_intake.queue_inst[20]$_DFF_P_/CLK
    flip-flops   7554 pins  insertion min   275.2  mean   305.5  max   376.4 ps  skew  101.2 ps  bound 100 ps  FAIL
    capacitance              median   6.42%  90th  22.61%  bias  +0.46%  (limits 5% and 15%) FAIL
    wire delay               median  14.26%  90th  36.46%  bias  -6.20%  (limits 5% and 15%) FAIL
    45 endpoints lose more than 25 ps, 99.76% stay inside the margin (at least 99% must)

The latest flip-flop sits under the intake queue's gate of entry 0, where
one balancing buffer, ``clkbuf_balance_1_229``, arrives 127.7 ps after the
gated tree's buffer before it, against 23 to 51 ps for each of the other
buffers on that path. Probe p24's clock
tree, which run r21 uses, ended its balancing at 506.9 to 572.0 ps in the
placement estimate, close to probe p22's 497.9 to 574.8 ps. Why that one
step is so slow after routing was traced as far as its input net:
``clknet_gated_9_1_4`` runs from one BUFx12f at (66.1, 239.8) um to three
balancing buffers at y 153.5, 278.5 and 287.1 um, all at x 66 um in
channel AB just east of column A's keep-out, 86 um south and 47 um north
of its driver. The layers that the routed net took were not inspected.
The clock_skew row is back on the pending list.

.. image:: images/r21_final.png
   :width: 300
   :alt: final layout of run r21, with the keep-outs beside the pin edges of columns A and B

=============================  ==========================  ==========================  ==========================
Figure                         run r20                     run e21                     run r21
=============================  ==========================  ==========================  ==========================
setup, func/SS                 +9.3 ps                     +9.3 ps                     +15.6 ps
hold, SS / TT / FF             +6.0 / -4.8 / -12.6 ps      +6.0 / +0.9 / -7.9 ps       +15.2 / +8.9 / -1.4 ps
hold endpoints missing, FF     20                          19                          6
slew over the limit, SS/TT/FF  88 / 34 / 25 pins           49 / 30 / 24 pins           29 / 17 / 21 pins
worst slew, SS                 571 ps                      571 ps                      429 ps
router markers                 23 after 24 passes          23 (run r20's route)        3 after 30 passes
detailed route                 2 h 20 min, 37.0 GB         -                           2 h 16 min, 38.0 GB
DRC markers                    0 (120 of 600 windows)      0 (120 of 600 windows)      0 (120 of 600 windows)
LVS shorts                     9                           9                           1
flip-flop skew, SS / FF        98.1 / 85.3 ps              -                           136.2 / 101.2 ps
(clock report)
port registers from the mean   29.6 ps                     -                           42.1 ps
hold buffers, global route     355                         355                         3,748
IR drop                        0.85%                       -                           1.01% VSS, 0.76% VDD
power at TT, bench workload    100.6 mW                    100.6 mW                    100.8 mW
cells, cell area               70,776, 9,923 um2           70,776, 9,923 um2           73,819, 10,157 um2
wire after route               1.62 m                      1.62 m                      1.65 m
layer RC, capacitance          6.41% / 22.37%              -                           6.42% / 22.61%
layer RC, wire delay           14.26% / 36.37%             -                           14.26% / 36.46%
stage margin                   99.69%                      -                           99.76%
=============================  ==========================  ==========================  ==========================

A dash means that the run did not measure the figure. Power, IR drop and
the timing of paths through the macros rest on the macros' typical-only
view and their assumed 3 mW, so they are estimates.

Hand-off
--------

``make signoff`` went on to ``make handoff``, ``make handoff-check`` and
its failing case on run r21's final database. The views read back with
every pin and direction matching the RTL's 982 port bits, and the case
with flipped pins failed on the LEF and the fast Liberty as it must::

    handoff_check: ok   LEF size                     198.720 x 298.080 um against the die 198.720 x 298.080 um
    handoff_check: ok   Liberty corners              slow 0.63 V 579.11975 ps, typical 0.70 V 444.21869 ps, fast 0.77 V 367.29318 ps
    handoff_check: ok   SPEF annotation              171 drivers without parasitics, 0 of them with loads, 0 partly annotated
    handoff_check: ok   GDS pin labels               984 labels against 984 ports and supplies, 0 missing, 0 extra
    handoff_check: PASSED
    handoff_flipped_pins: PASS, the check failed on the LEF and the fast Liberty as it must
    signoff: sign-off command exit 0, own checks exit 2

The own checks' exit 2 comes from the clock report and the RC correlation,
so ``make signoff`` ended with an error, as it must while they fail.

Release run on run e21
----------------------

``signoff run signoff/carronade_ta.toml --release`` ran on run e21's
database (run r20's route with the slew swaps) in run e21's clone, on two
threads beside run r21's detailed route. A release allows nothing open, so
the four open classes fail::

    FAIL  lvs          6 of 7 items passed
    FAIL  routing      4 of 6 items passed
    FAIL  electrical   7 of 13 items passed
    FAIL  slack        34 of 36 items passed
    SIGNOFF FAIL carronade_ta (not signed off): 24 passed; failed: routing, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It has not been run on run r21's database.

What is next
------------

The keep-out is kept. The hold budgets should go on the data pins alone:
for the input ports, a smaller minimum input delay during global route's
repair, and for the buffer entries, a budget on their scan paths between
gated branches only; that would keep most of run r21's hold result for a
fraction of its 3,748 buffers. The remaining three markers and the short
sit on column B's west pin edge, where M2 wires stop 13 nm from the macro
beside a pin. The clock report's one slow balancing buffer needs a trace
on the routed database.
