r20 Lower slew margin, five balancing rounds, more router passes
================================================================

Run r20 is ``make signoff`` in a fresh clone of commit 137e17f, four
threads in each tool and eight in detailed route. No file of the clone
changed during the run. Its stages through the clock tree are probe p22's
databases (record r19), copied into the clone's build folder with their
stamps: synthesis to placement have run r19's inputs, and the clock tree
stage's inputs differ from probe p22's only in the comment lines that
commit 3c7a1c6 added to ``flow/cts_balance.tcl`` with the five rounds, so
the clock tree stage was not run again (its stamp was rewritten to the
commit's content, which is the one step of the run done by hand). Global
route and every stage after it ran in the clone.

Changes against run r19
-----------------------

Slew margin 20% -> 10% at global route. Run r19's repair put 1,406
repeaters (``wire`` buffers) and 176 load-slew buffers on long nets. Of the
buffers that global route's repair added, 197 sit in the window x 55 to
95 um, y 135 to 190 um beside the east pin edge of thread 2's even bank,
where run r19 left 173 of its 233 markers. Their inputs are chains of
repeaters and the window register's long nets, not the banks' own pins.
Global route's capacitance estimate is off by 6.7% at the median (record
r19), so the repair now aims 10% under the limit.

Five balancing rounds (commit 3c7a1c6, probe p22): earliest flip-flops at
the tree 456.1 -> 497.9 ps against the 517.5 ps target (placement
estimate, SS).

24 detailed route passes instead of 20: run r18 was still falling at its
last passes (92, 49, 47).

The scan chain heads' 70 ps of hold uncertainty at global route is kept.

Global route
------------

::

    repair_design -verbose -slew_margin 10
    [INFO RSZ-0034] Found 573 slew violations.
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 1066 buffers in 573 nets.
    Took 669 seconds: repair_design -verbose -slew_margin 10
        final |      38 |     439 |       64 |      2 |    54 |    +0.0% |  -58.930 |   -11780.0 |    -1677.8 |     61 | u_scoreboard.send_hazard\[4\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 355 hold buffers.
    [INFO FLW-0009] Clock core_clk slack -59.349

=================================  ==========  ==========
Figure at global route             run r19     run r20
=================================  ==========  ==========
slew repair                        827 nets,   573 nets,
                                   1,582       1,066
                                   buffers     buffers
setup before repair, 25 ps margin  -112.5 ps   -128.4 ps
setup after repair, no margin      -34.7 ps    -59.3 ps
hold buffers                       463         355
congested gcells, pass 5 / 10      547 / 38    566 / 51
overflow at the end                0           0
wire (um)                          1,778,373   1,788,991
cells, cell area (um2)             71,487,     70,776,
                                   10,037      9,923
stage time                         72 min      57 min
thread 2, even bank's east band,   92.2 /      90.5 /
M3 / M5 used                       93.5%       92.3%
thread 2, odd bank's west band     92.0 /      92.2 /
                                   91.5%       90.7%
thread 1, even bank's east band    70.6 /      69.4 /
                                   80.3%       76.5%
thread 1, odd bank's west band     83.6 /      82.7 /
                                   87.0%       85.3%
=================================  ==========  ==========

The lower margin took 516 buffers and 711 cells off global route's
result, and the bands beside the pin edges lost 1 to 4 points. Setup at
global route lost 24.6 ps: the setup repair started 15.9 ps further
behind (the nets that the 20% margin had buffered are slower now) and with
651 failing endpoints instead of 357, and it recovered less of it.

What fills the bands beside the pin edges
-----------------------------------------

Each bank's merge logic reads ``rd_out[i]`` and drives ``wd_in[i]`` of the
same macro, and the macro has them on the same edge 19.5 um apart
(``rd_out`` from 0.05 to 12.3 um along the edge, ``wd_in`` from 19.5 to
31.8 um). Every one of the 256 bits of each bank therefore needs at least
19.5 um of north-south wire, about 5 mm per pin edge, and the placer puts
the merge cells 2 to 8 um from the edge (median 3.3 to 4.5 um on all ten
banks in channel AB, run r19's global-route database), so that wire runs in
M3 and M5 right beside the edge. In thread 2's even bank 550 of the 776
sinks of the bank's pins lie more than 10 um north or south of their pin.
The same holds for every bank in channel AB; threads 1 and 2 differ in
what else crosses their bands, the write buses that come up channel AB
from the crossing gap.

Detailed route
--------------

Detailed route took 2 h 20 min on eight threads, with 37.0 GB at the peak,
and ended after its 24 passes with 23 markers (run r18: 47 after 20 passes
in 2 h 21 min, run r19: 233). The probe p24 ran beside it on four threads
from its first pass to its eighth. Markers after each pass, and the
minutes of each pass in run r20::

    pass          0       1       2      3      4      5    6    7    8    9   10   11   12   13   14   15   16   17   18   19   20   21   22   23
    run r18   49,206  20,051  20,424  3,407  1,434  1,041  892    -  708    -  460    -  288    -  199    -  125  125   92   49   47    -    -    -
    run r19   50,513  21,677  21,423  4,016  1,626  1,265  931  825  739  641  513  445  415  393  295  245  240  982  445  307  233    -    -    -
    run r20   49,493  20,046  21,175  3,850  1,603    882  777  634  495  399  219  168  147  135  116  115  113  149   54   45   44   44   23   23
    minutes     22.8    17.8    10.7    4.0    2.0    1.7  1.5  2.1  3.2  2.2  4.3  5.9  3.4  3.4  5.6  5.8  2.6  4.4  1.1  1.3  1.2  9.9  1.9  0.9

From pass 5 on, run r20 stays below run r18 pass for pass, and the four
passes more took the markers from 44 to 23 in 14 minutes. All 23 lie on
the pin edges of the banks in channel AB, at x 61.3 to 61.6 um (east edge
of thread 2's even bank, 4) and x 91.2 to 91.4 um (west edges of thread
2's odd bank, 17, and thread 1's odd bank, 2), y 145 to 211 um:

====================================  =====  ==========================
Rule and layer                        count  between
====================================  =====  ==========================
metal spacing, M2                     8      a net and the macro
short, M4                             4      a net and the macro
metal spacing, M4                     1      a net and the macro
short, M4                             1      two nets
short, M6                             8      two nets
cut spacing, V3                       1      two nets
====================================  =====  ==========================

The four M4 shorts with the macro are wires that reach 11 nm into the
macro's outline beside a pin, and the nine spacing markers with the macro
are wires that end 13 to 37 nm short of its edge on M2 and M4. These 13
are at the macros' pin access itself; the other 10, between two nets on
M4, M6 and V3, lie in the band beside the edge.

Routed ECO
----------

The Vt swap ECO (``flow/eco.tcl``) found setup met at SS and hold 6.2 ps
short at FF, and slowed 71 cells in two rounds::

    eco: before, slow setup slack 9.3 ps, total 0.000 ns
    eco: before, slow hold slack 2.6 ps, total 0.000 ns
    eco: before, fast hold slack -6.2 ps, total -0.100 ns
    eco: hold round 1, 43 cells slowed, hold slack 5.8 ps slow, -5.2 ps fast
    eco: hold round 2, 28 cells slowed, hold slack 6.0 ps slow, -3.6 ps fast
    eco: after, slow setup slack 9.3 ps, total 0.000 ns
    eco: after, fast hold slack -3.6 ps, total -0.029 ns

Setup after route is +9.3 ps at SS, although global route ended at
-59.3 ps (runs r18 and r19 went from -26.9 and -34.7 ps at global route to
+10.9 and +12.7 ps). How the 68.6 ps split between wire, clock and the
paths' order was not traced.

Sign-off
--------

The sign-off command ended SIGNOFF FAIL with 22 checks passed. The one
failure is the pending row of DRC, which must go since nothing fails under
it any more; the rest are open on the pending list::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 88 pins over; worst _087668_/B2 0.5714 ns (at most 0.32), place36060/A 0.5384 ns (at most 0.32)
            fail slew/func/TT: 34 pins over; worst _087668_/B2 0.4024 ns (at most 0.32), ...
            fail slew/func/FF: 25 pins over; worst _054318_/A1 0.3568 ns (at most 0.32), ...
    OPEN  slack        32 of 36 items passed
            fail hold/func/TT: -0.004827 ns (at least 0), in_valid to u_intake.link_data[95]$_DFFE_PP_/D; 1 of 18825 endpoints miss
            fail hold/func/FF: -0.012615 ns (at least 0), in_valid to u_intake.link_data[95]$_DFFE_PP_/D; 20 of 18825 endpoints miss
    OPEN  lvs          6 of 7 items passed
            fail shorts: 9 shorts: _001972_ to u_regfile.g_thread[2].u_bank_odd.rdata[202], net34195 to net40372, ...
    OPEN  routing      4 of 10 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row carronade_ta:drc: remove the row
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    SIGNOFF FAIL carronade_ta (not signed off): 22 passed; failed: drc; open: routing, lvs, slack, electrical

The row is removed (this commit). The DRC deck found no marker in the 120
windows that it drew; the other 480 windows were not checked.

=============================  ==========================  ==========================  ==========================
Figure                         run r18                     run r19                     run r20
=============================  ==========================  ==========================  ==========================
setup, func/SS                 +10.9 ps                    +12.7 ps                    +9.3 ps
hold, SS / TT / FF             -40.9 / -23.4 / -15.0 ps    +6.6 / +0.9 / -2.2 ps       +6.0 / -4.8 / -12.6 ps
hold endpoints missing, FF     6                           2                           20
slew over the limit, SS/TT/FF  258 / 73 / 70 pins          26 / 14 / 9 pins            88 / 34 / 25 pins
worst slew, SS                 540 ps                      523 ps                      571 ps
router markers                 47 after 20 passes          233 after 20 passes         23 after 24 passes
detailed route                 2 h 21 min                  4 h 05 min                  2 h 20 min
DRC markers                    4 in 2 rules                36 in 7 rules               0 (120 of 600 windows)
LVS shorts                     13                          30                          9
flip-flop skew, SS / FF        108.2 / 95.0 ps             112.2 / 95.2 ps             98.1 / 85.3 ps
(clock report)
port registers from the mean   32.9 ps                     31.4 ps                     29.6 ps
IR drop                        0.69% VDD, 0.87% VSS        0.85%                       0.85%
power at TT, bench workload    100.4 mW                    100.7 mW                    100.6 mW
cells, cell area               70,477, 9,819 um2           71,487, 10,037 um2          70,776, 9,923 um2
wire after route               1.62 m                      1.62 m                      1.62 m
layer RC, capacitance          6.65% / 22.76%              6.70% / 23.19%              6.41% / 22.37%
layer RC, wire delay           14.39% / 37.40%             14.69% / 37.50%             14.26% / 36.37%
stage margin                   99.78%                      99.66%                      99.69%
=============================  ==========================  ==========================  ==========================

The hold misses at FF are short paths (how much hold slack global route
gave them was not read): the input
``in_valid`` through four cells into ``u_intake.link_data[95]``, whose
capturing clock arrives 53 ps after the port register that the input
delay refers to, and the writeback buffer's entries into the write bus
registers. The Vt swap ECO measured -6.2 ps at FF before its swaps and
-3.6 ps after them on its own extraction, against -12.6 ps at sign-off;
that gap of 9 ps between the two timings was not traced. Figures through
the macros, the power and the IR drop rest on the macros' typical-only
view and 3 mW per macro, so they are estimates.

The project's own checks: the four-state simulation, the floorplan and
scan check on the final database, the scan shift simulation, the stage
margin and, for the first time, the clock report pass, each with its
failing case. The RC correlation fails::

    flip-flops   7554 pins  insertion min   418.0  mean   460.7  max   516.1 ps  skew   98.1 ps  bound 100 ps  PASS
    flip-flops   7554 pins  insertion min   234.3  mean   262.5  max   319.6 ps  skew   85.3 ps  bound 100 ps  PASS
    capacitance              median   6.41%  90th  22.37%  bias  +0.31%  (limits 5% and 15%) FAIL
    wire delay               median  14.26%  90th  36.37%  bias  -6.45%  (limits 5% and 15%) FAIL
    60 endpoints lose more than 25 ps, 99.69% stay inside the margin (at least 99% must)

.. image:: images/r20_final.png
   :width: 300
   :alt: final layout of run r20

Hand-off
--------

``make signoff`` went on to ``make handoff``, ``make handoff-check`` and
its failing case on run r20's final database. The views read back with
every pin and direction matching the RTL's 982 port bits::

    handoff_check: ok   Liberty corners              slow 0.63 V 438.00815 ps, typical 0.70 V 346.13004 ps, fast 0.77 V 293.24811 ps
    handoff_check: ok   SPEF annotation              145 drivers without parasitics, 0 of them with loads, 0 partly annotated
    handoff_check: ok   GDS outline                  198.720 x 298.080 um from (0.000, 0.000), die 198.720 x 298.080 um
    handoff_check: ok   GDS pin labels               984 labels against 984 ports and supplies, 0 missing, 0 extra
    handoff_check: PASSED
    handoff_flipped_pins: PASS, the check failed on the LEF and the fast Liberty as it must
    signoff: sign-off command exit 1, own checks exit 2

``make signoff`` exits non-zero because the sign-off command and the RC
correlation check fail, as recorded above.

Run e20: the routed ECO with the constraints read on the routed tree
---------------------------------------------------------------------

The sign-off command reads the project's constraints on the final database,
so that the port budgets count from the register nearest the mean clock
arrival of the routed tree. The flow read them at the clock tree and wrote
them on; the routed ECO timed the ports against the register that the
clock tree stage had chosen. With the flow's own constraints on run r20's
final database (a session of OpenROAD at FF with the final extraction),
``in_valid`` met hold at ``u_intake.link_data[95]`` by 7.6 ps, while
sign-off found it 12.6 ps short: the two references differ by 20 ps at FF.
Commit 057373e makes the routed ECO read the constraints again after the
routed parasitics (``flow/eco.tcl``), as the clock tree stage does.

Run e20 is ``make signoff`` in a clone of commit 057373e with run r20's
build folder up to the fill cells copied in; only the routed ECO and the
stages after it ran. Its ECO::

    eco: port budgets count from u_mr_port.push_data[140]$_DFF_P_/CLK (clock core_clk)
    eco: before, slow hold slack 2.6 ps, total 0.000 ns
    eco: before, fast hold slack -11.4 ps, total -0.112 ns
    eco: hold round 1, 47 cells slowed, hold slack 5.8 ps slow, -6.7 ps fast
    eco: hold round 2, 28 cells slowed, hold slack 6.0 ps slow, -6.7 ps fast
    eco: after, slow setup slack 9.3 ps, total 0.000 ns
    eco: after, fast hold slack -6.7 ps, total -0.036 ns

It now sees the input's miss (-11.4 ps against sign-off's -12.6 ps, since
it chose another register near the mean), and its Vt swaps took it to
-6.7 ps, where no cell on the path is left to slow. The sign-off command
ended SIGNOFF OPEN with 23 checks passed (DRC passes now that its pending
row is gone)::

    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.007915 ns (at least 0), in_valid to u_intake.link_data[95]$_DFFE_PP_/D; 19 of 18825 endpoints miss
    SIGNOFF OPEN carronade_ta (not signed off): 23 passed; open: routing, lvs, slack, electrical

=============================  ==========================  ==========================
Figure                         run r20                     run e20
=============================  ==========================  ==========================
hold, SS / TT / FF             +6.0 / -4.8 / -12.6 ps      +6.0 / +0.9 / -7.9 ps
hold endpoints missing, TT/FF  1 / 20                      0 / 19
cells slowed by the ECO        71                          75
setup, func/SS                 +9.3 ps                     +9.3 ps
=============================  ==========================  ==========================

Routing, DRC, LVS, slew, skew, power, IR drop, layer RC and the stage
margin (99.69%) are run r20's, since the ECO swaps only implant layers.
The own checks gave the same results as on run r20. Run e20's ``make
signoff`` rebuilt the hand-off views from its final database, and they
passed the hand-off check, whose failing case failed as it must::

    handoff_check: PASSED
    handoff_flipped_pins: PASS, the check failed on the LEF and the fast Liberty as it must
    signoff: sign-off command exit 0, own checks exit 2

The sign-off command exits 0 on an OPEN verdict; ``make signoff`` fails
on the RC correlation check.

What it decides
---------------

Run r20, with the ECO of run e20, is the best routed database so far,
and the README takes its figures: the fewest router markers (23), no DRC marker in the windows
drawn, the fewest LVS shorts (9), hold met at SS, and the skew inside its
bound at both corners. The lower slew margin traded slew pins (26 -> 88 at
SS) for routing (233 -> 23 markers), and the hold endpoints at FF (19
after run e20's ECO, -7.9 ps) are the new largest timing miss. Both classes need new cells, which the routed
ECO cannot add on this machine (probe p23), so the next run must repair
them before detailed route: a hold margin at the fast corner at global
route for the short paths named above, and a slew margin between 10% and
20% aimed at the nets that miss rather than at every net. The 23 markers
sit at the macros' pin access in channel AB and are the next routing
target.

Probe p23: the routed ECO with new cells on run r19
---------------------------------------------------

Probe p23 ran ``flow/eco_cells.tcl`` of commit 137e17f on run r19's routed
database (after its Vt swap ECO), four threads, with the router limited to
10 passes, while run r20's global route ran. Its steps up to the router
ran as designed::

    eco_cells: before, fast hold slack -2.2 ps, total -2.2 ps, 1 endpoints missing
    eco_cells: before, 26 pins over their slew limit, 0 over their capacitance limit
    eco_cells: 53 cells added for slew and capacitance
    eco_cells: 67 cells added for hold
    eco_cells: legalised with no standing cell free, 0 standing cells free to move
    eco_cells: 243 nets to route again of 75718, 0 of them on the clock
    eco_cells: 69513 wires fixed, 5951 left routed within 0.5 um of 122 changed cells
    eco_cells: step freeze_wires took 1.02 min, memory 3996 MB, peak 3996 MB

The router's first pass then grew as no full route does::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:43, memory = 18598.16 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:05:49, memory = 30168.54 (MB).
        Completing 30% with 1612 violations.
        elapsed time = 00:08:38, memory = 39071.74 (MB).

Run r19's full route on eight threads held 11.4, 17.6 and 23.9 GB at the
same points and 33.0 GB at the end of its first pass. The probe's first
pass gained about 11 GB per tenth of the die on four threads, and with 44
of the machine's 47 GB in use it was stopped at that point, so that run
r20's global route would not be killed. The ECO with new cells cannot
finish on this block on this machine as it stands: the first pass visits
every part of the die whatever the wires' status, and at the rate seen it
would need far more memory than the machine has (the rate is an
extrapolation from three points, not a measurement). Why the fixed wires
cost more than a full route's was not traced. The misses that need new cells must therefore
be repaired before detailed route, as runs r19 and r20 do.

Probe p24: the pin-edge keep-out again, with run r20's settings
---------------------------------------------------------------

Probe p24 is commit f88796e with probe p21's keep-out (2 um hard blockages
beside the pin edges of threads 0 to 4 in channel AB, rows cut there before
the tap cells), from run r19's synthesis through global route, beside run
r20's detailed route, four threads. It asks whether the keep-out, which
run r19's settings showed easing global route, still does so with the 10%
slew margin and five balancing rounds. The bands here are 8 um wide, so
that they hold the keep-out and the cells beyond it in both runs:

=================================  ==========  ==========
Figure at global route             run r20     probe p24
=================================  ==========  ==========
congested gcells, pass 5 / 10      566 / 51    301 / 2
setup after repair, no margin      -59.3 ps    -56.3 ps
slew repair                        573 nets,   580 nets,
                                   1,066       1,090
                                   buffers     buffers
hold buffers                       355         560
wire (um)                          1,788,991   1,812,692
cells, cell area (um2)             70,776,     70,756,
                                   9,923       9,954
thread 2, even bank, 8 um east     90.5 /      90.0 /
band, M3 / M5 used                 91.5%       91.7%
thread 2, odd bank, 8 um west      92.4 /      90.0 /
band                               90.6%       92.1%
thread 1, even bank, 8 um east     80.5 /      85.8 /
band                               83.8%       89.9%
thread 1, odd bank, 8 um west      88.1 /      87.3 /
band                               88.8%       89.7%
=================================  ==========  ==========

As with run r19's settings, the keep-out halves the congested gcells that
global route reports, but the bands beside the pin edges carry the same
load, since what fills them is the banks' own merge wiring (above). It
costs 205 more hold buffers and 24 mm more wire. Whether the router
converges better with it is open, since no detailed route has run with it.
