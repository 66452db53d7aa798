e28 Routed ECO on run r28: the last setup misses and the router's markers
=========================================================================

Run e28 is ``make signoff`` of commit 35407df in run r28's clone and build
folder. Only the routed ECO's inputs changed since run r28, so the flow
started again from the routed database ``5_3_fillcell.odb`` of run r28
(commit 0582cd3, the current netlist) and ran the ECO, the final stage,
the sign-off and the hand-off. Four threads in each tool and eight in the
ECO's extraction, as the Makefile pins them.

Run r28 after global route
--------------------------

Detailed route of run r28 took 2 h 46 min on eight threads (37.8 GB peak).
The markers after each pass fell from 55,610 to 4 at the 22nd pass and
stayed at 4 for the last eight passes. All four lie at the pin edge of
thread 1's odd bank in column B (x 91.37 um), where the bank's read data
pins meet the read data of thread 5's odd bank on its way west::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M4     M6
    Short                1      3

Run r28's final stage and sign-off ran later from the same build folder,
since the first attempt was cut off during the final stage's extraction.
The sign-off ended SIGNOFF FAIL with 25 checks passed and three failed:

- ``slack``: -7.865 ps at func/SS on 9 of 18,826 endpoints, -0.041 ns in
  all, from ``u_wb_buffer.g_entry[5].target[9]`` to
  ``u_scoreboard.send_hazard[0]``.
- ``routing``: the four markers (``rules/Short/M4`` 1, ``rules/Short/M6`` 3).
- ``lvs``: three shorts on M6, ``rdata[119]`` to ``rdata[159]`` and
  ``rdata[38]`` to thread 5's ``rdata[132]`` at y 201.4 um, and
  ``net37541`` to ``rdata[155]`` at y 210.6 um.

Hold was +3.1 ps at SS, +7.8 ps at TT and +4.3 ps at FF, and the
flip-flops' clock skew at SS was 98.0 ps against its bound of 100 ps
(``runs/clock_slow.txt`` of that run). The DRC deck found no marker outside
the classes that stock blocks break.

Setup
-----

The routed ECO of run r28 stopped after its fifth round of SLVT swaps while
each round still found cells (4 in the fifth). With the rounds going on
while swaps are found, the same database reached -5.8 ps after eight
rounds and no cell was left to swap: every cell on the worst path was
SLVT. That path runs from the write scheduler's claim register
``u_scheduler.u_mr_bus.read_target[12]`` to the send hazards, and its
capture register is clocked 80.8 ps before its launch register (flow
timing at SS, derated)::

    522.4  clock network delay (propagated), launch
    441.6  clock network delay (propagated), capture
     35.1  clock reconvergence pessimism
     -5.8  slack (VIOLATED)

The capture registers' leaf clock buffer ``clkbuf_leaf_1_clk_regs``
(BUFx8, LVT) drives 21 flip-flops of the scoreboard and the arbiter only.
Their data inputs had 15.6 ps of hold slack or more, their scan inputs
included, and the paths that they launch 316 ps of setup slack or more.
Commit 35407df therefore swaps such a leaf buffer to its next slower
flavour where a path still misses, under a hold floor of 10 ps at the
flip-flops' inputs and 50 ps of setup slack on their outputs, and takes a
round back if it costs setup or hold. Flip-flops may now take part in the
SLVT swaps when every pin has 20 ps of hold slack. The ECO of run e28::

    eco: before, slow setup slack -15.6 ps, total -0.125 ns
    eco: round 8, 9 paths, 4 cells swapped to SLVT, setup slack -5.8 ps
    eco: round 9, 9 paths, 0 cells swapped to SLVT, setup slack -5.8 ps
    eco: leaf clock buffer clkbuf_leaf_1_clk_regs now BUFx8_ASAP7_75t_R
    eco: leaf clock buffer clkbuf_leaf_4_clk_regs now BUFx8_ASAP7_75t_R
    eco: leaf clock buffer clkbuf_leaf_11_clk_regs now BUFx8_ASAP7_75t_R
    eco: clock round 1, 3 leaf buffers slowed, setup slack 0.7 ps, total 0.000 ns
    eco: after, slow hold slack 3.1 ps, total 0.000 ns
    eco: after, fast hold slack 4.3 ps, total 0.000 ns

The markers' nets
-----------------

``flow/eco_route.tcl`` (``make eco-route``) reads the router's last
markers, takes the wires off the nets that they name, gives those nets new
guides by incremental global route, sets every wire farther than 1 um
from a marker FIXED and routes again. On run r28's database it named 7
nets, fixed 77,066 wires and left 208 routed. The router still loaded the
whole block and swept the whole die in its first two passes: the first
took 29 min 55 s on four threads, peaked at 40.6 GB and ended with 297
markers on M3 to M7, mostly shorts, along the new routes of the seven
nets, and the second took 27 minutes and left 47. The later passes took
under two minutes each, and the markers went 22, 15, 15 and then stayed
at 5 from the sixth pass on, one more than the route had started from::

    [INFO DRT-0199]   Number of violations = 297.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 5.

Only the wires within 1 um of a marker were free to move. With a reach of
3 um (``ECO_ROUTE_REACH=3``, 539 wires left free, commit 5a2f778) the
markers went 254, 27, 32, 31 and 31 in the first five passes, and that
route was still running when this record was last changed. The script
keeps a route only when it leaves fewer markers than before, so it would
pass run r28's database on unchanged; it is not part of the chain to the
final stage, and run e28 keeps run r28's four markers.

Figures
-------

Both columns are sign-off figures of the same routed wires; run e28 changed
only cell flavours.

=====================================  ==============  ==============
Figure                                 run r28         run e28
=====================================  ==============  ==============
setup at func/SS                       -7.9 ps,        +0.7 ps
                                       -0.041 ns
hold at SS / TT / FF                   +3.1 / +7.8 /   +3.1 / +7.8 /
                                       +4.3 ps         +4.3 ps
setup in shift mode at SS              +559.8 ps       +559.8 ps
flip-flop clock skew, SS / FF          98.0 / 82.4 ps  98.0 / 82.4 ps
port registers from their mean, SS     37.0 ps         37.1 ps
SLVT share after the ECO               11.0%           11.0%
router markers                         4               4
LVS shorts                             3               3
sign-off checks failed                 slack,          routing, lvs
                                       routing, lvs
=====================================  ==============  ==============

Run e28's sign-off ended SIGNOFF FAIL on ``routing`` and ``lvs``; its
``slack`` check failed only because the pending row for setup had nothing
left under it, and the row is gone from the pending list. The project's
own checks passed except the RC correlation (capacitance 6.69% and
21.30%, wire delay 14.58% and 34.26%). The stage margin check found 99.90%
of endpoints inside the 25 ps margin from global route to sign-off.

What is open
------------

- The four router markers and the three LVS shorts at thread 1's odd bank.
  A router on the whole block cannot take them up within this machine's
  memory and time, so the fix belongs before or in the full detailed route.
  Two of the seven nets cross column B at the bank's height on their way
  from column C to channel AB, where the bank's own read data needs M5 and
  M6 to leave its pins: thread 5's ``rdata[132]``, from its bank at x 127.1
  um to a thread multiplexer gate (AO22) at x 86.7 y 201.2 um, and
  ``net37541``, from a buffer in column C's gap at x 127.3 y 189.5 um to
  one in channel AB at x 86.7 y 211.1 um. The thread multiplexer of column
  C's threads belongs to the east region by the plan, so these gates stand
  in channel AB by global placement alone, as the write control did. In
  run r28's placed database 103 to 184 of the 512 read data loads of each
  of column C's four banks (the read-modify-write merge and the thread
  multiplexer) stand in channel AB, against none of columns A and B's
  loads in column C or the east region. Run r26's placed database had 155
  to 185 and its route had no marker, so the crossing is not shown to be
  the cause. Along the bank's pin edge (x 90.5 to 92.5 um, y 195 to 240
  um, counted in each run's routed DEF) run r28 has 1,051 nets against
  1,001, and 36% more M2 vias (451 against 332), 23% more M5 vias (308
  against 250) and 7% more M6 wire pieces (734 against 686); why the edge
  is busier in run r28 was not traced further. A region that holds column
  C's read cone to the east region would take that traffic off column B's
  pin edges, judged at global route.
- Layer RC correlation, as before.
