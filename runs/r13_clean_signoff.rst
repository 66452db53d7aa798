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
