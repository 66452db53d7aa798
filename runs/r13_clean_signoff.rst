r13 whole sign-off from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 667e32d with an empty
``build/``, from synthesis to GDS, the sign-off command in both modes, the
project's own checks and the hand-off views, with four threads in each tool
and eight in detailed route and sign-off. While the run was in detailed
route, the clone was brought to commit f7559b1, whose routed ECO no longer
crashes and whose floorplan check reads routed wires. Between the two commits
no input of a stage up to detailed route changed, so the run is that of
commit f7559b1.

It is the first run with three changes made after run r11:

- the signal layers' R and C raised by 1.10 and 1.24 to match run r11's
  extraction (specification, "Layer RC"),
- the scan port buffers named without brackets, so that the power run can
  match their parasitics,
- the routed ECO with its hold guard at each corner, without flip-flops and
  clock gates, and with hold paths slowed to RVT.

Through global route
--------------------

=======================  ===========  ===========  ================
Stage                    Setup (ps)   Hold         Time
=======================  ===========  ===========  ================
placement repair         +0.04        -            3 min
clock tree, repaired     -20.1        6,585        22 min
                         (446 ends)   buffers
global route, repaired   -61.7        3,121        90 min
                                      buffers
=======================  ===========  ===========  ================

Setup at global route came out 78 ps worse than in probe r12 (+16.6 ps), which
had the platform's layer RC. Setup repair at global route stopped at -47.2 ps
(69 endpoints, TNS -2.14 ns), and hold repair then cost 14.5 ps more. Global
route ended with no overflow and 1,928,569 um of wire.

Detailed route
--------------

Eight threads, 37.8 GB at the peak. The markers after each pass, against run
r11's detailed route of run r09's global route:

=====  ===========  ========  ===========
Pass   Markers      Minutes   Run r11
=====  ===========  ========  ===========
0      58,812       22.1      53,325
1      26,749       27.3      22,599
2      29,394       20.9      24,238
3      9,874        13.2      5,910
4      6,184        6.7       2,872
5      5,019        4.6       2,142
6      4,119        4.2       1,621
7      3,451        3.6       1,359
8      2,994        4.2       1,189
9      2,547        6.4       931
10     1,774        6.6       689
11     1,449        8.1       393
12     1,253        10.4      276
13     1,117        13.5      238
14     845          14.6      214
15     813          12.6      202
=====  ===========  ========  ===========

The router converges more slowly than in run r11, for a cause not yet
traced. The design it routes has 9,706 hold buffers (6,585 from the clock
tree stage and 3,121 from global route), against 9,164 in probe r12, and more
upsizing from the raised layer RC.
