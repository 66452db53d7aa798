r14 clock leaves of the intake queue
====================================

Sign-off of run r11 failed its clock check on the intake queue. 1,011 of the
7,554 flip-flop clock pins had more than 60 ps of slew at TT (up to 403 ps),
all of them under the fourteen queue entries' clock gates, and port registers
sat up to 102 ps from the mean arrival at SS against 62.5 ps. This record
follows that slew back into the tree builder and tries changes to the clock
tree stage only. Every run below is the clock tree stage of commit 667e32d
(four threads) on run r13's placed database, with the change made in a scratch
copy of the flow. Figures are the flow's own placement estimate after the
tree, taken with the macros hung on the tree and the constraints read again,
just before repair unless a row says otherwise.

Cause
-----

The tree builder clusters a clock net's sinks by distance only from 200 sinks
up (``min_clustering_sinks_`` in its source). Each queue entry has 84
flip-flops under one gate, so it gets an H-tree whose leaves take up to 15
sinks by count. Run r14a, the flow as committed, logs this for every entry::

    [INFO CTS-0098] Clock net "u_intake.g_entry\[2\].entry_clk"
    [INFO CTS-0099]  Sinks 90
    [INFO CTS-0100]  Leaf buffers 0
    [INFO CTS-0101]  Average sink wire length 175.22 um
    [INFO CTS-0102]  Path depth 3 - 3

The leaves stand at the H-tree's branch points, not among their sinks. A
listing of entry 2's tree in run r14a shows it (positions in um)::

    clkbuf_3_3_0  BUFx12f at (143.4, 113.3), through wire44270 at (88.9, 79.8),
                  17 flip-flops at x 68 to 80, y 16 to 52
    clkbuf_3_2_0  BUFx12f at (83.6, 113.8), 12 flip-flops at x 64 to 75, y 16 to 43
    clkbuf_3_0_0  BUFx12f at (86.7, 83.8), 12 flip-flops at x 24 to 64, y 33 to 57
    clkbuf_3_7_0  BUFx12f at (32.2, 183.5), 7 flip-flops at x 49 to 59, y 238 to 243

Leaf wires that run 50 to over 100 um from the buffer to its flip-flops give
878 of the queue's 1,176 clock pins more than 60 ps of slew at SS (up to
270 ps), and spread each entry's flip-flops over up to 121 ps. The other clock
pins stay under 80 ps.

Options judged
--------------

No flag of ``clock_tree_synthesis`` or key of ``set_cts_config`` moves the
200-sink threshold, and the cluster size and diameter act only above it. The
one setting that reaches the small trees is a fanout limit, which the builder
takes as the most sinks a leaf may drive and also as the cap on every cluster.
Run r14c set ``set_max_fanout 6`` on the design before the tree (tree and
post steps only, no repair)::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 6 and with maximum cluster diameter of 20.0 um.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 6.

The queue entries got four levels, but the leaves
stayed at the H-tree's points, so 510 clock pins were still over 60 ps, and
the port registers and hold got worse (table below). It was rejected.

Leaf buffers before the tree and clock gate copies were rejected in record
r12 and were not run again. Moving each entry's flip-flops closer together
would change the placement stage and was not tried. Also noted is that
``-balance_levels`` in ``flow/cts.mk`` no longer does anything in this build::

    [WARNING CTS-0132] -balance_levels is obsolete.

Fix
---

The proposed ``flow/cts_gated_leaves.tcl`` is sourced at the top of
``flow/cts_post.tcl``, once the builder is done. It finds every clock gate
whose tree holds only buffers, the builder's load cells and fewer than 200
flip-flops (the fourteen queue entries on this netlist), and notes the
builder's mean delay from the gate's clock pin to those flip-flops. It then
removes the builder's cells under the gate and splits the flip-flops at the
median of their longer side until each group has at most 16 within 50 um
(half perimeter). Each group gets a BUFx8 at its centre, groups of up to four
go under a BUFx12f, and the top buffer stands beside the gate. Every branch of
a gate has the same number of buffers. Where the new tree is more than 8 ps
earlier than the builder's, one more BUFx12f goes in beside the gate, so the
tree above the gates, which the builder balanced for its own delays, stays
balanced. The top net takes over the builder's non-default rule.

Run r14b placed the top buffer at the centre of its branches. The x1 gate
then drove a long wire, and its own delay, 26 to 31 ps in run r14a, became 35
to 55 ps. Entries came up to 28 ps later than in run r14a. Run r14d put the top
buffer beside the gate and measured from the gate's clock pin, and run r14e
is run r14d with the net rule, with the same figures throughout. Run r14e's
log::

    cts_gated_leaves: 14 clock gates under 200 flip-flops
    cts_gated_leaves: u_intake.g_entry\[2\].u_gate.u_icg 84 flip-flops, 12 leaves, 3 buffer levels, 18 cells of the builder removed
    cts_gated_leaves: 11 gates given one more buffer
    cts_gated_leaves: u_intake.g_entry\[2\].u_gate.u_icg delay to flip-flops 207.2 ps (175.5 to 217.1), builder's 214.5 ps (153.4 to 270.8)
    [INFO RSZ-0046] Found 2428 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6380 hold buffers.

Against run r14a::

    [INFO RSZ-0046] Found 2615 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6585 hold buffers.

Results
-------

SS is the slow corner and FF the fast one. Arrivals are midway between early
and late with the constraints' derates, as sign-off's port check counts them.
Slews are the latest at any corner, which is SS. Hold counts endpoints below
zero before repair, which then works to a 10 ps margin. Run r14c has no
repair.

=================================  ===============  ===============  ===============  ===============
Clock tree stage                   r14a (flow)      r14c (fanout 6)  r14b             r14e (proposed)
=================================  ===============  ===============  ===============  ===============
queue clock pins over 60 ps        878 of 1,176     510              0                0
queue clock-pin slew, max          269.7 ps         179.2 ps         39.2 ps          39.2 ps
other clock-pin slew, max          78.2 ps          168.5 ps         78.2 ps          78.2 ps
flip-flop skew, SS                 174.6 ps         161.7 ps         174.5 ps         174.5 ps
flip-flop skew, FF                 135.7 ps         107.4 ps         135.6 ps         135.6 ps
spread in one entry, SS, worst     121.2 ps         118.0 ps         59.1 ps          59.6 ps
spread in one entry, SS, mean      106.9 ps         99.4 ps          28.4 ps          31.6 ps
entry mean arrivals, SS            441 to 469 ps    473 to 488 ps    444 to 496 ps    441 to 477 ps
port registers from mean, SS       -48.2, +53.3 ps  -33.7, +68.2 ps  -34.6, +51.5 ps  -33.8, +52.3 ps
port registers from mean, FF       -38.2, +38.6 ps  -20.5, +57.1 ps  -25.8, +39.3 ps  -25.8, +39.3 ps
hold endpoints failing, SS         779              995              742              744
worst hold slack, SS               -109.6 ps        -115.2 ps        -107.7 ps        -109.4 ps
total hold slack, SS               -39.8 ns         -47.1 ns         -38.4 ns         -39.3 ns
hold endpoints failing, FF         1,458            1,720            1,354            1,360
worst hold slack, FF               -78.5 ps         -92.9 ps         -80.3 ps         -80.4 ps
total hold slack, FF               -40.2 ns         -47.1 ns         -39.2 ns         -39.4 ns
hold buffers inserted              6,585            -                6,367            6,380
setup after repair                 -22.2 ps         -                -24.0 ps         -22.5 ps
hold after repair                  +7.8 ps          -                +7.8 ps          +7.8 ps
=================================  ===============  ===============  ===============  ===============

The flip-flop skew is set by the free tree (earliest, 360 ps at SS) and
write-back buffer entry 0 (latest, 534 ps), which the change leaves alone. The
port registers stay inside 62.5 ps of the mean in both runs on this estimate.
The worst hold endpoint before repair is the same in every run,
``u_mr_port.push_data[111]`` from ``mr_data[111]``, captured at 323.0 ps at FF
in runs r14a and r14e. Its input delay counts from the register nearest the
mean arrival, which moved from ``u_wb_buffer.g_entry[4].data[60]`` (248.7 ps)
to ``u_wb_buffer.g_entry[2].data[90]`` (246.8 ps) with the mean. That accounts
for the 1.9 ps. Hold totals include paths through the macros, whose timing
rests on their typical-only view, and are estimates to that extent.

Through global route
--------------------

The proposal was then taken from run r13's placed database through the clock
tree stage and global route of commit f7559b1 with the new script (run r14f,
four threads, beside run r13's detailed route), and compared with run r13's
own global route of the same placed database.

=================================  ===============  ===============
Global route                       run r13          run r14f
=================================  ===============  ===============
hold buffers at the clock tree     6,585            6,380
setup ends failing before repair   473              533
setup after setup repair           -47.2 ps         -82.8 ps
                                   (69 ends)        (131 ends)
hold ends failing before repair    1,361            1,089
hold buffers at global route       3,121            1,348
setup at the end of the stage      -61.7 ps         -82.7 ps
overflow                           0                0
wire                               1,928,569 um     1,922,514 um
stage time                         90 min           76 min
=================================  ===============  ===============

The worst setup endpoint is ``u_scoreboard.send_hazard[12]`` in both runs. The
cause of the 21 ps of setup lost at global route was not traced: the change
moves no logic, and the queue's mean clock delay is kept, so it may lie in
the repair's own choices, which differ from run to run of changed input.
Hold repair needed 1,978 fewer buffers in all. The change is taken into the
flow for the next whole run, since the clock check fails without it.

Not checked
-----------

- The new tree was not taken through detailed route, and sign-off's clock
  check was not run on it. The 403 ps at TT and the 102 ps of the port
  registers came after routing, and the figures above the last section are
  the placement estimate with clock wires on M5.
- The long-wire repair that follows in ``flow/cts_post.tcl`` (130 um) put 15
  buffers on 11 nets, 11 of them in seven queue trees. In entries 4, 5 and 7 it
  buffered some branches only, which left them spread over 40 to 42 ps. Entry
  2 spreads over 59 ps for a reason that was not traced.
- The stage times (21 min for run r14a, 23 min for run r14e) come from runs
  made two at a time and do not compare closely.
- The script knows flip-flops by the SDFH and DFF cell names and gates by
  ICG. A gate that drives anything else is left to the builder.
- ``-balance_levels``, which this OpenROAD reports as obsolete (CTS-0132), was
  taken out of ``flow/cts.mk`` with the change.
