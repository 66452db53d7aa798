Carronade-TA runs
=================

Every run below was made at the slow corner (SS, 0.63 V, 100 C) for timing,
with scan flip-flops, clock gates, 5% derates and 38 ps of setup uncertainty.
Placement slack is the placement estimate with ideal clocks, and clock tree
slack the placement estimate with the built tree. Hold is the number of
failing endpoints, or the worst slack once repair has run. Overflow marked
probe comes from a global route of the placed database in a scratch session,
and overflow marked with a pass from that pass's congestion report of a
global route that was stopped.
A dash means that the stage that gives the figure was not reached. Cell area leaves out the
macros (21,785 um2), taps and fill.

=====  =======  ===============  ========  =========  ======  ========  =====  ==========  =========
Run    Commit   Stage reached    WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Cells       Area (um2)
=====  =======  ===============  ========  =========  ======  ========  =====  ==========  =========
r01    57d5c78  synthesis        -         -          -       -         -      73,387      8,500
r02a   4cfc2b6  detailed place   -263.0    -292.0     -       -         -      57,654      -
r02b   8edfaed  detailed place   -165.2    -45.2      -       -         -      57,377      -
r02c   8edfaed  placement        -2.6      -0.014     -       -         -      -           -
                repair
r03    bf6ba3b  placement        -2.6      -0.014     -       -         -      61,729      8,894
                repair                                                         placed
r04    bf6ba3b  clock tree,      -27.5     -10.1      6,053   -         -      -           -
                stopped                               ends
r05    473b566  placement        -45.9     -0.082     -       172,305   -      62,037      8,977
                repair                                        (probe)
r06    473b566  clock tree       -298.3    -          4,797   -         -      -           -
                probes, no                            ends
                repair                                at FF
r07    a2086e6  clock tree       -69.0     -10.5      +9.9    2,187     -      -           -
                with repair                           ps      (probe)
r08a   b6f2676  global route,    -         -          -       1,784     -      -           -
                stopped                                       pass 25
r08b   fbcc48d  clock tree       +1.0      -          +9.8    8,402     -      62,064      8,926
                with repair,                          ps      pass 15            placed      placed
                channel 30 um
r08c   fbcc48d  global route,    -         -          -       1,306     -      -           -
                stopped                                       pass 15
r09    0a7a692  global route     -12.2     -0.059     -39.6   0         -      84,786      10,609
                with repair                           ps                         routed      routed
                                                                                 globally    globally
r10    0a7a692  detailed route,  -         -          -       0         335    -           -
                stopped in                                              after
                pass 18                                                 pass
                                                                        17
r11    0a7a692  sign-off, after  -75.5     -1.21      -31.9   0         167    84,786      10,609
       7e59114  21 passes and                         ps
                SLVT swap ECO                         at FF
r13    f7559b1  sign-off, clean  -25.2     -0.041     -14.7   0         585    77,903      10,413
                checkout, 21                          ps
                passes and                            at FF
                routed ECO
r14f   f7559b1  global route     -82.7     -          met     0         -      -           -
                probe, small
                gated trees
                rebuilt
r15a   d61043a  clock tree,      -101.0    -          -       -         -      -           -
                stopped by hand
                in setup repair
r15b   d61043a  global route     -45.3     -0.703     met     0         -      69,359      9,674
                with repair,                                                   routed      routed
                crossing gap                                                   globally    globally
r16p   1fb5470  global route     -122.9    -          met     -         -      -           -
                probe, stopped
                by DPL-0036
r16    1fb5470  detailed route,  -49.2     -1.683     met     0         117    70,305      9,794
                pass 11, still   (global                                after  routed      routed
                running          route)                                 pass   globally    globally
                                                                        15
r17p   f202583  global route     +62.4     -          met     6,691     -      -           -
                probe, gather                                 pass 10
                region, stopped
                (slack after
                the clock tree)
r18    4fd9d36  sign-off, clean  +10.9     0          -40.9   0         47     70,477      9,819
                clone, 20                             ps                         routed      routed
                passes and                            at SS
                routed ECO
p19    4fd9d36  global route     -         -          -       869       -      -           -
                probe, capacity                               pass 10
                cut in channel
                AB, stopped
p20    4fd9d36  global route     -43.6     -          -23.6   0         -      70,787      9,837
                probe, setup                          ps                         routed      routed
                guard in the                                                     globally    globally
                balancing
r19    e5a137f  sign-off, clean  +12.7     0          -2.2    0         233    71,487      10,037
                clone, 20                             ps                         routed      routed
                passes and                            at FF
                routed ECO
p21    e5a137f  global route     -23.2     -          met     0         -      71,233      10,049
                probe, 2 um                                                      routed      routed
                keep-out beside                                                  globally    globally
                the pin edges
p22    e5a137f  clock tree       -129.6    -          +8.4    -         -      -           -
                probe, five                           ps
                balancing
                rounds
r20    137e17f  sign-off, clone  +9.3      0          -12.6   0         23     70,776      9,923
                from probe                            ps                         routed      routed
                p22's clock                           at FF
                tree, 24 passes
                and routed ECO
e20    057373e  routed ECO       +9.3      0          -7.9    0         23     70,776      9,923
                again on run                          ps                         routed      routed
                r20, the                              at FF
                constraints
                read on the
                routed tree
p23    137e17f  routed ECO with  -         -          -       -         -      -           -
                new cells on
                run r19,
                stopped in its
                first router
                pass (memory)
p24    f88796e  global route     -56.3     -          met     0         -      70,756      9,954
                probe, keep-out                                                  routed      routed
                with run r20's                                                   globally    globally
                settings
e21    991d64c  routed ECO with  +9.3      0          -7.9    0         23     70,776      9,923
                slew swaps on                         ps                         routed      routed
                run r20                               at FF
r21    899fd13  sign-off, clone  +15.6     0          -1.4    0         3      73,819      10,157
       991d64c  from probe                            ps                         routed      routed
                p24's clock                           at FF
                tree, keep-out,
                hold budgets by
                class, 30
                passes and
                routed ECO
e22    566215c  routed ECO with  +15.6     0          +2.1    0         3      73,819      10,157
                launch flip-                          ps                         routed      routed
                flops in the                          at FF
                hold swaps on
                run r21
r22    566215c  sign-off, whole  +7.4      0          +2.1    0         2      71,632      10,018
       1a82d36  make signoff                          ps                         routed      routed
                from an empty                         at FF
                build folder,
                hold budgets
                on the data
                paths
p26    a1cf6b2  first global     -         -          -       0         -      -           -
                route pass of
                run r21's tree,
                clock on M6 and
                M7
p27    39185e5  clock tree       -43.3     -          +9.3    0         -      -           -
                probe, macros                         ps
                balanced with
                the flip-flops
p28    683f25f  clock tree       -43.3     -          +9.3    0         -      -           -
                probe, macros                         ps
                raised against
                their own
                arrivals
p29    3a49d5c  global route     -22.3     -          met     0         -      71,629      -
                probe of p28's
                tree, clock on
                M6 and M7
p30    317a01f  global route of  -20.7     -          met     0         -      -           -
                the committed
                raised-macro
                tree
r23    66adff7  sign-off, clone  -8.0      -0.008     -0.5    0         2      71,635      9,997
                from probe                            ps                         routed      routed
                p30's global                          at FF
                route, raised
                macros, routed
                ECO
p31    1a82d36  slew estimate    -         -          -       -         -      -           -
                of run r22's
                misses, new
                global route
p32    85f695f  global route     -41.9     -          -40.3   0         -      -           -
       (first   probe, long-net                       ps
       form)    slew margin
                after the
                timing repair
p33    85f695f  global route     -16.6     -          -2.0    0         -      -           -
                probe, long-net                       ps
                slew margin
                before the
                timing repair,
                clock on M6 and
                M7
p34    85f695f  new global       -         -          -12.7   -         -      -           -
                route of probe                        ps
                p33's database,                       at FF
                slew and hold
                read
p35    864f7d5  global route     -16.6     -          +10.0   0         -      -           -
                probe, slew                           ps
                left by the
                timing repair
                repaired, hold
                again
r24    85f695f  detailed route   -         -          -       0         -      -           -
                from probe
                p33's global
                route, lost
                with the build
                machine, no
                figures
r25    3d3e2de  global route,    -236.0    -          +10.0   0         -      79,659      -
                whole make                            ps                         routed
                signoff                                                          globally
                stopped, column
                B one site east
p36    59d59fb  global route     -16.6     -          +10.0   0         -      79,539      -
                probe, column                         ps                         routed
                B in place (the                                                  globally
                placement and
                global route of
                7f82de5)
p37    9923ccd  placement        -         -          -       -         -      -           -
                probe, timing
                net weight 5,
                stopped
p38    7f82de5  detailed route   -         -          -       0         -      -           -
                probe on p36's
                global route,
                stopped in its
                first pass
r26    7e935e5  sign-off, whole  -49.9     -1.199     +2.4    0         0      71,278      9,888
                make signoff,                         ps
                shift-mode
                constraints and
                assertion
                guards
p39    986f3d6  global route     -103.9    -          +10.0   0         -      -           -
                probe, the                            ps
                arbiter's
                reset guard
p40    986f3d6  global           -         -          -       -         -      -           -
       (first   placement
       form)    probe, write
                region sized
                for its cells,
                stopped
p40a   986f3d6  detailed place   -         -          -       -         -      -           -
       (second  probe, write
       form)    region over
                the whole gap,
                DPL-0036
p40b   986f3d6  global route     -36.3     -          -43.0   519       -      -           -
       (third   probe, write     (clock               ps      pass 20
       form)    region sized     tree)
                with the
                blockages,
                stopped
r27    e1575b0  global route,    -5.2      -          -4.9    613       -      -           -
                whole make       (clock               ps      pass 15
                signoff          tree)
                stopped, write
                region sized
                with the
                blockages
r28    0582cd3  sign-off, whole  -7.9      -0.041     +3.1    0         4      73,224      10,391
                make signoff,                         ps
                write region
                sized for its
                cells, 3 shorts
e28    35407df  sign-off,        +0.7      0          +3.1    0         4      73,224      10,391
                routed ECO on                         ps
                run r28's
                database, leaf
                clock buffers
                slowed, 3
                shorts
r29    687cfb8  global route,    -2.6      -          +9.3    208       -      -           -
                stopped,         (clock               ps      (layer
                column C         tree)                (clock  table)
                access regions                        tree)
                with two-input
                multiplexer
                gates
=====  =======  ===============  ========  =========  ======  ========  =====  ==========  =========

Records:

- r01: trial synthesis and the choice of GATHER_BYTES (``r01_trial_synthesis.rst``)
- r02: placed timing and the RTL fixes of the grant cone (``r02_placement_timing.rst``)
- r03: the committed flow through placement (``r03_placement.rst``)
- r04: the first clock tree, stopped in hold repair (``r04_clock_tree.rst``)
- r05: placement on the frozen outline (``r05_frozen_outline.rst``)
- r06: five clock tree probes and the tree's settings (``r06_clock_tree_probes.rst``)
- r07: macro columns spread over the core height, and the clock tree with
  repair (``r07_spread_columns_tree.rst``)
- r08: global route stopped by the clock nets' rules, and channel AB widened
  to 30 um (``r08_global_route_channel.rst``)
- r09: global route with all of M5 to M7, and its repair
  (``r09_global_route_layers.rst``)
- r10: detailed route of run r09, stopped as not converging, with its markers in
  channel AB at mid height (``r10_detailed_route.rst``)
- r11: detailed route of run r09 stopped after 21 passes, the SLVT swap ECO,
  GDS and the first whole sign-off run (``r11_first_signoff.rst``)
- r12: the hold repair traced to the queue entries' unclustered clock nets
  and to scan chains that cross clock gates; three clock tree probes and the
  scan order by clock net, which meets hold at global route with a fifth of
  the hold buffers
  (``r12_clock_gate_probes.rst``)
- r13: the first whole ``make signoff`` from a clean checkout, with the layer
  RC raised to extraction (``r13_clean_signoff.rst``)
- r14: the intake queue's clock leaves rebuilt by distance under each small
  clock gate, at the clock tree and through global route
  (``r14_queue_clock_probe.rst``)
- r15: the 3:2 die, the denser upper grid, HB delay cells for hold and the
  crossing gap in columns A and B, through global route
  (``r15_crossing_gap.rst``)
- r16: the die back on the track grid, the clock leaves balanced, and the
  probes of the balancing (r16p) and of a gather placement region (r17p)
  (``r16_balanced_tree.rst``)
- r18: the first whole ``make signoff`` with the crossing gap, the 3:2 die
  and the balanced tree, with the probes of a capacity cut in channel AB
  (p19) and of a setup guard in the balancing (p20)
  (``r18_full_signoff.rst``)
- r19: a whole ``make signoff`` with a slew margin and the scan chain heads'
  hold uncertainty in the repair at global route, with the probes of a
  keep-out beside the pin edges (p21) and of five balancing rounds (p22)
  (``r19_repair_margins.rst``)
- r20: a whole route with a 10% slew margin, five balancing rounds and
  24 router passes, with the probes of the routed ECO with new cells on run
  r19 (p23) and of the keep-out with run r20's settings (p24)
  (``r20_slew_margin.rst``)
- r21: the keep-out beside the pin edges, hold budgets by class at global
  route and 30 router passes, with run e21, the slew swaps of the routed
  ECO on run r20 (``r21_pin_keepout.rst``)
- r22: a whole ``make signoff`` from an empty build folder with hold
  budgets on the data paths at global route and launch flip-flops in the
  routed ECO's hold swaps, with run e22, the new ECO on
  run r21, probe p26, the clock's detour in channel AB, probes p27 and
  p28, the macros balanced with the flip-flops and against their own
  arrivals, and probe p29, global route of that tree with the clock on
  M6 and M7 (``r22_data_path_budgets.rst``)
- r23: the raised macros routed (commit 66adff7), with probe p31, the
  estimate of run r22's slew misses, probes p32 and p33, a slew margin for
  long nets at global route and the clock on M6 and M7, probe p34, probe
  p35, the slew left by the timing repair, and the start of run r24
  (``r23_raised_macros.rst``)
- r25: column B moved one site against the M3 track beside its pin edge,
  stopped after global route, with probe p36, the same netlist with column
  B in place, probe p37, a timing weight in global placement, and probe
  p38, the first detailed route pass with the M3 blockages
  (``r25_column_b_shift.rst``)
- r26: a whole run of the shift-mode constraints and assertion guards,
  with probe p39, the arbiter's reset guard through global route
  (``r26_shift_mode_constraints.rst``)
- r28: a whole run with the write control held to column C's gap and the
  write buffers' gate enables freed from the bus claim, with run r27, the
  region sized with the blockages and stopped in global route, and probes
  p40, p40a and p40b, three forms of the region (``r28_write_control.rst``)
- e28: the routed ECO on run r28's database, with the setup rounds until no
  swap is found, slower leaf clock buffers for early capture registers, and
  the reroute of the markers' nets tried outside the chain
  (``e28_routed_eco.rst``)
- r29: column C access regions with the two-input multiplexer gates of
  thread 5, stopped after global route with overflow over column B's west
  edge, with trial placements and global routes of three other rules
  (``r29_access_regions.rst``)

Hold buffers inserted by each stage's repair (the routed ECO inserts none):

=====  ===========  ============  =====================================
Run    Clock tree   Global route  Note
=====  ===========  ============  =====================================
r09    -            -             20,992 in all at global route
r13    6,585        3,121         9,706 in all
r14f   6,380        1,348         small gated trees rebuilt
r15b   2,860        233           HB delay cells at the clock tree
r16    2,963        322           clock leaves balanced
r18    2,910        404           balancing with the split of mixed drivers
r19    2,910        463           scan chain heads at 70 ps of hold
                                  uncertainty at global route
p21    2,869        490           keep-out beside the pin edges
p22    2,823        -             five balancing rounds
r20    2,823        355           slew margin 10% at global route (clock
                                  tree of probe p22)
p24    2,862        560           keep-out beside the pin edges with
                                  run r20's settings
r21    2,862        3,748         keep-out, and hold budgets of 20 and
                                  30 ps on 4,175 registers at global
                                  route (clock tree of probe p24)
p20    2,784        930           setup guard in the balancing
r22    2,862        1,436         hold budgets of 20 and 10 ps on the
                                  data paths only (run r21's clock
                                  tree, byte-identical)
r23    2,873        130           raised macros (probe p30's global
                                  route)
p33    2,873        1,430         long-net slew margin before the
                                  timing repair, clock on M6 and M7
p35    2,873        1,468         as p33, and 38 more after the
                                  slew left by the timing repair
r25    2,939        2,097         column B one site east
p36    2,873        1,468         commit 59d59fb on the new build
                                  machine
r26    2,864        1,037         netlist of commit 7e935e5, mapped
                                  in a new order
r27    3,164        -             write control in column C's gap,
                                  counted by name (run r26's database
                                  gives 2,867 that way)
r28    3,052        734           region sized for its cells, counted
                                  by name
r29    3,357        -             column C access regions, counted by
                                  name; global route stopped
=====  ===========  ============  =====================================

