r15 crossing gap, delay cells and the 3:2 die
==============================================

Two runs started from commit d61043a in fresh clones with empty build
folders, four threads in each tool, stage by stage to global route. Both
carry the changes made after run r13:

- the die made 3:2 around the same core, 198.72 x 298.08 um with margins of
  2.16 um east and west and 3.24 um north and south,
- M8 and M9 straps of 1.8 um, one of each net every 20 um (was 1.6 um every
  40 um), and M7 straps every 10.8 um over each macro,
- a buffer on every scan input,
- the HB delay cells freed for the clock tree stage's hold repair,
- the small gated trees of the intake queue rebuilt by distance (record r14).

Run r15a kept the macro columns A and B spread evenly over the height, as in
run r13. Run r15b stacked three banks of each column from the north edge and
two from the south edge, which leaves one crossing gap of 42.5 um at mid
height instead of four gaps of 13.7 um (commit 7786ecb takes it into the
flow). Run r15a was stopped by hand 70 minutes into its clock tree stage,
where setup repair had run 1,681 iterations at -101 ps, so that its cores
could serve run r15b and the clock tree probe r16p. Run r13 stands in for
the spread columns in the comparison below.

Crossing gap
------------

Run r13's detailed route left its 585 markers where the crossing wires came
down onto the pin edges of the middle banks of columns A and B. In run r15b
those wires pass through the one gap, where M2, M4 and M6 all run east to
west and no bank has pins. The global router's congestion reports at its
fifth and tenth negotiation passes count the gcells that were still over
capacity::

    run r13    pass 5: 2,481   pass 10: 74   final: 0
    run r15b   pass 5:   675   pass 10: 38   final: 0

The remaining congested gcells of run r15b sit at x 80 to 100, y 150 to
210 um, the pin edge of column B's banks of threads 1 and 2.

Hold buffers and the clock
--------------------------

==========================  ==========  ==========  ============
Figure                      run r13     run r15b    change
==========================  ==========  ==========  ============
placement repair, setup     +0.04 ps    -11.8 ps
clock tree, setup           -20.1 ps    -97.7 ps    (621 ends)
hold buffers, clock tree    6,585       2,860       2,859 of them HB
hold buffers, global route  3,121       233
global route, setup         -61.7 ps    -45.3 ps    57 ends,
                                                    TNS -0.70 ns
global route, time          90 min      33 min
wire after global route     1,928,569   1,784,852   um
cells after global route    77,903      69,359      
cell area                   10,413      9,674       um2
==========================  ==========  ==========  ============

The delay cells take a hold miss in one cell where buffers took several,
and global route then had little hold left to repair. Setup after the clock
tree stage is worse than in run r13. Its worst paths run from the writeback
port registers in the east region (``u_wb_port.push_thread``) to the hazard
bits of the intake queue in the control strip (``u_scoreboard.send_hazard``),
with two wires of about 230 ps each at the placement estimate: one across
the block and one along the 291.6 um control strip. The clock arrives 56 ps
later at the launching register than at the capturing one. Global route
repaired the setup misses to -45.3 ps, 16 ps better than run r13.

The flip-flops' clock skew after the tree is 143.8 ps at SS and 112.6 ps at
FF on the placement estimate, against the 100 ps bound of the specification.
Grouped by leaf, the register tree spreads its leaves from 443 to 534 ps,
and the builder's trees under the writeback and message-return buffer gates
(290 flip-flops each) spread theirs from 398 to 549 ps. The intake queue's
rebuilt trees stay within 12 ps each. Probe r16p follows this up.

Power grid
----------

The placed estimate (``make ir-placed``, run r13's instance power) gives a
VDD drop of 9.8 mV (1.40%) on run r15b's placed database and 17.4 mV (2.49%)
on run r15a's, against 23.3 mV on run r13's. The worst points of all three
lie on the first VDD rail above a macro, whose via stacks the grid generator
removed (PDN-0195). Commit d553d53 sets the macro grid's top halo to 1.8 um,
which keeps them; rebuilt that way, both placed databases read 4.2 mV
(0.60%). Runs r15a and r15b have the 2 um halo.

Not checked
-----------

No sign-off check ran on these databases. The skew and IR figures are
placement estimates, and timing through the macros rests on their
typical-only view (estimate).
