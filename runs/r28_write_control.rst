r28 Write control in column C's gap, a whole run of the current RTL
===================================================================

This record holds run r28, a whole ``make signoff`` of commit 0582cd3 from
an empty build folder in a fresh clone, run r27, the same of commit e1575b0
stopped in global route, and probes p40, p40a and p40b, global placement
of the write region in three forms. Four threads in each tool and eight in
detailed route, as the Makefile pins them.

Cause
-----

Run r26 missed setup at func/SS by 49.9 ps on paths from the writeback port
register ``u_wb_port.push_dword_en[1]`` to the scoreboard's send hazards.
The write scheduler decides the macro claims of each clock from the
buffers' entry flags and the port registers, and the claim reaches the
scoreboard's retirement within the same clock. No script held this logic to
a place, so global placement put it at channel AB's north end (run r26) or
at its south end (probes p36 and p39), from netlist changes that changed no
function. The floorplan check, run afterwards on the placed databases, finds
every one of the 494 write control registers outside column C's gap in both
run r26 and probe p39 (``runs/check_r26_place.txt``)::

    check:      u_mr_buffer.entry_valid\[0\]$_SDFF_PP0_ stands at x 76.6 y 238.4 um
    check: FAIL write control                494 of 494 registers outside column C's gap (x 127.1 to 160.4, y 102.8 to 192.4 um)

Probe p39 also showed a second cause. A write buffer's entry gate opened
only when the bus did not take the write straight from the pin, so the
gate's enable waited for the claim, and the gate is clocked about 300 ps
before the 291 flip-flops that it drives along the east edge. After p39's
clock tree the worst endpoint was such an enable (placement estimate, SS)::

    icg u_mr_buffer.g_entry\[1\].u_gate.u_icg   x 124.5 y 139.9  clk 265.6 ps  ena slack -163.9 ps

Changes
-------

Commit a71e7ae:

- ``flow/write_region.tcl`` (from ``flow/place_pre.tcl``, before global
  placement) collects the registers of the write scheduler and both write
  buffers by name, leaving out the 256-bit data registers and the clock
  gates, adds every gate on a path between two of them, and holds them to a
  region at the south end of column C's gap. ``flow/place_post.tcl``
  releases it with the port bands. The floorplan check holds these
  registers to the gap, and the case ``write_control_astray`` moves one of
  them to where run r26 placed it.
- The entry gates open for the free entry that is offered to the write at
  the pin (``push_entry``), and only the entry flag (``allocate``) marks the
  entry as taken. On this RTL the bench passed its 15 runs, coverage stayed
  at 100% of lines and branches, and the mutants caught 29 of 30 and all 20
  drawn control mutants (one more control mutant was equivalent). The
  survivor is mutant 14, the gate enable of writeback entry 6 stuck at 0,
  which legal traffic cannot reach (the specification's "Writeback buffer
  occupancy"); mutant 24 of run r26's draw was not drawn this time.

Commit e1575b0 changes only two comments in ``flow/macros.tcl``; run r27's
clone was moved to it during synthesis, before the floorplan read the file.
Commit 0582cd3 sizes the region anew (below).

Probes of the region
--------------------

The three probes placed commit 986f3d6's netlist (probe p39's synthesis and
floorplan) with forms of the region script:

=====  ==============================  ====================================
Probe  Region                          Result
=====  ==============================  ====================================
p40    sized for the cells alone,      target density -1.31 (GPL-0302); the
       y 102.8 to 130.9 um             1,637 cells collapsed into one
                                       corner; stopped
p40a   the whole gap, y 102.8 to       top-level density raised to 0.41;
       192.4 um                        detailed placement failed on a wire
                                       buffer left over column B
                                       (DPL-0036)
p40b   sized for the cells and the     placement repair -4.6 ps; clock
       core's blockages, y 102.8 to    tree -36.3 ps, the enables no longer
       165.4 um                        worst; global route stopped at its
                                       21st pass with 519 gcells over
=====  ==============================  ====================================

Global placement reported 1,168.9 um2 of fixed cells in each region, the
core's blockages, wherever they lie::

    [INFO GPL-0015] Region area:                   933.660 um^2
    [INFO GPL-0017] Fixed instances area:         1168.879 um^2
    [WARNING GPL-0302] Target density 0.3500 is too low for the available free area.
    Automatically adjusting to uniform density -1.3100.

Run r27: region sized for the blockages too
-------------------------------------------

Run r27 is ``make signoff`` of commit e1575b0 (probe p40b's form of the
region, with the new gate enables) from an empty build folder, 16:38 to
18:13. Its region was y 102.8 to 167.6 um. The write control moved into it,
the gate enables had +472 ps or more after the clock tree (probe p39:
-163.9 ps), and the clock tree ended at -5.2 ps. But the region took
2,160 um2 of the gap for its 337 um2 of cells, and global placement kept
every other cell out of it. Probe p39 had 776 um2 of gather logic there.
Against probe p39 channel AB held 430 um2 more cells, and global route did not
converge: at its 5th, 10th and 15th passes 5,607, 877 and 613 gcells were
over capacity, at its 15th all in channel AB at y 150 to 210 um
(horizontal, on the read data nets of the macros beside it), while probe
p39 had 107 at its 5th pass and none at the end. Run r27 was stopped at
the 19th pass.

Commit 0582cd3 takes the hard blockages off for global placement, since
the rows under them are cut and global placement cannot use their area
anyway, and puts them back before legalisation. The region is then sized
for its cells at the placement density plus the soft blockage at channel
AB's mouth: y 102.8 to 137.4 um, in line with the crossing.

Cell area placed in each part of the core (``3_place.odb``, um2):

====================================  =========  =========  =========
Part                                  probe p39  run r27    run r28
====================================  =========  =========  =========
channel AB, y 190 to 293 um           860        988        924
channel AB, y 140 to 190 um           457        555        467
channel AB, y 100 to 140 um           480        595        532
channel AB, y 2 to 100 um             756        844        788
column C's gap, y 102.8 to 167.6 um   776        392        733
east region, y 100 to 195 um          825        888        851
====================================  =========  =========  =========

Run r28 through global route
----------------------------

Run r28 is ``make signoff`` of commit 0582cd3 in a fresh clone with an
empty build folder, started at 18:15. Its netlist is run r27's (the same
synthesis inputs, 56,930 cells with the macros). The region held 494
registers and 1,514 gates (337 um2) at y 102.8 to 137.4 um, and the
floorplan check passed on the placed database, with 0 of 494 write control
registers outside the gap.

=====================================  ==============  ==============  ==============
Figure                                 run r26         run r27         run r28
=====================================  ==============  ==============  ==============
placement repair, start                -202.6 ps,      -95.8 ps,       -237.3 ps,
                                       299 endpoints   253 endpoints   454 endpoints
placement repair, end                  -7.0 ps,        -6.1 ps,        -6.9 ps,
                                       -0.137 ns       -0.020 ns       -0.092 ns
clock tree, setup after repair         -104.3 ps       -5.2 ps         -89.2 ps
clock tree, hold after repair          -               -4.9 ps         +7.5 ps
hold cells after the clock tree        2,867           3,164           3,052
(counted by name)
write buffer gate enables after the    -               +472.3 ps       +493.7 ps
clock tree, worst
global route, gcells over capacity     18 / none       5,607 / 877 /   529 / 16 /
at passes 5 / 10 / 15                                  613             none
global route, setup after repair       -119.6 ps       stopped         -66.2 ps
global route, hold after repair        +10.0 ps        stopped         +10.0 ps
hold cells added at global route       1,037           stopped         734
=====================================  ==============  ==============  ==============

The write path no longer binds. After run r28's clock tree its worst
endpoints are the scoreboard's hazard bits, from the intake's link register
``u_intake.link_data[81]``: the enqueue hazard check of a new instruction
against the ALU entries (``alu_hazard``, -89.2 ps) and the send slots
(``send_hazard``, -63.6 ps). That logic lies along the control strip, which
no script arranges either, and the path crosses the strip's height twice
(clock tree database, placement estimate, SS)::

    slack -63.6 ps, u_intake.link_data[81] to u_scoreboard.send_hazard[1]
       arrival      x       y  cell
         617.9   18.2   184.7  BUFx24_ASAP7_75t_SL      rebuffer44482
         688.3   18.6   275.9  INVx13_ASAP7_75t_SL      _052059_
         743.2   23.3   207.6  BUFx16f_ASAP7_75t_SL     wire44292
        1175.1   31.6   136.9  AO211x2_ASAP7_75t_SL     _066319_
        1362.1   19.4   260.0  BUFx6f_ASAP7_75t_SL      place29163
        1512.3   22.0   226.8  BUFx24_ASAP7_75t_SL      place28773
        1633.3   23.3    64.3  BUFx6f_ASAP7_75t_SL      place28771
        1726.6   14.5    30.5  OA211x2_ASAP7_75t_SL     _069347_

The launch register is clocked at 529.8 ps, 51.5 ps after the capture. In
run r27 the send hazards met setup after the clock tree (+5.2 ps at
worst), and the gate enables there and in run r28 have about 650 ps more
than probe p39's (-163.9 ps). Global route's repair left -66.6 ps on
``u_scoreboard.send_hazard[4]``, and global route ended at -66.2 ps with
hold at +10.0 ps and no overflow (1,840,494 um of wire) after 1 h 29 min.
Detailed route started at 20:42.

The placed databases of runs r27 and r28 are ``images/r27_place.png`` and
``images/r28_place.png``. In run r27 the write control fills a sparse
region over most of column C's gap; in run r28 it takes the gap's south
part, level with the crossing, and the gather logic fills the rest as in
run r26.

The control strip's registers (``3_place.odb``, range of y in um) show the
same kind of move as the write control did. No script arranges the strip
along its height, and the hazard bits and the age matrix went from its
middle in run r26 to its south end in run r28, away from the ALU entries
and the link register:

==========================================  ===========  ===========
Registers                                   run r26      run r28
==========================================  ===========  ===========
``u_intake.link_data``                      136 to 285   82 to 243
``u_scoreboard.alu_hazard``                 175 to 220   6 to 62
``u_scoreboard.send_hazard``                130 to 171   27 to 66
``u_scoreboard.alu_reg``                    227 to 276   242 to 259
``u_scoreboard.slot_start``                 7 to 74      143 to 201
``u_arbiter.age``                           121 to 200   6 to 85
==========================================  ===========  ===========

What is open
------------

- Run r28's detailed route and sign-off are in record e28, which also
  takes up its last setup misses.
- Setup at func/SS on the enqueue hazard check. The next fix is a place for
  the scoreboard's hazard bits, its slot and ALU tables, the arbiter and
  the intake's link register in the control strip, level with the west
  pins, held as the write control is and judged at the clock tree.
- Layer RC correlation, as before.
