Correlation record
==================

The flow judges its ideas at global route, so two figures tell how far the
global-route estimates can be trusted at sign-off: the layer RC error of
each net, and the setup slack that each endpoint loses from global route to
sign-off. Both come from the snapshot that ``scripts/grt_snapshot.tcl``
writes after global route, compared with the final database and its
extraction at the slow corner. This record holds them for run r26, the
final run (record r26), against the runs that moved them.

Layer RC
--------

``make rc-correlation`` (``scripts/rc_correlation.tcl``) compares, for every
net of more than 20 um, the global-route estimate of its capacitance and of
its wire delay to the slowest sink with the extraction. The error is
(estimate - extraction) / extraction. The target is a median within 5% and
90% of nets within 15%. Tool lines of run r26 (``runs/rc_correlation.txt``)::

    21598 nets compared, 0 missing (0.00%, limit 1.0%): 0 not in the final design, 0 without extracted wire
    capacitance              median   6.47%  90th  23.42%  bias  +0.54%  (limits 5% and 15%) FAIL
    wire delay               median  14.38%  90th  36.30%  bias  -6.37%  (limits 5% and 15%) FAIL
    wire capacitance alone   median   8.57%  90th  35.25%  bias  +0.79%  (limits 5% and 15%) not graded
      length 90-200 um       4948 nets  capacitance   8.42%  23.51%  -2.51%  wire delay  15.99%  35.86% -11.48%
      fanout 1               5897 nets  capacitance   8.55%  27.34%  +0.55%  wire delay  15.40%  36.79%  -5.86%
      fanout 8 and more      5508 nets  capacitance   3.65%  17.00%  +1.42%  wire delay  12.23%  30.47%  -5.38%

=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     run r13     run r18     run r19     run r20     run r21     run r22     run r23     run r26
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
nets compared              22,481      21,490      22,195      21,877      21,368      21,343      21,376      21,598
capacitance, median        6.44%       6.65%       6.70%       6.41%       6.42%       6.22%       6.34%       6.47%
capacitance, 90th          21.96%      22.76%      23.19%      22.37%      22.61%      22.43%      22.62%      23.42%
wire delay, median         14.39%      14.39%      14.69%      14.26%      14.26%      14.29%      14.20%      14.38%
wire delay, 90th           36.06%      37.40%      37.50%      36.37%      36.46%      35.76%      36.27%      36.30%
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Every run used one layer RC on M2 to M7 (R x1.10, C x1.24).
The layer RC has not changed since run r13, and the figures moved little
with the floorplan, the repair margins, run r21's keep-out and run r23's
clock tree. On nets of 90 to 200 um the extracted wire delay runs above the
estimate (bias -11.48% in run r26), which is why such nets' slew is
underestimated at global route; the long-net slew margin of
``flow/grt_slew.tcl`` rests on it, and run r26 routed with no pin over the
slew limit.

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
is not measured here. Tool lines of run r26 (``runs/stage_margin.txt``)::

    19135 endpoints in common, 0 of the snapshot missing at sign-off (0.00%, limit 1.0%), 7576 new at sign-off
    slack change in ps: min -36.0, p1 -23.2, p5 -11.2, p10 1.2, p50 12.7, p90 48.1, p95 62.2, p99 86.7, max 134.1
    115 endpoints lose more than 25 ps, 99.40% stay inside the margin (at least 99% must)
      115 endpoints outside the margin, mean terms: launch clock +33.0, data path -22.8, capture clock -35.0, setup check -2.6

=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     run r13     run r18     run r20     run r21     run r22     run r23     run r26
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
endpoints inside 25 ps     98.26%      99.78%      99.69%      99.76%      99.82%      98.76%      99.40%
endpoints outside          333         43          60          45          35          238         115
slack change, min          -74.3 ps    -51.4 ps    -64.0 ps    -61.7 ps    -40.2 ps    -69.9 ps    -36.0 ps
slack change, 1st pct      -29.0 ps    -16.2 ps    -11.8 ps    -15.2 ps    -14.5 ps    -26.5 ps    -23.2 ps
slack change, median       +8.7 ps     +17.0 ps    +17.4 ps    +14.8 ps    +11.3 ps    +7.2 ps     +12.7 ps
slack change, 99th pct     +100.7 ps   +105.8 ps   +96.9 ps    +79.9 ps    +73.3 ps    +74.3 ps    +86.7 ps
mean terms outside,        +9.2 /      +32.2 /     +42.3 /     +20.4 /     +23.9 /     +26.4 /     +33.0 /
launch / data / capture    -37.1 /     -33.0 /     -48.3 /     -28.8 /     -29.3 /     -31.1 /     -22.8 /
                           -4.8        -29.1       -26.6       -19.9       -18.5       -28.2       -35.0
cells changed after        254 swaps   4 swaps     43 swaps    49 swaps    87 swaps    72 swaps    9 swaps
global route
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The worst endpoints of each run: run r13 the gather window register; run
r18 the write data of thread 4's banks; run r20 the write data of the banks
of threads 0 and 5 and the gather window register; run r21 the gather
window register; run r22 ``u_gather.select[150]``, scan inputs of the
message-return port and write data of thread 4's odd bank; run r23 the
write data of thread 6's odd bank and the gather window register; run r26
the write data and write enable of the banks of threads 3 and 4.

In run r13 the losers were the gather window register's inputs, which lost
wire delay on long nets in channel AB. In run r18 they are the write-data
pins of the banks of threads 4 and 5: their launch clock came 34 ps earlier
at sign-off than at global route, while their capture clock (the macros')
came 30 ps earlier too, and the data path lost 30 to 53 ps on the write
bus wires. The worst of them keeps 32 ps of slack. The routed ECO's cells
pass none of these paths. In run r20 the losers are the write-data pins
``wd_in[66]`` and ``wd_in[67]`` of the banks of threads 0 and 5 and the
gather window register's inputs: their launch clock came about 42 ps
earlier at sign-off than at global route, while the data path lost 48 ps
and the capture clock came 27 ps earlier too (means over the 60), so that
the sum lost up to 64 ps. The worst of them
keeps 272.9 ps of slack at sign-off.

In run r21 the losers are the gather window register's inputs again
(``window[420]``, ``window[322]`` and others): their launch clock came
about 20 ps earlier at sign-off than at global route, while the data path
lost 29 ps and the capture clock came 20 ps earlier too (means over the
45). Of the 15 that the report lists, the worst keeps 354.6 ps of slack
at sign-off.

In run r22 the losers are spread: ``u_gather.select[150]`` (-40.2 ps,
250.2 ps of slack left), scan inputs of the message-return port and the
write bus (up to -36.0 ps, over 1 ns left) and write data of thread 4's
odd bank (``wd_in[183]``: -31.8 ps, 43.8 ps left). Their launch clock came
about 24 ps earlier at sign-off than at global route, while the data path
lost 29 ps and the capture clock came 19 ps earlier too (means over the
35). 25 of the 35 sign-off paths pass a cell that the routed ECO swapped.

In run r23 global route gave the gather window's gated clock branch about
twice run r22's wire (364 um against 186 um on its second level, record
r23), and 238 endpoints lose more than
25 ps: the write data of thread 6's odd bank (``wd_in[178]``: -69.9 ps,
54.3 ps left) and the gather window register's inputs (about -50 ps, over
310 ps left), with the capture clock 28 ps earlier and the data path 31 ps
slower at sign-off (means over the 238).

In run r26 the losers are the write-data and write-enable pins of the banks
of threads 3 and 4 (``we_in`` of thread 4's even bank: -36.0 ps, 685.4 ps
left; ``wd_in[90]`` of thread 3's odd bank: -31.1 ps, 61.6 ps left) and a
few gather selects. The macros' clock came 35 ps earlier at sign-off than at
global route and the launch clock 33 ps earlier, while the data path lost
23 ps (means over the 115). No sign-off path of them passes a cell that the
routed ECO changed.
