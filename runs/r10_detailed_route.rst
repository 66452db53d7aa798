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
7      1,359       2.4       15     202         -
                             16     188         -
                             17     335         -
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

Channel AB runs from x 63 to 89 um and column B starts at x 91 um, so the
main bin lies in the middle of the channel at mid height, next to the third
pair of banks (y 125 to 172 um); the smaller bins at x 90 to 100 um are
column B's pin edge. Markers there name the banks' own pins, for example::

    violation type: Metal Spacing
        srcs: inst:u_regfile.g_thread\[2\].u_bank_odd.u_sram.u_macro net:u_regfile.g_thread\[2\].u_bank_odd.u_sram.wdata\[231\]
        bbox = (91.3550, 144.0180) - (91.3680, 144.0360) on Layer M2

The globally routed database holds 440 cells in the 12 by 12 um square
x 70 to 82 um, y 128 to 140 um: 195 OAI22x1, 57 OR4x1, 15 BUFx16f and
buffers. They cover 55 um2 of the 144, so the cell density is modest; the
square's markers name the nets of these cells (``_041960_``, ``net29167``
and so on) on M2 to M5. Global route had no overflow there.

The count rose again to 335 after pass 17, and the run was stopped during
pass 18, 2 hours 43 minutes after it started, as not converging. No routed
database, GDS or sign-off report came of it. The layout picture of the global route database is
``images/global_route.png``.

The report of pass 15 (``5_route_drc.rpt-15.rpt``, 202 markers) shows two
clusters left:

- 115 markers at x 90.9 to 92.9 um, y 120 to 160 um: column B's pin edge
  beside the bank of thread 2 (odd registers) at mid height, on M4 (36),
  M6 (28) and M5 (26), naming that bank's read data (96 times), its write
  data (59) and the macro itself (16). Over a bank only M5 to M7 are free,
  and the macro grid's M5 straps stand at a 2.7 um pitch there.
- 59 markers in the square x 70 to 80 um, y 130 to 140 um, mostly on M3
  (31) and M5 (14), naming synthesised nets.

Next
----

- What the square holds. Its pin count alone does not single it out:
  counted in 6 um windows (signal pins of the standard cells, by a scratch
  script), its nine windows hold 3,539 pins after global placement, about
  390 each, while the densest windows of the die hold up to 496 (99th
  percentile 468). Nor is it short of global capacity: a global route of
  the same database with M2 to M4 held to 60% of their tracks (five passes,
  scratch session) overflowed over column B as in run r08, and only 19 of
  its 2,388 overflow fell in the square. What the square does hold is a
  knot of the write buses' buffer trees: 15 BUFx16f repeaters from the
  long-wire repair, each at the end of a chain that starts at a register of
  the writeback or message-return write bus and ends on the OAI22x1 that
  choose between the two buses for each bank::

      wire35392 <- wire35393(BUFx16f) <- place31512(BUFx2) <- place31513(BUFx3) <- place31514(BUFx2)
                <- u_scheduler.u_wb_bus.write_data[55]
          loads place31511/A _059954_/A1 _059329_/A1
      wire35363 <- place32671(BUFx6f) <- ... <- u_scheduler.u_mr_bus.write_data[97]
          loads _060481_/B2 _059854_/B2 _059227_/B2 _058598_/B2 _057971_/B2 _056791_/B2

  This is the fan-out of both 256-bit write buses to ten banks, which the
  requirements name as a watch item, and its repeaters meet at mid height
  in the channel. It is the leading suspect, not a proven cause: the design
  has 727 BUFx16f on signal nets, the densest 20 um bin holds 30 of them
  (x 100 to 120 um, y 220 to 240 um, where the router left no markers), and
  the two bins around the square hold 26 and 28.
- At column B's pin edge: the same kind of crowding that global route
  showed over columns A and B in run r08, now at the pins. Where the read
  data go does not single out the bank at mid height: counted on the
  globally routed database, no load of any column-B bank's read data lies
  east of column B (x over 125 um); thread 2's odd bank has 398 of its 512
  loads in channel AB and 114 in the gaps of column B, against 266 to 408
  and 104 to 246 for the other four. The wires of the column-C banks
  (threads 5 and 6), 76 to 220 of whose read-data loads lie in channel AB,
  cross column B on M6, but they do not single it out either: of the 516
  such loads, 245 lie at y 60 to 120 um and 128 at y 180 to 200 um, and only
  38 at y 120 to 160 um, beside the stalled edge.
- Levers for the next run: give the write buses' distribution its own
  structure (repeaters spread along the channel, or kept off the largest
  buffers so that their wide pins do not cluster), padding on the bank
  multiplexers' cells, a density limit in channel AB at mid height, and
  routability-driven global placement, which ``flow/place.mk`` turns off
  (GPL_ROUTABILITY_DRIVEN = 0).
- The route stage and the routed ECO now stop the router after 20 passes
  (``flow/route.mk``), so that a run that stalls still writes its routed
  database for sign-off to judge. The router held up to 38 GB on eight
  threads, which leaves little room to give it more threads on this
  machine's 47 GB.
