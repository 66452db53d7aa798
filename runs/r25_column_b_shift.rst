r25 Column B moved one site, and the M3 track beside its pin edge
=================================================================

This record holds run r25, a whole ``make signoff`` of commit 3d3e2de
(column B moved one site east) stopped after global route, probe p36, the
same netlist placed with column B where runs r20 to r23 had it, probe
p37, a stronger timing weight in global placement, and probe p38, the
first pass of detailed route with the M3 blockages of commit 7f82de5. Four threads in each
tool, as the Makefile pins them.

The build machine was replaced before this session, and every build
folder went with it. Run r24 (``make signoff`` of commit 85f695f, in
detailed route when record r23 was written) has no figures, and probe
p35's databases are gone.

The M2 markers at column B's pin edge
-------------------------------------

Every M2 marker at a pin edge since run r20 lies on column B's west edge,
and none on column A's or column C's, for example (run r23)::

    fail rules/Metal_Spacing/M2: 2 in build/signoff/carronade_ta/routing/violations.txt: _008445_ and inst:u_regfile.g_thread[2].u_bank_odd.u_sram.u_macro at 91.362 150.435 um, inst:u_regfile.g_thread[1].u_bank_odd.u_sram.u_macro and net32839 at 91.362 200.115 um

Run r10's marker box, (91.355, 144.018) to (91.368, 144.036) on M2, is an
M2 end 13 nm short of the bank. The banks cover M1 to M4 in their
abstract and have their pins on M4 at the edge. M3 tracks lie at
0.009 + 0.036 k um, so the last M3 track outside column B's west edge
(x 91.368 um) is at 91.341 um, 27 nm away. An M3 wire on it keeps exactly
the 18 nm M3 spacing, but VIA23's M2 shape reaches 14 nm beyond the track,
to 91.355 um, 13 nm from the bank's M2 against 18 nm. Column A's east edge
lies 5 nm and column C's 23 nm from their last tracks, which no wire can
use, and they had no such marker.

Run r25: column B one site east
-------------------------------

Commit 3d3e2de moved a macro column one site (54 nm) east when its pin
edge fell 27 to 32 nm from its last M3 track, which moved columns B and C,
and put column B's edge 9 nm from its track. Run r25 is ``make signoff``
of that commit (every stage input equal to commit 9923ccd's) in the main
checkout from an empty build folder, four threads; the floorplan was built
once by ``make floorplan`` of the same content just before the run, and
the run took it. The run was stopped when detailed route began, since
setup could not close from -236.0 ps at the end of global route.

Probe p36 is ``make place`` and ``make grt`` of commit 59d59fb, column B at
x 91.368 um, in a clone that took run r25's synthesis and technology
set-up, beside run r25.

=====================================  ==============  ==============
Figure                                 run r25         probe p36
=====================================  ==============  ==============
column B's west edge                   91.422 um       91.368 um
placement repair, start                -279.7 ps,      -343.5 ps,
                                       740 endpoints   461 endpoints
placement repair, end                  -77.1 ps,       -4.6 ps,
                                       -18.3 ns        -0.023 ns
clock tree, setup after repair         -270.9 ps       -43.3 ps
hold buffers, clock tree               2,939           2,873
global route overflow                  0               0
setup at the end of global route       -236.0 ps       -16.6 ps
hold buffers, global route             2,097           1,468
pins over the slew limit at the end    0               3
(estimate)
stage time, clock tree / global route  59 / 107 min    43 / 103 min
=====================================  ==============  ==============

Hold at the end of global route is +10.0 ps in both, with the stage's
budgets taken off. Synthesis gave 57,296 instances with the 14 macros
(run r22: 57,282 standard cells), the same netlist. Probe p36's clock tree
ends at -43.31 ps with 2,873 hold buffers, probe p28's slack and runs r23
and p33's hold buffer count for the same clock tree inputs, and its global
route repeats probe p35's figures (commit 864f7d5, whose stage inputs
commit 59d59fb has): 1,078 slew buffers, 858 on long nets, 1,430 and 38
hold buffers, 49 then 3 pins over the slew limit on the estimate, setup
-16.6 ps and hold +10.0 ps. This machine's tools therefore give the
earlier machine's results; the databases themselves could not be
compared, since those are gone. Both runs shared the machine with each
other and with CI, so their stage times are longer than alone (probe p35:
84 minutes of global route).

A 54 nm shift of two macro columns thus took placement repair from -4.6 to
-77.1 ps. The two worst paths at run r25's placement (ideal clocks, SS)
run from the message-return bus's read targets and the writeback buffer
to the scoreboard's send hazards and cross channel AB twice. Part of the
unnamed logic between them (OR trees, ``_052918_`` to ``_053184_``) was
placed at the channel's north end, and the rest (``_053201_`` on) at its
south end, beside the mouth blockage::

    slack -73.9 ps, u_scheduler.u_mr_bus.read_target[6] to u_scoreboard.send_hazard[30]
      delay  arrival      x       y  cell
      136.6    234.1   74.5   210.9  AND2x4_ASAP7_75t_SL      _052834_
       46.1    527.9   75.2   270.0  OR3x2_ASAP7_75t_SL       _053184_
       75.7    673.7   73.0   127.7  BUFx16f_ASAP7_75t_SL     wire40923
       83.7    757.4   72.5    15.4  AO22x2_ASAP7_75t_SL      _053201_
       47.8    998.9   24.6    50.5  BUFx12f_ASAP7_75t_SL     place28384

In probe p36 the same logic lies between y 10 and 67 um::

    slack 13.1 ps, u_wb_port.push_thread[0] to u_scoreboard.send_hazard[30]
       58.3    346.3   70.9    65.1  OR5x1_ASAP7_75t_L        _052779_
       57.1    509.1   72.1    54.5  OR4x2_ASAP7_75t_SL       _053199_
       45.9    591.9   73.3    10.0  AO222x2_ASAP7_75t_SL     _053299_

The enable of the message-return buffer's first clock gate, fed by the
same logic, held +181.5 ps at run r25's placement and +299.7 ps at probe
p36's. Its gate is clocked about 325 ps before the flip-flops that launch
into it, so with the tree built it became run r25's worst endpoint
(-185.8 ps on the clock tree's database, placement estimate).
The clock tree's repair stopped at -267.8 ps on
``u_mr_buffer.g_entry[0].u_gate.u_icg/ENA``, and global route's at
-233.8 ps with 1,085 endpoints missing. The placed layouts are
``images/r25_place.png`` and ``images/p36_place.png``.

Probe p37: a stronger timing weight in global placement
-------------------------------------------------------

Probe p37 is ``make place`` of commit 9923ccd from run r25's floorplan with
``GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 5`` (the tool's
default is 1.9). The log shows the option on the command, but the global
placement database came out byte-identical to run r25's (sha1 9d2cd67), and
placement repair started from the same -279.716 ps and 740 endpoints, so
the setting changes nothing on this design and was not kept. The probe was
stopped there.

The fix that followed
---------------------

Commit 7f82de5 puts column B back and leaves placement and global route as
in probe p36. Before detailed route, ``flow/drt_pre.tcl`` puts an M3
blockage over the last M3 track outside each pin edge that lies 27 to
32 nm from it, from the track's far side to the bank, over the bank's
height: five blockages, at x 91.332 to 91.368 um beside the odd banks of
threads 0 to 4. The router then cannot land a VIA23 on that track, and the
next track west (91.305 um) leaves the M2 end 49 nm from the bank. The
blockages are not written to the GDS (the platform's layer set-up drops
routing blockages). The floorplan check holds a routed database to them,
and its case ``pin_track_unblocked`` takes them out of a copy and must
fail; on a copy of probe p36's placement with the blockages added, the
check passed and the case failed as it must. No detailed route has run
with them.

Probe p38: the blockages in the flow
------------------------------------

Probe p38 ran the flow's detailed route step of commit 7f82de5 on probe
p36's global route, eight threads, limited to one pass. The hook ran
inside the step and the router read the design with the blockages::

    source /work/main/flow/drt_pre.tcl
    drt_pre: M3 blocked on the last track outside 5 bank pin edges
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 70% with 24755 violations.

It was stopped at 70% of that first pass, so it shows only that the step
runs; its violations are a first pass's and judge nothing.

What was not run
----------------

Detailed route of run r25 was not run, so whether the shift cleared the
markers is not known. The blockages are not routed either. Run r25's
clock report, stage margin and RC correlation were not reached.

What is next
------------

Probe p36's global route is commit 7f82de5's, since the blockages come
after it. A ``make signoff`` of commit 7f82de5 from probe p36's build
folder starts at detailed route and takes about three hours; from an
empty folder about five (run r22: 4 h 40 min). The placement's response
to a 54 nm floorplan change shows that the logic between the scheduler's
read targets and the scoreboard has no place of its own in channel AB.
The placer puts it at either end of the channel, and where it should sit
is the next floorplan question.
