Correlation record
==================

The flow judges its ideas at global route, so two figures tell how far the
global-route estimates can be trusted at sign-off: the layer RC error of
each net, and the setup slack that each endpoint loses from global route to
sign-off. Both come from the snapshot that ``scripts/grt_snapshot.tcl``
writes after global route, compared with the final database and its
extraction at the slow corner. This record holds them for run r18, the last
complete run, against the runs that moved them.

Layer RC
--------

``make rc-correlation`` (``scripts/rc_correlation.tcl``) compares, for every
net of more than 20 um, the global-route estimate of its capacitance and of
its wire delay to the slowest sink with the extraction. The error is
(estimate - extraction) / extraction. The target is a median within 5% and
90% of nets within 15%. Tool lines of run r18 (``runs/rc_correlation.txt``)::

    21490 nets compared, 0 missing (0.00%, limit 1.0%): 0 not in the final design, 0 without extracted wire
    capacitance              median   6.65%  90th  22.76%  bias  +0.20%  (limits 5% and 15%) FAIL
    wire delay               median  14.39%  90th  37.40%  bias  -6.70%  (limits 5% and 15%) FAIL
    wire capacitance alone   median   8.64%  90th  33.91%  bias  +0.30%  (limits 5% and 15%) not graded

=========================  ===============  ===============
Figure                     run r13          run r18
=========================  ===============  ===============
layer RC on M2 to M7       R x1.10, C x1.24 R x1.10, C x1.24
nets compared              22,481           21,490
capacitance, median        6.44%            6.65%
capacitance, 90th          21.96%           22.76%
wire delay, median         14.39%           14.39%
wire delay, 90th           36.06%           37.40%
=========================  ===============  ===============

The layer RC has not changed since run r13, and the figures moved little
with the new floorplan.

The break-down by layer, length, fanout, net kind and the share of each
net's wire with metal beside it is in ``runs/rc_breakdown.txt``, for run
r19 (its generator's first run to its end, on run r19's global-route
snapshot, final database and extraction; commit 428861b's generator).
By length and fanout, run r18's own figures are in
``runs/rc_correlation.txt``. Run r19's break-down shows the same cause as
run r13's: the error follows the share of a net's wire with metal one track
away. Nets with less than a fifth of their wire beside other metal extract
0.117 fF/um against an estimate of 0.214 fF/um (+62.4% at the median), nets
with more than four fifths 0.219 fF/um against 0.212 fF/um (-2.7% bias).
Scan nets (+18.6%) and clock nets (+15.3%) run more alone and are estimated
high; M7 nets are estimated 12% low. The kit's per-layer values, on the same
snapshot, give 9.05% and 40.87% in capacitance and 21.56% and 40.70% in wire
delay (estimate), worse than the present scale, while the kit's side values
applied to each net's own neighbour spacing give the extracted capacitance
within 3.34% and 13.85%. No single value per layer meets the target, so the
scale stays and the target stays open (specification, "Layer RC").

Stage margin
------------

``make stage-margin`` (``scripts/stage_margin.tcl``) takes each endpoint's
setup slack at global route and at sign-off and requires that at least 99%
of the endpoints lose no more than the global-route margin of 25 ps (2% of
the period, from ``flow/tech_setup.py``). The clock tree stage's margin of
62 ps (5% of the period) covers the loss from the tree to global route and
is not measured here. Tool lines of run r18 (``runs/stage_margin.txt``)::

    19135 endpoints in common, 0 of the snapshot missing at sign-off (0.00%, limit 1.0%), 7576 new at sign-off
    slack change in ps: min -51.4, p1 -16.2, p5 -2.2, p10 1.8, p50 17.0, p90 54.6, p95 70.2, p99 105.8, max 129.7
    43 endpoints lose more than 25 ps, 99.78% stay inside the margin (at least 99% must)
      43 endpoints outside the margin, mean terms: launch clock +32.2, data path -33.0, capture clock -29.1, setup check -1.5
    PASS

=========================  ===============  ===============
Figure                     run r13          run r18
=========================  ===============  ===============
endpoints inside 25 ps     98.26%           99.78%
endpoints outside          333              43
slack change, min          -74.3 ps         -51.4 ps
slack change, 1st pct      -29.0 ps         -16.2 ps
slack change, median       +8.7 ps          +17.0 ps
slack change, 99th pct     +100.7 ps        +105.8 ps
worst endpoints            gather window    write data of
                           register         thread 4's banks
mean terms outside,        +9.2 / -37.1 /   +32.2 / -33.0 /
launch / data / capture    -4.8             -29.1
cells changed after        254 swaps        4 swaps
global route
=========================  ===============  ===============

In run r13 the losers were the gather window register's inputs, which lost
wire delay on long nets in channel AB. In run r18 they are the write-data
pins of the banks of threads 4 and 5: their launch clock came 34 ps earlier
at sign-off than at global route, while their capture clock (the macros')
came 30 ps earlier too, and the data path lost 30 to 53 ps on the write
bus wires. The worst of them keeps 32 ps of slack. The routed ECO's cells
pass none of these paths.
