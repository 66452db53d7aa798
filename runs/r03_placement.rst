r03 committed flow through placement
====================================

``make place`` on commit bf6ba3b ran the technology set-up, synthesis, the
floorplan with the power grid and the scan swap, global placement with the
port bands, chain stitching, resizing, detailed placement and the setup repair
of ``flow/place_repair.tcl``, in 17 minutes on four threads. The result equals
run r02c, so the flow repeats with its pinned thread count.

Results
-------

The placed database then passed the project's floorplan and scan check
(``make check``) and the sign-off command's early checks (``make early``).

======================  =========================================================
Item                    Result
======================  =========================================================
setup, slow corner      WNS -2.61 ps, TNS -13.65 ps, 13 endpoints (intake to
                        scoreboard hazard bits, and one writeback pin register)
outline                 core 190.08 x 285.12 um, 3:2 with the long edge east
utilisation             56.6% (cells 8,894 um2 and macros over the core), against
                        the plan's 54%
SLVT share              6,805 of 61,729 cells, 11.0%, against 35%
scan                    7,550 scan flip-flops in 8 chains of 943 or 944
macros                  14, in columns A (MY), B (R0) and C (MY), column C gap
                        87.1 um
pins                    124 west and 858 east pins in the order of
                        ``flow/pin_order.txt``
early sign-off checks   lock, placement (taps), sdc, constrained and exceptions
                        pass, SIGNOFF PARTIAL
======================  =========================================================

Report lines::

    tns max -13.65
    wns max -2.61
    check: ok   utilisation                  56.6% placed (cells 8894 um2), target 54%, limit 59%
    check: ok   scan chains                  8 chains of 943, 944, 944, 944, 943, 944, 944, 944 flops, 0 broken, 0 scan flops on no chain
    check: ok   SLVT share                   6805 of 61729 cells, 11.0% against 35%
    PASS  sdc          20 of 20 items passed, 87 s
    PASS  constrained  19 of 19 items passed, 86 s

The picture in ``images/placed.png`` comes from ``make picture``. The crossbar
fills the gap of column C and the east region holds the port, window and
writeback buffer registers.

Not checked
-----------

Hold, clock skew and insertion delay wait for the clock tree. Congestion was
not judged on this placement. Global route of an earlier placement of the
first RTL (73,000 cells) ended with 84,975 overflow over columns A and B,
where only M5 to M7 are free above the macros and the macro grid's M5 straps
take part of M5.
