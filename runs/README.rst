Carronade-TA runs
=================

Every run below was made at the slow corner (SS, 0.63 V, 100 C) for timing,
with scan flip-flops, clock gates, 5% derates and 38 ps of setup uncertainty.
Placement slack is the placement estimate with ideal clocks. A dash means that
the stage that gives the figure was not reached. Cell area leaves out the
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
=====  =======  ===============  ========  =========  ======  ========  =====  ==========  =========

Records:

- r01: trial synthesis and the choice of GATHER_BYTES (``r01_trial_synthesis.rst``)
- r02: placed timing and the RTL fixes of the grant cone (``r02_placement_timing.rst``)
- r03: the committed flow through placement (``r03_placement.rst``)
- r04: the first clock tree, stopped in hold repair (``r04_clock_tree.rst``)
