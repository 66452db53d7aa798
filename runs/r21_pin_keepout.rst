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
at FF on 19 endpoints, and 410 more ended under 10 ps, after global route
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

Detailed route started on eight threads with 49,007 markers after pass 0
(run r20: 49,493) and 20,363 after pass 1 (20,046), but its first two
passes took 25.4 and 30.3 minutes against 22.8 and 17.8 in run r20, at
35.8 GB. It was still running at this commit.
