r19 Repair margins at global route
==================================

Run r19 is ``make signoff`` in a fresh clone of commit e5a137f with an
empty build folder, four threads in each tool and eight in detailed route.
No file of the clone changed during the run. Its stages up to the clock tree
have the same inputs as run r18's and gave the same databases (setup
-129.63 ps after the tree, 2,910 hold cells, 580 balancing buffers). Only
the repair at global route changed, to remove the two kinds of miss that run
r18 could fix only with new cells on the routed database.

Cause and fix
-------------

Slew. Run r18 ended with 258 pins over the slew limit at SS, worst 540 ps
against 320 ps. Global route's estimate of a single net is off by up to 23%
in capacitance at the 90th percentile (record r18, correlation record), and
the repair at global route aimed at the limit itself. The repair now keeps a
20% slew margin (``SLEW_MARGIN`` set in ``flow/grt_pre.tcl``).

Hold at the scan chain heads. Run r18 missed hold by 40.9 ps at SS on one
path, ``scan_in[5]`` into the scan input of ``u_gather.window[95]``, the first
flip-flop of chain 5, although global route had repaired it to its 10 ps
margin. These paths are long wires from the west edge with little metal
beside them, and global route estimates such nets high (RC break-down of run
r13: scan nets +18.9% in capacitance and +11.7% in wire delay at the median,
nets with no metal beside them twice the extraction). The estimate therefore
shows a data delay that the routed wire does not have. The clock pins of the
eight chain heads get a hold uncertainty of 70 ps instead of 10 ps for the
repair at global route only, and ``flow/grt_post.tcl`` takes it off before
the snapshot and the written constraints. A pin's uncertainty replaces the
clock's in OpenSTA (checked on a two-flip-flop netlist: hold slack 42.0 ps
with the clock's 10 ps, -18.0 ps with 70 ps on the capturing pin).

Through global route
--------------------

::

    grt_pre: hold uncertainty 70 ps on 8 scan chain heads: ..., u_gather.window[95]$_DFF_P_/CLK, ...
    repair_design -verbose -slew_margin 20
    [INFO RSZ-0034] Found 827 slew violations.
    [INFO RSZ-0039] Resized 91 instances.
    [INFO RSZ-0038] Inserted 1582 buffers in 818 nets.
    Took 1147 seconds: repair_design -verbose -slew_margin 20
            0 |       0 |       0 |            0 |    +0.0% | -49.207 | -931.630 | u_intake.link_data[31]$_DFFE_PP_/SI
        final |       0 |     463 |            0 |    +0.1% |  10.002 |   0.000 | u_scheduler.u_mr_bus.write_data[49]$_DFF_P_/D
    [INFO FLW-0009] Clock core_clk slack -34.713

=============================  ==========  ==========
Figure                         run r18     run r19
=============================  ==========  ==========
clock tree, setup              -129.6 ps   -129.6 ps
slew repair at global route    -           827 nets found, 1,582
                                           buffers in 818 nets
hold buffers, global route     404         463
global route, setup            -26.9 ps    -34.7 ps
congested gcells, pass 5/10    547 / 38    547 / 38
overflow at the end            0           0
global route stage, time       46 min      72 min
cells after global route       70,477      71,487
cell area (um2)                9,819       10,037
=============================  ==========  ==========

The slew repair took 19 minutes and lost 7.8 ps of setup at global route.
Before the hold repair the worst hold endpoint was a chain head's scan input
(-49.2 ps with the raised uncertainty), and the repair closed it with the
rest.

Probes
------

Both probes ran beside run r19 in clones of their own, and neither change
was in run r19.

Probe p22 gave the clock balancing (``flow/cts_balance.tcl``) five rounds
instead of three, from run r19's placement. Each round raises a group of
flip-flops by one buffer stage, and after three rounds the earliest
flip-flops still sat 61 ps short of the target::

    cts_balance: 478 groups, flip-flops 384.4 to 554.3 ps, target 517.5 ps
    cts_balance: round 3, 37 groups raised and 0 taken back, flip-flops now 456.1 to 574.8 ps
    cts_balance: round 4, 13 groups raised and 0 taken back, flip-flops now 480.0 to 574.8 ps
    cts_balance: round 5, 3 groups raised and 0 taken back, flip-flops now 497.9 to 574.8 ps

==============================  ==========  ==========
Figure at the clock tree        run r19     probe p22
==============================  ==========  ==========
flip-flops, earliest to latest  456.1 to    497.9 to
(placement estimate, SS)        574.8 ps    574.8 ps
balancing buffers               580         596
hold cells                      2,910       2,823
setup                           -129.6 ps   -129.6 ps
hold                            +8.9 ps     +8.4 ps
==============================  ==========  ==========

The change is taken into the flow (commit 3c7a1c6). Its effect on the skew
after route is not yet measured, since no detailed route has run with it.

Probe p21 kept 2 um more free beside each pin edge in channel AB (hard
blockages beside the banks of threads 0 to 4 in columns A and B, with the
rows cut there before the tap cells go in), through global route. A
fakeram7_64x256 has 521 signal pins on M4 along its 46.8 um pin edge, one
on every second M4 track, and in run r18 the last markers sat at those
edges. The probe asked whether a wider empty band beside the edge lowers
global route's load there:

=================================  ==========  ==========
Figure at global route             run r19     probe p21
=================================  ==========  ==========
congested gcells, pass 5 / 10      547 / 38    302 / 3
setup after repair                 -34.7 ps    -23.2 ps
hold buffers                       463         490
wire (um)                          1,778,373   1,811,696
thread 2, even bank's east band,   92.2 /      89.2 /
M3 / M5 used                       93.5%       92.1%
thread 2, odd bank's west band     92.0 /      89.8 /
                                   91.5%       88.5%
thread 1, even bank's east band    70.6 /      81.9 /
                                   80.3%       90.6%
thread 1, odd bank's west band     83.6 /      84.5 /
                                   87.0%       89.5%
=================================  ==========  ==========

The bands are 2.85 um wide beside each pin edge (``scripts/grt_usage.tcl``).
Global route converged sooner, but the load beside the pin edges only moved
from thread 2's banks to thread 1's, and M3 and M5 stay near 90% there. The
keep-out does not change what fills the band, which is the banks' own pins
turning north or south towards cells that sit above or below them. The probe
is not taken into the flow without a detailed route to judge it.

Detailed route
--------------

Detailed route took 4 h 05 min on eight threads, with 38.3 GB at the peak,
and ended after its 20 passes with 233 markers (run r18: 47 in 2 h 21 min).
Markers after each pass and the minutes of the pass::

    pass          0       1       2      3      4      5    6    7    8    9   10   11   12   13   14   15   16   17   18   19   20
    run r18   49,206  20,051  20,424  3,407  1,434  1,041  892    -  708    -  460    -  288    -  199    -  125  125   92   49   47
    run r19   50,513  21,677  21,423  4,016  1,626  1,265  931  825  739  641  513  445  415  393  295  245  240  982  445  307  233
    minutes     26.4    39.3    29.3   13.5    5.5    4.0  2.8  2.8  3.9  4.5  3.2  7.0  9.1  6.5  8.6  6.0 11.0  4.2 27.1 14.3 10.6

The first three passes took 95 minutes against 63 in run r18, while the
probes, a CI run and two studies on the example design shared the machine,
so the run time is not comparable. The markers are not. From pass 3 on they
stayed 10 to 25% above run r18's, pass 17 raised them from 240 to 982, and
the last three passes brought them back only to 233. Of the 233, 173 lie
at x 60 to 80 um, y 140 to 180 um, beside the east pin edge of thread 2's
even bank, where run r18 left 21 (end-of-line keep-out 114, shorts 44,
metal spacing 28, end-of-line spacing 24, cut spacing 22). Run r19 has
1,010 more cells than run r18 after global route, most of them slew buffers
of the 20% margin, and with them the router does not clear the pin edge.

Routed ECO
----------

The Vt swap ECO (``flow/eco.tcl``) found setup and hold met at SS after the
route and hold 4.5 ps short at FF. It slowed 12 cells for hold, which left
-2.2 ps at FF::

    eco: before, slow setup slack 12.7 ps, total 0.000 ns
    eco: before, slow hold slack 6.6 ps, total 0.000 ns
    eco: before, fast hold slack -4.5 ps, total -0.014 ns
    eco: after, fast hold slack -2.2 ps, total -0.002 ns

The scan chain heads, where run r18 missed hold by 32.0 ps at SS at this
point, now meet it.

Sign-off
--------

The sign-off command ended SIGNOFF OPEN with 22 checks passed, every
failure on the pending list::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 26 pins over; worst _055945_/C 0.523 ns (at most 0.32), ...
            fail slew/func/TT: 14 pins over; worst _062800_/B2 0.4099 ns (at most 0.32), ...
            fail slew/func/FF: 9 pins over; worst _062800_/B2 0.405 ns (at most 0.32), ...
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.002171 ns (at least 0), u_scheduler.u_mr_bus.write_data[105]$_DFF_P_/QN
                 to u_scheduler.u_wb_bus.write_data[115]$_DFF_P_/SI; 2 of 18825 endpoints miss
    OPEN  lvs          6 of 7 items passed
            fail shorts: 30 shorts: ...
    OPEN  drc          3 of 10 items passed
    OPEN  routing      4 of 33 items passed
    SIGNOFF OPEN carronade_ta (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical

=============================  ==========================  ==========================
Figure                         run r18                     run r19
=============================  ==========================  ==========================
setup, func/SS                 +10.9 ps                    +12.7 ps
hold, SS / TT / FF             -40.9 / -23.4 / -15.0 ps    +6.6 / +0.9 / -2.2 ps
hold endpoints missing, FF     6                           2
slew over the limit, SS/TT/FF  258 / 73 / 70 pins          26 / 14 / 9 pins
worst slew, SS                 540 ps                      523 ps
router markers                 47 after 20 passes          233 after 20 passes
DRC markers                    4 in 2 rules                36 in 7 rules
LVS shorts                     13                          30
flip-flop skew, SS / FF        108.2 / 95.0 ps             112.2 / 95.2 ps
port registers from the mean   32.9 ps                     31.4 ps
IR drop                        0.69% VDD, 0.87% VSS        0.85%
power at TT, bench workload    100.4 mW                    100.7 mW
cells, cell area               70,477, 9,819 um2           71,487, 10,037 um2
wire after route               1.62 m                      1.62 m
layer RC, capacitance          6.65% / 22.76%              6.70% / 23.19%
layer RC, wire delay           14.39% / 37.40%             14.69% / 37.50%
stage margin                   99.78%                      99.66%
=============================  ==========================  ==========================

The timing repair worked. The scan chain heads now meet hold at every
corner, and what is left at FF are two scan hops in the write buses, 2.2 ps
short, which a hold buffer each would close. The slew misses fell by nine
tenths. Why the 26 pins left at SS escaped the 20% margin was not traced.

The routing got worse in the same measure. The 36 DRC markers (M4 to M7
spacing and V4 to V6 spacing) lie at x 60 to 68 um, y 158 to 173 um, beside
the east pin edge of thread 2's even bank, and the routing check's markers
at the pin edges of the banks of threads 1 and 2, as in run r18, but five
times as many. Run r19 has 1,010 more cells after global route than run
r18, most of them slew buffers. Where they sit against the bands beside the
pin edges, where the banks' own nets take about 90% of M3 and M5, was not
measured. Figures through the macros, the
power and the IR drop rest on the macros' typical-only view and 3 mW per
macro, so they are estimates.

The project's own checks: the four-state simulation, the floorplan and scan
check on the final database, the scan shift simulation and the stage margin
pass, each with its failing case. The clock report fails at SS (112.2 ps
against 100 ps; it ran with three balancing rounds, before commit 3c7a1c6)
and passes at FF (95.2 ps), and the RC correlation fails::

    flip-flops   7554 pins  insertion min   417.6  mean   472.4  max   529.8 ps  skew  112.2 ps  bound 100 ps  FAIL
    capacitance              median   6.70%  90th  23.19%  bias  +0.26%  (limits 5% and 15%) FAIL
    wire delay               median  14.69%  90th  37.50%  bias  -6.63%  (limits 5% and 15%) FAIL
    66 endpoints lose more than 25 ps, 99.66% stay inside the margin (at least 99% must)

.. image:: images/r19_final.png
   :width: 300
   :alt: final layout of run r19

What it decides
---------------

Run r18 stays the best routed database, and the README keeps its figures.
Run r19 shows that the misses run r18 left after route can be repaired
before route, but that the buffers for a 20% slew margin, placed where the
channel is already full, cost the router more than the misses cost the ECO.
The next run should keep the hold uncertainty at the chain heads, which
adds few cells, and either lower the slew margin or keep the slew buffers
out of the bands beside the pin edges, and close the last misses with the
ECO with new cells, whose route now keeps the untouched wires fixed.

Not checked
-----------

``make signoff`` built the hand-off views from run r19's final database
and read each back; the hand-off check passed, and its failing case failed
as it must::

    handoff_check: ok   Liberty corners              slow 0.63 V 445.10425 ps, typical 0.70 V 350.30634 ps, fast 0.77 V 295.55383 ps
    handoff_check: PASSED
    handoff_flipped_pins: PASS, the check failed on the LEF and the fast Liberty as it must

``make signoff`` itself exited 1, because the clock report and the RC
correlation, two of the project's own checks, failed. The RC break-down was not run on run r19. The ECO with
new cells was not run on run r19's database. Probe p21 did not reach
detailed route.
