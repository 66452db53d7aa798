r16 3:2 die on the track grid, balanced clock leaves
====================================================

Run r16 is a fresh clone of commit 1fb5470 with an empty build folder, run
stage by stage with four threads in each tool and eight in detailed route.
Its global route stage carries the ``flow/grt_pre.tcl`` of commit 9a93517,
copied into the clone before that stage started; no other input differs
from commit 1fb5470. Against run r15b it adds:

- the core's corner back at (2.16, 2.16) um with a 4.32 um north margin,
  which keeps the die 3:2 and the macros' M4 pins on their tracks (run
  r15b's detailed route stopped at once with DRT-0255 at column B, where
  the pins lay 24 nm, half a track, off the grid),
- the macro grid's top halo of 1.8 um, so the first rail above each macro
  keeps its via stacks, and no M7 straps over the macros,
- the clock leaves balanced after the tree (``flow/cts_balance.tcl``, the
  first version, without the split of mixed drivers),
- the legaliser's reach at global route widened to 60 um.

Probes
------

Probe r16p ran the clock tree stage, with the balancing, on run r15b's
placed database, and then global route, which stopped with DPL-0036: the
legaliser found no site within its default 500 sites for one repair buffer
(``wire46066``) over columns B and C. The wider reach in run r16's global
route came from that.

Probe r17p held the gather logic east of column B: a placement region over
column C's gap and the east region took the 704 window and select registers
and the 13,056 cells that the window register drives up to the next
register. Its clock tree stage also had the split of mixed drivers (commit
f202583). Setup after the tree was met (+62.4 ps, against -136.5 ps in run
r16) and the flip-flops' skew at the placement estimate was 85.8 ps at SS.
Global route did not converge: 11,436 congested gcells at its fifth pass
and 6,691 at its tenth, at x 120 to 160 um, over columns B and C, where only
M6 runs east to west above the macros. It was stopped by hand at pass 10.
The writeback buffer and bus registers had moved from the east region into
channel AB, so both write buses and the gather inputs crossed the columns.
The region is not in the flow.

Through global route
--------------------

=============================  ==========  ==========  ==========
Figure                         run r13     run r15b    run r16
=============================  ==========  ==========  ==========
placement repair, setup        +0.04 ps    -11.8 ps    met
clock tree, setup              -20.1 ps    -97.7 ps    -136.5 ps
hold buffers, clock tree       6,585       2,860       2,963
hold buffers, global route     3,121       233         322
global route, setup            -61.7 ps    -45.3 ps    -49.2 ps
                                                       (59 ends,
                                                       TNS -1.68 ns)
congested gcells, pass 5       2,481       675         573
congested gcells, pass 10      74          38          42
overflow at the end            0           0           0
global route, time             90 min      33 min      48 min
wire after global route (um)   1,928,569   1,784,852   1,773,806
cells after global route       77,903      69,359      70,305
cell area (um2)                10,413      9,674       9,794
=============================  ==========  ==========  ==========

Hold buffers are counted as instances in the databases. The repair's own
message (RSZ-0032) reported 530 at the clock tree of run r16 and 425 in
probe r16p, well under the instances that it added, so its figure is not
used.

The balancing added 554 buffers ahead of early leaves. It did not reduce
hold repair (2,963 buffers against 2,860 in run r15b) and made setup after
the tree 39 ps worse, because the launching registers in the east region
were raised as well as the capturing ones in the control strip. On the
clock report at the placement estimate the flip-flops' skew was 158.4 ps at
SS and 109.5 ps at FF (run r15b: 143.8 and 112.6 ps). Its earliest
flip-flops hang on tree buffers that also drive more of the tree, which the
first version could not raise; the split of such drivers (commit f202583)
brought probe r17p to 85.8 ps. The macros' own skew fell from 96.0 to
45.8 ps at SS.

Global route usage
------------------

.. image:: images/r16_global_route.png
   :width: 300
   :alt: run r16 after global route, macros in grey, logic in blue, flip-flops in orange

The picture (``make picture PICTURE_STAGE=5_1_grt``) shows the crossing gap
of columns A and B at lower mid height, filled with intake and scoreboard
flip-flops from the control strip, and the writeback buffer in column C's
gap.

``scripts/grt_usage.tcl`` on run r16's global route, in run r13's hot spot
(x 60 to 95, y 112 to 170 um) and in the window above it, where the banks
of threads 1 and 2 now have their pin edges::

    window y 112 to 170   M3 82.8%   M5 87.4%   M7 81.7% of free tracks
    window y 150 to 208   M3 89.2%   M5 89.8%   M7 82.1%
    run r13, y 112 to 170 M3 90.4%   M5 91.5%   M7 84.2%

In the upper window the banks' read data take 26% of M3 and 35% of M5, and
the gather window register and crossbar 20% and 11%. The crossing gap took
the load off run r13's window, but the pin edges of the middle banks are
still near full.

Detailed route
--------------

Detailed route started at 03:28 on eight threads. It converged far faster
than in run r13 (markers after each pass, minutes of the pass; the peak
memory was 36.7 GB)::

    pass          0       1       2      3      4      5    6    8    10   11   13   15
    run r13   58,812  26,749  29,394  9,874  6,184  5,019 4,119 2,994 1,774 1,449 1,117 813
    run r16   48,918  19,814  20,481  3,776  1,809  1,255  984  665  374  282  144  117
    minutes     22.6    25.8    17.4    9.3    4.1    2.5  1.9  2.3  3.7  5.6  6.1  4.9

After pass 10 the 374 markers lay at x 60 to 100, y 140 to 200 um, at the
pin edges of the banks of threads 1 and 2 in columns A and B (168 in the
20 um square at x 60, y 160), mostly on M6, M4 and M5. The route was still
running at pass 16 when this record was written, so its end, the routed
ECO, the final report and the sign-off command of run r16 are not recorded
here.

Not checked
-----------

No sign-off check ran on run r16, and its detailed route had not ended. Skew figures are placement estimates,
and timing through the macros rests on their typical-only view (estimate).
