r10 detailed route of run r09
=============================

``make route`` (detailed route on eight threads, then fill cells) was started
at once on run r09's global route database (commit 0a7a692): no overflow,
setup -12.2 ps and hold left at -39.6 ps on global-route parasitics. Pin
access took 2 minutes and track assignment half a minute. The router's
violation count after each pass, and each pass's time:

=====  ==========  ========  =====  ==========  ========
Pass   Violations  Minutes   Pass   Violations  Minutes
=====  ==========  ========  =====  ==========  ========
0      53,325      22.7      8      1,189       3.4
1      22,599      27.3      9      931         4.0
2      24,238      18.9      10     689         4.8
3      5,910       11.6      11     393         4.0
4      2,872       4.5       12     276         4.9
5      2,142       3.0       13     238         6.3
6      1,621       2.4       14     214         8.4
7      1,359       2.4
=====  ==========  ========  =====  ==========  ========

The router held 32 to 38 GB of memory from pass 0 on (peak 38,252 MB).

The report of pass 10 (``5_route_drc.rpt-10.rpt``) lists 689 markers, by
kind: 259 end-of-line keep-out, 178 shorts, 125 metal spacing, 65 cut
spacing, 53 end-of-line spacing and 9 cut shorts; by layer mostly M3 (171)
and M4 (175), then M5 (103). Binned by 10 um, 290 of them lie in one bin,
x 70 to 80 um and y 130 to 140 um, and almost all the rest between x 60 and
100 um and y 110 and 180 um::

    290 7,13     82 9,13     70 9,14     50 7,15     45 8,17
     30 9,12     26 7,14     25 9,11     21 7,12     14 9,15

That is the east half of channel AB and the west edge of column B at mid
height, where the banks' pin edges face the channel and the crossbar's wires
leave for column C's gap. Markers there name the banks' own pins and read
data, for example::

    violation type: Metal Spacing
        srcs: inst:u_regfile.g_thread\[2\].u_bank_odd.u_sram.u_macro net:u_regfile.g_thread\[2\].u_bank_odd.u_sram.wdata\[231\]
        bbox = (91.3550, 144.0180) - (91.3680, 144.0360) on Layer M2

The global route there had no overflow, so the crowding is at pin access.
The globally routed database holds 440 cells in the 12 by 12 um square
x 70 to 82 um, y 128 to 140 um: 195 OAI22x1 and 57 OR4x1, a slice of the
thread multiplexers, with 14 BUFx16f among them. They cover 55 um2 of the
144, so the cell density is modest, but nearly every cell has five pins and
the square's markers name their nets (``_041960_``, ``net29167`` and so on)
on M2 to M5.

The session ended with the router still in pass 15, so no routed database,
GDS or sign-off report came of this run. The layout picture of the global
route database is ``images/global_route.png``.

Next
----

- Find why that square, and not others, keeps the router's markers. Its pin
  count alone does not single it out: counted in 6 um windows (signal pins
  of the standard cells, by a scratch script), its nine windows hold 3,539
  pins after global placement, about 390 each, while the densest windows of
  the die hold up to 496 (99th percentile 468); after global route and
  repair they hold 3,650. The wires that pass through it, between the banks'
  pins and the crossbar, are the next suspect: read the global route's
  usage there, not only its overflow, which was zero.
- Levers to try once the cause is known: padding on the cells of the thread
  multiplexers (OAI22x1, OR4x1), a density limit in the east half of channel
  AB from y 110 to 180 um, and routability-driven global placement, which
  ``flow/place.mk`` turns off (GPL_ROUTABILITY_DRIVEN = 0).
- Run the detailed route on more threads (the machine has 15 cores) and
  with a bounded number of passes, so that a run that stalls stops with its
  database and report.
