r23 The raised macros routed, long-net slew margin and clock on M6 and M7
=========================================================================

This record holds run r23, the routed run of commit 66adff7 (the macros'
clock raised against their own arrivals, commit 683f25f), probe p31, a new
global route of run r22's database that reads the estimate of run r22's
slew misses, probes p32 and p33, global routes with a slew margin for long
nets, and the start of run r24, the routed run of commit 85f695f. Four
threads in each tool and eight in detailed route, as the Makefile pins
them.

Run r23: commit 66adff7 routed
------------------------------

Run r23 is ``make signoff`` in probe p30's clone (record r22), moved from
commit 317a01f to commit 66adff7, which changes only the run records, so
that the stamps kept probe p30's synthesis to global route and the run
went on from detailed route. Detailed route took 2 h 13 min (37.0 GB) and
ended with 2 markers after 30 passes; the routed ECO, final report,
sign-off, own checks and hand-off views followed.

=====================================  ==============  ==============
Figure                                 run r22         run r23
=====================================  ==============  ==============
sign-off                               FAIL, 24        FAIL, 23
                                       passed          passed
failed or open                         LVS (stale      slack, clocks,
                                       row), routing,  routing,
                                       electrical      electrical
setup at SS                            +7.4 ps         -8.0 ps
hold at FF                             +2.1 ps         -0.5 ps
router markers                         2               2
slew pins SS / TT / FF                 38 / 15 / 33    32 / 19 / 18
worst slew                             404 ps          389 ps
port registers from their mean (SS)    61.5 ps         121.2 ps
flip-flop skew SS / FF                 109.4 / 92.4    168.9 / 116.2
macro skew SS / FF                     135.2 / 100.3   103.4 / 94.8
stage margin inside 25 ps              99.82%          98.76%
RC capacitance median / 90th           6.22 / 22.43%   6.34 / 22.62%
RC wire delay median / 90th            14.29 / 35.76%  14.20 / 36.27%
IR drop VSS / VDD                      0.98 / 0.74%    1.09 / 0.76%
power (TT, workload, estimate)         100.9 mW        100.9 mW
standard cells                         71,632          71,635
cell area                              10,018 um2      9,997 um2
=====================================  ==============  ==============

Sign-off's lines for the new misses::

    fail setup/func/SS: -0.008025 ns (at least 0), u_scheduler.u_mr_bus.read_target[0]$_SDFF_PP0_/QN to u_issue.need_even$_DFFE_PP_/D; 1 of 18835 endpoints miss, by 0.008025 ns in all
    fail hold/func/FF: -0.000467 ns (at least 0), u_wb_port.push_data[240]$_DFF_P_/QN to u_mr_buffer.g_entry[0].addr[4]$_DFF_P_/SI; 1 of 18834 endpoints miss, by 0.000467 ns in all
    fail port_skew/func/SS/core_clk: 0.12118 ns (at most 0.0625), u_gather.window[182]$_DFF_P_/CLK at 0.6125, mean 0.4913; 1 of 1042 port registers over
    fail rules/Metal_Spacing/M2: 2 in build/signoff/carronade_ta/routing/violations.txt: _008445_ and inst:u_regfile.g_thread[2].u_bank_odd.u_sram.u_macro at 91.362 150.435 um, inst:u_regfile.g_thread[1].u_bank_odd.u_sram.u_macro and net32839 at 91.362 200.115 um

The clock report (own check)::

    clock_report: flip-flops   7554 pins  insertion min   457.5  mean   498.7  max   626.4 ps  skew  168.9 ps  bound 100 ps  FAIL
    clock_report:   earliest u_wb_port.push_data[60]$_DFF_P_/CLK, latest u_gather.window[186]$_DFF_P_/CLK
    clock_report: macros         14 pins  insertion min   483.1  mean   516.1  max   586.4 ps  skew  103.4 ps  bound 100 ps  FAIL

The raised macros did what probe p28 showed: the macros' skew fell from
135.2 to 103.4 ps at SS and passes at FF (94.8 ps). The flip-flops lost.
The latest of them, and the port register that breaks the port budget,
hang on the gather window's gated branch: at sign-off (SS, hold view) the
net from ``clkbuf_1_1__f_u_gather.u_window_gate.gated_clk`` to its 12
loads carries 91.0 fF with a 161 ps slew (run r22: 55.9 fF, 101 ps), and
the next buffer, ``clkbuf_balance_1_7``, takes 137.2 ps (run r22:
63.5 ps), so ``window[186]`` is clocked at 626.4 ps against 566.7 ps. The
tree is the same there: the branch and its two balancing buffers are as
in run r22. Global route made the difference: its snapshot gives the
branch's second-level net 364 um of wire (run r22: 186 um) and the net
above it 161 um (run r22: 86 um), so the branch was detoured at global
route, as the intake queue's branch was in run r21 (probe p26). With the
clock on M6 and M7 (probe p33 below) the same two nets got 166 and 86 um.
The setup miss ends at ``u_issue.need_even``, which probe p29's global
route also named as its worst endpoint; the hold miss at FF is 0.5 ps on
a scan input of the message-return buffer, which the ECO's swaps did not
reach (-12.8 ps before the ECO).

Run r23 is not the final run: run r22 keeps that place, and the README
says that commit 683f25f and later build a different tree from run r22's.

Probe p31: global-route estimate of run r22's slew misses
---------------------------------------------------------

Probe p31 read run r22's global-route database, routed it again in a
scratch session (``global_route`` with the flow's layer settings, four
threads), estimated parasitics from the routes and read the slew of the 38
pins that missed at SS in run r22's sign-off. They were estimated at 206
to 438 ps; 29 of them lay inside the flow's 10% margin (288 ps) and would
not have been repaired. 164 pins of the whole design were over the limit
on this estimate (the route is new, so it is not the flow's own). The 38
pins sit on 14 nets: 21 on ``net35865`` (62 loads, 111 um, a BUFx5), 13 on
11 nets of one to six loads and 144 to 205 um, and 4 on two scan nets of 91
and 96 um. The extraction gives some of the single-load nets more wire capacitance
than the estimate (``net40481``: 43.3 fF against 32.9 fF, +32%;
``net40376``: +26%) and others less (``_011692_``: 29.9 against 32.4 fF),
while ``net35865``'s wire capacitance agrees (23.9 against 23.2 fF) and its
slew differs by 34%, which points at wire resistance and delay. Run r22's layer RC correlation
shows the same on nets of 90 to 200 um: extracted wire delay above the
estimate by 9.8% at the median (bias) and up to 35% at the 90th percentile.

Probe p32: slew margin of 30% on long nets, after the timing repair
-------------------------------------------------------------------

Probe p32 is ``make grt`` from probe p30's clock tree with the clock on M6
and M7 and a new step at the end of the stage (``flow/grt_slew.tcl``,
first form): nets longer than 100 um get ``repair_design`` with a 30% slew
margin while all others are held by ``set_dont_touch``, then legalisation,
an incremental route and new guides::

    grt_slew: 4486 nets over 100.0 um get a slew margin of 30%, 71226 are held
    [INFO RSZ-0038] Inserted 895 buffers in 507 nets.
    grt_slew: 895 cells added; pins over the slew limit on the estimate 83 before, 46 after
    worst slack max -41.92
    worst slack min -40.30

The flow's own stage ends with 83 pins over the limit on its estimate,
after its timing repair and legalisation, which come after its slew
repair. Placed last, the long-net repair cost 20 ps of setup (-22.3 to
-41.9 ps) and left hold at -40.3 ps on the estimate with nothing to repair
it, so it was moved.

Probe p33: the same margin right after the flow's slew repair
-------------------------------------------------------------

Probe p33 is ``make grt`` of the content of commit 85f695f (only comments of
``flow/grt_slew.tcl`` differ, see run r24): the long-net repair runs
inside the flow's ``repair_design_helper``, so that the flow's legalisation,
incremental route and timing repair follow it, and the clock routes on M6
and M7.

=====================================  ==========  ==========  ==========
Figure at global route                 run r22     probe p30   probe p33
=====================================  ==========  ==========  ==========
clock layers                           M5 to M7    M5 to M7    M6 and M7
clock tree                             run r21's   raised      raised
                                                   macros      macros
slew repair (10%)                      1,090       -           1,078
                                       buffers                 buffers
long-net repair (30%, over 100 um)     -           -           858 buffers
                                                               in 491 nets
endpoints under the hold target        1,584       1,317       905
hold buffers                           1,436       130         1,430
setup after repair                     -56.3 ps    -20.7 ps    -16.6 ps
hold at the end (no budgets)           -           -           -2.0 ps
pins over the slew limit at the end    -           -           49
gather window branch, 2nd / 1st net    186 / 86    364 / 161   166 / 86 um
stage time                             61 min      62 min      81 min
=====================================  ==========  ==========  ==========

The pins over the slew limit at the end of the stage
fell from 83 (probe p32 before its pass, the same flow without the
long-net margin) to 49. The first global route ended without overflow in
both probes. The hold figure at the end is the estimate with the stage's
budgets taken off; the routed ECO's swaps close misses of a few ps.

Probe p34: a new global route of probe p33's database
-----------------------------------------------------

Probe p34 routed probe p33's global-route database again in a scratch
session, as probe p31 did for run r22, to list what is over the slew
limit. It found 198 pins over the limit (the flow's own estimate at the
end of probe p33's stage: 49), on nets up to 326 um, and hold at FF of
-12.7 ps on ``u_intake.queue_inst[20]/SI`` (the flow's own: -2.0 ps). A
new route of a repaired netlist is not the flow's route, so neither probe
p31's nor probe p34's counts judge a setting; they were used only to name
the nets and to read how far each pin sits from the limit.

Run r24: commit 85f695f routed
------------------------------

Run r24 is ``make signoff`` of commit 85f695f in probe p33's clone, started
from probe p33's global route. Commit 85f695f changed only comments of
``flow/grt_slew.tcl`` against the content that probe p33 ran
(``f4e552f`` to ``eabf40f`` in the stamp), so the global route stamp of the
clone was renewed to the committed content with its old date, and the run
began at detailed route. A clean checkout rebuilds the same global route,
since the stage's code is unchanged and repeats exactly on pinned threads
(probes p29 and p32 gave the same counts up to the new step).

What it decides
---------------

Run r22 stays the final run. The raised macros close the macros' skew at
FF and bring it to 103.4 ps at SS, but run r23's global route detoured the
gather window's gated branch, which broke the port budget, the flip-flop
skew, the stage margin and setup by 8 ps. Commit 85f695f routes the clock
on M6 and M7, where probe p33's global route kept that branch at run r22's
length, and gives the long nets the slew margin that their extraction
needs; run r24 routes it.

Probe p35: the slew left by the timing repair
---------------------------------------------

Probe p35 is ``make grt`` of commit 864f7d5 from probe p33's clock tree,
four threads, beside run r24's detailed route. At the start of
``flow/grt_post.tcl``, while the stage's hold budgets still stand, it
repairs the pins that the flow's timing repair and legalisation left over
the slew limit, with the flow's 10% margin, legalises and routes the
changed nets, repairs hold again, legalises and routes again, and writes
the guides again::

    [INFO RSZ-0038] Inserted 66 buffers in 34 nets.
    [INFO RSZ-0046] Found 39 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    grt_slew: after the timing repair, 49 pins over the slew limit on the estimate; 66 cells for slew and 38 for hold; 3 pins over it now
    grt_slew: at the end of the stage, 3 pins over the slew limit on the estimate
    grt_slew: worst setup slack -16.6 ps, worst hold slack 10.0 ps

Up to the new step its figures equal probe p33's (858 long-net buffers,
905 endpoints under the hold target, 1,430 hold buffers). The step took
about 5 minutes; the stage 84 minutes. Setup is unchanged at -16.6 ps,
and hold at the end, with the budgets off, is +10.0 ps against probe
p33's -2.0 ps. The first global route ended without overflow. Probe p35's
databases are kept for a detailed route; commit 864f7d5 carries the step,
so run r24 (commit 85f695f) does not have it.

What is next
------------

Run r24's figures, from its build folder or from ``make signoff`` of
commit 85f695f, decide whether the clock on M6 and M7 keeps the gather
window's branch and the port registers inside their budgets after
routing, and how many slew pins the long-net margin leaves. The slew that
the flow's timing repair leaves at the end of global route (49 pins on
probe p33's estimate) needs its own repair before detailed route, under
the stage's hold budgets; commit 864f7d5 does that (probe p35: 49 to 3
pins on the estimate) and is not yet routed. The macros' skew at SS (103.4 ps in run r23)
needs a few ps more from the balancing. The two router markers of runs
r20 to r23 sit on M2 at column B's west pin edge (x 91.36 um) and need a
pin-access fix there.
