r29 Column C access regions, stopped at global route
====================================================

Run r29 is ``make signoff`` of commit 687cfb8 in the project's build
folder: synthesis and floorplan of the current RTL from an empty build
folder, then the first form of the column C access regions
(``flow/access_region.tcl``). Four threads in each tool, as the Makefile
pins them. It was stopped after global route, which ended with overflow
over column B's west edge, and detailed route was not started.

The first form of the rule
--------------------------

Run r28's last four router markers lay at the pin edge of thread 1's odd
bank, and two of the seven nets that they named carried read data of
column C to multiplexer gates in channel AB. The read data loads of the
current netlist, counted on the synthesised database, show why nothing
placed those gates east: synthesis makes the first gate of each thread
multiplexer bit take data of threads 5 and 6 with data of threads 0 to 4,
never of column C alone. Loads of each column C bank (512 each, half of
them the bank's own write merge)::

    5even: 256 own, 100 with 4even, 89 with 1even, 53 with 2even, 14 with 3even
    5odd:  256 own, 101 with 4odd, 85 with 1odd, 70 with 3odd
    6even: 256 own, 144 with 0even and 3even, 66 with 0even and 2even,
           27 with 1even and 4even, 19 with 1even and 2even
    6odd:  256 own, 219 with 0odd and 2odd, 32 with 0odd and 4odd

Three rules were tried in global placement of this netlist on the same
floorplan (trial placements, four threads, in scratch folders):

======================================  ======================  ============================
Rule                                    Half-perimeter wire     Column C loads in channel AB
                                        after global placement  (t5 even, t5 odd, t6 even,
                                                                t6 odd, of 512)
======================================  ======================  ============================
no region (as run r28)                  1,312,389 um            184, 165, 165, 68
every gate on the banks' pins held      1,574,474 um            0, 0, 0, 0
east
gates taking data of at most one bank   1,420,940 um            0, 0, 71, 3
outside column C held east (run r29)
gates taking no data of another bank    1,317,936 um            not counted
held east (commit 11b8505)
======================================  ======================  ============================

The second rule was dropped for its wire. Run r29 took the third: the
write merge and address logic of each bank and the two-input gates that
pair thread 5 with one bank of columns A and B, 520 gates beside each bank
of thread 5 (x 164.4 to 173.0 um) and 264 beside each bank of thread 6
(x 164.4 to 170.8 um), 1,569 in all. Its global placement was taken from
the trial placement, whose regions the committed script reproduces member
for member; the clean clone of CI on commit 687cfb8 placed with the same
wire length at every reported iteration (1,393,749 um at iteration 1,630
in both).

Placement and clock tree
------------------------

=====================================  ==============  ==============
Figure                                 run r28         run r29
=====================================  ==============  ==============
placement repair, start                -237.3 ps,      -153.7 ps,
                                       454 endpoints   97 endpoints
placement repair, end                  -6.9 ps         +0.6 ps
clock tree, setup after repair         -89.2 ps        -2.6 ps
clock tree, hold after repair          +7.5 ps         +9.3 ps
hold cells after the clock tree        3,052           3,357
(counted by name)
global route, gcells over capacity     529 / 16 /      1,874 / 163 /
at passes 5 / 10 / 15 / 20 / 25        none            63 / 41 / 5
global route, final                    no overflow,    overflow,
                                       1,840,494 um    2,074,420 um
=====================================  ==============  ==============

The floorplan check passed on the placed database, with 0 of 1,652 gates
of the rule off their place.

Global route
------------

Global route ran its 30 passes in 1 h 33 min and ended with congestion
(GRT-0115). Its final table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1014001        415200           40.95%             1 /  0 /  1
    M6             1425366        526061           36.91%             1 /  1 / 31
    M7             1527165        440636           28.85%             0 /  3 / 176
    Total          7860272       3247362           41.31%             2 /  4 / 208
    [INFO GRT-0018] Total wirelength: 2074420 um

Every overflowing gcell of the reports from the 20th pass on lies in
x 91.2 to 92.9 um, y 170 to 212 um, horizontal congestion over the west
edge of column B's banks of threads 1 and 2, where only M6 runs east to
west (9 tracks a gcell), or at column A's east edge (x 58 to 61 um); the
last report names 3 gcells. This is where run r28's markers lay. The wire grew by
234,000 um against run r28.

Cause
-----

A two-input gate held east draws its partner's read data east over column
B, and its result goes back west to the rest of the multiplexer tree in
channel AB, or the tree's other results come east: four crossings of
column B a bit, where with the gate in channel AB there are three (the
data of threads 5 and 6 west, the tree's result east). The rule put about
500 more wires across column B at the height of thread 5's banks. Of the
448 nets named in the overflowing gcells of the 20th pass (looked up in
the clock tree database), 101 run from a buffer at x 160 to 179 um, in or
beside the access regions, to gates at x 50 to 99 um in channel AB; 90 of
these trace back through buffers to a held AO22 gate on thread 5's read
data (88 odd, 2 even), so they are the held gates' results on their way
back west. Another 38 are outputs of the
window register (``u_gather.window``), which stands in channel AB at x 79
to 83 um, to the gather logic in column C's gap.

Trial global routes of the placements alone (ten passes, no timing repair,
two threads, scratch sessions) agree. Gcells over capacity at passes 5,
10 and at the end:

================================================  ===================
Rule                                              5 / 10 / end
================================================  ===================
no region (as run r28)                            308 / 3 / 1
write merge and address logic (commit 11b8505)    1,077 / 20 / 1
and the two-input multiplexer gates (run r29)     1,383 / 97 / 53
================================================  ===================

Commit 11b8505 therefore holds only each bank's write merge and address
logic east, the gates that take no read data of another bank, and leaves
the multiplexer gates to the placer. Without the region 122 of those
1,385 gates stood west of their pin edge or beyond their bank's height in
the trial placement, and the floorplan check fails on it.

The placed database of run r29 is ``images/r29_place.png``: the access
regions show as a thin column of gates beside column C's pin edges.

.. image:: images/r29_place.png
   :width: 300
   :alt: placed database of run r29

What is open
------------

- The layout of commit 11b8505 has not been finished. Run r30, its
  ``make signoff`` in a clean clone (synthesis, floorplan and global
  placement taken from this folder and the trial placement, whose regions
  the committed script reproduces), started at 18:23. Its placed database
  passed the floorplan check (0 of 1,384 gates of the rule astray), and
  placement repair went from -140.5 ps to +1.0 ps. After the clock tree,
  setup was -5.0 ps and hold -22.1 ps at SS on ``u_issue.inst[5]``, whose
  capture leaf lies behind a length buffer that the clock tree's net
  repair put on its branch (clock at 321.0 ps against the gated launch's
  245.4 ps); the repair stopped there with 3,340 hold cells. Its first
  global route ended with no overflow (gcells over capacity 1,446 / 110 /
  20 / 1 at passes 5 / 10 / 15 / 20, where run r28 had 529 / 16 / none at
  passes 5 / 10 / 15) and 1,896,336 um of wire, 3.0% more than run r28's;
  the repair after it was still running when this record was written, so
  global route's timing and detailed route are not known.
- The markers' mechanism at column B's pin edge is not removed by the
  current rule: the read data of threads 5 and 6 still crosses column B to
  the multiplexer gates in channel AB, as in runs r26 and r28.
