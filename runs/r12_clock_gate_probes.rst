r12 hold repair, clock gates and scan order
===========================================

Run r09's global route stage spent 70 minutes in hold repair and stopped at
-39.6 ps, on scan inputs of the intake queue. This record follows that path
back into the clock tree and tries four changes in scratch sessions
(commit 5966ae3, four threads): three to the clock tree, run from the placed
database of run r08, and one to the scan order, run from global placement.
Only the scan order is taken into the flow.

The worst hold path
-------------------

Timed at FF on run r09's database with global-route parasitics, the worst
hold endpoint is a scan input of the queue, launched by the flip-flop before
it in its chain::

    Startpoint: u_intake.queue_inst[359]$_DFF_P_
    Endpoint: u_intake.queue_inst[267]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
        11   51.0   12.8   16.9  278.8 ^ clkbuf_3_6_0_u_intake.g_entry[2].entry_clk/Y
               314.6  104.3  383.1 ^ u_intake.queue_inst[267]$_DFF_P_/CLK
                             -38.6   slack (VIOLATED)

The capture clock reaches the flip-flop over 104 ps of wire with a slew of
315 ps. The launch side is no better placed: its leaf net, driven by a
repeater of the long-wire repair at (21.1, 158.4) um, clocks eight
flip-flops of the queue from x 24 to 53 um and y 57 to 144 um. Each
hold buffer adds about 12 ps at FF, and the repair gave up after 2,650
passes with the slack unchanged.

The tree builder clusters the sinks of a clock net only when the net has 200
sinks or more (``min_clustering_sinks_`` in the tree builder's source). Each
of the 14 queue entries has a clock gate of its own with 84 flip-flops, spread
over x 23 to 85 um and y 11 to 243 um, so these nets get an H-tree whose
leaves take up to 15 sinks by count rather than by distance. The log shows it
for every entry::

    [INFO CTS-0098] Clock net "u_intake.g_entry\[2\].entry_clk"
    [INFO CTS-0099]  Sinks 90
    [INFO CTS-0100]  Leaf buffers 0
    [INFO CTS-0101]  Average sink wire length 178.52 um

The other gated nets (write-back and message-return buffer entries, operand
and window registers) have 290 to 512 sinks and are clustered.

Clock gate positions
--------------------

After detailed placement the clock gates stand by their enable logic, far
from their flip-flops: the write-back buffer's gates at the top of
channel AB (83, 290) um against a sink centre of (168, 160) um, the operand
gate at (112, 56) against (188, 145). The first probe moved every gate to
the centre of its flip-flops before the tree was built. The tree builder
places the gates again itself (the write-back buffer's end at about
(127, 148) um either way), and the probe's tree had the same arrival at
every flip-flop to 0.1 ps and the same 11,306 hold buffers. The gates'
placement is therefore not a lever.

Leaf buffers for the queue entries
----------------------------------

The second probe split the flip-flops of each clock net under 200 sinks into
groups of at most 12 within 25 um (half perimeter) and gave each group a
BUFx4 leaf buffer before the tree was built: 342 buffers for the 14 queue
entries. The start of hold repair after the tree compares as follows.

=========================  ===========  ===========
Clock tree stage           Flow         Probe
=========================  ===========  ===========
hold endpoints failing     6,017        6,375
worst hold slack           -129.5 ps    -141.1 ps
total hold slack           -97.0 ns     -125.0 ns
setup after repair         +1.1 ps      -3.0 ps
=========================  ===========  ===========

The queue entries' branches gained a buffer level that no other branch has,
and the tree builder does not balance the separate gated nets against each
other, so the skew grew. The probe was stopped during hold repair and the
change rejected.

Clock gate copies
-----------------

The third probe gave each of the queue entries' gates a copy for every group
of at most 20 flip-flops within 40 um, placed at the group's centre, so that
each gate drives its group directly (262 copies). The tree builder then saw
288 gates on the clock root. Hold repair after the tree started from 6,078
failing endpoints, -151.6 ps and -100.0 ns, again no better than the flow,
and the probe was stopped. In the flow and in every probe the worst endpoint at
the start of hold repair is a scan input of the writeback buffer or of the
scheduler's write-bus registers, which the queue entries do not clock.

Scan order
----------

Of the hold buffers in run r09's global route database, 3,956 chains of
buffers end on a scan input (SI), 1,041 on a flip-flop's D pin, and about
3,200 on logic inputs, by a scratch count of where each chain of hold
buffers ends. The chains were stitched by place alone, so that neighbours
under different clock gates, or under a gate and the free tree, follow each
other in a chain and are clocked up to 100 ps apart, while the path from QN to
SI is about 40 ps.

The fourth probe stitched each band of the chains clock net by clock net
(the nets as global placement leaves them, one per clock gate and one for the
free tree), from west to east by each net's mean position, snaking through
each net's flip-flops as before. The flow was run from global placement
through the clock tree.

=========================  ===========  ===========
Clock tree stage           Flow         Scan order
=========================  ===========  ===========
hold endpoints failing     6,017        3,065
worst hold slack           -129.5 ps    -109.3 ps
total hold slack           -97.0 ns     -43.6 ns
hold buffers inserted      11,306       7,122
area added by hold repair  3.5%         1.7%
setup after repair         +1.1 ps      -8.8 ps
=========================  ===========  ===========

The setup figure moved with the placement repair, on scoreboard registers
that the scan order does not touch, and is left to the repair at global
route. The probe was then taken through global route with the flow's settings:

=========================  =============  =============
Global route stage         Run r09        Scan order
=========================  =============  =============
overflow                   0              0
setup after repair         -12.2 ps       +16.6 ps
hold after repair          -39.6 ps       +10.0 ps
hold buffers inserted      9,686          2,042
stage time                 97 min         61 min
wire                       1,923,884 um   1,937,182 um
=========================  =============  =============

Hold repair met its 10 ps margin without RSZ-0064. The scan order went into
``flow/scan_stitch.tcl`` after run r11, whose database was stitched the old
way.

Port registers
--------------

The sign-off clock check asks that registers on port paths be clocked near
their mean arrival. On the clock tree database of the flow (placement
parasitics, the later of the two corners), by a scratch script:

=====================  =========  ========  =========  ========
Registers              Count      Min (ps)  Mean (ps)  Max (ps)
=====================  =========  ========  =========  ========
after an input port    733        384.4     426.7      462.4
before an output port  309        397.8     414.8      443.7
=====================  =========  ========  =========  ========

Next
----

The scan order is in the flow from global placement on. The
queue entries' long leaf nets remain, and with them clock slews near 300 ps at
FF. They need clusters by distance that the builder then balances against the
rest of the tree. The builder has no setting that lowers its 200-sink
threshold, so this needs the project's own tree script for these nets, with
the builder's insertion delays as targets. It has not been tried.
