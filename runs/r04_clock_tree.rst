r04 first clock tree (stopped)
==============================

``make cts`` on the placed database of run r03 built the register tree, hung
the fourteen macro clock pins on it (``flow/cts_post.tcl``, each macro 9 to
21 um from its nearest leaf buffer), read the constraints again with
propagated clocks, and started timing repair at the stage's margins (62 ps
setup, 10 ps hold). The run stopped in hold repair::

    [INFO RSZ-0094] Found 5493 endpoints with setup violations.
           0* | ... | -327.141 |   -47861.9 |   -61895.5 |   5493 | u_wb_buffer.g_entry\[3\].u_gate.u_icg/ENA
        final | ... |  -37.945 |      -51.1 |     -277.5 |   1187 | u_wb_buffer.g_entry\[0\].u_gate.u_icg/SE
    [INFO RSZ-0046] Found 6053 endpoints with hold violations.
            0 | ... | -152.525 | -113506.609 | u_arbiter.age[89]$_SDFFCE_PP0P_/SI
    [INFO RSZ-0032] Inserted 14220 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The hold misses are on the scan inputs (SI). The flow reads the functional
constraints with scan_en free so that shift paths get hold repair, and each
chain hop joins two flip-flops a few um apart that hang on different leaves
of the tree. A miss of up to 152 ps on such short hops means that the leaf
arrivals spread by about as much, although this run did not report the skew.
The shift mode has the same miss at any period, since hold does not depend on
it. The
setup misses after the tree sit at the enable and test-enable pins of the
clock gates, which are clocked early at the root of their branch and whose
scan_en input carries half a period of input delay in the flow's constraints.

Next run
--------

- Lower the leaf skew: clock wires estimated on M5 (19 ohm/um against the
  platform's 51) and a tree of larger buffers.
- Stitch each chain in the order of the tree's leaves, so that a hop stays on
  one leaf where it can, after the tree has been built.
- Time scan_en in the flow from the mean clock arrival with a budget that the
  shift mode gives, and place each clock gate next to the registers that it
  drives.
