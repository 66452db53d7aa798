r26 Shift-mode constraints and assertion guards, a whole run of the new RTL
===========================================================================

This record holds run r26, a whole ``make signoff`` of commit 7e935e5 from
an empty build folder in a fresh clone, and probe p39, placement, clock
tree and global route of commit 986f3d6. Four threads in each tool and
eight in detailed route, as the Makefile pins them. The build machine was
replaced again before this run, so no earlier database was at hand.

Changes against run r22
-----------------------

Commit 7e935e5 mends three faults of the RTL and constraints:

- ``GATHER_BYTES`` other than 32 is refused at elaboration. At 16 the
  block elaborated and sent bytes 16 to 31 of every beat as zero, because
  the source sequencer makes one crossbar pass per beat. The case
  ``gather_bytes_refused`` lints the RTL at 32 and 16 and failed on
  commit 0635479 ("GATHER_BYTES = 16 elaborated, the RTL must refuse it").
- Every assertion is held off in shift mode and until the reset after it
  (``check_enable``). In shift mode every gated clock opens, so the write
  buffers' entries load whatever is at their inputs, and the bench run
  ``shift`` (shift mode entered with partial returns held inside the
  block, then a reset and checked traffic) fired the scoreboard's slot
  assertion on commit 0635479::

      [61000] %Error: scoreboard.sv:289: Assertion failed in carronade_ta_tb.dut.u_scoreboard

- The shift mode's SDC no longer holds scan_en at 1, so its 5 ns input
  delay times the scan flip-flops' SE pins and the clock gates' test
  enables against ``scan_clk``. Both modes had held scan_en constant, so
  no corner timed them.

The assertions and their guard are ignored by synthesis, but the new
module and ports change the order in which Yosys hands the logic to ABC,
which then maps it differently: 57,537 cells with the 14 macros at commit
7e935e5 against 57,296 at commit 0635479 (the same RTL function). Five
synthesis builds of single parts of the change showed it: the elaboration
check alone, and the arbiter's clocked assertion alone, left the netlist
identical apart from its source attributes, while the new ports alone or
the unused ``check_enable`` instance alone each gave another mapping. Run r26 therefore places a new netlist, not probe p36's.

Commit 986f3d6 followed during the run: the arbiter's assertion also waits
for rst_n and the core reset, since with ``checks_on`` alone the
four-state simulation fired it at the first three edges of reset, on queue
state that the core reset had not yet cleared (CI on commit 7e935e5's
successors failed there). Its two ports map the logic differently again
(57,223 cells), so run r26's layout is commit 7e935e5's, and a build of
commit 986f3d6 gives another netlist (probe p39).

Run r26 through global route
----------------------------

Run r26 is ``make signoff`` of commit 7e935e5 in a fresh clone with an
empty build folder, from 10:26 to 14:41 with its sign-off, own checks and
hand-off views (4 h 15 min). Placement and global route,
against probe p36 (commit 59d59fb, the netlist of commit 0635479):

=====================================  ==============  ==============
Figure                                 run r26         probe p36
=====================================  ==============  ==============
synthesised cells                      57,537          57,296
placement repair, start                -202.6 ps,      -343.5 ps,
                                       299 endpoints   461 endpoints
placement repair, end                  -7.0 ps,        -4.6 ps,
                                       -0.137 ns       -0.023 ns
clock tree, setup after repair         -104.3 ps       -43.3 ps
hold buffers, clock tree and global    2,864 and       2,873 and
route                                  1,037           1,468
global route overflow                  0               0
setup at the end of global route       -119.6 ps       -16.6 ps
hold at the end of global route        +10.0 ps        +10.0 ps
pins over the slew limit at the end    0               3
(estimate)
instances after global route           78,291          79,539
stage time, clock tree / global route  45 / 60 min     43 / 103 min
=====================================  ==============  ==============

Of the endpoints that global route's snapshot holds, 62 miss setup, 56 of
them ``u_scoreboard.send_hazard`` bits, all from the writeback port
register ``u_wb_port.push_dword_en[1]``, launched at 543.4 ps and captured
at 474.6 ps. The path is the one that run r25 lost: the logic between the
write scheduler's claims and the scoreboard's retirement was placed at
channel AB's north end, so the path runs from the east port band to the
north end of the channel, down the channel and back north along the
control strip (clock tree database, placement estimate, SS)::

    slack -104.3 ps, u_wb_port.push_dword_en[1] to u_scoreboard.send_hazard[54]
       delay  arrival      x       y  cell
        83.2    728.0  182.8   157.4  OR5x2_ASAP7_75t_SL       _053083_
        82.9    884.0   83.3   260.6  BUFx6f_ASAP7_75t_SL      place32950
        68.1   1258.4   71.3   243.0  AOI211x1_ASAP7_75t_SL    _067637_
        74.3   1399.2   71.7   101.0  BUFx12f_ASAP7_75t_SL     place28423
        35.8   1465.3   25.0    69.7  BUFx12f_ASAP7_75t_SL     place28421
        78.5   1678.9   21.6    54.5  OR5x2_ASAP7_75t_SL       _067648_
        11.0   1792.5   24.1   130.7  AOI21x1_ASAP7_75t_SL     _067655_

About 550 um of wire for 185 um between the two registers. Probe p36
(commit 0635479's netlist) had this logic at the channel's south end
(record r25), and so has probe p39 below. Global placement is
timing-driven, yet it settles this logic at one end of the channel or the
other from small changes of its input: a column moved by 54 nm (run r25),
or a netlist mapped in another order (run r26). The floorplan gives the
logic no place of its own.

Detailed route started with setup at -119.6 ps, against the rule of
routing only with timing nearly met, because only a routed database can
give the sign-off figures of the new RTL and constraints in this session,
and a fix of this placement could not be built and judged before it.
Runs r21 and r22 gained 40 and 64 ps from the end of global route to
sign-off.

Detailed route and ECO
----------------------

Detailed route, with commit 7f82de5's M3 blockages beside column B's pin
edges, ended with no marker after 13 passes, in 1 h 35 min on eight
threads with 36.6 GB at the peak (run r22: 2 markers after 30 passes,
2 h 12 min)::

    drt_pre: M3 blocked on the last track outside 5 bank pin edges
    pass      0       1       2      3    4    5    6    7    8   9  10  11  12
    run r26   46,042  18,603  17,509 1,819 669  366  222  177  135  70  14   8   0

No M2 wire ends beside column B's west pin edge any more, and the M3
marker beside column A's east edge of run r22 did not come back.

Routed ECO (flow timing on the extracted database)::

    eco: before, slow setup slack -49.9 ps, total -1.289 ns
    eco: before, fast hold slack -0.8 ps, total -0.001 ns
    eco: round 1, 47 paths, 4 cells swapped to SLVT, setup slack -49.9 ps
    eco: hold round 1, 1 cells slowed, hold slack 10.4 ps slow, 2.4 ps fast
    eco: 3 slew drivers swapped to SLVT, pins over the slew limit 5 -> 0, 7388 of 71266 standard cells now SLVT (10.4%)
    eco: after, slow setup slack -49.9 ps, total -1.199 ns
    eco: after, fast hold slack 2.4 ps, total 0.000 ns

Routing gained 69.7 ps of setup over global route's estimate. The Vt swaps
cannot move the worst path, whose cells are SLVT already.

Sign-off
--------

The sign-off step of ``make signoff`` at commit 7e935e5, with the pending
list of run r22::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row carronade_ta:routing: remove the row
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row carronade_ta:electrical: remove the row
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.049879 ns (at least 0), u_wb_port.push_dword_en[1]$_DFF_P_/QN to u_scoreboard.send_hazard[50]$_DFF_P_/D; 41 of 18826 endpoints miss, by 1.199 ns in all
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF FAIL carronade_ta (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed in the run's clone this time, which saw the locked
limits beside it. Figures of the sign-off (SS unless named):

=====================================  ==============  ==============
Figure                                 run r22         run r26
=====================================  ==============  ==============
setup, func                            +7.4 ps         -49.9 ps
setup, shift                           +561.7 ps       +563.3 ps
hold, FF                               +2.1 ps         +2.4 ps
router markers                         2               0
pins over the slew limit, SS/TT/FF     38 / 15 / 33    0 / 0 / 0
port registers from the mean           61.5 ps         19.0 ps
flip-flop skew, SS / FF (clock         109.4 / 92.4    68.8 / 45.7
report)                                ps              ps
macro skew, SS / FF (clock report)     135.2 / 100.3   27.6 / 21.0
                                       ps              ps
IR drop, worst rail (estimate)         0.98%           1.04%
power at TT (estimate)                 100.9 mW        100.0 mW
SLVT share after the ECO               12.3%           10.4%
placed cells                           71,632          71,278
stage margin inside 25 ps              99.82%          99.40%
layer RC, capacitance median / 90th    6.22 / 22.43%   6.47 / 23.42%
layer RC, wire delay median / 90th     14.29 / 35.76%  14.38 / 36.30%
=====================================  ==============  ==============

In the shift mode scan_en is free now, so the shift mode's port-register
check counts the 7,550 scan flip-flops whose SE pins it drives (40.1 ps at
SS against 500 ps). A timing session of this record's own (the flow's
environment, both corners, run r26's SPEF, the shift SDC) gave on scan_en's
paths +4,163.7 ps of setup at SS and +35.4 ps of hold at FF, to
``u_intake.queue_inst[1286]/SE``; it is not a sign-off figure.

The sign-off command was then run on run r26's database in a clone of
commit 14a6f6c (``signoff run`` alone, ``--out`` of its own, eight
threads), with that commit's RTL (the arbiter's reset guard), bench (the
``shift`` run) and pending list (routing, electrical and clock skew rows
gone, a slack row added)::

    PASS  bench        15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        35 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN carronade_ta (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved run r26's final netlist against commit 14a6f6c's RTL,
and gatesim ran the ``shift`` run on run r26's synthesised and final
netlists, with scan_en driven by the bench at the netlist's port (12 shift
rounds in each log; whether the chains' data was judged there was not
checked). Coverage reached 100% of lines
and branches, and the mutants 28 of 30 with every control mutant.
``runs/signoff.csv`` holds this run's figures.

The final layout is ``images/r26_final.png``; it shows the same floorplan
as run r22's, with the columns, the keep-outs and the crossing gap in place.

Own checks: the floorplan and scan check on the final database (the M3
blockages in place), the scan shift simulation, the stage margin and the
clock report pass; the RC correlation fails; the four-state simulation
failed on the arbiter's assertion at the first edges of reset, which commit
986f3d6 mends.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, the netlist with
and without supply pins, SPEF and the SDC of both modes, the shift mode's
now with scan_en free) were built from run r26's final database, and the
hand-off check passed on them (982 port bits, die 198.72 x 298.08 um); its
failing case failed as it must. The Liberty views are written with the
functional SDC and carry no arc from scan_en, so the integration notes
give its budget.

Probe p39: the arbiter's reset guard
------------------------------------

Probe p39 is ``make grt`` of commit 986f3d6 in a fresh clone with an empty
build folder, beside run r26's detailed route. Its netlist has 57,223 cells
with the macros. Its placement put the write scheduler's control registers
at channel AB's south end (``u_wb_bus.read_target`` at y 22 to 73 um, the
buffers' entry flags at y 61 to 69 um), as probe p36 did, and yet it ends
no better than run r26: placement repair at -8.0 ps
(-0.072 ns), the clock tree at -163.9 ps with hold at -3.1 ps, and global
route at -103.9 ps with hold at +10.0 ps, no overflow, in 57 minutes. Its
worst endpoint is the enable of the message-return buffer's second clock
gate, ``u_mr_buffer.g_entry[1].u_gate.u_icg/ENA``, again from
``u_wb_port.push_dword_en[1]``: launched at 543.4 ps into a gate clocked at
227.9 ps, through the same claim logic. A clock gate sits at the root of its
branch, so its enable has about 315 ps less time than a flip-flop's input;
run r25's worst endpoint was the first gate of the same buffer. Only 2
endpoints of the snapshot miss. It was not routed.

What is open
------------

- Setup at func/SS (-49.9 ps). Run r26's placed database (``3_place.odb``,
  mean position of each register group, read after the run) shows where the
  path's registers went:

  ==========================================  =====  ======  =============
  Registers                                   Count  x (um)  y (um)
  ==========================================  =====  ======  =============
  ``u_wb_port.push_dword_en``                 8      184.3   155 to 157
  ``u_scheduler.u_wb_bus.read_target``        14     76.3    264 to 281
  ``u_scheduler.u_wb_bus.write_target``       14     75.8    192 to 265
  ``u_scheduler.u_mr_bus.read_target``        14     75.2    235 to 267
  ``u_wb_buffer.entry_valid``                 8      76.8    270 to 288
  ``u_scoreboard.slot_start``                 196    16.9    7 to 74
  ``u_scoreboard.send_hazard``                56     21.0    130 to 171
  ==========================================  =====  ======  =============

  The write scheduler's control registers and the buffers' entry flags sit
  at channel AB's north end, while the plan puts the scheduler in column C's
  gap and the scoreboard's slot tables sit at the control strip's south
  end, so the path crosses the die's height twice. The next fix is a place
  for the scheduler's control registers (for example a region at channel
  AB's crossing gap, between the port band and the scoreboard), judged at
  placement and the clock tree before any route. Probe p39 shows that the
  message-return buffer's clock gate enables then bind, so they need time
  of their own as well.
- No routed run of commit 986f3d6's netlist.
- Layer RC correlation, as before.
